// Probe handling

module l1d_bank_probe (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        blocked,
  input  wire        prb_valid,
  input  wire        prb_kind,
  input  wire [36:0] prb_addr,
  output reg         prb_ready,
  output wire        request,
  output reg         kind,
  output reg  [36:0] addr,
  input  wire        issue,
  input  wire        result_valid,
  input  wire [1:0]  result,
  output wire        ack_request,
  input  wire        ack_take
);

  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam LOOK = 2'd2;
  localparam ACK  = 2'd3;

  localparam RESULT_RETRY = 2'd0;
  localparam RESULT_ACK   = 2'd1;

  reg  [1:0] state;
  reg  [1:0] state_next;
  wire       take;

  assign take = prb_valid && prb_ready;
  assign request = (state == WAIT);
  assign ack_request = (state == ACK);

  // Hold one probe from capture until its answer is queued
  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take)
          state_next = WAIT;
      end
      WAIT: begin
        if (issue)
          state_next = LOOK;
      end
      LOOK: begin
        if (result_valid) begin
          if (result == RESULT_RETRY)
            state_next = WAIT;
          else if (result == RESULT_ACK)
            state_next = ACK;
          else
            state_next = IDLE;
        end
      end
      default: begin
        if (ack_take)
          state_next = IDLE;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prb_ready <= 1'b0;
      kind <= 1'b0;
      addr <= 37'd0;
    end else begin
      state <= state_next;
      prb_ready <= (state_next == IDLE) && !blocked;
      if (take) begin
        kind <= prb_kind;
        addr <= prb_addr;
      end
    end
  end

endmodule
