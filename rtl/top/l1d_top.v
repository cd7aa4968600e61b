// Cache top level

module l1d_top (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [35:0]  scan_out,

  input          core_ld0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [45:0]  core_ld0_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output         core_ld0_ready,
  output         core_ld0_resp_valid,
  output [1:0]   core_ld0_resp_status,
  output [63:0]  core_ld0_resp_data,
  output [7:0]   core_ld0_resp_id,
  input          core_ld1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [45:0]  core_ld1_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output         core_ld1_ready,
  output         core_ld1_resp_valid,
  output [1:0]   core_ld1_resp_status,
  output [63:0]  core_ld1_resp_data,
  output [7:0]   core_ld1_resp_id,
  output         core_ld_wake_valid,
  output [7:0]   core_ld_wake_id,
  input          core_st_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [45:0]  core_st_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [63:0]  core_st_data,
  input  [7:0]   core_st_mask,
  output         core_st_ready,
  output         core_st_drained,

  output         l2_req_valid,
  output         l2_req_kind,
  output [39:0]  l2_req_addr,
  output [7:0]   l2_req_id,
  input          l2_req_credit,
  input          l2_prb_valid,
  input          l2_prb_kind,
  input  [39:0]  l2_prb_addr,
  output         l2_prb_credit,
  input          l2_fill_valid,
  input  [7:0]   l2_fill_id,
  input  [1:0]   l2_fill_grant,
  input          l2_fill_last,
  input  [255:0] l2_fill_data,
  output         l2_fill_credit,
  output         l2_wb_valid,
  output [1:0]   l2_wb_kind,
  output [39:0]  l2_wb_addr,
  output [7:0]   l2_wb_id,
  output         l2_wb_last,
  output [255:0] l2_wb_data,
  input          l2_wb_credit,
  output         l2_link_up,

  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata
);

  // Column k holds bank k in the north row and bank k+4 in the south row, counted from
  // the west. The load return and wake chains run west along the spine to the west hub,
  // the writeback chains run east along each margin to the east hub.

  // Core reset
  wire core_rst_n;

  l1d_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Distribute the reset to the banks through one register each
  wire [7:0] bank_rst_n;

  l1d_pipe_stage #(.WIDTH(8)) u_bank_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (8'hff),
    .q     (bank_rst_n)
  );

  // Bank port buses
  wire [7:0]    ld0_valid;
  wire [39:0]   ld0_addr;
  wire [7:0]    ld0_resp_valid;
  wire [15:0]   ld0_resp_status;
  wire [511:0]  ld0_resp_data;
  wire [7:0]    ld1_valid;
  wire [39:0]   ld1_addr;
  wire [7:0]    ld1_resp_valid;
  wire [15:0]   ld1_resp_status;
  wire [511:0]  ld1_resp_data;
  wire [7:0]    wake_valid;
  wire [39:0]   wake_set;
  wire [7:0]    wake_grant;
  wire [7:0]    st_valid;
  wire [39:0]   st_addr;
  wire [63:0]   st_data;
  wire [7:0]    st_mask;
  wire [7:0]    st_credit;
  wire [7:0]    fill_valid;
  wire [4:0]    fill_set;
  wire [1:0]    fill_grant;
  wire          fill_last;
  wire [255:0]  fill_data;
  wire [7:0]    fill_ready;
  wire [7:0]    prb_valid;
  wire          prb_kind;
  wire [36:0]   prb_addr;
  wire [7:0]    prb_ready;
  wire [7:0]    miss_valid;
  wire [7:0]    miss_kind;
  wire [295:0]  miss_addr;
  wire [7:0]    miss_ready;
  wire [7:0]    wb_valid;
  wire [15:0]   wb_kind;
  wire [295:0]  wb_addr;
  wire [7:0]    wb_last;
  wire [2047:0] wb_data;
  wire [7:0]    wb_ready;
  wire [7:0]    miss_grant_next;
  wire [7:0]    wb_grant_next;
  wire [7:0]    mbist_empty;
  wire [7:0]    mbist_sweeping;

  wire banks_sweeping = |mbist_sweeping;

  // MBIST bus, two register stages each way between the south strip and the banks
  wire        south_mbist_mode;
  wire        south_mbist_valid;
  wire        south_mbist_write;
  wire [7:0]  south_mbist_addr;
  wire        south_mbist_data;
  wire [79:0] south_mbist_enable;
  wire [79:0] south_mbist_fail;
  wire        mbist_active;
  wire [91:0] mbist_bus_middle;
  wire        bank_mbist_mode;
  wire        bank_mbist_valid;
  wire        bank_mbist_write;
  wire [7:0]  bank_mbist_addr;
  wire        bank_mbist_data;
  wire [79:0] bank_mbist_enable;
  wire [79:0] bank_mbist_fail;
  wire [79:0] mbist_fail_middle;

  l1d_pipe_stage #(.WIDTH(92)) u_mbist_out_stage0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({south_mbist_mode, south_mbist_valid, south_mbist_write, south_mbist_addr,
             south_mbist_data, south_mbist_enable}),
    .q     (mbist_bus_middle)
  );

  l1d_pipe_stage #(.WIDTH(92)) u_mbist_out_stage1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mbist_bus_middle),
    .q     ({bank_mbist_mode, bank_mbist_valid, bank_mbist_write, bank_mbist_addr,
             bank_mbist_data, bank_mbist_enable})
  );

  l1d_pipe_stage #(.WIDTH(80)) u_mbist_fail_stage0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bank_mbist_fail),
    .q     (mbist_fail_middle)
  );

  l1d_pipe_stage #(.WIDTH(80)) u_mbist_fail_stage1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mbist_fail_middle),
    .q     (south_mbist_fail)
  );

  // Load return chains along the spine
  wire [66:0] return0_chain [0:4];
  wire [66:0] return1_chain [0:4];

  assign return0_chain[4] = 67'd0;
  assign return1_chain[4] = 67'd0;

  // Wake collection, one register per column, then a chain along the spine
  wire [5:0] wake_chain [0:4];

  assign wake_chain[4] = 6'd0;

  // Writeback and miss collection chains along the margins. Each column gates its banks with
  // its own copy of the east hub's grant register, so only the way back east is in the cycle.
  wire [295:0] wb_north_chain [0:4];
  wire [295:0] wb_south_chain [0:4];
  wire [37:0]  miss_north_chain [0:4];
  wire [37:0]  miss_south_chain [0:4];

  assign wb_north_chain[0]   = 296'd0;
  assign wb_south_chain[0]   = 296'd0;
  assign miss_north_chain[0] = 38'd0;
  assign miss_south_chain[0] = 38'd0;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_column
      wire [1:0] wb_grant_column;
      wire [1:0] miss_grant_column;
      wire north_wake = wake_grant[k] & wake_valid[k];
      wire south_wake = wake_grant[k+4] & wake_valid[k+4];
      wire north_wb   = wb_ready[k] & wb_valid[k];
      wire south_wb   = wb_ready[k+4] & wb_valid[k+4];
      wire north_miss = miss_ready[k] & miss_valid[k];
      wire south_miss = miss_ready[k+4] & miss_valid[k+4];
      wire [5:0] wake_column;

      // Copy the hub's grant registers at the column
      l1d_pipe_stage #(.WIDTH(2)) u_wb_grant_column (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({wb_grant_next[k+4], wb_grant_next[k]}),
        .q     (wb_grant_column)
      );

      l1d_pipe_stage #(.WIDTH(2)) u_miss_grant_column (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({miss_grant_next[k+4], miss_grant_next[k]}),
        .q     (miss_grant_column)
      );

      assign wb_ready[k]     = wb_grant_column[0];
      assign wb_ready[k+4]   = wb_grant_column[1];
      assign miss_ready[k]   = miss_grant_column[0];
      assign miss_ready[k+4] = miss_grant_column[1];

      assign return0_chain[k] = return0_chain[k+1]
                              | {ld0_resp_valid[k], ld0_resp_status[2*k +: 2], ld0_resp_data[64*k +: 64]}
                              | {ld0_resp_valid[k+4], ld0_resp_status[2*(k+4) +: 2], ld0_resp_data[64*(k+4) +: 64]};
      assign return1_chain[k] = return1_chain[k+1]
                              | {ld1_resp_valid[k], ld1_resp_status[2*k +: 2], ld1_resp_data[64*k +: 64]}
                              | {ld1_resp_valid[k+4], ld1_resp_status[2*(k+4) +: 2], ld1_resp_data[64*(k+4) +: 64]};

      l1d_pipe_stage #(.WIDTH(6)) u_wake_column (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({north_wake | south_wake,
                 ({5{north_wake}} & wake_set[5*k +: 5]) | ({5{south_wake}} & wake_set[5*(k+4) +: 5])}),
        .q     (wake_column)
      );

      assign wake_chain[k] = wake_chain[k+1] | wake_column;

      assign wb_north_chain[k+1] = wb_north_chain[k]
                                 | ({296{north_wb}} & {wb_kind[2*k +: 2], wb_addr[37*k +: 37], wb_last[k], wb_data[256*k +: 256]});
      assign wb_south_chain[k+1] = wb_south_chain[k]
                                 | ({296{south_wb}} & {wb_kind[2*(k+4) +: 2], wb_addr[37*(k+4) +: 37], wb_last[k+4], wb_data[256*(k+4) +: 256]});

      assign miss_north_chain[k+1] = miss_north_chain[k]
                                   | ({38{north_miss}} & {miss_kind[k], miss_addr[37*k +: 37]});
      assign miss_south_chain[k+1] = miss_south_chain[k]
                                   | ({38{south_miss}} & {miss_kind[k+4], miss_addr[37*(k+4) +: 37]});
    end
  endgenerate

  wire [295:0] wb_collect   = wb_north_chain[4] | wb_south_chain[4];
  wire [37:0]  miss_collect = miss_north_chain[4] | miss_south_chain[4];

  // West hub
  wire       lines_pending;
  wire       drained;
  wire [1:0] event_loads;
  wire [1:0] event_hits;
  wire [1:0] event_misses;
  wire [1:0] event_replays;
  wire       event_stores;

  l1d_west_hub u_west_hub (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .banks_sweeping       (banks_sweeping),
    .mbist_active         (mbist_active),
    .lines_pending        (lines_pending),
    .core_ld0_valid       (core_ld0_valid),
    .core_ld0_addr        (core_ld0_addr[45:3]),
    .core_ld0_ready       (core_ld0_ready),
    .core_ld0_resp_valid  (core_ld0_resp_valid),
    .core_ld0_resp_status (core_ld0_resp_status),
    .core_ld0_resp_data   (core_ld0_resp_data),
    .core_ld0_resp_id     (core_ld0_resp_id),
    .core_ld1_valid       (core_ld1_valid),
    .core_ld1_addr        (core_ld1_addr[45:3]),
    .core_ld1_ready       (core_ld1_ready),
    .core_ld1_resp_valid  (core_ld1_resp_valid),
    .core_ld1_resp_status (core_ld1_resp_status),
    .core_ld1_resp_data   (core_ld1_resp_data),
    .core_ld1_resp_id     (core_ld1_resp_id),
    .core_ld_wake_valid   (core_ld_wake_valid),
    .core_ld_wake_id      (core_ld_wake_id),
    .core_st_valid        (core_st_valid),
    .core_st_addr         (core_st_addr[45:3]),
    .core_st_data         (core_st_data),
    .core_st_mask         (core_st_mask),
    .core_st_ready        (core_st_ready),
    .core_st_drained      (drained),
    .bank_ld0_valid       (ld0_valid),
    .bank_ld0_addr        (ld0_addr),
    .bank_ld1_valid       (ld1_valid),
    .bank_ld1_addr        (ld1_addr),
    .return0_valid        (return0_chain[0][66]),
    .return0_status       (return0_chain[0][65:64]),
    .return0_data         (return0_chain[0][63:0]),
    .return1_valid        (return1_chain[0][66]),
    .return1_status       (return1_chain[0][65:64]),
    .return1_data         (return1_chain[0][63:0]),
    .bank_wake_valid      (wake_valid),
    .bank_wake_grant      (wake_grant),
    .wake_collect_valid   (wake_chain[0][5]),
    .wake_collect_set     (wake_chain[0][4:0]),
    .bank_st_valid        (st_valid),
    .bank_st_addr         (st_addr),
    .bank_st_data         (st_data),
    .bank_st_mask         (st_mask),
    .bank_st_credit       (st_credit),
    .event_loads          (event_loads),
    .event_hits           (event_hits),
    .event_misses         (event_misses),
    .event_replays        (event_replays),
    .event_stores         (event_stores)
  );

  assign core_st_drained = drained;

  // East hub
  wire event_fills;
  wire event_writebacks;
  wire event_probes;

  l1d_east_hub u_east_hub (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .banks_sweeping   (banks_sweeping),
    .mbist_active     (mbist_active),
    .l2_req_valid     (l2_req_valid),
    .l2_req_kind      (l2_req_kind),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_req_credit    (l2_req_credit),
    .l2_prb_valid     (l2_prb_valid),
    .l2_prb_kind      (l2_prb_kind),
    .l2_prb_addr      (l2_prb_addr),
    .l2_prb_credit    (l2_prb_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_grant    (l2_fill_grant),
    .l2_fill_last     (l2_fill_last),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_credit   (l2_fill_credit),
    .l2_wb_valid      (l2_wb_valid),
    .l2_wb_kind       (l2_wb_kind),
    .l2_wb_addr       (l2_wb_addr),
    .l2_wb_id         (l2_wb_id),
    .l2_wb_last       (l2_wb_last),
    .l2_wb_data       (l2_wb_data),
    .l2_wb_credit     (l2_wb_credit),
    .l2_link_up       (l2_link_up),
    .bank_miss_valid  (miss_valid),
    .miss_grant_next  (miss_grant_next),
    .miss_chain_kind  (miss_collect[37]),
    .miss_chain_addr  (miss_collect[36:0]),
    .bank_wb_valid    (wb_valid),
    .bank_wb_last     (wb_last),
    .wb_grant_next    (wb_grant_next),
    .wb_collect_kind  (wb_collect[295:294]),
    .wb_collect_addr  (wb_collect[293:257]),
    .wb_collect_last  (wb_collect[256]),
    .wb_collect_data  (wb_collect[255:0]),
    .bank_prb_valid   (prb_valid),
    .bank_prb_kind    (prb_kind),
    .bank_prb_addr    (prb_addr),
    .bank_prb_ready   (prb_ready),
    .bank_fill_valid  (fill_valid),
    .bank_fill_set    (fill_set),
    .bank_fill_grant  (fill_grant),
    .bank_fill_last   (fill_last),
    .bank_fill_data   (fill_data),
    .bank_fill_ready  (fill_ready),
    .lines_pending    (lines_pending),
    .event_fills      (event_fills),
    .event_writebacks (event_writebacks),
    .event_probes     (event_probes)
  );

  // South strip
  l1d_south u_south (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .event_loads      (event_loads),
    .event_hits       (event_hits),
    .event_misses     (event_misses),
    .event_replays    (event_replays),
    .event_stores     (event_stores),
    .event_fills      (event_fills),
    .event_writebacks (event_writebacks),
    .event_probes     (event_probes),
    .link_up          (l2_link_up),
    .banks_sweeping   (banks_sweeping),
    .drained          (drained),
    .banks_empty      (mbist_empty),
    .mbist_mode       (south_mbist_mode),
    .mbist_valid      (south_mbist_valid),
    .mbist_write      (south_mbist_write),
    .mbist_addr       (south_mbist_addr),
    .mbist_data       (south_mbist_data),
    .mbist_enable     (south_mbist_enable),
    .mbist_fail       (south_mbist_fail),
    .mbist_active     (mbist_active)
  );

  // Banks
  l1d_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .ld0_valid       (ld0_valid[0]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[0]),
    .ld0_resp_status (ld0_resp_status[1:0]),
    .ld0_resp_data   (ld0_resp_data[63:0]),
    .ld1_valid       (ld1_valid[0]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[0]),
    .ld1_resp_status (ld1_resp_status[1:0]),
    .ld1_resp_data   (ld1_resp_data[63:0]),
    .wake_valid      (wake_valid[0]),
    .wake_set        (wake_set[4:0]),
    .wake_grant      (wake_grant[0]),
    .st_valid        (st_valid[0]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[0]),
    .fill_valid      (fill_valid[0]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[0]),
    .prb_valid       (prb_valid[0]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[0]),
    .miss_valid      (miss_valid[0]),
    .miss_kind       (miss_kind[0]),
    .miss_addr       (miss_addr[36:0]),
    .miss_ready      (miss_ready[0]),
    .wb_valid        (wb_valid[0]),
    .wb_kind         (wb_kind[1:0]),
    .wb_addr         (wb_addr[36:0]),
    .wb_last         (wb_last[0]),
    .wb_data         (wb_data[255:0]),
    .wb_ready        (wb_ready[0]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[9:0]),
    .mbist_fail      (bank_mbist_fail[9:0]),
    .mbist_empty     (mbist_empty[0]),
    .mbist_sweeping  (mbist_sweeping[0])
  );

  l1d_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .ld0_valid       (ld0_valid[1]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[1]),
    .ld0_resp_status (ld0_resp_status[3:2]),
    .ld0_resp_data   (ld0_resp_data[127:64]),
    .ld1_valid       (ld1_valid[1]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[1]),
    .ld1_resp_status (ld1_resp_status[3:2]),
    .ld1_resp_data   (ld1_resp_data[127:64]),
    .wake_valid      (wake_valid[1]),
    .wake_set        (wake_set[9:5]),
    .wake_grant      (wake_grant[1]),
    .st_valid        (st_valid[1]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[1]),
    .fill_valid      (fill_valid[1]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[1]),
    .prb_valid       (prb_valid[1]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[1]),
    .miss_valid      (miss_valid[1]),
    .miss_kind       (miss_kind[1]),
    .miss_addr       (miss_addr[73:37]),
    .miss_ready      (miss_ready[1]),
    .wb_valid        (wb_valid[1]),
    .wb_kind         (wb_kind[3:2]),
    .wb_addr         (wb_addr[73:37]),
    .wb_last         (wb_last[1]),
    .wb_data         (wb_data[511:256]),
    .wb_ready        (wb_ready[1]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[19:10]),
    .mbist_fail      (bank_mbist_fail[19:10]),
    .mbist_empty     (mbist_empty[1]),
    .mbist_sweeping  (mbist_sweeping[1])
  );

  l1d_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .ld0_valid       (ld0_valid[2]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[2]),
    .ld0_resp_status (ld0_resp_status[5:4]),
    .ld0_resp_data   (ld0_resp_data[191:128]),
    .ld1_valid       (ld1_valid[2]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[2]),
    .ld1_resp_status (ld1_resp_status[5:4]),
    .ld1_resp_data   (ld1_resp_data[191:128]),
    .wake_valid      (wake_valid[2]),
    .wake_set        (wake_set[14:10]),
    .wake_grant      (wake_grant[2]),
    .st_valid        (st_valid[2]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[2]),
    .fill_valid      (fill_valid[2]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[2]),
    .prb_valid       (prb_valid[2]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[2]),
    .miss_valid      (miss_valid[2]),
    .miss_kind       (miss_kind[2]),
    .miss_addr       (miss_addr[110:74]),
    .miss_ready      (miss_ready[2]),
    .wb_valid        (wb_valid[2]),
    .wb_kind         (wb_kind[5:4]),
    .wb_addr         (wb_addr[110:74]),
    .wb_last         (wb_last[2]),
    .wb_data         (wb_data[767:512]),
    .wb_ready        (wb_ready[2]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[29:20]),
    .mbist_fail      (bank_mbist_fail[29:20]),
    .mbist_empty     (mbist_empty[2]),
    .mbist_sweeping  (mbist_sweeping[2])
  );

  l1d_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .ld0_valid       (ld0_valid[3]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[3]),
    .ld0_resp_status (ld0_resp_status[7:6]),
    .ld0_resp_data   (ld0_resp_data[255:192]),
    .ld1_valid       (ld1_valid[3]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[3]),
    .ld1_resp_status (ld1_resp_status[7:6]),
    .ld1_resp_data   (ld1_resp_data[255:192]),
    .wake_valid      (wake_valid[3]),
    .wake_set        (wake_set[19:15]),
    .wake_grant      (wake_grant[3]),
    .st_valid        (st_valid[3]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[3]),
    .fill_valid      (fill_valid[3]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[3]),
    .prb_valid       (prb_valid[3]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[3]),
    .miss_valid      (miss_valid[3]),
    .miss_kind       (miss_kind[3]),
    .miss_addr       (miss_addr[147:111]),
    .miss_ready      (miss_ready[3]),
    .wb_valid        (wb_valid[3]),
    .wb_kind         (wb_kind[7:6]),
    .wb_addr         (wb_addr[147:111]),
    .wb_last         (wb_last[3]),
    .wb_data         (wb_data[1023:768]),
    .wb_ready        (wb_ready[3]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[39:30]),
    .mbist_fail      (bank_mbist_fail[39:30]),
    .mbist_empty     (mbist_empty[3]),
    .mbist_sweeping  (mbist_sweeping[3])
  );

  l1d_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_rst_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .ld0_valid       (ld0_valid[4]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[4]),
    .ld0_resp_status (ld0_resp_status[9:8]),
    .ld0_resp_data   (ld0_resp_data[319:256]),
    .ld1_valid       (ld1_valid[4]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[4]),
    .ld1_resp_status (ld1_resp_status[9:8]),
    .ld1_resp_data   (ld1_resp_data[319:256]),
    .wake_valid      (wake_valid[4]),
    .wake_set        (wake_set[24:20]),
    .wake_grant      (wake_grant[4]),
    .st_valid        (st_valid[4]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[4]),
    .fill_valid      (fill_valid[4]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[4]),
    .prb_valid       (prb_valid[4]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[4]),
    .miss_valid      (miss_valid[4]),
    .miss_kind       (miss_kind[4]),
    .miss_addr       (miss_addr[184:148]),
    .miss_ready      (miss_ready[4]),
    .wb_valid        (wb_valid[4]),
    .wb_kind         (wb_kind[9:8]),
    .wb_addr         (wb_addr[184:148]),
    .wb_last         (wb_last[4]),
    .wb_data         (wb_data[1279:1024]),
    .wb_ready        (wb_ready[4]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[49:40]),
    .mbist_fail      (bank_mbist_fail[49:40]),
    .mbist_empty     (mbist_empty[4]),
    .mbist_sweeping  (mbist_sweeping[4])
  );

  l1d_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_rst_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .ld0_valid       (ld0_valid[5]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[5]),
    .ld0_resp_status (ld0_resp_status[11:10]),
    .ld0_resp_data   (ld0_resp_data[383:320]),
    .ld1_valid       (ld1_valid[5]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[5]),
    .ld1_resp_status (ld1_resp_status[11:10]),
    .ld1_resp_data   (ld1_resp_data[383:320]),
    .wake_valid      (wake_valid[5]),
    .wake_set        (wake_set[29:25]),
    .wake_grant      (wake_grant[5]),
    .st_valid        (st_valid[5]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[5]),
    .fill_valid      (fill_valid[5]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[5]),
    .prb_valid       (prb_valid[5]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[5]),
    .miss_valid      (miss_valid[5]),
    .miss_kind       (miss_kind[5]),
    .miss_addr       (miss_addr[221:185]),
    .miss_ready      (miss_ready[5]),
    .wb_valid        (wb_valid[5]),
    .wb_kind         (wb_kind[11:10]),
    .wb_addr         (wb_addr[221:185]),
    .wb_last         (wb_last[5]),
    .wb_data         (wb_data[1535:1280]),
    .wb_ready        (wb_ready[5]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[59:50]),
    .mbist_fail      (bank_mbist_fail[59:50]),
    .mbist_empty     (mbist_empty[5]),
    .mbist_sweeping  (mbist_sweeping[5])
  );

  l1d_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_rst_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .ld0_valid       (ld0_valid[6]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[6]),
    .ld0_resp_status (ld0_resp_status[13:12]),
    .ld0_resp_data   (ld0_resp_data[447:384]),
    .ld1_valid       (ld1_valid[6]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[6]),
    .ld1_resp_status (ld1_resp_status[13:12]),
    .ld1_resp_data   (ld1_resp_data[447:384]),
    .wake_valid      (wake_valid[6]),
    .wake_set        (wake_set[34:30]),
    .wake_grant      (wake_grant[6]),
    .st_valid        (st_valid[6]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[6]),
    .fill_valid      (fill_valid[6]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[6]),
    .prb_valid       (prb_valid[6]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[6]),
    .miss_valid      (miss_valid[6]),
    .miss_kind       (miss_kind[6]),
    .miss_addr       (miss_addr[258:222]),
    .miss_ready      (miss_ready[6]),
    .wb_valid        (wb_valid[6]),
    .wb_kind         (wb_kind[13:12]),
    .wb_addr         (wb_addr[258:222]),
    .wb_last         (wb_last[6]),
    .wb_data         (wb_data[1791:1536]),
    .wb_ready        (wb_ready[6]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[69:60]),
    .mbist_fail      (bank_mbist_fail[69:60]),
    .mbist_empty     (mbist_empty[6]),
    .mbist_sweeping  (mbist_sweeping[6])
  );

  l1d_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_rst_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .ld0_valid       (ld0_valid[7]),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid[7]),
    .ld0_resp_status (ld0_resp_status[15:14]),
    .ld0_resp_data   (ld0_resp_data[511:448]),
    .ld1_valid       (ld1_valid[7]),
    .ld1_addr        (ld1_addr),
    .ld1_resp_valid  (ld1_resp_valid[7]),
    .ld1_resp_status (ld1_resp_status[15:14]),
    .ld1_resp_data   (ld1_resp_data[511:448]),
    .wake_valid      (wake_valid[7]),
    .wake_set        (wake_set[39:35]),
    .wake_grant      (wake_grant[7]),
    .st_valid        (st_valid[7]),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit[7]),
    .fill_valid      (fill_valid[7]),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[7]),
    .prb_valid       (prb_valid[7]),
    .prb_kind        (prb_kind),
    .prb_addr        (prb_addr),
    .prb_ready       (prb_ready[7]),
    .miss_valid      (miss_valid[7]),
    .miss_kind       (miss_kind[7]),
    .miss_addr       (miss_addr[295:259]),
    .miss_ready      (miss_ready[7]),
    .wb_valid        (wb_valid[7]),
    .wb_kind         (wb_kind[15:14]),
    .wb_addr         (wb_addr[295:259]),
    .wb_last         (wb_last[7]),
    .wb_data         (wb_data[2047:1792]),
    .wb_ready        (wb_ready[7]),
    .mbist_mode      (bank_mbist_mode),
    .mbist_valid     (bank_mbist_valid),
    .mbist_write     (bank_mbist_write),
    .mbist_addr      (bank_mbist_addr),
    .mbist_data      (bank_mbist_data),
    .mbist_enable    (bank_mbist_enable[79:70]),
    .mbist_fail      (bank_mbist_fail[79:70]),
    .mbist_empty     (mbist_empty[7]),
    .mbist_sweeping  (mbist_sweeping[7])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[35:32] = 4'd0;

endmodule
