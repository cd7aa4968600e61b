// IEEE 1149.1 test access port

module l1d_tap (
  input             tck,
  input             tap_rst_n,
  input             tms,
  input             tdi,
  output reg        tdo,

  output reg        start_request,
  output reg [7:0] start_command,

  input             status_request,
  input      [19:0] status_hold,
  output reg        status_ack
);

  localparam [31:0] IDCODE_VALUE = 32'h11D1C001;

  localparam [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam [3:0] INSTRUCTION_MBIST_STAT = 4'b1001;

  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] RUN_TEST_IDLE = 4'd1;
  localparam [3:0] SELECT_DR = 4'd2;
  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] SHIFT_DR = 4'd4;
  localparam [3:0] EXIT1_DR = 4'd5;
  localparam [3:0] PAUSE_DR = 4'd6;
  localparam [3:0] EXIT2_DR = 4'd7;
  localparam [3:0] UPDATE_DR = 4'd8;
  localparam [3:0] SELECT_IR = 4'd9;
  localparam [3:0] CAPTURE_IR = 4'd10;
  localparam [3:0] SHIFT_IR = 4'd11;
  localparam [3:0] EXIT1_IR = 4'd12;
  localparam [3:0] PAUSE_IR = 4'd13;
  localparam [3:0] EXIT2_IR = 4'd14;
  localparam [3:0] UPDATE_IR = 4'd15;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction;
  reg  [3:0]  instruction_shift;
  reg  [31:0] data_shift;
  reg  [31:0] data_shift_next;
  reg  [19:0] status_mirror;
  wire        start_ack;
  wire        status_request_sync;
  wire        status_capture;
  wire [18:0] status_value;

  // Step the controller
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Capture and shift the instruction
  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Mirror the controller status
  l1d_sync u_status_request_sync (
    .clk(tck),
    .d  (status_request),
    .q  (status_request_sync)
  );

  assign status_capture = status_request_sync != status_ack;

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      status_ack <= 1'b0;
      status_mirror <= 20'd0;
    end else if (status_capture) begin
      status_ack <= status_request_sync;
      status_mirror <= status_hold;
    end
  end

  // Report a start still in flight as running
  assign start_ack = status_mirror[19];
  assign status_value = start_request ? 19'd1 : status_mirror[18:0];

  // Capture and shift the selected data register
  always @(*) begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift_next = IDCODE_VALUE;
        INSTRUCTION_MBIST_CTRL: data_shift_next = {23'd0, start_command, start_request};
        INSTRUCTION_MBIST_STAT: data_shift_next = {13'd0, status_value};
        default: data_shift_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift_next = {tdi, data_shift[31:1]};
        INSTRUCTION_MBIST_CTRL: data_shift_next = {23'd0, tdi, data_shift[8:1]};
        INSTRUCTION_MBIST_STAT: data_shift_next = {13'd0, tdi, data_shift[18:1]};
        default: data_shift_next = {31'd0, tdi};
      endcase
    end
  end

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= 32'd0;
    end else begin
      data_shift <= data_shift_next;
    end
  end

  // Start a run at Update-DR
  always @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_request <= 1'b0;
      start_command <= 8'd0;
    end else if (start_request) begin
      if (start_ack) begin
        start_request <= 1'b0;
      end
    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL && data_shift[0] && !start_ack) begin
      start_request <= 1'b1;
      start_command <= data_shift[8:1];
    end
  end

  // Drive tdo on the falling edge
  always @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
