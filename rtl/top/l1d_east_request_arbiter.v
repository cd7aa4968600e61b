// East hub L2 request arbiter

module l1d_east_request_arbiter (
  input          clk,
  input          rst_n,
  input          link_up,
  input  [7:0]   miss_valid,
  input  [7:0]   miss_kind,
  input  [295:0] miss_addr,
  output [7:0]   miss_ready,
  output         request_taken,
  input  [152:0] wb_held,
  output         l2_req_valid,
  output         l2_req_kind,
  output [39:0]  l2_req_addr,
  output [7:0]   l2_req_id,
  input          l2_req_credit
);

  localparam [1:0] KIND_PRB_ACK  = 2'd1;
  localparam [1:0] KIND_FILL_ACK = 2'd3;

  reg [7:0] grant_q;
  reg [7:0] above_q;
  reg [7:0] waiting_q;
  reg [7:0] taken_q;

  wire [7:0] taken_now = grant_q & miss_valid;
  wire       transfer  = |taken_now;

  // Select the granted bank's request
  reg        granted_kind;
  reg [36:0] granted_addr;
  reg [2:0]  granted_bank;
  integer i;
  always @(*) begin
    granted_kind = 1'b0;
    granted_addr = 37'd0;
    granted_bank = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (grant_q[i]) begin
        granted_kind = miss_kind[i];
        granted_addr = miss_addr[37*i +: 37];
        granted_bank = i[2:0];
      end
    end
  end

  wire        room;
  wire [48:0] stage_data;
  wire        send;
  wire [48:0] head_data;
  wire [39:0] head_addr = head_data[47:8];
  wire [7:0]  head_id   = head_data[7:0];

  // Hold a request while the writeback channel still holds a FillAck for its id or the data
  // of its line, so that the L2 sees those first
  reg hold;
  integer k;
  always @(*) begin
    hold = 1'b0;
    for (k = 0; k < 3; k = k + 1) begin
      if (wb_held[51*k + 50] &&
          ((wb_held[51*k + 48 +: 2] == KIND_FILL_ACK && wb_held[51*k +: 8] == head_id) ||
           (wb_held[51*k + 48 +: 2] != KIND_PRB_ACK && wb_held[51*k + 8 +: 40] == head_addr)))
        hold = 1'b1;
    end
  end

  l1d_east_channel_queue #(.STAGE_WIDTH(49), .WIDTH(49)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_up     (link_up),
    .take        (transfer),
    .take_data   ({granted_kind, granted_addr, granted_bank, granted_bank, granted_addr[4:0]}),
    .stage_data  (stage_data),
    .stage_beat  (stage_data),
    .room        (room),
    .hold        (hold),
    .l2_credit   (l2_req_credit),
    .out_valid   (send),
    .out_data    (head_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .stage_valid (),
    .held_valid  (),
    .tail_data   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Output register, so that the port comes straight from flip-flops
  reg        out_valid_q;
  reg [48:0] out_data_q;

  always @(posedge clk) begin
    if (!rst_n || !link_up)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= send;
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_data_q <= 49'd0;
    else if (send)
      out_data_q <= head_data;
  end

  assign l2_req_valid = out_valid_q;
  assign l2_req_kind  = out_data_q[48];
  assign l2_req_addr  = out_data_q[47:8];
  assign l2_req_id    = out_data_q[7:0];

  // Grant round robin among the banks that requested in the last cycle and were not served
  // at its end. Only the room check sees the banks' valid bits of this cycle.
  wire [7:0] candidates = waiting_q & ~taken_q;
  wire [7:0] upper      = candidates & above_q;
  wire [7:0] pool       = (|upper) ? upper : candidates;
  wire [7:0] pick       = pool & (~pool + 8'd1);

  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      grant_q   <= 8'd0;
      above_q   <= 8'd0;
      waiting_q <= 8'd0;
      taken_q   <= 8'd0;
    end else begin
      grant_q   <= room ? pick : 8'd0;
      waiting_q <= miss_valid;
      taken_q   <= taken_now;
      if (|grant_q)
        above_q <= ~(grant_q | (grant_q - 8'd1));
    end
  end

  assign miss_ready    = grant_q;
  assign request_taken = transfer;

endmodule
