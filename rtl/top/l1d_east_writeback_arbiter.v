// East hub writeback arbiter

module l1d_east_writeback_arbiter (
  input          clk,
  input          rst_n,
  input          link_up,
  input  [7:0]   wb_valid,
  input  [7:0]   wb_last,
  output [7:0]   grant_next,
  input  [1:0]   collect_kind,
  input  [36:0]  collect_addr,
  input          collect_last,
  input  [255:0] collect_data,
  input          ack_valid,
  input  [39:0]  ack_addr,
  output         ack_taken,
  output         fill_ack_sent,
  output [152:0] wb_held,
  output         writeback_sent,
  output         l2_wb_valid,
  output [1:0]   l2_wb_kind,
  output [39:0]  l2_wb_addr,
  output [7:0]   l2_wb_id,
  output         l2_wb_last,
  output [255:0] l2_wb_data,
  input          l2_wb_credit
);

  localparam [1:0] KIND_WB_DATA  = 2'd0;
  localparam [1:0] KIND_PRB_ACK  = 2'd1;
  localparam [1:0] KIND_PRB_DATA = 2'd2;
  localparam [1:0] KIND_FILL_ACK = 2'd3;

  // Requester 8 is the hub itself, answering probes while MBIST runs
  wire [8:0] requests = {ack_valid, wb_valid};
  wire [8:0] lasts    = {1'b1, wb_last};

  reg [8:0] grant_q;
  reg [8:0] above_q;
  reg [8:0] waiting_q;
  reg [8:0] waiting_last_q;
  reg [8:0] taken_q;
  reg       lock_q;
  reg [8:0] lock_grant_q;

  wire [8:0] taken_now = grant_q & requests;
  wire       transfer  = |taken_now;
  wire       from_hub  = grant_q[8];

  reg [2:0] granted_bank;
  integer i;
  always @(*) begin
    granted_bank = 3'd0;
    for (i = 0; i < 8; i = i + 1)
      if (grant_q[i])
        granted_bank = i[2:0];
  end

  // Stage the beat as collected, with the hub's own PrbAck merged in
  wire [1:0]  take_kind = from_hub ? KIND_PRB_ACK : collect_kind;
  wire [36:0] take_addr = from_hub ? ack_addr[39:3] : collect_addr;
  wire [2:0]  take_bank = from_hub ? ack_addr[2:0] : granted_bank;
  wire        take_last = from_hub | collect_last;

  wire         room;
  wire         stage_valid;
  wire [298:0] stage_data;
  wire         send;
  wire [306:0] head_data;
  wire [1:0]   held_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [306:0] tail_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Format the staged beat for the L2
  wire [1:0]   stage_kind   = stage_data[298:297];
  wire [36:0]  stage_addr   = stage_data[296:260];
  wire [2:0]   stage_bank   = stage_data[259:257];
  wire         stage_last   = stage_data[256];
  wire         stage_ack    = (stage_kind == KIND_FILL_ACK);
  wire         carries_data = (stage_kind == KIND_WB_DATA) | (stage_kind == KIND_PRB_DATA);
  wire [7:0]   stage_id     = stage_ack ? {stage_bank, stage_addr[4:0]} : 8'd0;
  wire [255:0] stage_words  = carries_data ? stage_data[255:0] : 256'd0;

  l1d_east_channel_queue #(.STAGE_WIDTH(299), .WIDTH(307)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_up     (link_up),
    .take        (transfer),
    .granted     (|grant_q),
    .take_data   ({take_kind, take_addr, take_bank, take_last, collect_data}),
    .stage_valid (stage_valid),
    .stage_data  (stage_data),
    .stage_beat  ({stage_kind, stage_addr, stage_bank, stage_id, stage_last, stage_words}),
    .room        (room),
    .hold        (1'b0),
    .l2_credit   (l2_wb_credit),
    .out_valid   (send),
    .out_data    (head_data),
    .held_valid  (held_valid),
    .tail_data   (tail_data)
  );

  assign l2_wb_valid = send;
  assign l2_wb_kind  = head_data[306:305];
  assign l2_wb_addr  = head_data[304:265];
  assign l2_wb_id    = head_data[264:257];
  assign l2_wb_last  = head_data[256];
  assign l2_wb_data  = head_data[255:0];

  // Beats still held here, for the request arbiter: valid, kind, line address and id of
  // the stage, the queue tail and the queue head
  assign wb_held = {stage_valid, stage_kind, stage_addr, stage_bank, stage_id,
                    held_valid[1], tail_data[306:257],
                    held_valid[0], head_data[306:257]};

  // Decide the next grant from registers only, because it is copied into a register at each
  // bank column. This relies on the bank's writeback port: a beat stays on the port until it
  // is taken, beat 1 follows in the cycle after beat 0 is taken, and a two-beat message starts
  // only after a cycle with wb_valid low. A requester that showed a beat in the last cycle and
  // was not served still shows that beat, so a grant to it moves that beat for certain.
  wire [8:0] known       = waiting_q & ~taken_q;
  wire [8:0] moving      = grant_q & known;
  wire       first_beat  = |(moving & ~waiting_last_q);
  wire       single_beat = |(moving & waiting_last_q);

  // Hold the grant on one requester from its beat 0 until beat 1 has been granted
  wire       locked_next = first_beat | (lock_q & ~(|grant_q));
  wire [8:0] lock_grant  = first_beat ? grant_q : lock_grant_q;

  // Grant round robin among the requesters with a known beat that are not granted now
  wire [8:0] candidates = known & ~grant_q;
  wire [8:0] upper      = candidates & above_q;
  wire [8:0] pool       = (|upper) ? upper : candidates;
  wire [8:0] pick       = pool & (~pool + 9'd1);

  // Grant a requester again after a single beat if no other one waits. It can only show
  // nothing or another single beat, and this keeps one FillAck every other cycle from a bank.
  wire [8:0] grant_load = (!room || !link_up) ? 9'd0 :
                          locked_next         ? lock_grant :
                          (|candidates)       ? pick :
                          single_beat         ? grant_q :
                                                9'd0;

  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      grant_q        <= 9'd0;
      above_q        <= 9'd0;
      waiting_q      <= 9'd0;
      waiting_last_q <= 9'd0;
      taken_q        <= 9'd0;
      lock_q         <= 1'b0;
      lock_grant_q   <= 9'd0;
    end else begin
      grant_q        <= grant_load;
      waiting_q      <= requests;
      waiting_last_q <= lasts;
      taken_q        <= taken_now;
      lock_q         <= locked_next;
      lock_grant_q   <= lock_grant;
      if (|grant_q)
        above_q <= ~(grant_q | (grant_q - 9'd1));
    end
  end

  assign grant_next = grant_load[7:0];
  assign ack_taken = transfer & from_hub;

  assign fill_ack_sent  = send & (l2_wb_kind == KIND_FILL_ACK);
  assign writeback_sent = send & (l2_wb_kind == KIND_WB_DATA) & l2_wb_last;

endmodule
