// Bank tag pipeline

module l1d_bank_pipeline #(
  parameter DEPTH = 8,
  parameter INDEX_WIDTH = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   ld0_valid,
  input  wire [39:0]            ld0_addr,
  output reg                    ld0_resp_valid,
  output reg  [1:0]             ld0_resp_status,
  output reg  [63:0]            ld0_resp_data,
  input  wire                   ld1_valid,
  input  wire [39:0]            ld1_addr,
  output reg                    ld1_resp_valid,
  output reg  [1:0]             ld1_resp_status,
  output reg  [63:0]            ld1_resp_data,

  input  wire                   sweeping,
  input  wire                   sweep_done,
  input  wire                   mbist_mode,
  output reg                    mbist_empty,

  output wire [3:0]             tag_ce,
  output wire [3:0]             tag_we,
  output wire [4:0]             tag_addr,
  output wire [34:0]            tag_wdata,
  output wire                   mr_ce,
  output wire                   mr_we,
  output wire [36:0]            mr_wdata,
  output wire [3:0]             data_ce,
  output wire [3:0]             data_we,
  output wire [31:0]            data_addr,
  output wire [63:0]            data_wdata,
  output wire                   valid_ce,
  output wire                   valid_we,
  output wire [7:0]             valid_addr,
  output wire [31:0]            valid_wdata,
  input  wire [183:0]           tag_rdata,
  input  wire [36:0]            mr_rdata,
  input  wire [255:0]           data_rdata,
  input  wire [31:0]            valid_rdata,

  input  wire                   sq_issue_valid,
  input  wire [INDEX_WIDTH-1:0] sq_issue_index,
  input  wire [39:0]            sq_issue_addr,
  output wire                   sq_issue,
  output wire                   sq_rewind,
  input  wire [INDEX_WIDTH-1:0] sq_lookup_index,
  input  wire [63:0]            sq_lookup_data,
  input  wire [7:0]             sq_lookup_mask,
  output reg                    sq_done_valid,
  output reg                    sq_done_noop,
  output wire [63:0]            sq_done_data,
  output reg  [7:0]             sq_done_vbyte,
  output wire [1:0]             sq_done_way,
  output reg                    sq_done_wval,
  output wire [DEPTH-1:0]       sq_done_forward,
  input  wire                   sq_head_valid,
  input  wire [7:0]             sq_head_addr,
  input  wire [63:0]            sq_head_data,
  input  wire [7:0]             sq_head_vbyte,
  input  wire [1:0]             sq_head_way,
  input  wire                   sq_head_wval,
  input  wire                   sq_head_noop,
  output wire                   sq_head_pop,
  output wire [39:0]            sq_compare_addr,
  input  wire                   sq_compare_any,
  input  wire                   sq_forward_hit,
  input  wire [DEPTH-1:0]       sq_forward_vector,
  input  wire [63:0]            sq_forward_data,
  input  wire [7:0]             sq_forward_vbyte,
  input  wire                   sq_forward_wval,
  output wire [4:0]             sq_query_set,
  input  wire                   sq_query_ready,
  output reg                    st_credit,

  input  wire                   fb_head_full,
  input  wire                   fb_head_slot,
  input  wire [4:0]             fb_head_set,
  input  wire [1:0]             fb_head_grant,
  input  wire                   fb_busy,
  input  wire [1:0]             fb_slot_used,
  input  wire [9:0]             fb_slot_sets,
  output wire                   fb_issue,
  output reg                    fb_retry,
  output reg                    fb_accept,
  output reg                    fb_discard,
  output wire                   fb_result_slot,

  input  wire                   m_next_valid,
  input  wire [4:0]             m_next_set,
  input  wire                   m_active,
  input  wire [1:0]             m_way,
  input  wire [4:0]             m_set,
  input  wire [2:0]             m_word,
  input  wire                   m_write_phase,
  input  wire                   m_clear_valid,
  input  wire [63:0]            m_write_data,
  output wire                   m_load_slot,
  output wire [4:0]             m_load_set,
  output wire [1:0]             m_load_way,
  output wire [31:0]            m_load_tag,
  output wire                   m_load_kind,
  output wire                   m_load_upgrade,
  output wire [1:0]             m_load_grant,
  input  wire                   me_valid,
  input  wire [4:0]             me_set,
  input  wire [1:0]             me_way,
  input  wire [34:0]            me_tagword,
  input  wire [36:0]            me_mrword,
  input  wire                   me_upgrade,
  output wire                   me_go,

  input  wire                   dm_valid,
  input  wire [36:0]            dm_addr,
  input  wire                   dm_blocking,
  input  wire                   rd_active,
  input  wire [1:0]             rd_way,
  input  wire [7:0]             rd_addr,
  output reg                    dm_load,
  output reg  [1:0]             dm_load_kind,
  output reg  [36:0]            dm_load_addr,
  output reg  [1:0]             dm_load_way,
  input  wire                   fa_valid,
  output wire [4:0]             fa_query_set,
  input  wire                   fa_query_busy,
  input  wire                   wb_done_event,

  input  wire                   pr_request,
  input  wire                   pr_kind,
  input  wire [36:0]            pr_addr,
  output wire                   pr_issue,
  output wire                   pr_result_valid,
  output reg  [1:0]             pr_result,

  input  wire                   miss_free,
  input  wire                   ug_valid,
  output reg                    alloc_valid,
  output reg                    alloc_kind,
  output wire [36:0]            alloc_addr,

  output wire [4:0]             plru_read_set,
  input  wire [2:0]             plru_bits,
  output reg                    plru_update_valid,
  output wire [4:0]             plru_update_set,
  output reg  [1:0]             plru_update_way
);

  localparam OP_NONE  = 3'd0;
  localparam OP_LOAD  = 3'd1;
  localparam OP_STORE = 3'd2;
  localparam OP_PROBE = 3'd3;
  localparam OP_FILL  = 3'd4;

  localparam STATE_I = 3'd0;
  localparam STATE_S = 3'd1;
  localparam STATE_E = 3'd2;
  localparam STATE_M = 3'd3;
  localparam STATE_P = 3'd4;

  localparam STATUS_HIT    = 2'd0;
  localparam STATUS_MISS   = 2'd1;
  localparam STATUS_REPLAY = 2'd2;

  localparam PROBE_RETRY = 2'd0;
  localparam PROBE_ACK   = 2'd1;
  localparam PROBE_DONE  = 2'd2;

  localparam KIND_WBDATA  = 2'd0;
  localparam KIND_PRBDATA = 2'd2;

  integer i;

  // B0 load capture

  reg        b0_ld0_valid;
  reg [39:0] b0_ld0_addr;
  reg        b0_ld1_valid;
  reg [39:0] b0_ld1_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      b0_ld0_valid <= 1'b0;
      b0_ld0_addr <= 40'd0;
      b0_ld1_valid <= 1'b0;
      b0_ld1_addr <= 40'd0;
    end else begin
      b0_ld0_valid <= ld0_valid;
      b0_ld0_addr <= ld0_addr;
      b0_ld1_valid <= ld1_valid;
      b0_ld1_addr <= ld1_addr;
    end
  end

  // Stage registers

  reg [2:0]             b2_op;
  reg [39:0]            b2_addr;
  reg [INDEX_WIDTH-1:0] b2_entry;
  reg                   b2_slot;
  reg [1:0]             b2_grant;
  reg                   b2_probe_kind;
  reg [3:0]             b2_data_read;
  reg                   b2_valid_read;
  reg [1:0]             b2_token_valid;
  reg [1:0]             b2_token_looked;

  reg [2:0]             b3_op;
  reg [39:0]            b3_addr;
  reg [INDEX_WIDTH-1:0] b3_entry;
  reg                   b3_fwd_hit;
  reg [63:0]            b3_fwd_data;
  reg [7:0]             b3_fwd_vbyte;
  reg                   b3_fwd_wval;
  reg [DEPTH-1:0]       b3_fwd_vector;
  reg                   b3_slot;
  reg [1:0]             b3_grant;
  reg                   b3_probe_kind;
  reg [3:0]             b3_data_read;
  reg                   b3_valid_read;
  reg [2:0]             b3_plru;
  reg [1:0]             b3_token_valid;
  reg [1:0]             b3_token_looked;
  reg [3:0]             b3_hit;
  reg [11:0]            b3_state;
  reg [127:0]           b3_tag;
  reg [255:0]           b3_data;
  reg [31:0]            b3_valid;
  reg [36:0]            b3_mr;
  reg                   b3_store_match;

  reg                   b4_valid;
  reg                   b4_benign;
  reg [4:0]             b4_set;
  reg                   b4_tag_we;
  reg [1:0]             b4_way;
  reg [34:0]            b4_tagword;
  reg                   b4_mr_we;
  reg [36:0]            b4_mrword;

  reg                   st_blocked;
  reg [2:0]             lookup_wait;
  reg [1:0]             b4_wait;
  reg [1:0]             write_wait;

  // B1 arbitration

  wire       blocked;
  wire       b4_go;
  wire       b4_free;
  wire       tag_free;
  wire       store_inflight;
  wire       fill_go;
  wire       probe_go;
  wire       stores_stopped;
  wire       st_lookup_want;
  wire       st_write_want;
  wire       load_pending;
  wire       write_go;
  wire       write_urgent;
  wire       lookup_urgent;
  wire       st_lookup_go;
  wire       load_go;
  wire       load_port;
  wire       noop_pop;
  wire       pr_hold;
  wire [2:0] op;
  wire [39:0] op_addr;
  wire [4:0] op_set;
  wire [2:0] op_word;
  wire       reads_tags;
  wire       reads_data;
  wire [3:0] merge_use;
  wire [3:0] read_use;
  wire [3:0] write_use;
  wire [3:0] data_free;
  wire       valid_free;
  wire       valid_write;

  assign blocked = sweeping || mbist_mode;

  // A tag write waits two cycles at most for a cycle without a load
  assign load_pending = b0_ld0_valid || b0_ld1_valid;
  assign b4_go = b4_valid && !blocked && (!load_pending || (b4_wait == 2'd2));
  assign b4_free = !b4_valid || b4_go;

  // Merge end waits for a free FillAck slot and upgrade slot
  assign me_go = me_valid && !b4_valid && !blocked && !fa_valid && (!me_upgrade || !ug_valid);

  assign tag_free = !blocked && !b4_go && !me_go;
  assign store_inflight = (b2_op == OP_STORE) || (b3_op == OP_STORE);

  // Fills and probes go ahead of core requests
  assign fill_go = tag_free && fb_head_full && !m_next_valid && !store_inflight;
  assign probe_go = tag_free && !fill_go && pr_request && !pr_hold;

  // A merging bank stops the store queue
  assign stores_stopped = fb_busy || m_active || m_next_valid;
  assign st_lookup_want = sq_issue_valid && !st_blocked && !stores_stopped;
  assign st_write_want = sq_head_valid && !sq_head_noop && !blocked && !m_active && !dm_blocking;

  // A store write waits two cycles for a cycle without a load, then goes beside the load
  assign write_urgent = (write_wait == 2'd2) || fb_busy || m_next_valid || pr_request;
  assign write_go = st_write_want && (write_urgent || !load_pending);
  assign lookup_urgent = (lookup_wait == 3'd4);

  // A store lookup may share its cycle with the head store's write, and holds if it hits the written way
  assign st_lookup_go = st_lookup_want && tag_free && !fill_go && !probe_go && (lookup_urgent || !load_pending);
  assign load_go = tag_free && !fill_go && !probe_go && load_pending && !st_lookup_go;
  assign load_port = !b0_ld0_valid;
  assign noop_pop = sq_head_valid && sq_head_noop;

  assign op = fill_go ? OP_FILL :
              probe_go ? OP_PROBE :
              st_lookup_go ? OP_STORE :
              load_go ? OP_LOAD : OP_NONE;

  assign op_addr = fill_go ? {32'd0, fb_head_set, 3'd0} :
                   probe_go ? {pr_addr, 3'd0} :
                   st_lookup_go ? sq_issue_addr :
                   load_port ? b0_ld1_addr : b0_ld0_addr;
  assign op_set = op_addr[7:3];
  assign op_word = op_addr[2:0];
  assign reads_tags = probe_go || st_lookup_go || load_go;
  assign reads_data = st_lookup_go || load_go;

  // Read every data way that no merge, read-out or store write holds
  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      assign merge_use[w] = m_active && (m_way == w);
      assign read_use[w] = rd_active && (rd_way == w);
      assign write_use[w] = write_go && (sq_head_way == w);
      assign data_free[w] = !(merge_use[w] || read_use[w] || write_use[w]);
      assign data_ce[w] = merge_use[w] || read_use[w] || write_use[w] || (reads_data && data_free[w]);
      assign data_we[w] = (merge_use[w] && m_write_phase) || write_use[w];
      assign data_addr[8*w +: 8] = merge_use[w] ? {m_set, m_word} :
                                   read_use[w] ? rd_addr :
                                   write_use[w] ? sq_head_addr : {op_set, op_word};
      assign tag_we[w] = (b4_go && b4_tag_we && (b4_way == w)) || (me_go && (me_way == w));
      assign tag_ce[w] = tag_we[w] || reads_tags;
    end
  endgenerate

  assign valid_write = write_go && sq_head_wval;
  assign valid_free = !m_active && !valid_write;
  assign data_wdata = m_active ? m_write_data : sq_head_data;

  // Merge keeps the valid bits of a line that stays pending
  assign valid_ce = (m_active && (!m_write_phase || m_clear_valid)) || valid_write || (reads_data && valid_free);
  assign valid_we = (m_active && m_write_phase) || valid_write;
  assign valid_addr = m_active ? {m_set, m_word} :
                      valid_write ? sq_head_addr : {op_set, op_word};
  assign valid_wdata = m_active ? 32'd0 : ({24'd0, sq_head_vbyte} << {sq_head_way, 3'd0});

  assign tag_addr = b4_go ? b4_set : me_go ? me_set : op_set;
  assign tag_wdata = b4_go ? b4_tagword : me_tagword;
  assign mr_we = (b4_go && b4_mr_we) || me_go;
  assign mr_ce = mr_we || fill_go || st_lookup_go || load_go;
  assign mr_wdata = b4_go ? b4_mrword : me_mrword;

  assign plru_read_set = b2_addr[7:3];
  assign fb_issue = fill_go;
  assign pr_issue = probe_go;
  assign sq_head_pop = write_go || noop_pop;
  assign sq_issue = st_lookup_go;

  // Hold a probe that meets a line still owed to the writeback channel or a merge
  assign pr_hold = (dm_valid && (dm_addr == pr_addr)) ||
                   (fb_slot_used[0] && (fb_slot_sets[4:0] == pr_addr[4:0])) ||
                   (fb_slot_used[1] && (fb_slot_sets[9:5] == pr_addr[4:0])) ||
                   (m_active && (m_set == pr_addr[4:0])) ||
                   (m_next_valid && (m_next_set == pr_addr[4:0])) ||
                   (me_valid && (me_set == pr_addr[4:0]));

  // Count cycles that the next store lookup has waited, parked ones too, so that
  // a store released by a merge end goes ahead of the loads that would take the set again
  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_wait <= 3'd0;
      write_wait <= 2'd0;
      b4_wait <= 2'd0;
      st_credit <= 1'b0;
    end else begin
      if (!sq_issue_valid || st_lookup_go)
        lookup_wait <= 3'd0;
      else if (!lookup_urgent)
        lookup_wait <= lookup_wait + 3'd1;
      if (!st_write_want || write_go)
        write_wait <= 2'd0;
      else if (!write_urgent)
        write_wait <= write_wait + 2'd1;
      if (!b4_valid || b4_go)
        b4_wait <= 2'd0;
      else
        b4_wait <= b4_wait + 2'd1;
      st_credit <= sq_head_pop;
    end
  end

  // B2 macro read and four-way compare

  wire [3:0] way_hit;

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_compare
      assign way_hit[w] = (tag_rdata[46*w +: 32] == b2_addr[39:8]) && (tag_rdata[46*w+32 +: 3] != STATE_I);
    end
  endgenerate

  assign sq_compare_addr = b2_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      b2_op <= OP_NONE;
      b2_token_valid <= 2'd0;
      b2_token_looked <= 2'd0;
    end else begin
      b2_op <= op;
      b2_token_valid <= {b0_ld1_valid, b0_ld0_valid};
      b2_token_looked <= {load_go && load_port, load_go && !load_port};
    end
  end

  always @(posedge clk) begin
    if (op != OP_NONE) begin
      b2_addr <= op_addr;
      b2_entry <= sq_issue_index;
      b2_slot <= fb_head_slot;
      b2_grant <= fb_head_grant;
      b2_probe_kind <= pr_kind;
      b2_data_read <= reads_data ? data_free : 4'd0;
      b2_valid_read <= reads_data && valid_free;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      b3_op <= OP_NONE;
      b3_token_valid <= 2'd0;
      b3_token_looked <= 2'd0;
    end else begin
      b3_op <= b2_op;
      b3_token_valid <= b2_token_valid;
      b3_token_looked <= b2_token_looked;
    end
  end

  always @(posedge clk) begin
    if (b2_op != OP_NONE) begin
      b3_addr <= b2_addr;
      b3_slot <= b2_slot;
      b3_grant <= b2_grant;
      b3_probe_kind <= b2_probe_kind;
      b3_data_read <= b2_data_read;
      b3_valid_read <= b2_valid_read;
      b3_plru <= plru_bits;
      b3_hit <= way_hit;
      b3_mr <= mr_rdata;
      b3_store_match <= sq_compare_any;
      b3_entry <= b2_entry;
      for (i = 0; i < 4; i = i + 1) begin
        b3_state[3*i +: 3] <= tag_rdata[46*i+32 +: 3];
        b3_tag[32*i +: 32] <= tag_rdata[46*i +: 32];
      end
    end
    if ((b2_op == OP_LOAD) || (b2_op == OP_STORE)) begin
      b3_data <= data_rdata;
      b3_valid <= valid_rdata;
    end
  end

  // Take the pending word of the same address, also from the store just ahead
  wire                   previous_done;
  wire [DEPTH-1:0]       previous_vector;

  assign previous_done = (b3_op == OP_STORE) && sq_done_valid && !sq_done_noop && (b3_addr == b2_addr);
  assign previous_vector = {{(DEPTH-1){1'b0}}, 1'b1} << b3_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      b3_fwd_hit <= 1'b0;
    end else begin
      b3_fwd_hit <= (b2_op == OP_STORE) && (previous_done || sq_forward_hit);
    end
  end

  always @(posedge clk) begin
    if (b2_op == OP_STORE) begin
      b3_fwd_data <= previous_done ? sq_done_data : sq_forward_data;
      b3_fwd_vbyte <= previous_done ? sq_done_vbyte : sq_forward_vbyte;
      b3_fwd_wval <= previous_done ? sq_done_wval : sq_forward_wval;
      b3_fwd_vector <= previous_done ? previous_vector : sq_forward_vector;
    end
  end

  // B3 decision

  wire [4:0]  b3_set;
  wire [31:0] b3_line_tag;
  wire        hit_any;
  wire [1:0]  hit_way;
  wire [2:0]  hit_state;
  wire [63:0] hit_data;
  wire        hit_read;
  wire [7:0]  hit_vbyte;
  wire        mr_busy;
  wire [1:0]  mr_way;
  wire        mr_kind;
  wire        mr_upgrade;
  wire [31:0] mr_tag;
  wire        conflict;
  wire [3:0]  invalid_way;
  wire [1:0]  first_invalid;
  wire [1:0]  plru_victim;
  wire [1:0]  victim_way;
  wire [2:0]  victim_state;
  wire [31:0] victim_tag;
  wire        victim_dirty;
  wire        victim_owned;
  wire        dm_set_busy;
  wire        alloc_ok;
  wire        forward_any;
  wire        squash;
  wire        fa_set_busy;
  wire [63:0] store_mask;
  reg  [1:0]  store_way;
  wire [63:0] old_word;
  wire [7:0]  pending_vbyte;

  reg         tw_prev_valid;
  reg         tw_prev_benign;
  reg  [4:0]  tw_prev_set;
  wire        tw_now_valid;
  wire        tw_now_benign;
  wire [4:0]  tw_now_set;
  wire        conflict_hard;

  reg  [1:0]  load_status;
  reg         load_alloc;
  reg         store_hold;
  reg         store_block;
  reg         store_alloc;
  reg         store_inplace;
  reg         store_to_m;
  reg         store_upgrade;
  reg         probe_write;
  reg  [2:0]  probe_state;
  reg         probe_data;

  assign b3_set = b3_addr[7:3];
  assign b3_line_tag = b3_addr[39:8];

  assign hit_any = |b3_hit;
  assign hit_way = {b3_hit[3] || b3_hit[2], b3_hit[3] || b3_hit[1]};
  assign hit_state = b3_state[3*hit_way +: 3];
  assign hit_data = b3_data[64*hit_way +: 64];
  assign hit_read = b3_data_read[hit_way];
  assign hit_vbyte = b3_valid[8*hit_way +: 8];

  assign mr_busy = b3_mr[0];
  assign mr_way = b3_mr[2:1];
  assign mr_kind = b3_mr[3];
  assign mr_upgrade = b3_mr[4];
  assign mr_tag = b3_mr[36:5];

  // Replay or hold when the set's tags or miss record changed after this read
  assign tw_now_valid = b4_go || me_go;
  assign tw_now_benign = b4_go && b4_benign;
  assign tw_now_set = b4_go ? b4_set : me_set;
  assign conflict = (tw_now_valid && (tw_now_set == b3_set)) ||
                    (tw_prev_valid && (tw_prev_set == b3_set)) ||
                    (b4_valid && (b4_set == b3_set)) ||
                    (me_valid && (me_set == b3_set));

  // A store's E to M change or upgrade flag leaves tags and readable bytes alone, so a load hit may ignore it
  assign conflict_hard = (tw_now_valid && !tw_now_benign && (tw_now_set == b3_set)) ||
                         (tw_prev_valid && !tw_prev_benign && (tw_prev_set == b3_set)) ||
                         (b4_valid && !b4_benign && (b4_set == b3_set)) ||
                         (me_valid && (me_set == b3_set));

  always @(posedge clk) begin
    if (!rst_n) begin
      tw_prev_valid <= 1'b0;
      tw_prev_benign <= 1'b0;
      tw_prev_set <= 5'd0;
    end else begin
      tw_prev_valid <= tw_now_valid;
      tw_prev_benign <= tw_now_benign;
      tw_prev_set <= tw_now_set;
    end
  end

  // Choose an invalid way first, else the pseudo-LRU way
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_invalid
      assign invalid_way[w] = (b3_state[3*w +: 3] == STATE_I);
    end
  endgenerate
  assign first_invalid = invalid_way[0] ? 2'd0 :
                         invalid_way[1] ? 2'd1 :
                         invalid_way[2] ? 2'd2 : 2'd3;
  assign plru_victim = b3_plru[0] ? {1'b1, b3_plru[2]} : {1'b0, b3_plru[1]};
  assign victim_way = (|invalid_way) ? first_invalid : plru_victim;
  assign victim_state = b3_state[3*victim_way +: 3];
  assign victim_tag = b3_tag[32*victim_way +: 32];
  assign victim_dirty = (victim_state == STATE_M);
  assign victim_owned = (victim_state == STATE_M) || (victim_state == STATE_E);

  // An allocation needs the miss port, and a dirty victim needs the buffer
  assign dm_set_busy = dm_valid && (dm_addr[4:0] == b3_set);
  assign fa_query_set = b3_set;
  assign fa_set_busy = fa_query_busy;
  assign alloc_ok = b4_free && miss_free && !dm_set_busy && !fa_set_busy && !(victim_dirty && dm_valid) &&
                    !(victim_owned && sq_query_ready);
  assign sq_query_set = b3_set;
  assign plru_update_set = b3_set;

  // Merge the store onto the youngest pending word, else onto the macro word
  assign forward_any = b3_fwd_hit;
  assign sq_done_forward = forward_any ? b3_fwd_vector : {DEPTH{1'b0}};
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_mask
      assign store_mask[8*w +: 8] = {8{sq_lookup_mask[w]}};
    end
  endgenerate
  assign old_word = forward_any ? b3_fwd_data : b3_data[64*store_way +: 64];
  assign sq_done_data = (old_word & ~store_mask) | (sq_lookup_data & store_mask);
  assign sq_done_way = store_way;
  assign pending_vbyte = (forward_any && b3_fwd_wval) ? b3_fwd_vbyte : hit_vbyte;

  // Decide a load
  always @(*) begin
    load_status = STATUS_REPLAY;
    load_alloc = 1'b0;
    if (b3_op == OP_LOAD && !b3_store_match && !(hit_any ? conflict_hard : conflict)) begin
      if (hit_any) begin
        if (!hit_read)
          load_status = STATUS_REPLAY;
        else if (hit_state != STATE_P)
          load_status = STATUS_HIT;
        else if (!b3_valid_read)
          load_status = STATUS_REPLAY;
        else if (hit_vbyte == 8'hff)
          load_status = STATUS_HIT;
        else
          load_status = STATUS_MISS;
      end else if (mr_busy) begin
        load_status = STATUS_MISS;
      end else if (alloc_ok) begin
        load_status = STATUS_MISS;
        load_alloc = 1'b1;
      end
    end
  end

  // Drop a store lookup whose older neighbour was held, to keep the queue in order
  assign squash = (b3_entry != sq_lookup_index);
  assign sq_rewind = (b3_op == OP_STORE) && !squash && store_hold;

  // Decide a store lookup
  always @(*) begin
    sq_done_valid = 1'b0;
    sq_done_noop = 1'b0;
    sq_done_vbyte = sq_lookup_mask;
    sq_done_wval = 1'b1;
    store_way = hit_any ? hit_way : victim_way;
    store_hold = 1'b0;
    store_block = 1'b0;
    store_alloc = 1'b0;
    store_inplace = 1'b0;
    store_to_m = 1'b0;
    store_upgrade = 1'b0;
    if (b3_op == OP_STORE && !squash) begin
      if (sq_lookup_mask == 8'd0) begin
        sq_done_valid = 1'b1;
        sq_done_noop = 1'b1;
      end else if (conflict) begin
        store_hold = 1'b1;
      end else if (hit_any) begin
        case (hit_state)
          STATE_M, STATE_E: begin
            if ((hit_read || forward_any) && (b4_free || hit_state == STATE_M)) begin
              sq_done_valid = 1'b1;
              sq_done_wval = 1'b0;
              store_to_m = (hit_state == STATE_E);
            end else begin
              store_hold = 1'b1;
            end
          end
          STATE_P: begin
            if ((hit_read || forward_any) && ((forward_any && b3_fwd_wval) || b3_valid_read) &&
                (b4_free || mr_kind || mr_upgrade)) begin
              sq_done_valid = 1'b1;
              sq_done_vbyte = pending_vbyte | sq_lookup_mask;
              store_upgrade = !mr_kind && !mr_upgrade;
            end else begin
              store_hold = 1'b1;
            end
          end
          STATE_S: begin
            if (mr_busy || !b4_free || !miss_free || dm_set_busy || fa_set_busy) begin
              store_hold = 1'b1;
              store_block = mr_busy || dm_set_busy;
            end else begin
              sq_done_valid = 1'b1;
              store_inplace = 1'b1;
            end
          end
          default: begin
            store_hold = 1'b1;
          end
        endcase
      end else if (mr_busy) begin
        store_hold = 1'b1;
        store_block = 1'b1;
      end else if (!alloc_ok) begin
        store_hold = 1'b1;
        store_block = dm_set_busy || (victim_dirty && dm_valid);
      end else begin
        sq_done_valid = 1'b1;
        store_alloc = 1'b1;
      end
    end
  end

  // Decide a probe
  always @(*) begin
    pr_result = PROBE_ACK;
    probe_write = 1'b0;
    probe_state = b3_probe_kind ? STATE_S : STATE_I;
    probe_data = 1'b0;
    if (conflict || !b4_free) begin
      pr_result = PROBE_RETRY;
    end else if (hit_any) begin
      case (hit_state)
        STATE_M: begin
          if (dm_valid || sq_query_ready) begin
            pr_result = PROBE_RETRY;
          end else begin
            pr_result = PROBE_DONE;
            probe_write = 1'b1;
            probe_data = 1'b1;
          end
        end
        STATE_E: begin
          probe_write = 1'b1;
        end
        STATE_S: begin
          probe_write = !b3_probe_kind;
        end
        default: begin
          probe_write = 1'b0;
        end
      endcase
    end
  end

  assign pr_result_valid = (b3_op == OP_PROBE);

  // Queue the fill's merge when its miss record is live
  assign fb_result_slot = b3_slot;
  assign m_load_slot = b3_slot;
  assign m_load_set = b3_set;
  assign m_load_way = mr_way;
  assign m_load_tag = mr_tag;
  assign m_load_kind = mr_kind;
  assign m_load_upgrade = mr_upgrade;
  assign m_load_grant = b3_grant;

  always @(*) begin
    fb_retry = 1'b0;
    fb_accept = 1'b0;
    fb_discard = 1'b0;
    if (b3_op == OP_FILL) begin
      if (conflict)
        fb_retry = 1'b1;
      else if (mr_busy)
        fb_accept = 1'b1;
      else
        fb_discard = 1'b1;
    end
  end

  // Collect the side effects of the decision
  wire st_alloc_any;
  wire probe_on;

  assign st_alloc_any = store_alloc || store_inplace;
  assign probe_on = (b3_op == OP_PROBE);
  assign alloc_addr = b3_addr[39:3];

  always @(*) begin
    alloc_valid = load_alloc || st_alloc_any;
    alloc_kind = st_alloc_any;
    dm_load = ((load_alloc || store_alloc) && victim_dirty) || (probe_on && probe_data);
    dm_load_kind = probe_on ? KIND_PRBDATA : KIND_WBDATA;
    dm_load_addr = probe_on ? b3_addr[39:3] : {victim_tag, b3_set};
    dm_load_way = probe_on ? hit_way : victim_way;
    plru_update_valid = ((b3_op == OP_LOAD) && (load_status == STATUS_HIT)) || load_alloc || (sq_done_valid && !sq_done_noop);
    plru_update_way = load_alloc ? victim_way : store_way;
  end

  // B4 tag and miss record write, held until the tag port is free

  always @(posedge clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
      b4_benign <= 1'b0;
      b4_set <= 5'd0;
      b4_tag_we <= 1'b0;
      b4_way <= 2'd0;
      b4_tagword <= 35'd0;
      b4_mr_we <= 1'b0;
      b4_mrword <= 37'd0;
    end else if (b4_free) begin
      b4_valid <= load_alloc || st_alloc_any || store_to_m || store_upgrade || (probe_on && probe_write);
      b4_benign <= (store_to_m || store_upgrade) && !st_alloc_any;
      b4_set <= b3_set;
      b4_tag_we <= load_alloc || st_alloc_any || store_to_m || (probe_on && probe_write);
      b4_mr_we <= load_alloc || st_alloc_any || store_upgrade;
      if (load_alloc) begin
        b4_way <= victim_way;
        b4_tagword <= {STATE_P, b3_line_tag};
        b4_mrword <= {b3_line_tag, 1'b0, 1'b0, victim_way, 1'b1};
      end else if (probe_on) begin
        b4_way <= hit_way;
        b4_tagword <= {probe_state, b3_line_tag};
        b4_mrword <= b3_mr;
      end else begin
        b4_way <= store_way;
        b4_tagword <= {store_to_m ? STATE_M : STATE_P, b3_line_tag};
        b4_mrword <= store_upgrade ? {mr_tag, 1'b1, mr_kind, mr_way, 1'b1} :
                                     {b3_line_tag, 1'b0, 1'b1, store_way, 1'b1};
      end
    end
  end

  // Store lookup bookkeeping and the empty flag

  // Park a store that must wait for a merge end or the writeback buffer
  always @(posedge clk) begin
    if (!rst_n)
      st_blocked <= 1'b0;
    else if (me_go || wb_done_event)
      st_blocked <= 1'b0;
    else if (store_hold && store_block)
      st_blocked <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      mbist_empty <= 1'b0;
    else if (alloc_valid)
      mbist_empty <= 1'b0;
    else if (sweep_done)
      mbist_empty <= 1'b1;
  end

  // Load responses

  wire [1:0]  resp_status [0:1];
  wire [63:0] resp_data [0:1];

  generate
    for (w = 0; w < 2; w = w + 1) begin : g_resp
      assign resp_status[w] = b3_token_looked[w] ? load_status : STATUS_REPLAY;
      assign resp_data[w] = (b3_token_looked[w] && (load_status == STATUS_HIT)) ? hit_data : 64'd0;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      ld0_resp_valid <= 1'b0;
      ld0_resp_status <= 2'd0;
      ld0_resp_data <= 64'd0;
      ld1_resp_valid <= 1'b0;
      ld1_resp_status <= 2'd0;
      ld1_resp_data <= 64'd0;
    end else begin
      ld0_resp_valid <= b3_token_valid[0];
      ld0_resp_status <= b3_token_valid[0] ? resp_status[0] : 2'd0;
      ld0_resp_data <= resp_data[0];
      ld1_resp_valid <= b3_token_valid[1];
      ld1_resp_status <= b3_token_valid[1] ? resp_status[1] : 2'd0;
      ld1_resp_data <= resp_data[1];
    end
  end

endmodule
