// L1 data cache bank

`include "l1d_config.vh"

module l1d_bank #(
  parameter STAGING_DEPTH = `L1D_STAGING_DEPTH
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         ld0_valid,
  input  wire [39:0]  ld0_addr,
  output wire         ld0_resp_valid,
  output wire [1:0]   ld0_resp_status,
  output wire [63:0]  ld0_resp_data,
  input  wire         ld1_valid,
  input  wire [39:0]  ld1_addr,
  output wire         ld1_resp_valid,
  output wire [1:0]   ld1_resp_status,
  output wire [63:0]  ld1_resp_data,

  output wire         wake_valid,
  output wire [4:0]   wake_set,
  input  wire         wake_grant,

  input  wire         st_valid,
  input  wire [39:0]  st_addr,
  input  wire [63:0]  st_data,
  input  wire [7:0]   st_mask,
  output wire         st_credit,

  input  wire         fill_valid,
  input  wire [4:0]   fill_set,
  input  wire [1:0]   fill_grant,
  input  wire         fill_last,
  input  wire [255:0] fill_data,
  output wire         fill_ready,

  input  wire         prb_valid,
  input  wire         prb_kind,
  input  wire [36:0]  prb_addr,
  output wire         prb_ready,

  output wire         miss_valid,
  output wire         miss_kind,
  output wire [36:0]  miss_addr,
  input  wire         miss_ready,

  output wire         wb_valid,
  output wire [1:0]   wb_kind,
  output wire [36:0]  wb_addr,
  output wire         wb_last,
  output wire [255:0] wb_data,
  input  wire         wb_ready,

  input  wire         mbist_mode,
  input  wire         mbist_valid,
  input  wire         mbist_write,
  input  wire [7:0]   mbist_addr,
  input  wire         mbist_data,
  input  wire [9:0]   mbist_enable,
  output wire [9:0]   mbist_fail,
  output wire         mbist_empty,
  output wire         mbist_sweeping
);

  localparam INDEX_WIDTH = (STAGING_DEPTH <= 4) ? 2 : (STAGING_DEPTH <= 8) ? 3 : 4;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Macro read data
  wire [255:0] data_rdata;
  wire [183:0] tag_rdata;
  wire [31:0]  valid_rdata;
  wire [45:0]  mr_rdata;

  // Functional macro controls
  wire [3:0]   tag_ce;
  wire [3:0]   tag_we;
  wire [4:0]   tag_addr;
  wire [34:0]  tag_wdata;
  wire         mr_ce;
  wire         mr_we;
  wire [36:0]  mr_wdata;
  wire [3:0]   data_ce;
  wire [3:0]   data_we;
  wire [31:0]  data_addr;
  wire [63:0]  data_wdata;
  wire         valid_ce;
  wire         valid_we;
  wire [7:0]   valid_addr;
  wire [31:0]  valid_wdata;

  // MBIST and sweep
  wire         mbist_on;
  wire [9:0]   mbist_ce;
  wire         mbist_we;
  wire [7:0]   mbist_word;
  wire         mbist_bit;
  wire         sweeping;
  wire [7:0]   sweep_count;
  wire         sweep_done;
  wire         sweep_small;
  wire         blocked;

  // Store queue
  wire                   sq_issue_valid;
  wire [INDEX_WIDTH-1:0] sq_issue_index;
  wire [39:0]            sq_issue_addr;
  wire                   sq_issue;
  wire                   sq_rewind;
  wire [INDEX_WIDTH-1:0] sq_lookup_index;
  wire [63:0]            sq_lookup_data;
  wire [7:0]             sq_lookup_mask;
  wire                   sq_done_valid;
  wire                   sq_done_noop;
  wire [63:0]            sq_done_data;
  wire [7:0]             sq_done_vbyte;
  wire [1:0]             sq_done_way;
  wire                   sq_done_wval;
  wire [STAGING_DEPTH-1:0] sq_done_forward;
  wire                   sq_head_valid;
  wire [39:0]            sq_head_addr;
  wire [63:0]            sq_head_data;
  wire [7:0]             sq_head_vbyte;
  wire [1:0]             sq_head_way;
  wire                   sq_head_wval;
  wire                   sq_head_noop;
  wire                   sq_head_pop;
  wire [39:0]            sq_compare_addr;
  wire                   sq_compare_any;
  wire                   sq_forward_hit;
  wire [STAGING_DEPTH-1:0] sq_forward_vector;
  wire [63:0]            sq_forward_data;
  wire [7:0]             sq_forward_vbyte;
  wire                   sq_forward_wval;
  wire [4:0]             sq_query_set;
  wire                   sq_query_ready;
  wire                   sq_merge_ready;

  // Fill buffer
  wire         fb_head_full;
  wire         fb_head_slot;
  wire [4:0]   fb_head_set;
  wire [1:0]   fb_head_grant;
  wire         fb_issue;
  wire         fb_retry;
  wire         fb_accept;
  wire         fb_discard;
  wire         fb_result_slot;
  wire [63:0]  fb_read_data;
  wire         fb_busy;
  wire [1:0]   fb_slot_used;
  wire [9:0]   fb_slot_sets;

  // Merge
  wire         m_load_slot;
  wire [4:0]   m_load_set;
  wire [1:0]   m_load_way;
  wire [31:0]  m_load_tag;
  wire         m_load_kind;
  wire         m_load_upgrade;
  wire [1:0]   m_load_grant;
  wire         m_next_valid;
  wire [4:0]   m_next_set;
  wire         m_start_ok;
  wire         m_active;
  wire [1:0]   m_way;
  wire [4:0]   m_set;
  wire [2:0]   m_word;
  wire         m_write_phase;
  wire         m_clear_valid;
  wire         m_slot;
  wire [63:0]  m_write_data;
  wire         m_release_valid;
  wire         m_release_slot;
  wire         me_valid;
  wire [4:0]   me_set;
  wire [1:0]   me_way;
  wire [34:0]  me_tagword;
  wire [36:0]  me_mrword;
  wire         me_upgrade;
  wire [36:0]  me_addr;
  wire         me_go;

  // Writeback, probe and miss port
  wire         dm_load;
  wire [1:0]   dm_load_kind;
  wire [36:0]  dm_load_addr;
  wire [1:0]   dm_load_way;
  wire         dm_valid;
  wire [36:0]  dm_addr;
  wire         dm_blocking;
  wire         rd_active;
  wire [1:0]   rd_way;
  wire [7:0]   rd_addr;
  wire         fa_valid;
  wire         fillack_busy;
  wire [4:0]   fa_query_set;
  wire         fa_query_busy;
  wire         pa_take;
  wire         wb_done_event;
  wire         pr_request;
  wire         pr_kind;
  wire [36:0]  pr_addr;
  wire         pr_issue;
  wire         pr_result_valid;
  wire [1:0]   pr_result;
  wire         pr_ack_request;
  wire         miss_free;
  wire         ug_valid;
  wire         alloc_valid;
  wire         alloc_kind;
  wire [36:0]  alloc_addr;

  // Pseudo-LRU
  wire [4:0]   plru_read_set;
  wire [2:0]   plru_bits;
  wire         plru_update_valid;
  wire [4:0]   plru_update_set;
  wire [1:0]   plru_update_way;

  assign blocked = sweeping || mbist_on;

  l1d_bank_pipeline #(
    .DEPTH       (STAGING_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_pipeline (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ld0_valid            (ld0_valid),
    .ld0_addr             (ld0_addr),
    .ld0_resp_valid       (ld0_resp_valid),
    .ld0_resp_status      (ld0_resp_status),
    .ld0_resp_data        (ld0_resp_data),
    .ld1_valid            (ld1_valid),
    .ld1_addr             (ld1_addr),
    .ld1_resp_valid       (ld1_resp_valid),
    .ld1_resp_status      (ld1_resp_status),
    .ld1_resp_data        (ld1_resp_data),
    .sweeping             (sweeping),
    .sweep_done           (sweep_done),
    .mbist_mode           (mbist_on),
    .mbist_empty          (mbist_empty),
    .tag_ce               (tag_ce),
    .tag_we               (tag_we),
    .tag_addr             (tag_addr),
    .tag_wdata            (tag_wdata),
    .mr_ce                (mr_ce),
    .mr_we                (mr_we),
    .mr_wdata             (mr_wdata),
    .data_ce              (data_ce),
    .data_we              (data_we),
    .data_addr            (data_addr),
    .data_wdata           (data_wdata),
    .valid_ce             (valid_ce),
    .valid_we             (valid_we),
    .valid_addr           (valid_addr),
    .valid_wdata          (valid_wdata),
    .tag_rdata            (tag_rdata),
    .mr_rdata             (mr_rdata[36:0]),
    .data_rdata           (data_rdata),
    .valid_rdata          (valid_rdata),
    .sq_issue_valid       (sq_issue_valid),
    .sq_issue_index       (sq_issue_index),
    .sq_issue_addr        (sq_issue_addr),
    .sq_issue             (sq_issue),
    .sq_rewind            (sq_rewind),
    .sq_lookup_index      (sq_lookup_index),
    .sq_lookup_data       (sq_lookup_data),
    .sq_lookup_mask       (sq_lookup_mask),
    .sq_done_valid        (sq_done_valid),
    .sq_done_noop         (sq_done_noop),
    .sq_done_data         (sq_done_data),
    .sq_done_vbyte        (sq_done_vbyte),
    .sq_done_way          (sq_done_way),
    .sq_done_wval         (sq_done_wval),
    .sq_done_forward      (sq_done_forward),
    .sq_head_valid        (sq_head_valid),
    .sq_head_addr         (sq_head_addr[7:0]),
    .sq_head_data         (sq_head_data),
    .sq_head_vbyte        (sq_head_vbyte),
    .sq_head_way          (sq_head_way),
    .sq_head_wval         (sq_head_wval),
    .sq_head_noop         (sq_head_noop),
    .sq_head_pop          (sq_head_pop),
    .sq_compare_addr      (sq_compare_addr),
    .sq_compare_any       (sq_compare_any),
    .sq_forward_hit       (sq_forward_hit),
    .sq_forward_vector    (sq_forward_vector),
    .sq_forward_data      (sq_forward_data),
    .sq_forward_vbyte     (sq_forward_vbyte),
    .sq_forward_wval      (sq_forward_wval),
    .sq_query_set         (sq_query_set),
    .sq_query_ready       (sq_query_ready),
    .st_credit            (st_credit),
    .fb_head_full         (fb_head_full),
    .fb_head_slot         (fb_head_slot),
    .fb_head_set          (fb_head_set),
    .fb_head_grant        (fb_head_grant),
    .fb_busy              (fb_busy),
    .fb_slot_used         (fb_slot_used),
    .fb_slot_sets         (fb_slot_sets),
    .fb_issue             (fb_issue),
    .fb_retry             (fb_retry),
    .fb_accept            (fb_accept),
    .fb_discard           (fb_discard),
    .fb_result_slot       (fb_result_slot),
    .m_next_valid         (m_next_valid),
    .m_next_set           (m_next_set),
    .m_active             (m_active),
    .m_way                (m_way),
    .m_set                (m_set),
    .m_word               (m_word),
    .m_write_phase        (m_write_phase),
    .m_clear_valid        (m_clear_valid),
    .m_write_data         (m_write_data),
    .m_load_slot          (m_load_slot),
    .m_load_set           (m_load_set),
    .m_load_way           (m_load_way),
    .m_load_tag           (m_load_tag),
    .m_load_kind          (m_load_kind),
    .m_load_upgrade       (m_load_upgrade),
    .m_load_grant         (m_load_grant),
    .me_valid             (me_valid),
    .me_set               (me_set),
    .me_way               (me_way),
    .me_tagword           (me_tagword),
    .me_mrword            (me_mrword),
    .me_upgrade           (me_upgrade),
    .me_go                (me_go),
    .dm_valid             (dm_valid),
    .dm_addr              (dm_addr),
    .dm_blocking          (dm_blocking),
    .rd_active            (rd_active),
    .rd_way               (rd_way),
    .rd_addr              (rd_addr),
    .dm_load              (dm_load),
    .dm_load_kind         (dm_load_kind),
    .dm_load_addr         (dm_load_addr),
    .dm_load_way          (dm_load_way),
    .fa_valid             (fa_valid),
    .fa_query_set         (fa_query_set),
    .fa_query_busy        (fa_query_busy),
    .wb_done_event        (wb_done_event),
    .pr_request           (pr_request),
    .pr_kind              (pr_kind),
    .pr_addr              (pr_addr),
    .pr_issue             (pr_issue),
    .pr_result_valid      (pr_result_valid),
    .pr_result            (pr_result),
    .miss_free            (miss_free),
    .ug_valid             (ug_valid),
    .alloc_valid          (alloc_valid),
    .alloc_kind           (alloc_kind),
    .alloc_addr           (alloc_addr),
    .plru_read_set        (plru_read_set),
    .plru_bits            (plru_bits),
    .plru_update_valid    (plru_update_valid),
    .plru_update_set      (plru_update_set),
    .plru_update_way      (plru_update_way)
  );

  l1d_bank_store_queue #(
    .DEPTH       (STAGING_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_store_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (st_valid),
    .push_addr       (st_addr),
    .push_data       (st_data),
    .push_mask       (st_mask),
    .issue_valid     (sq_issue_valid),
    .issue_index     (sq_issue_index),
    .issue_addr      (sq_issue_addr),
    .issue           (sq_issue),
    .rewind          (sq_rewind),
    .lookup_index    (sq_lookup_index),
    .lookup_data     (sq_lookup_data),
    .lookup_mask     (sq_lookup_mask),
    .done_valid      (sq_done_valid),
    .done_noop       (sq_done_noop),
    .done_data       (sq_done_data),
    .done_vbyte      (sq_done_vbyte),
    .done_way        (sq_done_way),
    .done_wval       (sq_done_wval),
    .done_forward    (sq_done_forward),
    .head_valid      (sq_head_valid),
    .head_addr       (sq_head_addr),
    .head_data       (sq_head_data),
    .head_vbyte      (sq_head_vbyte),
    .head_way        (sq_head_way),
    .head_wval       (sq_head_wval),
    .head_noop       (sq_head_noop),
    .head_pop        (sq_head_pop),
    .compare_addr    (sq_compare_addr),
    .compare_any     (sq_compare_any),
    .forward_hit     (sq_forward_hit),
    .forward_vector  (sq_forward_vector),
    .forward_data    (sq_forward_data),
    .forward_vbyte   (sq_forward_vbyte),
    .forward_wval    (sq_forward_wval),
    .query_set       (sq_query_set),
    .query_ready     (sq_query_ready),
    .merge_set       (m_next_set),
    .merge_ready     (sq_merge_ready)
  );

  l1d_bank_fill_buffer u_fill_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .blocked       (blocked),
    .fill_valid    (fill_valid),
    .fill_set      (fill_set),
    .fill_grant    (fill_grant),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .head_full     (fb_head_full),
    .head_slot     (fb_head_slot),
    .head_set      (fb_head_set),
    .head_grant    (fb_head_grant),
    .issue         (fb_issue),
    .retry         (fb_retry),
    .accept        (fb_accept),
    .discard       (fb_discard),
    .result_slot   (fb_result_slot),
    .read_slot     (m_slot),
    .read_word     (m_word),
    .read_data     (fb_read_data),
    .release_valid (m_release_valid),
    .release_slot  (m_release_slot),
    .busy          (fb_busy),
    .slot_used     (fb_slot_used),
    .slot_sets     (fb_slot_sets)
  );

  // A merge starts once its line has no store write or read-out ahead of it
  assign m_start_ok = !blocked && !dm_blocking && !sq_merge_ready;

  l1d_bank_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_valid    (fb_accept),
    .load_slot     (m_load_slot),
    .load_set      (m_load_set),
    .load_way      (m_load_way),
    .load_tag      (m_load_tag),
    .load_kind     (m_load_kind),
    .load_upgrade  (m_load_upgrade),
    .load_grant    (m_load_grant),
    .next_valid    (m_next_valid),
    .next_set      (m_next_set),
    .start_ok      (m_start_ok),
    .active        (m_active),
    .way           (m_way),
    .set           (m_set),
    .word          (m_word),
    .write_phase   (m_write_phase),
    .clear_valid   (m_clear_valid),
    .slot          (m_slot),
    .fill_word     (fb_read_data),
    .data_rdata    (data_rdata),
    .valid_rdata   (valid_rdata),
    .write_data    (m_write_data),
    .release_valid (m_release_valid),
    .release_slot  (m_release_slot),
    .end_valid     (me_valid),
    .end_set       (me_set),
    .end_way       (me_way),
    .end_tagword   (me_tagword),
    .end_mrword    (me_mrword),
    .end_upgrade   (me_upgrade),
    .end_addr      (me_addr),
    .end_go        (me_go)
  );

  l1d_bank_writeback u_writeback (
    .clk          (clk),
    .rst_n        (rst_n),
    .dm_load      (dm_load),
    .dm_load_kind (dm_load_kind),
    .dm_load_addr (dm_load_addr),
    .dm_load_way  (dm_load_way),
    .dm_valid     (dm_valid),
    .dm_addr      (dm_addr),
    .dm_blocking  (dm_blocking),
    .merge_active (m_active),
    .read_active  (rd_active),
    .read_way     (rd_way),
    .read_addr    (rd_addr),
    .data_rdata   (data_rdata),
    .fa_load      (me_go),
    .fa_addr_in   (me_addr),
    .fa_valid     (fa_valid),
    .fillack_busy (fillack_busy),
    .fa_query_set  (fa_query_set),
    .fa_query_busy (fa_query_busy),
    .pa_req       (pr_ack_request),
    .pa_addr      (pr_addr),
    .pa_take      (pa_take),
    .done_event   (wb_done_event),
    .wb_ready     (wb_ready),
    .wb_valid     (wb_valid),
    .wb_kind      (wb_kind),
    .wb_addr      (wb_addr),
    .wb_last      (wb_last),
    .wb_data      (wb_data)
  );

  l1d_bank_probe u_probe (
    .clk               (clk),
    .rst_n             (rst_n),
    .blocked           (blocked),
    .prb_valid         (prb_valid),
    .prb_kind          (prb_kind),
    .prb_addr          (prb_addr),
    .prb_ready         (prb_ready),
    .request           (pr_request),
    .kind              (pr_kind),
    .addr              (pr_addr),
    .issue             (pr_issue),
    .result_valid      (pr_result_valid),
    .result            (pr_result),
    .ack_request       (pr_ack_request),
    .ack_take          (pa_take)
  );

  l1d_bank_miss u_miss (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_kind    (alloc_kind),
    .alloc_addr    (alloc_addr),
    .upgrade_load  (me_go && me_upgrade),
    .upgrade_addr  (me_addr),
    .fillack_busy  (fillack_busy),
    .free          (miss_free),
    .upgrade_valid (ug_valid),
    .miss_ready    (miss_ready),
    .miss_valid    (miss_valid),
    .miss_kind     (miss_kind),
    .miss_addr     (miss_addr)
  );

  l1d_bank_plru u_plru (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_set     (plru_read_set),
    .read_bits    (plru_bits),
    .update_valid (plru_update_valid),
    .update_set   (plru_update_set),
    .update_way   (plru_update_way)
  );

  l1d_bank_wake u_wake (
    .clk        (clk),
    .rst_n      (rst_n),
    .set_valid  (me_go),
    .set_index  (me_set),
    .wake_grant (wake_grant),
    .wake_valid (wake_valid),
    .wake_set   (wake_set)
  );

  l1d_bank_sweep u_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_on),
    .active     (sweeping),
    .count      (sweep_count),
    .done       (sweep_done)
  );

  assign mbist_sweeping = sweeping;

  l1d_bank_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_mode    (mbist_mode),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_enable  (mbist_enable),
    .data_rdata    (data_rdata),
    .tag_rdata     (tag_rdata),
    .valid_rdata   (valid_rdata),
    .missrec_rdata (mr_rdata),
    .mode          (mbist_on),
    .ce            (mbist_ce),
    .we            (mbist_we),
    .addr          (mbist_word),
    .wbit          (mbist_bit),
    .mbist_fail    (mbist_fail)
  );

  // Macros: MBIST first, then the sweep, then the pipeline
  assign sweep_small = sweeping && (sweep_count[7:5] == 3'd0);

  l1d_sram_256x64 u_data0 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[0] : !sweeping && data_ce[0]),
    .we    (mbist_on ? mbist_we : data_we[0]),
    .addr  (mbist_on ? mbist_word : data_addr[7:0]),
    .wdata (mbist_on ? {64{mbist_bit}} : data_wdata),
    .rdata (data_rdata[63:0])
  );

  l1d_sram_256x64 u_data1 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[1] : !sweeping && data_ce[1]),
    .we    (mbist_on ? mbist_we : data_we[1]),
    .addr  (mbist_on ? mbist_word : data_addr[15:8]),
    .wdata (mbist_on ? {64{mbist_bit}} : data_wdata),
    .rdata (data_rdata[127:64])
  );

  l1d_sram_256x64 u_data2 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[2] : !sweeping && data_ce[2]),
    .we    (mbist_on ? mbist_we : data_we[2]),
    .addr  (mbist_on ? mbist_word : data_addr[23:16]),
    .wdata (mbist_on ? {64{mbist_bit}} : data_wdata),
    .rdata (data_rdata[191:128])
  );

  l1d_sram_256x64 u_data3 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[3] : !sweeping && data_ce[3]),
    .we    (mbist_on ? mbist_we : data_we[3]),
    .addr  (mbist_on ? mbist_word : data_addr[31:24]),
    .wdata (mbist_on ? {64{mbist_bit}} : data_wdata),
    .rdata (data_rdata[255:192])
  );

  l1d_sram_32x46 u_tag0 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[4] : sweeping ? sweep_small : tag_ce[0]),
    .we    (mbist_on ? mbist_we : sweeping || tag_we[0]),
    .addr  (mbist_on ? mbist_word[4:0] : sweeping ? sweep_count[4:0] : tag_addr),
    .wdata (mbist_on ? {46{mbist_bit}} : sweeping ? 46'd0 : {11'd0, tag_wdata}),
    .rdata (tag_rdata[45:0])
  );

  l1d_sram_32x46 u_tag1 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[5] : sweeping ? sweep_small : tag_ce[1]),
    .we    (mbist_on ? mbist_we : sweeping || tag_we[1]),
    .addr  (mbist_on ? mbist_word[4:0] : sweeping ? sweep_count[4:0] : tag_addr),
    .wdata (mbist_on ? {46{mbist_bit}} : sweeping ? 46'd0 : {11'd0, tag_wdata}),
    .rdata (tag_rdata[91:46])
  );

  l1d_sram_32x46 u_tag2 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[6] : sweeping ? sweep_small : tag_ce[2]),
    .we    (mbist_on ? mbist_we : sweeping || tag_we[2]),
    .addr  (mbist_on ? mbist_word[4:0] : sweeping ? sweep_count[4:0] : tag_addr),
    .wdata (mbist_on ? {46{mbist_bit}} : sweeping ? 46'd0 : {11'd0, tag_wdata}),
    .rdata (tag_rdata[137:92])
  );

  l1d_sram_32x46 u_tag3 (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[7] : sweeping ? sweep_small : tag_ce[3]),
    .we    (mbist_on ? mbist_we : sweeping || tag_we[3]),
    .addr  (mbist_on ? mbist_word[4:0] : sweeping ? sweep_count[4:0] : tag_addr),
    .wdata (mbist_on ? {46{mbist_bit}} : sweeping ? 46'd0 : {11'd0, tag_wdata}),
    .rdata (tag_rdata[183:138])
  );

  l1d_sram_256x32 u_valid (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[8] : sweeping || valid_ce),
    .we    (mbist_on ? mbist_we : sweeping || valid_we),
    .addr  (mbist_on ? mbist_word : sweeping ? sweep_count : valid_addr),
    .wdata (mbist_on ? {32{mbist_bit}} : sweeping ? 32'd0 : valid_wdata),
    .rdata (valid_rdata)
  );

  l1d_sram_32x46 u_missrec (
    .clk   (clk),
    .ce    (mbist_on ? mbist_ce[9] : sweeping ? sweep_small : mr_ce),
    .we    (mbist_on ? mbist_we : sweeping || mr_we),
    .addr  (mbist_on ? mbist_word[4:0] : sweeping ? sweep_count[4:0] : tag_addr),
    .wdata (mbist_on ? {46{mbist_bit}} : sweeping ? 46'd0 : {9'd0, mr_wdata}),
    .rdata (mr_rdata)
  );

endmodule
