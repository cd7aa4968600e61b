// MBIST controller

module l1d_mbist_ctrl (
  input             clk,
  input             rst_n,
  input             start_rst_n,

  input             start_request,
  input      [7:0] start_command,

  output reg        status_request,
  output reg [19:0] status_hold,
  input             status_ack,

  input             link_up,
  input             drained,
  input      [7:0] banks_empty,

  output reg        mbist_mode,
  output reg        mbist_valid,
  output reg        mbist_write,
  output reg [7:0] mbist_addr,
  output reg        mbist_data,
  output reg [79:0] mbist_enable,
  input      [79:0] mbist_fail,
  output reg        mbist_active,

  output reg        running,
  output reg        done,
  output reg        fail,
  output reg        refused,
  output     [19:0] result
);

  // Edges from an operation leaving mbist_addr to the edge that samples its
  // fail bits here: two stages out, the bank samples on the third edge and
  // answers three edges later, two stages back.
  localparam FAIL_LATENCY = 9;

  // Edges after a start is taken. The start is checked again at MODE_DELAY,
  // when the last store let in before the core ports closed has passed B3
  // in its bank and shows in banks_empty. The banks then get four edges
  // with mbist_mode before the first operation.
  // 8 edges: hub holds stores 1, st at bank 2, staged 3, B2 4, B3 5, mbist_empty 6, banks_empty_q 7
  localparam MODE_DELAY = 4'd8;
  localparam FIRST_OP_DELAY = 4'd12;

  // Cycles after the last operation before mbist_mode falls, then before
  // the banks are released
  localparam DRAIN_CYCLES = 4'd12;
  localparam TAIL_CYCLES = 4'd8;

  // Macros with 32 words: tag ways and miss record of every bank
  localparam [79:0] SMALL_MACROS = {8{10'b10_1111_0000}};

  localparam IDLE = 3'd0;
  localparam LEAD = 3'd1;
  localparam MARCH = 3'd2;
  localparam DRAIN = 3'd3;
  localparam TAIL = 3'd4;

  integer bank;
  integer macro_index;
  integer fail_bank;
  integer pick_bank;

  wire        take;
  wire        start_ack;
  wire [7:0]  command;
  wire        command_all;
  wire [6:0]  command_macro;
  wire        status_ack_sync;
  wire        allowed;
  wire        mode_edge;
  wire        macros_free;
  wire        run_begins;
  wire [79:0] command_selection;
  wire        two_ops;
  wire        going_down;
  wire        at_end;
  wire        op_write;
  reg         op_data;

  reg  [2:0]  state;
  reg  [3:0]  delay_count;
  reg         link_up_q;
  reg         drained_q;
  reg  [7:0]  banks_empty_q;
  reg  [79:0] selection;
  reg  [7:0]  last_address;
  reg  [2:0]  element;
  reg         phase;
  reg  [7:0]  address;
  reg  [8*FAIL_LATENCY+7:0] address_history;
  reg  [79:0] fail_q;
  reg  [7:0]  bank_failed;
  reg  [55:0] bank_first;
  reg  [55:0] bank_first_next;
  reg  [6:0]  first_macro;
  reg  [6:0]  fail_macro;
  reg  [7:0]  fail_address;

  // Receive start requests from the TAP. The receiver is reset with the TAP
  // and not by a core reset, because tck may be stopped with the request
  // still high. A core reset would otherwise take that request again as a
  // new start, and refuse it.
  l1d_handshake_receive #(
    .WIDTH(8)
  ) u_start_receive (
    .clk     (clk),
    .rst_n   (start_rst_n),
    .request (start_request),
    .data    (start_command),
    .hold    (!rst_n),
    .take    (take),
    .data_out(command),
    .ack     (start_ack)
  );

  assign command_all = command[0];
  assign command_macro = command[7:1];

  // Register the start conditions
  always @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      drained_q <= 1'b0;
      banks_empty_q <= 8'd0;
    end else begin
      link_up_q <= link_up;
      drained_q <= drained;
      banks_empty_q <= banks_empty;
    end
  end

  assign allowed = link_up_q && (&banks_empty_q) && (state == IDLE);

  // Check again before taking the macros
  assign mode_edge = (state == LEAD) && (delay_count == MODE_DELAY);
  assign macros_free = drained_q && (&banks_empty_q);
  assign run_begins = mode_edge && macros_free;

  // A macro number above 79 selects nothing
  assign command_selection = command_all ? {80{1'b1}} : ({79'd0, 1'b1} << command_macro);

  // Decode the current March operation
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign going_down = (element == 3'd3) || (element == 3'd4);
  assign at_end = going_down ? (address == 8'd0) : (address == last_address);
  assign op_write = (element == 3'd0) || (two_ops && phase);

  always @(*) begin
    case (element)
      3'd1: op_data = phase;
      3'd2: op_data = !phase;
      3'd3: op_data = phase;
      3'd4: op_data = !phase;
      default: op_data = 1'b0;
    endcase
  end

  // Sequence the run
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      delay_count <= 4'd0;
      selection <= 80'd0;
      last_address <= 8'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
      mbist_mode <= 1'b0;
      mbist_active <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take && allowed) begin
            selection <= command_selection;
            last_address <= (!command_all && (|(command_selection & SMALL_MACROS))) ? 8'd31 : 8'd255;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 8'd0;
            delay_count <= 4'd1;
            mbist_active <= 1'b1;
            running <= 1'b1;
            refused <= 1'b0;
            state <= LEAD;
          end else if (take) begin
            refused <= 1'b1;
          end
        end
        LEAD: begin
          delay_count <= delay_count + 4'd1;
          if (run_begins) begin
            mbist_mode <= 1'b1;
            done <= 1'b0;
          end

          // A refused start keeps the last result
          if (mode_edge && !macros_free) begin
            mbist_active <= 1'b0;
            running <= 1'b0;
            refused <= 1'b1;
            state <= IDLE;
          end

          if (delay_count == FIRST_OP_DELAY) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          delay_count <= 4'd0;
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!at_end) begin
              address <= going_down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
            end
          end
        end
        DRAIN: begin
          delay_count <= delay_count + 4'd1;
          if (delay_count == DRAIN_CYCLES) begin
            mbist_mode <= 1'b0;
            delay_count <= 4'd0;
            state <= TAIL;
          end
        end
        default: begin
          delay_count <= delay_count + 4'd1;
          if (delay_count == TAIL_CYCLES) begin
            mbist_active <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase

      // Refuse a start that meets a run in progress, leaving the run alone
      if (take && state != IDLE) begin
        refused <= 1'b1;
      end
    end
  end

  // Drive the operation to the banks
  always @(posedge clk) begin
    if (!rst_n) begin
      mbist_valid <= 1'b0;
      mbist_write <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_data <= 1'b0;
      mbist_enable <= 80'd0;
    end else if (state == MARCH) begin
      mbist_valid <= 1'b1;
      mbist_write <= op_write;
      mbist_addr <= address;
      mbist_data <= op_data;
      mbist_enable <= (address < 8'd32) ? selection : (selection & ~SMALL_MACROS);
    end else begin
      mbist_valid <= 1'b0;
      mbist_write <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_data <= 1'b0;
      mbist_enable <= 80'd0;
    end
  end

  // Delay each address to meet its fail bits
  always @(posedge clk) begin
    if (!rst_n) begin
      address_history <= {(8*FAIL_LATENCY+8){1'b0}};
    end else begin
      address_history <= {address_history[8*FAIL_LATENCY-1:0], mbist_addr};
    end
  end

  // Find the lowest failing macro of each bank
  always @(*) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      bank_first_next[7*bank +: 7] = 7'd0;
      for (macro_index = 9; macro_index >= 0; macro_index = macro_index - 1) begin
        if (fail_q[10 * bank + macro_index]) begin
          bank_first_next[7*bank +: 7] = 7'd10 * bank[6:0] + macro_index[6:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 80'd0;
      bank_failed <= 8'd0;
      bank_first <= 56'd0;
    end else begin
      fail_q <= mbist_fail & selection;
      for (fail_bank = 0; fail_bank < 8; fail_bank = fail_bank + 1) begin
        bank_failed[fail_bank] <= |fail_q[10 * fail_bank +: 10];
      end
      bank_first <= bank_first_next;
    end
  end

  // Pick the lowest failing bank
  always @(*) begin
    first_macro = 7'd0;
    for (pick_bank = 7; pick_bank >= 0; pick_bank = pick_bank - 1) begin
      if (bank_failed[pick_bank]) begin
        first_macro = bank_first[7*pick_bank +: 7];
      end
    end
  end

  // Record the first failing read
  always @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_macro <= 7'd0;
      fail_address <= 8'd0;
    end else if (run_begins) begin
      fail <= 1'b0;
      fail_macro <= 7'd0;
      fail_address <= 8'd0;
    end else if ((state == MARCH || state == DRAIN) && !fail && (|bank_failed)) begin
      fail <= 1'b1;
      fail_macro <= first_macro;
      fail_address <= address_history[8*FAIL_LATENCY +: 8];
    end
  end

  assign result = {fail_address, 1'b0, fail_macro, 1'b0, refused, fail, done};

  // Send the status to the TAP as a snapshot on every toggle. The start
  // acknowledge travels in the snapshot, so the TAP never reads a status
  // older than its own start.
  l1d_sync u_status_ack_sync (
    .clk(clk),
    .d  (status_ack),
    .q  (status_ack_sync)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_hold <= 20'd0;
    end else if (status_request == status_ack_sync) begin
      status_hold <= {start_ack, fail_address, fail_macro, fail, refused, done, running};
      status_request <= !status_request;
    end
  end

endmodule
