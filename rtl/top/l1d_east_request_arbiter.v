// East hub L2 request arbiter

module l1d_east_request_arbiter (
  input          clk,
  input          rst_n,
  input          link_up,
  input  [7:0]   miss_valid,
  input          collect_kind,
  input  [36:0]  collect_addr,
  output [7:0]   grant_next,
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

  // Number the granted bank. Its request comes in on the collection chains.
  reg [2:0] granted_bank;
  integer i;
  always @(*) begin
    granted_bank = 3'd0;
    for (i = 0; i < 8; i = i + 1)
      if (grant_q[i])
        granted_bank = i[2:0];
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
    .granted     (|grant_q),
    .take_data   ({collect_kind, collect_addr, granted_bank, granted_bank, collect_addr[4:0]}),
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
  // at its end. The next grant depends on registers only, because it is copied into a
  // register at each bank column.
  wire [7:0] candidates = waiting_q & ~taken_q;
  wire [7:0] upper      = candidates & above_q;
  wire [7:0] pool       = (|upper) ? upper : candidates;
  wire [7:0] pick       = pool & (~pool + 8'd1);
  wire [7:0] grant_load = (room && link_up) ? pick : 8'd0;

  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      grant_q   <= 8'd0;
      above_q   <= 8'd0;
      waiting_q <= 8'd0;
      taken_q   <= 8'd0;
    end else begin
      grant_q   <= grant_load;
      waiting_q <= miss_valid;
      taken_q   <= taken_now;
      if (|grant_q)
        above_q <= ~(grant_q | (grant_q - 8'd1));
    end
  end

  assign grant_next    = grant_load;
  assign request_taken = transfer;

endmodule
