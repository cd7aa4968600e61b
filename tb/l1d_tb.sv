// Cache top-level testbench

`timescale 1ns/1ps

module l1d_tb;

  import l1d_model_pkg::*;
  import l1d_tb_pkg::*;

  // Clocks and resets
  real clk_period = 1.176;
  real hclk_period = 2.5;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic trst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    clock_period_ns = clk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Core ports
  logic        core_ld0_valid;
  logic [45:0] core_ld0_addr;
  logic        core_ld0_ready;
  logic        core_ld0_resp_valid;
  logic [1:0]  core_ld0_resp_status;
  logic [63:0] core_ld0_resp_data;
  logic [7:0]  core_ld0_resp_id;
  logic        core_ld1_valid;
  logic [45:0] core_ld1_addr;
  logic        core_ld1_ready;
  logic        core_ld1_resp_valid;
  logic [1:0]  core_ld1_resp_status;
  logic [63:0] core_ld1_resp_data;
  logic [7:0]  core_ld1_resp_id;
  logic        core_ld_wake_valid;
  logic [7:0]  core_ld_wake_id;
  logic        core_st_valid;
  logic [45:0] core_st_addr;
  logic [63:0] core_st_data;
  logic [7:0]  core_st_mask;
  logic        core_st_ready;
  logic        core_st_drained;

  // L2 channels
  logic         l2_req_valid;
  logic         l2_req_kind;
  logic [39:0]  l2_req_addr;
  logic [7:0]   l2_req_id;
  logic         l2_req_credit;
  logic         l2_prb_valid;
  logic         l2_prb_kind;
  logic [39:0]  l2_prb_addr;
  logic         l2_prb_credit;
  logic         l2_fill_valid;
  logic [7:0]   l2_fill_id;
  logic [1:0]   l2_fill_grant;
  logic         l2_fill_last;
  logic [255:0] l2_fill_data;
  logic         l2_fill_credit;
  logic         l2_wb_valid;
  logic [1:0]   l2_wb_kind;
  logic [39:0]  l2_wb_addr;
  logic [7:0]   l2_wb_id;
  logic         l2_wb_last;
  logic [255:0] l2_wb_data;
  logic         l2_wb_credit;
  logic         l2_link_up;

  // AHB-Lite, TAP and test
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  l1d_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .tck                  (tck),
    .trst_n               (trst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .core_ld0_valid       (core_ld0_valid),
    .core_ld0_addr        (core_ld0_addr),
    .core_ld0_ready       (core_ld0_ready),
    .core_ld0_resp_valid  (core_ld0_resp_valid),
    .core_ld0_resp_status (core_ld0_resp_status),
    .core_ld0_resp_data   (core_ld0_resp_data),
    .core_ld0_resp_id     (core_ld0_resp_id),
    .core_ld1_valid       (core_ld1_valid),
    .core_ld1_addr        (core_ld1_addr),
    .core_ld1_ready       (core_ld1_ready),
    .core_ld1_resp_valid  (core_ld1_resp_valid),
    .core_ld1_resp_status (core_ld1_resp_status),
    .core_ld1_resp_data   (core_ld1_resp_data),
    .core_ld1_resp_id     (core_ld1_resp_id),
    .core_ld_wake_valid   (core_ld_wake_valid),
    .core_ld_wake_id      (core_ld_wake_id),
    .core_st_valid        (core_st_valid),
    .core_st_addr         (core_st_addr),
    .core_st_data         (core_st_data),
    .core_st_mask         (core_st_mask),
    .core_st_ready        (core_st_ready),
    .core_st_drained      (core_st_drained),
    .l2_req_valid         (l2_req_valid),
    .l2_req_kind          (l2_req_kind),
    .l2_req_addr          (l2_req_addr),
    .l2_req_id            (l2_req_id),
    .l2_req_credit        (l2_req_credit),
    .l2_prb_valid         (l2_prb_valid),
    .l2_prb_kind          (l2_prb_kind),
    .l2_prb_addr          (l2_prb_addr),
    .l2_prb_credit        (l2_prb_credit),
    .l2_fill_valid        (l2_fill_valid),
    .l2_fill_id           (l2_fill_id),
    .l2_fill_grant        (l2_fill_grant),
    .l2_fill_last         (l2_fill_last),
    .l2_fill_data         (l2_fill_data),
    .l2_fill_credit       (l2_fill_credit),
    .l2_wb_valid          (l2_wb_valid),
    .l2_wb_kind           (l2_wb_kind),
    .l2_wb_addr           (l2_wb_addr),
    .l2_wb_id             (l2_wb_id),
    .l2_wb_last           (l2_wb_last),
    .l2_wb_data           (l2_wb_data),
    .l2_wb_credit         (l2_wb_credit),
    .l2_link_up           (l2_link_up),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata)
  );

  l1d_tb_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_valid       (core_ld0_valid),
    .ld0_addr        (core_ld0_addr),
    .ld0_ready       (core_ld0_ready),
    .ld0_resp_valid  (core_ld0_resp_valid),
    .ld0_resp_status (core_ld0_resp_status),
    .ld0_resp_data   (core_ld0_resp_data),
    .ld0_resp_id     (core_ld0_resp_id),
    .ld1_valid       (core_ld1_valid),
    .ld1_addr        (core_ld1_addr),
    .ld1_ready       (core_ld1_ready),
    .ld1_resp_valid  (core_ld1_resp_valid),
    .ld1_resp_status (core_ld1_resp_status),
    .ld1_resp_data   (core_ld1_resp_data),
    .ld1_resp_id     (core_ld1_resp_id),
    .wake_valid      (core_ld_wake_valid),
    .wake_id         (core_ld_wake_id),
    .st_valid        (core_st_valid),
    .st_addr         (core_st_addr),
    .st_data         (core_st_data),
    .st_mask         (core_st_mask),
    .st_ready        (core_st_ready),
    .st_drained      (core_st_drained)
  );

  l1d_tb_l2 u_l2 (
    .clk         (clk),
    .req_valid   (l2_req_valid),
    .req_kind    (l2_req_kind),
    .req_addr    (l2_req_addr),
    .req_id      (l2_req_id),
    .req_credit  (l2_req_credit),
    .prb_valid   (l2_prb_valid),
    .prb_kind    (l2_prb_kind),
    .prb_addr    (l2_prb_addr),
    .prb_credit  (l2_prb_credit),
    .fill_valid  (l2_fill_valid),
    .fill_id     (l2_fill_id),
    .fill_grant  (l2_fill_grant),
    .fill_last   (l2_fill_last),
    .fill_data   (l2_fill_data),
    .fill_credit (l2_fill_credit),
    .wb_valid    (l2_wb_valid),
    .wb_kind     (l2_wb_kind),
    .wb_addr     (l2_wb_addr),
    .wb_id       (l2_wb_id),
    .wb_last     (l2_wb_last),
    .wb_data     (l2_wb_data),
    .wb_credit   (l2_wb_credit),
    .link_up     (l2_link_up),
    .core_reset_n (rst_n)
  );

  l1d_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  l1d_tb_tap u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MBIST_RESULT = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [11:0] REG_LOADS = 12'h010;
  localparam logic [11:0] REG_LOAD_HITS = 12'h014;
  localparam logic [11:0] REG_LOAD_MISSES = 12'h018;
  localparam logic [11:0] REG_LOAD_REPLAYS = 12'h01C;
  localparam logic [11:0] REG_STORES = 12'h020;
  localparam logic [11:0] REG_FILLS = 12'h024;
  localparam logic [11:0] REG_WRITEBACKS = 12'h028;
  localparam logic [11:0] REG_PROBES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4C31_4401;
  localparam logic [31:0] IDCODE_VALUE = 32'h11D1_C001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // L2 event kinds
  localparam int EV_WBDATA = 0;
  localparam int EV_PRBACK = 1;
  localparam int EV_PRBDATA = 2;
  localparam int EV_FILLACK = 3;
  localparam int EV_GETS = 4;
  localparam int EV_GETM = 5;

  localparam int SWEEP_CYCLES = 256;

  typedef struct {
    bit running;
    bit done;
    bit refused;
    bit fail;
    int macro;
    int address;
  } mbist_status_t;

  string test = "workload";
  int seed = 1;
  logic [31:0] next_tag = 32'h0000_1000;
  realtime watchdog_ns = 200000.0;
  longint reset_release_edge = 0;

  // Common steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [31:0] fresh_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) error(message);
  endfunction

  function automatic bit core_ready();
    return l2_link_up === 1'b1 && core_ld0_ready === 1'b1 && core_ld1_ready === 1'b1 && core_st_ready === 1'b1;
  endfunction

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!core_ready() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!core_ready()) error($sformatf("core ports not ready within %0d cycles", limit));
  endtask

  task automatic settle(int limit = 20000);
    u_core.wait_idle(limit);
    u_l2.wait_quiet(limit);
  endtask

  task automatic wait_ticket(int ticket, int limit = 5000);
    int waited;
    waited = 0;
    while (!u_core.ticket_done[ticket] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!u_core.ticket_done[ticket]) error($sformatf("load ticket %0d did not complete", ticket));
  endtask

  task automatic wait_stores(int limit = 5000);
    int waited;
    waited = 0;
    while ((u_core.store_queue.size() > 0 || u_core.drive_store_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_core.store_queue.size() > 0 || u_core.drive_store_valid) error("stores not accepted");
  endtask

  task automatic wait_requests(int count, int limit = 2000);
    int waited;
    waited = 0;
    while (model.outstanding_requests() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.outstanding_requests() < count) error($sformatf("only %0d of %0d requests reached the L2", model.outstanding_requests(), count));
  endtask

  task automatic wait_edge(longint stamp);
    while (edge_count() < stamp) @(posedge clk);
  endtask

  // Load one word until it hits
  task automatic load_word(int port, logic [45:0] address, output word_t data, input int flags = 0);
    int ticket;
    ticket = u_core.push_load(port, address, flags);
    wait_ticket(ticket);
    data = u_core.ticket_data[ticket];
  endtask

  task automatic store_word(logic [45:0] address, word_t data, logic [7:0] mask);
    u_core.push_store(address, data, mask);
    wait_stores();
  endtask

  // Bring a line in, modified if asked
  task automatic make_resident(line_addr_t line, bit dirty);
    word_t data;
    load_word(0, {line, 3'd0, 3'd0}, data);
    if (dirty) begin
      store_word({line, 3'd7, 3'd0}, random64(), 8'hFF);
      load_word(0, {line, 3'd7, 3'd0}, data);
    end
  endtask

  function automatic int count_events(int kind, line_addr_t line);
    int count;
    count = 0;
    foreach (u_l2.events[k]) if (u_l2.events[k].kind == kind && u_l2.events[k].line == line) count++;
    return count;
  endfunction

  function automatic longint first_event(int kind, line_addr_t line);
    foreach (u_l2.events[k]) if (u_l2.events[k].kind == kind && u_l2.events[k].line == line) return u_l2.events[k].stamp;
    return -1;
  endfunction

  function automatic longint first_request(line_addr_t line);
    longint gets;
    longint getm;
    gets = first_event(EV_GETS, line);
    getm = first_event(EV_GETM, line);
    if (gets < 0) return getm;
    if (getm < 0) return gets;
    return gets < getm ? gets : getm;
  endfunction

  function automatic longint last_event(int kind, line_addr_t line);
    longint stamp;
    stamp = -1;
    foreach (u_l2.events[k]) if (u_l2.events[k].kind == kind && u_l2.events[k].line == line) stamp = u_l2.events[k].stamp;
    return stamp;
  endfunction

  task automatic case_begin(string name);
    settle();
    u_l2.events.delete();
    u_l2.keep_events = 1;
    note($sformatf("case %s", name));
  endtask

  task automatic case_end(string name);
    settle();
    u_l2.keep_events = 0;
    note($sformatf("case %s done", name));
  endtask

  // Probe out and compare
  task automatic final_flush();
    string why;
    settle();
    foreach (model.owner[line]) begin
      if (model.owner[line] != OWN_I) u_l2.queue_probe(line, PRB_INV);
    end
    u_l2.wait_quiet(60000);
    why = model.final_compare();
    if (why != "") error(why);
    else note($sformatf("all %0d lines agree with the model after the final probes", model.memory.num()));
  endtask

  task automatic read_back(line_addr_t lines[$]);
    int count;
    count = 0;
    foreach (lines[k]) begin
      for (int w = 0; w < 8; w++) begin
        void'(u_core.push_load(count % 2, {lines[k], 3'(w), 3'(random_below(8))}));
        count++;
      end
    end
    u_core.wait_idle(60000);
    note($sformatf("read back %0d words", count));
  endtask

  // Random traffic

  function automatic void build_pool(int banks, int sets, int tags, int avoid = -1);
    int bank_list[$];
    int set_list[$];
    logic [31:0] base;
    u_core.pool.delete();
    while (bank_list.size() < banks) begin
      int bank;
      bank = random_below(8);
      if (!(bank inside {bank_list}) && bank != avoid) bank_list.push_back(bank);
    end
    base = fresh_tag();
    next_tag += 32'(tags);
    foreach (bank_list[b]) begin
      set_list.delete();
      while (set_list.size() < sets) begin
        int set;
        set = random_below(32);
        if (!(set inside {set_list})) set_list.push_back(set);
      end
      foreach (set_list[s]) begin
        for (int t = 0; t < tags; t++) u_core.pool.push_back(make_line(bank_list[b], set_list[s], base + 32'(t)));
      end
    end
    u_l2.pool = u_core.pool;
  endfunction

  function automatic int spare_bank();
    for (int bank = 0; bank < 8; bank++) begin
      bit used;
      used = 0;
      foreach (u_core.pool[k]) if (int'(u_core.pool[k][2:0]) == bank) used = 1;
      if (!used) return bank;
    end
    return 7;
  endfunction

  function automatic void build_pool_avoiding(int bank);
    build_pool(4, 2, 6, bank);
  endfunction

  function automatic void l2_random(bit on);
    u_l2.probe_percent = on ? 3 : 0;
    u_l2.agent_write_percent = on ? 5 : 0;
    u_l2.grant_s_percent = on ? 35 : 0;
    u_l2.credit_delay_max = on ? 4 : 0;
    u_l2.fill_delay_min = on ? 1 : 2;
    u_l2.fill_delay_max = on ? 30 : 6;
    u_l2.fill_gap_percent = on ? 15 : 0;
  endfunction

  task automatic random_traffic(int length, int quiet_every = 900, int quiet_length = 150);
    u_core.gen_mode = GEN_RANDOM;
    for (int c = 0; c < length; c++) begin
      u_core.gen_stop_stores = (c % quiet_every) >= quiet_every - quiet_length;
      @(posedge clk);
    end
    u_core.gen_mode = GEN_NONE;
    u_core.gen_stop_stores = 0;
  endtask

  // Close a random stretch
  task automatic random_close();
    l2_random(0);
    settle(40000);
    read_back(u_core.pool);
    final_flush();
    note($sformatf("totals: %0d loads, %0d hits, %0d misses, %0d replays, %0d stores, %0d requests, %0d fills, %0d FillAck, %0d WbData, %0d PrbData, %0d PrbAck, %0d agent writes",
                   u_core.count_loads, u_core.count_hits, u_core.count_misses, u_core.count_replays, u_core.count_stores,
                   u_l2.requests, u_l2.fills_delivered, u_l2.fillack_count, u_l2.wbdata_count, u_l2.prbdata_count,
                   u_l2.prback_count, u_l2.agent_writes));
  endtask

  // Resets

  task automatic assert_core_reset(output longint stamp);
    @(posedge clk);
    stamp = edge_count();
    #(clk_period * (0.2 + 0.6 * real'(random_below(100)) / 100.0));
    rst_n = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    reset_release_edge = edge_count();
    #(clk_period * (0.2 + 0.6 * real'(random_below(100)) / 100.0));
    rst_n = 1;
  endtask

  // Check the link rise
  task automatic check_link_rise();
    wait_ready(SWEEP_CYCLES + 200);
    cycles(2);
    check(u_l2.link_rise_edge - reset_release_edge >= SWEEP_CYCLES &&
          u_l2.link_rise_edge - reset_release_edge <= SWEEP_CYCLES + 24,
          $sformatf("link rose %0d cycles after rst_n was released", u_l2.link_rise_edge - reset_release_edge));
  endtask

  task automatic power_up();
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    cycles(6);
    @(posedge hclk);
    #0.1;
    hresetn = 1;

    // Hold trst_n over two tck cycles. A flop that powers up with its
    // asynchronous reset already low sees no reset edge, only a clock edge.
    repeat (2) @(negedge tck);
    #5.3;
    trst_n = 1;
    release_core_reset();
    check_link_rise();
    u_tap.steps(1'b0, 1);
    note($sformatf("reset done, link up %0d cycles after release", u_l2.link_rise_edge - reset_release_edge));
  endtask

  // AHB-Lite

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error_response);
    u_ahb.read(address, data, error_response);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit error_response;
    u_ahb.read(address, data, error_response);
    check(!error_response, $sformatf("AHB read of %h got ERROR", address));
    check((data & mask) === (expected & mask), $sformatf("AHB read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic ahb_expect_error(logic [11:0] address, bit write, logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit error_response;
    if (write) u_ahb.write(address, 32'hDEAD_BEEF, error_response, size);
    else u_ahb.read(address, data, error_response, size);
    check(error_response, $sformatf("AHB %s of %h size %0d got OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  // TAP and MBIST

  task automatic mbist_start(bit all_macros, int macro);
    logic [63:0] unused;
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(9, {55'd0, 7'(macro), all_macros, 1'b1}, unused);
  endtask

  task automatic mbist_read(output mbist_status_t status);
    logic [63:0] value;
    u_tap.load_ir(IR_MBIST_STAT);
    u_tap.shift_dr(19, 0, value);
    status.running = value[0];
    status.done = value[1];
    status.refused = value[2];
    status.fail = value[3];
    status.macro = int'(value[10:4]);
    status.address = int'(value[18:11]);
  endtask

  task automatic mbist_wait(output mbist_status_t status, input int polls = 120);
    for (int k = 0; k < polls; k++) begin
      mbist_read(status);
      if (!status.running && status.done) return;
    end
    error("MBIST run did not end");
  endtask

  function automatic string mbist_text(mbist_status_t status);
    return $sformatf("running %0d done %0d refused %0d fail %0d macro %0d address %0d",
                     status.running, status.done, status.refused, status.fail, status.macro, status.address);
  endfunction

  // Check the ports during MBIST
  task automatic check_during_mbist();
    line_addr_t line;
    longint prbacks;
    cycles(20);
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      check(core_ld0_ready === 1'b0 && core_ld1_ready === 1'b0 && core_st_ready === 1'b0, "a core port is ready during MBIST");
      check(l2_link_up === 1'b1, "l2_link_up fell during MBIST");
    end
    line = make_line(random_below(8), random_below(32), fresh_tag());
    prbacks = u_l2.prback_count;
    u_l2.queue_probe(line, PRB_INV);
    for (int k = 0; k < 200 && u_l2.prback_count == prbacks; k++) @(posedge clk);
    check(u_l2.prback_count == prbacks + 1, "no PrbAck for a probe during MBIST");
  endtask

  // Check the link reset of the sweep after a run
  task automatic check_sweep_after_run();
    longint fall_edge;
    int waited;
    waited = 0;
    while (l2_link_up === 1'b1 && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (l2_link_up === 1'b1) begin
      error("l2_link_up did not fall for the sweep after an MBIST run");
      return;
    end
    fall_edge = edge_count();
    note("link down for the sweep after the run");
    repeat (12) @(posedge hclk);
    ahb_expect(REG_STATUS, 32'h04, 32'h07);
    wait_ready(SWEEP_CYCLES + 200);
    cycles(2);
    check(u_l2.link_rise_edge - fall_edge >= SWEEP_CYCLES - 8 && u_l2.link_rise_edge - fall_edge <= SWEEP_CYCLES + 24,
          $sformatf("the link rose %0d cycles after it fell for the sweep after a run", u_l2.link_rise_edge - fall_edge));
  endtask

  // Empty every bank by a core reset
  task automatic core_reset_pulse();
    longint assert_edge;
    settle();
    assert_core_reset(assert_edge);
    cycles(10);
    release_core_reset();
    check_link_rise();
  endtask

  // Stores and a load miss just before an MBIST start takes effect
  task automatic dr07_start_with_store_in_flight(int avoid_bank);
    int refusals;
    int runs;
    refusals = 0;
    runs = 0;
    note("case dr07_start_with_store_in_flight");
    for (int variant = 0; variant < 16; variant++) begin
      mbist_status_t status;
      line_addr_t lines[$];
      logic [31:0] tag;
      int lead;
      int stores_before;
      longint exit_edge;
      longint first_store_edge;
      int ticket;

      // Start from empty banks, which also clears the last result
      core_reset_pulse();
      tag = fresh_tag();
      for (int k = 0; k < 7; k++) begin
        int bank;
        bank = (variant + k) % 8;
        if (bank == avoid_bank) bank = (bank + 1) % 8;
        lines.push_back(make_line(bank, (3 * variant + k) % 32, tag));
      end
      lead = 12 + 2 * variant;
      stores_before = int'(u_core.count_stores);
      first_store_edge = -1;

      // Send the start and, lead cycles after Exit1-DR, six stores and a load miss
      fork
        mbist_start(1, 0);
        begin
          @(u_tap.dr_exit);
          exit_edge = edge_count();
          cycles(lead);
          for (int k = 0; k < 6; k++) u_core.push_store({lines[k], 3'(k), 3'd0}, random64(), 8'hFF);
          ticket = u_core.push_load(variant % 2, {lines[6], 3'd2, 3'd0});
          while (u_core.count_stores == stores_before && edge_count() < exit_edge + 4000) @(posedge clk);
          first_store_edge = edge_count();
        end
      join

      // Wait for the controller's answer
      for (int poll = 0; poll < 12; poll++) begin
        mbist_read(status);
        if (!status.running) break;
      end
      note($sformatf("dr07 lead %0d: first store taken %0d edges after Exit1-DR, MBIST_STAT %s",
                     lead, first_store_edge - exit_edge, mbist_text(status)));
      if (status.refused) begin
        refusals++;
        check(!status.running && !status.done && !status.fail && status.macro == 0 && status.address == 0,
              $sformatf("dr07_start_with_store_in_flight lead %0d: a refused start changed the result to %s", lead, mbist_text(status)));
        check(core_ready(), $sformatf("dr07_start_with_store_in_flight lead %0d: the core ports stayed closed after a refused start", lead));
      end else begin
        runs++;
        check(status.done && !status.running, $sformatf("dr07_start_with_store_in_flight lead %0d: %s", lead, mbist_text(status)));
        wait_ready(SWEEP_CYCLES + 400);
      end

      // Read every stored word and the missed line back
      wait_ticket(ticket);
      u_core.wait_idle();
      read_back(lines);
      settle();
    end
    note($sformatf("dr07: %0d starts refused, %0d runs", refusals, runs));
    note("case dr07_start_with_store_in_flight done");
  endtask

  // Peak workload

  task automatic test_workload();
    localparam int PHASES = 13;
    localparam int PHASE_LENGTH = 256;
    longint start;
    realtime window_start_ns;
    realtime window_end_ns;
    real window;
    real accesses;

    u_core.wl_groups[0] = '{0, 1, 2, 3};
    u_core.wl_groups[1] = '{4, 5, 6, 7};
    for (int bank = 0; bank < 8; bank++) begin
      u_core.wl_resident[bank].delete();
      for (int set = 0; set < 8; set++) begin
        for (int t = 0; t < 4; t++) u_core.wl_resident[bank].push_back(make_line(bank, set, 32'h100 + 32'(t)));
      end
    end
    u_core.wl_miss_sets.delete();
    for (int set = 8; set < 32; set++) u_core.wl_miss_sets.push_back(set);
    u_core.wl_miss_tag = 32'h200;

    // Bring the resident lines in, twice to refetch any early eviction
    note("bringing 256 resident lines in");
    u_l2.fill_delay_min = 1;
    u_l2.fill_delay_max = 2;
    for (int pass = 0; pass < 2; pass++) begin
      int count;
      count = 0;
      for (int bank = 0; bank < 8; bank++) begin
        foreach (u_core.wl_resident[bank][k]) begin
          void'(u_core.push_load(count % 2, {u_core.wl_resident[bank][k], 3'(count % 8), 3'd0}));
          count++;
        end
      end
      settle();
    end

    // Alternate the two groups
    note($sformatf("workload: %0d phases of %0d cycles", PHASES, PHASE_LENGTH));
    u_l2.fill_by_bank = 1;
    u_l2.fill_delay_min = 0;
    u_l2.fill_delay_max = 0;
    u_l2.fill_banks = 8'h00;
    start = edge_count() + 8;
    u_core.wl_start = start;
    u_core.wl_phase_length = PHASE_LENGTH;
    u_core.wl_phases = PHASES;
    u_core.wl_measure_from = start + PHASE_LENGTH;
    u_core.wl_measure_to = start + PHASES * PHASE_LENGTH;
    u_core.gen_mode = GEN_WORKLOAD;
    for (int phase = 0; phase < PHASES; phase++) begin
      wait_edge(start + phase * PHASE_LENGTH);
      u_l2.fill_banks = (phase % 2 == 0) ? 8'hF0 : 8'h0F;
      if (phase == 1) window_start_ns = $realtime;
      note($sformatf("phase %0d: banks %s take loads and stores", phase, phase % 2 == 0 ? "0-3" : "4-7"));
    end
    wait_edge(start + PHASES * PHASE_LENGTH);
    window_end_ns = $realtime;
    u_core.gen_mode = GEN_NONE;
    u_l2.fill_banks = 8'hFF;
    settle();

    window = real'(u_core.wl_measure_to - u_core.wl_measure_from);
    accesses = real'(u_core.wl_hits + u_core.wl_stores);
    note($sformatf("window of %0.0f cycles: %0d load hits, %0d stores, %0d replays, %0d misses, %0d fills, %0d WbData",
                   window, u_core.wl_hits, u_core.wl_stores, u_core.wl_replays, u_core.wl_misses,
                   u_l2.fills_delivered, u_l2.wbdata_count));
    $display("FIGURE accesses_per_cycle %0.3f", accesses / window);
    $display("FIGURE load_hit_latency %0d", u_core.max_hit_latency);
    $display("FIGURE load_replays_per_cycle %0.3f", real'(u_core.wl_replays) / window);
    check(accesses >= 3.0 * window, $sformatf("workload: %0.3f accesses per cycle, below the specified 3.0", accesses / window));
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
  endtask

  // Fill burst to misses outstanding in every bank

  task automatic test_fill_burst();
    logic [31:0] tag;
    longint fills_before;
    real rate;

    // Hold eight misses per bank
    tag = fresh_tag();
    u_l2.fill_hold = 1;
    for (int set = 0; set < 8; set++) begin
      for (int bank = 0; bank < 8; bank++) void'(u_core.push_load(bank % 2, make_address(bank, set, tag, set % 8)));
    end
    wait_requests(64);
    cycles(20);
    note("releasing 64 fills, one bank after another");
    fills_before = u_l2.fills_delivered;
    u_l2.fill_beats = 0;
    u_l2.first_beat_edge = -1;
    u_l2.fill_by_bank = 1;
    u_l2.fill_hold = 0;
    while (u_l2.fills_delivered < fills_before + 64) @(posedge clk);
    rate = real'(u_l2.fill_beats) / real'(u_l2.last_beat_edge - u_l2.first_beat_edge + 1);
    note($sformatf("%0d beats from edge %0d to edge %0d", u_l2.fill_beats, u_l2.first_beat_edge, u_l2.last_beat_edge));
    $display("FIGURE fill_beats_per_cycle %0.3f", rate);
    settle();
  endtask

  // Sustained miss stream
  task automatic test_miss_stream();
    longint beats_before;
    longint wb_before;
    longint fills_before;
    longint edge_before;
    real rate;

    note("sustained miss stream with clean and dirty victims");
    u_l2.fill_delay_min = 2;
    u_l2.fill_delay_max = 4;
    u_core.gen_mode = GEN_STREAM;
    cycles(1500);
    beats_before = u_l2.fill_beats;
    wb_before = u_l2.wbdata_count;
    fills_before = u_l2.fills_delivered;
    edge_before = edge_count();
    cycles(3000);
    rate = real'(u_l2.fill_beats - beats_before) / real'(edge_count() - edge_before);
    note($sformatf("window of %0d cycles: %0d fills, %0d WbData, %0d loads, %0d stores in all",
                   edge_count() - edge_before, u_l2.fills_delivered - fills_before, u_l2.wbdata_count - wb_before,
                   u_core.count_loads, u_core.count_stores));
    check(u_l2.wbdata_count > wb_before, "the miss stream evicted no modified line");
    u_core.gen_mode = GEN_NONE;
    settle();
    $display("FIGURE miss_stream_beats_per_cycle %0.3f", rate);
  endtask

  // Random coherent traffic

  task automatic test_random();
    build_pool(4, 2, 6);
    l2_random(1);
    u_core.rnd_load_percent = 70;
    u_core.rnd_store_percent = 45;
    note($sformatf("random traffic over %0d lines, %0d request and %0d writeback credits",
                   u_core.pool.size(), u_l2.req_credit_init, u_l2.wb_credit_init));
    random_traffic(20000);
    random_close();
  endtask

  // Directed cases of the review findings

  // Eight byte stores to one word
  task automatic dr01_byte_stores_one_word();
    line_addr_t lines[2];
    word_t expected;
    word_t data;
    case_begin("dr01_byte_stores_one_word");
    lines[0] = make_line(2, 3, fresh_tag());
    lines[1] = make_line(2, 4, fresh_tag());
    make_resident(lines[0], 1);
    for (int variant = 0; variant < 2; variant++) begin
      logic [45:0] address;
      address = {lines[variant], 3'd5, 3'd0};
      if (variant == 1) u_l2.fill_hold = 1;
      expected = model.expected_word(lines[variant], 5);
      for (int b = 0; b < 8; b++) begin
        word_t value;
        value = random64();
        u_core.push_store(address, value, 8'h01 << b);
        expected[8*b +: 8] = value[8*b +: 8];
      end
      wait_stores();
      if (variant == 1) begin
        wait_requests(1);
        cycles(12);
        u_l2.fill_hold = 0;
      end
      load_word(variant, address, data);
      check(data === expected, $sformatf("dr01_byte_stores_one_word: word is %h, expected %h", data, expected));
      u_l2.queue_probe(lines[variant], PRB_INV);
    end
    case_end("dr01_byte_stores_one_word");
  endtask

  // Partial store before a fill
  task automatic dr01_store_before_fill();
    case_begin("dr01_store_before_fill");
    for (int k = 0; k < 6; k++) begin
      line_addr_t line;
      logic [45:0] address;
      word_t value;
      word_t expected;
      word_t data;
      longint accepted;
      int ticket;
      line = make_line(1, 6 + k, fresh_tag());
      address = {line, 3'd3, 3'd0};
      u_l2.grant_s_line[line] = k % 2;
      u_l2.fill_hold = 1;
      ticket = u_core.push_load(0, {line, 3'd0, 3'd0});
      wait_requests(1);
      value = random64();
      expected = merge_word(model.expected_word(line, 3), value, 8'h0F);
      store_word(address, value, 8'h0F);
      accepted = u_core.last_store_edge;
      wait_edge(accepted + k);
      u_l2.fill_hold = 0;
      wait_ticket(ticket);
      load_word(1, address, data);
      check(data === expected, $sformatf("dr01_store_before_fill k=%0d: word is %h, expected %h", k, data, expected));
      settle();
      if (k % 2 == 1) check(count_events(EV_GETM, line) == 1, $sformatf("dr01_store_before_fill k=%0d: no upgrade after an S grant", k));
      u_l2.queue_probe(line, PRB_INV);
      settle();
    end
    case_end("dr01_store_before_fill");
  endtask

  // Partial store before a probe
  task automatic dr01_store_before_probe();
    case_begin("dr01_store_before_probe");
    for (int k = 0; k < 6; k++) begin
      line_addr_t line;
      logic [45:0] address;
      word_t value;
      word_t expected;
      word_t data;
      longint accepted;
      line = make_line(3, 12 + k, fresh_tag());
      address = {line, 3'd2, 3'd0};
      make_resident(line, 1);
      value = random64();
      expected = merge_word(model.expected_word(line, 2), value, 8'h3C);
      store_word(address, value, 8'h3C);
      accepted = u_core.last_store_edge;
      wait_edge(accepted + k);
      u_l2.queue_probe(line, (k % 2 == 0) ? PRB_INV : PRB_SHARED);
      settle();
      check(model.memory[line][64*2 +: 64] === expected || count_events(EV_GETM, line) > 0,
            $sformatf("dr01_store_before_probe k=%0d: PrbData lacks the store and no GetM followed", k));
      load_word(0, address, data);
      check(data === expected, $sformatf("dr01_store_before_probe k=%0d: word is %h, expected %h", k, data, expected));
      u_l2.queue_probe(line, PRB_INV);
      settle();
    end
    case_end("dr01_store_before_probe");
  endtask

  // Two misses to one line
  task automatic dr02_two_misses_one_line();
    case_begin("dr02_two_misses_one_line");
    u_l2.fill_delay_min = 20;
    u_l2.fill_delay_max = 20;
    for (int variant = 0; variant < 3; variant++) begin
      line_addr_t line;
      int tickets[2];
      line = make_line(4, 2 + variant, fresh_tag());
      tickets[0] = u_core.push_load(0, {line, 3'd0, 3'd0});
      if (variant == 1) cycles(1);
      tickets[1] = u_core.push_load(variant == 0 ? 0 : 1, {line, 3'd1, 3'd0});
      wait_ticket(tickets[0]);
      wait_ticket(tickets[1]);
      settle();
      check(count_events(EV_GETS, line) == 1, $sformatf("dr02_two_misses_one_line variant %0d: %0d GetS for one line", variant, count_events(EV_GETS, line)));
    end
    u_l2.fill_delay_min = 2;
    u_l2.fill_delay_max = 6;
    case_end("dr02_two_misses_one_line");
  endtask

  // Two misses to one set
  task automatic dr02_two_misses_one_set();
    case_begin("dr02_two_misses_one_set");
    u_l2.fill_delay_min = 12;
    u_l2.fill_delay_max = 12;
    for (int variant = 0; variant < 3; variant++) begin
      line_addr_t first;
      line_addr_t second;
      int tickets[2];
      logic [31:0] tag;
      tag = fresh_tag();
      first = make_line(4, 9 + variant, tag);
      second = make_line(4, 9 + variant, tag + 32'h8000);
      if (variant == 2) begin
        u_core.push_store({first, 3'd1, 3'd0}, random64(), 8'hF0);
        tickets[0] = u_core.push_load(1, {second, 3'd2, 3'd0});
        wait_ticket(tickets[0]);
      end else begin
        tickets[0] = u_core.push_load(0, {first, 3'd0, 3'd0});
        tickets[1] = u_core.push_load(variant, {second, 3'd0, 3'd0});
        wait_ticket(tickets[0]);
        wait_ticket(tickets[1]);
      end
      settle();
      check(count_events(EV_GETS, second) + count_events(EV_GETM, second) == 1 &&
            count_events(EV_GETS, first) + count_events(EV_GETM, first) == 1,
            $sformatf("dr02_two_misses_one_set variant %0d: expected one request for each line", variant));
      check(first_request(second) > first_event(EV_FILLACK, first) || first_request(first) > first_event(EV_FILLACK, second),
            $sformatf("dr02_two_misses_one_set variant %0d: second request before the first FillAck", variant));
    end
    u_l2.fill_delay_min = 2;
    u_l2.fill_delay_max = 6;
    case_end("dr02_two_misses_one_set");
  endtask

  // Store held in the top
  task automatic dr03_store_held_in_top();
    line_addr_t busy_line;
    line_addr_t idle_line;
    logic [31:0] tag;
    logic [45:0] address;
    word_t value;
    word_t data;
    longint stores_before;
    longint fills_before;
    longint first_push;
    int ticket;
    case_begin("dr03_store_held_in_top");
    tag = fresh_tag();
    busy_line = make_line(5, 1, tag);
    idle_line = make_line(1, 2, tag);
    make_resident(busy_line, 1);
    make_resident(idle_line, 1);
    u_l2.fill_hold = 1;
    for (int k = 0; k < 4; k++) void'(u_core.push_load(k % 2, make_address(5, 10 + k, tag, 0)));
    wait_requests(4);
    fills_before = u_l2.fills_delivered;
    u_l2.fill_hold = 0;
    while (u_l2.fills_delivered == fills_before) @(posedge clk);
    stores_before = u_core.count_stores;
    first_push = edge_count();
    for (int k = 0; k < 16; k++) u_core.push_store({busy_line, 3'(k % 8), 3'd0}, random64(), 8'hFF);
    address = {idle_line, 3'd4, 3'd0};
    value = random64();
    u_core.push_store(address, value, 8'hFF);
    while (u_core.count_stores < stores_before + 17) @(posedge clk);
    ticket = u_core.push_load(1, address);
    note($sformatf("dr03: the idle bank's store was accepted %0d cycles after the stores began", u_core.last_store_edge - first_push));
    wait_ticket(ticket);
    data = u_core.ticket_data[ticket];
    check(data === value, $sformatf("dr03_store_held_in_top: load returned %h, the held store wrote %h", data, value));
    note($sformatf("dr03: the load replayed %0d times", u_core.ticket_replays[ticket]));
    case_end("dr03_store_held_in_top");
  endtask

  // Three stores around a merge
  task automatic dr04_three_stores_around_merge();
    int offsets[3][3] = '{'{-3, 4, 24}, '{-1, 0, 1}, '{0, 2, 8}};
    case_begin("dr04_three_stores_around_merge");
    for (int variant = 0; variant < 6; variant++) begin
      line_addr_t line;
      logic [45:0] address;
      word_t expected;
      word_t data;
      longint release_edge;
      logic [7:0] masks[3];
      int ticket;
      line = make_line(6, 2 + variant, fresh_tag());
      address = {line, 3'd6, 3'd0};
      if (variant < 3) masks = '{8'h03, 8'h0C, 8'h30};
      else masks = '{8'hFF, 8'hFF, 8'hFF};
      u_l2.fill_hold = 1;
      ticket = u_core.push_load(1, {line, 3'd1, 3'd0});
      wait_requests(1);
      expected = model.expected_word(line, 6);
      release_edge = edge_count() + 6;
      for (int s = 0; s < 3; s++) begin
        word_t value;
        value = random64();
        expected = merge_word(expected, value, masks[s]);
        wait_edge(release_edge + offsets[variant % 3][s]);
        if (edge_count() >= release_edge) u_l2.fill_hold = 0;
        u_core.push_store(address, value, masks[s]);
      end
      wait_edge(release_edge);
      u_l2.fill_hold = 0;
      wait_stores();
      wait_ticket(ticket);
      load_word(0, address, data);
      check(data === expected, $sformatf("dr04_three_stores_around_merge variant %0d: word is %h, expected %h", variant, data, expected));
    end
    case_end("dr04_three_stores_around_merge");
  endtask

  // Merges ending together
  task automatic dr08_merges_end_together();
    int closest;
    int adjacent;
    closest = 1000;
    adjacent = 0;
    case_begin("dr08_merges_end_together");
    for (int offset = 0; offset < 22; offset++) begin
      logic [31:0] tag;
      line_addr_t lines[3];
      longint wakes_before[3];
      tag = fresh_tag();
      lines[0] = make_line(2, 20, tag);
      lines[1] = make_line(2, 21, tag);
      lines[2] = make_line(6, 22, tag);
      u_l2.fill_hold = 1;
      void'(u_core.push_load(0, {lines[0], 3'd0, 3'd0}));
      void'(u_core.push_load(1, {lines[2], 3'd1, 3'd0}));
      void'(u_core.push_load(0, {lines[1], 3'd2, 3'd0}));
      void'(u_core.push_load(1, {lines[0], 3'd3, 3'd0}));
      void'(u_core.push_load(0, {lines[2], 3'd4, 3'd0}));
      wait_requests(3);
      for (int k = 0; k < 3; k++) wakes_before[k] = u_core.wakes_by_id[line_id(lines[k])];
      u_l2.fill_banks = 8'h04;
      u_l2.fill_by_bank = 1;
      u_l2.fill_hold = 0;
      cycles(offset);
      u_l2.fill_banks = 8'h44;
      u_core.wait_idle(1000);
      for (int k = 0; k < 3; k++) begin
        check(u_core.wakes_by_id[line_id(lines[k])] > wakes_before[k],
              $sformatf("dr08_merges_end_together offset %0d: no wake for id %h", offset, line_id(lines[k])));
      end
      begin
        longint gap;
        gap = u_core.wake_edge_by_id[line_id(lines[2])] - u_core.wake_edge_by_id[line_id(lines[1])];
        if (gap < 0) gap = -gap;
        if (gap < closest) closest = int'(gap);
        if (gap <= 1) adjacent++;
      end
      u_l2.fill_banks = 8'hFF;
      u_l2.fill_by_bank = 0;
      settle();
    end
    note($sformatf("dr08: closest wakes of the two banks %0d cycles apart, %0d offsets gave wakes in adjacent cycles", closest, adjacent));
    case_end("dr08_merges_end_together");
  endtask

  // Stores into a merging bank
  task automatic dr09_staging_credits();
    line_addr_t resident[$];
    line_addr_t missing[$];
    logic [31:0] tag;
    longint stores_before;
    longint first_push;
    case_begin("dr09_staging_credits");
    tag = fresh_tag();
    for (int set = 0; set < 4; set++) begin
      for (int t = 0; t < 2; t++) begin
        resident.push_back(make_line(3, set, tag + 32'(t)));
        make_resident(resident[$], 1);
      end
    end
    u_l2.fill_hold = 1;
    for (int set = 20; set < 26; set++) begin
      missing.push_back(make_line(3, set, tag));
      void'(u_core.push_load(set % 2, {missing[$], 3'd0, 3'd0}));
    end
    wait_requests(6);
    stores_before = u_core.count_stores;
    u_l2.fill_hold = 0;
    u_l2.fill_delay_min = 0;
    u_l2.fill_delay_max = 0;
    first_push = edge_count();
    for (int k = 0; k < 200; k++) begin
      u_core.push_store({resident[random_below(resident.size())], 3'(random_below(8)), 3'd0}, random64(),
                        chance(50) ? 8'hFF : 8'(random64()));
    end
    wait_stores(4000);
    note($sformatf("dr09: 200 stores accepted in %0d cycles", u_core.last_store_edge - first_push));
    check(u_core.count_stores == stores_before + 200, "dr09_staging_credits: store count");
    settle();
    read_back(resident);
    read_back(missing);
    u_l2.fill_delay_min = 2;
    u_l2.fill_delay_max = 6;
    case_end("dr09_staging_credits");
  endtask

  // Store, then loads to its bank
  task automatic dr11_store_then_loads();
    line_addr_t lines[4];
    line_addr_t other;
    logic [31:0] tag;
    case_begin("dr11_store_then_loads");
    tag = fresh_tag();
    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(4, k, tag);
      make_resident(lines[k], k == 0);
    end
    other = make_line(0, 4, tag);
    make_resident(other, 0);
    for (int variant = 0; variant < 2; variant++) begin
      int tickets[$];
      int replays;
      word_t value;
      word_t data;
      value = random64();
      cycles(10);
      u_core.push_store({lines[0], 3'd2, 3'd0}, value, 8'hFF);
      wait_stores();
      for (int k = 0; k < 40; k++) begin
        tickets.push_back(u_core.push_load(0, {lines[1 + k % 3], 3'(k % 8), 3'd0}));
        void'(u_core.push_load(1, {other, 3'(k % 8), 3'd0}));
        if (variant == 0) cycles(2);
      end
      u_core.wait_idle();
      replays = 0;
      foreach (tickets[k]) replays += u_core.ticket_replays[tickets[k]];
      note($sformatf("dr11 variant %0d: %0d replays on port 0 over 40 loads", variant, replays));
      check(variant == 1 || replays == 0, "dr11_store_then_loads: loads to the store's bank replayed with free cycles left");
      check(variant == 0 || replays <= 4, $sformatf("dr11_store_then_loads: %0d replays for one store", replays));
      load_word(0, {lines[0], 3'd2, 3'd0}, data);
      check(data === value, "dr11_store_then_loads: the store is not visible");
    end
    case_end("dr11_store_then_loads");
  endtask

  // Probe to a held victim
  task automatic r2_victim_probe();
    line_addr_t lines[4];
    line_addr_t newcomer;
    logic [31:0] tag;
    longint fills_before;
    int victims;
    int ticket;
    case_begin("r2_victim_probe");
    tag = fresh_tag();
    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(6, 9, tag + 32'(k));
      make_resident(lines[k], 1);
    end
    newcomer = make_line(6, 9, tag + 32'd4);

    // Use up writeback credits
    u_l2.hold_wb_credits = 1;
    while (u_l2.wb_room > 0) begin
      u_l2.queue_probe(make_line(7, 30, fresh_tag()), PRB_INV);
      u_l2.wait_quiet(2000);
    end
    fills_before = u_l2.fills_delivered;
    ticket = u_core.push_load(0, {newcomer, 3'd0, 3'd0});
    while (u_l2.fills_delivered == fills_before) @(posedge clk);
    cycles(40);
    for (int k = 0; k < 4; k++) u_l2.queue_probe(lines[k], PRB_INV);
    cycles(60);
    u_l2.hold_wb_credits = 0;
    wait_ticket(ticket);
    settle();
    victims = 0;
    for (int k = 0; k < 4; k++) begin
      if (count_events(EV_WBDATA, lines[k]) > 0) begin
        victims++;
        check(count_events(EV_PRBACK, lines[k]) == 1 && first_event(EV_PRBACK, lines[k]) > first_event(EV_WBDATA, lines[k]),
              "r2_victim_probe: the victim's probe was not answered by PrbAck after its WbData");
      end else begin
        check(count_events(EV_PRBDATA, lines[k]) == 1, "r2_victim_probe: a modified line was probed without PrbData");
      end
    end
    check(victims == 1, $sformatf("r2_victim_probe: %0d victims, expected one", victims));
    case_end("r2_victim_probe");
  endtask

  // Store under polling loads
  task automatic r2_polling_store();
    line_addr_t lines[4];
    logic [31:0] tag;
    case_begin("r2_polling_store");
    tag = fresh_tag();
    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(0, 5 + k, tag);
      make_resident(lines[k], 1);
    end
    for (int variant = 0; variant < 2; variant++) begin
      line_addr_t target;
      longint accepted;
      bit performed;
      word_t value;
      word_t data;
      target = variant == 0 ? lines[0] : make_line(0, 12, fresh_tag());
      value = random64();
      cycles(10);
      u_core.push_store({target, 3'd1, 3'd0}, value, 8'hFF);
      for (int k = 0; k < 100; k++) begin
        void'(u_core.push_load(0, {lines[1 + k % 3], 3'(k % 8), 3'd0}));
        void'(u_core.push_load(1, {lines[1 + (k + 1) % 3], 3'(k % 8), 3'd0}));
      end
      wait_stores();
      accepted = u_core.last_store_edge;
      performed = 0;
      while (edge_count() <= accepted + 64 && !performed) begin
        @(posedge clk);
        if (variant == 0) performed = core_st_drained === 1'b1 && edge_count() > accepted + 1;
        else performed = count_events(EV_GETM, target) > 0;
      end
      check(performed, $sformatf("r2_polling_store variant %0d: the store was not performed within 64 cycles", variant));
      u_core.wait_idle();
      load_word(0, {target, 3'd1, 3'd0}, data);
      check(data === value, "r2_polling_store: the store is not visible");
    end
    case_end("r2_polling_store");
  endtask

  // Sequential loads to one line
  task automatic r2_sequential_loads();
    line_addr_t lines[2];
    case_begin("r2_sequential_loads");
    for (int variant = 0; variant < 2; variant++) begin
      lines[0] = make_line(7, 3 + variant, fresh_tag());
      lines[1] = make_line(1, 3 + variant, fresh_tag());
      make_resident(lines[0], variant);
      make_resident(lines[1], variant);
      settle();
      cycles(20);
      for (int w = 0; w < 8; w++) begin
        void'(u_core.push_load(0, {lines[0], 3'(w), 3'd0}, LF_HIT | LF_NO_REPLAY));
        void'(u_core.push_load(1, {lines[1], 3'(7 - w), 3'd0}, LF_HIT | LF_NO_REPLAY));
      end
      u_core.wait_idle();
    end
    case_end("r2_sequential_loads");
  endtask

  // Requests held behind spent request credits
  task automatic held_requests_full_address();
    line_addr_t lines[$];
    int tickets[$];
    logic [31:0] tag;
    int sets[4] = '{0, 31, 10, 21};
    logic [31:0] flips[4] = '{32'h0, 32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};
    int requests;
    case_begin("held_requests_full_address");
    tag = fresh_tag();
    u_l2.hold_req_credits = 1;
    for (int k = 0; k < 4; k++) begin
      for (int bank = 0; bank < 8; bank++) begin
        lines.push_back(make_line(bank, sets[k], tag ^ flips[k]));
        tickets.push_back(u_core.push_load(lines.size() % 2, {lines[$], 3'(k), 3'd0}));
      end
    end
    cycles(150);
    note($sformatf("held_requests_full_address: %0d of 32 requests out with the credits held", count_requests(lines)));
    u_l2.hold_req_credits = 0;
    foreach (tickets[k]) wait_ticket(tickets[k]);
    settle();
    requests = 0;
    foreach (u_l2.events[k]) if (u_l2.events[k].kind == EV_GETS || u_l2.events[k].kind == EV_GETM) requests++;
    foreach (lines[k]) begin
      check(count_events(EV_GETS, lines[k]) == 1,
            $sformatf("held_requests_full_address: %0d GetS for line %h", count_events(EV_GETS, lines[k]), lines[k]));
    end
    check(requests == 32, $sformatf("held_requests_full_address: %0d requests for 32 lines", requests));
    foreach (lines[k]) u_l2.queue_probe(lines[k], PRB_INV);
    case_end("held_requests_full_address");
  endtask

  function automatic int count_requests(line_addr_t lines[$]);
    int count;
    count = 0;
    foreach (lines[k]) count += count_events(EV_GETS, lines[k]) + count_events(EV_GETM, lines[k]);
    return count;
  endfunction

  // Loads of a stored word and of its tag twin
  task automatic load_near_queued_store();
    int bits[4] = '{3, 0, 17, 31};
    case_begin("load_near_queued_store");
    for (int bank = 0; bank < 8; bank++) begin
      line_addr_t stored[4];
      line_addr_t twin[4];
      logic [31:0] tag;
      tag = fresh_tag() << 8;
      for (int k = 0; k < 4; k++) begin
        stored[k] = make_line(bank, 24 + k, tag | (32'h1 << bits[k]));
        twin[k] = make_line(bank, 24 + k, tag & ~(32'h1 << bits[k]));
        void'(u_core.push_load(0, {stored[k], 3'd0, 3'd0}));
        void'(u_core.push_load(1, {twin[k], 3'd0, 3'd0}));
      end
      u_core.wait_idle();

      // Store, then load the same word every cycle and the twin's word after
      for (int k = 0; k < 4; k++) begin
        for (int spacing = 0; spacing < 3; spacing++) begin
          logic [45:0] address;
          address = {stored[k], 3'(spacing + 1), 3'd0};
          u_core.push_store(address, random64(), spacing == 2 ? 8'h0F : 8'hFF);
          cycles(spacing);
          for (int n = 0; n < 8; n++) begin
            void'(u_core.push_load(0, address));
            void'(u_core.push_load(1, {twin[k], 3'(spacing + 1), 3'd0}));
          end
          u_core.wait_idle();
        end
      end

      // Store to a word and to its twin's word back to back, behind loads that keep the bank busy
      for (int k = 0; k < 4; k++) begin
        for (int order = 0; order < 2; order++) begin
          line_addr_t first;
          line_addr_t second;
          first = order == 0 ? stored[k] : twin[k];
          second = order == 0 ? twin[k] : stored[k];
          for (int n = 0; n < 12; n++) void'(u_core.push_load(0, {stored[(k + 1) % 4], 3'(n % 8), 3'd0}));
          cycles(2);
          u_core.push_store({first, 3'd4, 3'd0}, random64(), 8'hFF);
          u_core.push_store({second, 3'd4, 3'd0}, random64(), 8'h3C);
          u_core.push_store({first, 3'd4, 3'd0}, random64(), 8'hC0);
          u_core.wait_idle();
          void'(u_core.push_load(0, {stored[k], 3'd4, 3'd0}));
          void'(u_core.push_load(1, {twin[k], 3'd4, 3'd0}));
          u_core.wait_idle();
        end
      end

      // Store and load of one word in the same cycle, queue empty
      for (int k = 0; k < 4; k++) begin
        logic [45:0] address;
        address = {stored[k], 3'd6, 3'd0};
        cycles(4);
        u_core.push_store(address, random64(), 8'hFF);
        void'(u_core.push_load(k % 2, address));
        u_core.wait_idle();
      end
      for (int k = 0; k < 4; k++) begin
        u_l2.queue_probe(stored[k], PRB_INV);
        u_l2.queue_probe(twin[k], PRB_INV);
      end
      settle();
    end
    case_end("load_near_queued_store");
  endtask

  // Probe every held line of one set
  task automatic empty_set(int bank, int set);
    foreach (model.owner[line]) begin
      if (model.owner[line] != OWN_I && int'(line[2:0]) == bank && int'(line[7:3]) == set) u_l2.queue_probe(line, PRB_INV);
    end
    settle();
  endtask

  // Probes to other lines of sets whose fills are waiting or merging
  task automatic probe_beside_merge();
    int held;
    held = 0;
    case_begin("probe_beside_merge");
    for (int bank = 0; bank < 8; bank++) begin
      for (int offset = 0; offset < 36; offset += 4) begin
        line_addr_t resident[2];
        line_addr_t missing[2];
        logic [31:0] tag;
        int sets[2];
        int kind;
        int tickets[2];
        longint gets_before[2];
        tag = fresh_tag();
        sets[0] = 14;
        sets[1] = 15;
        kind = (offset / 4) % 2 == 0 ? PRB_INV : PRB_SHARED;
        for (int k = 0; k < 2; k++) begin
          resident[k] = make_line(bank, sets[k], tag);
          missing[k] = make_line(bank, sets[k], tag + 32'h4000);
          make_resident(resident[k], 1);
        end

        // Hold two fills, release them back to back, probe after offset cycles
        u_l2.fill_hold = 1;
        tickets[0] = u_core.push_load(0, {missing[0], 3'd1, 3'd0});
        tickets[1] = u_core.push_load(1, {missing[1], 3'd2, 3'd0});
        wait_requests(2);
        cycles(4);
        u_l2.fill_delay_min = 0;
        u_l2.fill_delay_max = 0;
        u_l2.fill_hold = 0;
        cycles(offset);
        u_l2.queue_probe(resident[offset % 2], kind);
        u_l2.queue_probe(resident[1 - offset % 2], kind);
        wait_ticket(tickets[0]);
        wait_ticket(tickets[1]);
        settle();
        u_l2.fill_delay_min = 2;
        u_l2.fill_delay_max = 6;

        // Check the lines' states through the core
        for (int k = 0; k < 2; k++) gets_before[k] = count_events(EV_GETS, resident[k]) + count_events(EV_GETM, resident[k]);
        for (int k = 0; k < 2; k++) begin
          word_t data;
          load_word(k, {missing[k], 3'd3, 3'd0}, data, LF_HIT);
          load_word(k, {resident[k], 3'd7, 3'd0}, data, kind == PRB_INV ? LF_MISS : LF_HIT);
          if (kind == PRB_SHARED) begin
            store_word({resident[k], 3'd4, 3'd0}, random64(), 8'hFF);
            load_word(k, {resident[k], 3'd4, 3'd0}, data);
            settle();
            check(count_events(EV_GETM, resident[k]) > 0,
                  $sformatf("probe_beside_merge bank %0d offset %0d: a store to a line left S by PrbShared sent no GetM", bank, offset));
          end
        end
        empty_set(bank, sets[0]);
        empty_set(bank, sets[1]);
      end
    end
    case_end("probe_beside_merge");
  endtask

  // Probe to a pending line, then its fill while the probe is open
  task automatic probe_before_fill();
    case_begin("probe_before_fill");
    u_l2.fill_beside_probe = 1;
    for (int bank = 0; bank < 8; bank++) begin
      for (int offset = 0; offset < 12; offset += 2) begin
        line_addr_t line;
        line_addr_t neighbour;
        int kind;
        int ticket;
        longint probes_before;
        word_t data;
        line = make_line(bank, 16, fresh_tag());
        neighbour = make_line(bank, 16, fresh_tag());
        kind = (offset / 2) % 2 == 0 ? PRB_INV : PRB_SHARED;
        make_resident(neighbour, 1);

        // Hold the fill, probe the pending line, release the fill offset cycles after the probe
        u_l2.fill_hold = 1;
        ticket = u_core.push_load(bank % 2, {line, 3'd0, 3'd0});
        wait_requests(1);
        if (offset % 4 == 2) store_word({line, 3'd5, 3'd0}, random64(), 8'hF0);
        cycles(4);
        probes_before = u_l2.probes_delivered;
        u_l2.queue_probe(line, kind);
        u_l2.queue_probe(neighbour, kind);
        for (int waited = 0; waited < 500 && u_l2.probes_delivered == probes_before; waited++) @(posedge clk);
        cycles(offset);
        u_l2.fill_delay_min = 0;
        u_l2.fill_delay_max = 0;
        u_l2.fill_hold = 0;
        wait_ticket(ticket);
        settle();
        u_l2.fill_delay_min = 2;
        u_l2.fill_delay_max = 6;

        // The cache must agree with the directory
        load_word(0, {line, 3'd5, 3'd0}, data, model.owner[line] == OWN_I ? LF_MISS : LF_HIT);
        load_word(1, {neighbour, 3'd6, 3'd0}, data, model.owner[neighbour] == OWN_I ? LF_MISS : LF_HIT);
        empty_set(bank, 16);
      end
    end
    u_l2.fill_beside_probe = 0;
    case_end("probe_before_fill");
  endtask

  // Replacement after hits
  task automatic victim_after_hits();
    case_begin("victim_after_hits");
    for (int bank = 0; bank < 8; bank++) begin
      line_addr_t lines[5];
      logic [31:0] tag;
      int victims;
      word_t data;
      tag = fresh_tag();
      empty_set(bank, 27);
      for (int k = 0; k < 5; k++) lines[k] = make_line(bank, 27, tag + 32'(k) * 32'h100);

      // Fill four ways, which must all stay, then write them in order
      for (int k = 0; k < 4; k++) load_word(k % 2, {lines[k], 3'd0, 3'd0}, data, LF_MISS);
      for (int k = 0; k < 4; k++) load_word(k % 2, {lines[k], 3'd1, 3'd0}, data, LF_HIT);
      for (int k = 0; k < 4; k++) store_word({lines[k], 3'd2, 3'd0}, random64(), 8'hFF);
      for (int k = 0; k < 4; k++) load_word(k % 2, {lines[k], 3'd2, 3'd0}, data, LF_HIT);

      // Hit the oldest line last, then miss in the set
      for (int n = 0; n < 3; n++) load_word(0, {lines[0], 3'(n + 3), 3'd0}, data, LF_HIT);
      load_word(1, {lines[4], 3'd0, 3'd0}, data, LF_MISS);
      settle();
      victims = 0;
      for (int k = 0; k < 4; k++) victims += count_events(EV_WBDATA, lines[k]);
      check(victims == 1, $sformatf("victim_after_hits bank %0d: %0d WbData for one miss into a full set", bank, victims));
      check(count_events(EV_WBDATA, lines[0]) == 0, $sformatf("victim_after_hits bank %0d: the line hit last was the victim", bank));
      load_word(0, {lines[0], 3'd6, 3'd0}, data, LF_HIT);
      empty_set(bank, 27);
    end
    case_end("victim_after_hits");
  endtask

  // Loads after a line was lost: never hit before the line is requested again
  task automatic lost_line_misses();
    case_begin("lost_line_misses");

    // Check tag 0, which the sweep leaves in every way
    for (int bank = 0; bank < 8; bank++) begin
      word_t data;
      for (int set = 28; set < 31; set++) load_word(bank % 2, make_address(bank, set, 32'd0, set % 8), data, LF_MISS);
      for (int set = 28; set < 31; set++) u_l2.queue_probe(make_line(bank, set, 32'd0), PRB_INV);
      settle();
    end

    // Invalidate clean and modified lines in all four ways, change one word behind the cache, load and store again
    for (int bank = 0; bank < 8; bank++) begin
      line_addr_t lines[4];
      word_t data;
      int kind;
      kind = bank % 4 == 3 ? PRB_SHARED : PRB_INV;
      empty_set(bank, 30);
      for (int k = 0; k < 4; k++) begin
        lines[k] = make_line(bank, 30, fresh_tag());
        make_resident(lines[k], k % 2 == 1);
      end
      for (int k = 0; k < 4; k++) u_l2.queue_probe(lines[k], kind);
      settle();
      if (kind == PRB_INV) begin
        for (int k = 0; k < 4; k++) begin
          check(model.agent_may_write(lines[k]), $sformatf("lost_line_misses bank %0d: line %h still held after PrbInv", bank, lines[k]));
          model.agent_write(lines[k], 5, random64(), 8'hFF);
        end
      end
      for (int k = 0; k < 4; k++) load_word(k % 2, {lines[k], 3'd5, 3'd0}, data, kind == PRB_INV ? LF_MISS : LF_HIT);
      for (int k = 0; k < 4; k++) u_l2.queue_probe(lines[k], PRB_INV);
      settle();
      store_word({lines[3], 3'd2, 3'd0}, random64(), 8'h3C);
      load_word(0, {lines[3], 3'd2, 3'd0}, data);
      for (int k = 0; k < 3; k++) load_word(1, {lines[k], 3'd2, 3'd0}, data, LF_MISS);
      empty_set(bank, 30);
    end
    case_end("lost_line_misses");
  endtask

  // A miss takes an invalid way first, whatever the replacement bits say. Hitting the second of three
  // lines last points the tree at the half that holds the other two.
  task automatic invalid_way_first();
    case_begin("invalid_way_first");
    for (int bank = 0; bank < 8; bank++) begin
      line_addr_t lines[4];
      logic [31:0] tag;
      word_t data;
      empty_set(bank, 29);
      tag = fresh_tag();
      for (int k = 0; k < 4; k++) lines[k] = make_line(bank, 29, tag + 32'(k) * 32'h40);
      for (int k = 0; k < 3; k++) load_word(k % 2, {lines[k], 3'(k), 3'd0}, data, LF_MISS);
      for (int n = 0; n < 2; n++) load_word(n, {lines[1], 3'(n + 4), 3'd0}, data, LF_HIT);
      load_word(1, {lines[3], 3'd3, 3'd0}, data, LF_MISS);
      for (int k = 0; k < 4; k++) load_word(k % 2, {lines[k], 3'd7, 3'd0}, data, LF_HIT);
      empty_set(bank, 29);
    end
    case_end("invalid_way_first");
  endtask

  // Partial stores to one word of a pending line, spaced so that the older one has looked up but not written
  task automatic stores_to_pending_word();
    case_begin("stores_to_pending_word");
    for (int bank = 0; bank < 8; bank++) begin
      for (int variant = 0; variant < 4; variant++) begin
        line_addr_t line;
        line_addr_t other;
        line_addr_t filled[$];
        int ticket;
        bit busy;
        busy = variant % 2 == 1;
        line = make_line(bank, 28, fresh_tag());
        other = make_line(bank, 27, fresh_tag());
        make_resident(other, 0);

        // Make the line pending by a load miss or by a store miss, with its fill held
        u_l2.fill_hold = 1;
        if (variant < 2) ticket = u_core.push_load(bank % 2, {line, 3'd7, 3'd0});
        else u_core.push_store({line, 3'd7, 3'd0}, random64(), 8'h80);
        wait_requests(1);
        if (variant < 2) u_core.push_store({line, 3'd7, 3'd0}, random64(), 8'h80);
        wait_stores();
        cycles(16);

        // Two stores to one word with a gap of 0 to 6 cycles
        for (int word = 0; word < 7; word++) begin
          if (busy) for (int n = 0; n < 8; n++) void'(u_core.push_load(0, {other, 3'(n), 3'd0}));
          u_core.push_store({line, 3'(word), 3'd0}, random64(), 8'h0F);
          cycles(word);
          u_core.push_store({line, 3'(word), 3'd0}, random64(), 8'h30);
          wait_stores();
          cycles(16);
        end

        // The fill must keep every stored byte
        u_l2.fill_hold = 0;
        if (variant < 2) wait_ticket(ticket);
        settle();
        filled.push_back(line);
        read_back(filled);
        u_l2.queue_probe(line, PRB_INV);
        u_l2.queue_probe(other, PRB_INV);
        settle();
      end
    end
    case_end("stores_to_pending_word");
  endtask

  // A store to the replacement victim, then a miss in its set three cycles later, with loads behind it so
  // that the store's write waits. Twelve stores to another set fill every other entry of the bank's store
  // queue (the built staging depth), and 17 stores a round move the victim's store through every entry.
  task automatic store_beside_victim();
    case_begin("store_beside_victim");
    for (int bank = 0; bank < 8; bank += 4) begin
      line_addr_t busy_line;
      busy_line = make_line(bank, 25, fresh_tag());
      make_resident(busy_line, 1);
      for (int round = 0; round < 12; round++) begin
        line_addr_t lines[4];
        line_addr_t newcomer;
        logic [31:0] tag;
        int ticket;
        word_t data;
        empty_set(bank, 31);
        tag = fresh_tag();
        for (int k = 0; k < 4; k++) begin
          lines[k] = make_line(bank, 31, tag + 32'(k) * 32'h10);
          make_resident(lines[k], 1);
        end
        newcomer = make_line(bank, 31, tag + 32'h80);
        for (int n = 0; n < 12; n++) u_core.push_store({busy_line, 3'(n % 8), 3'd0}, random64(), 8'hFF);
        wait_stores();

        // Let those twelve drain, because a store still queued behind them would look up after the miss
        cycles(48);

        // Store to the oldest line, then the miss and the loads
        u_core.push_store({lines[0], 3'd3, 3'd0}, random64(), 8'hFF);
        cycles(3);
        ticket = u_core.push_load(0, {newcomer, 3'd1, 3'd0});
        for (int n = 0; n < 6; n++) begin
          void'(u_core.push_load(0, {busy_line, 3'(n), 3'd0}));
          void'(u_core.push_load(1, {busy_line, 3'(7 - n), 3'd0}));
        end
        wait_ticket(ticket);
        settle();
        load_word(0, {lines[0], 3'd3, 3'd0}, data);
        load_word(1, {newcomer, 3'd3, 3'd0}, data);
      end
      empty_set(bank, 31);
      u_l2.queue_probe(busy_line, PRB_INV);
      settle();
    end
    case_end("store_beside_victim");
  endtask

  // A victim's read-out and a PrbAck that wait together for a stalled writeback channel
  task automatic victim_behind_acks();
    int bank;
    int set;
    line_addr_t lines[4];
    line_addr_t newcomer;
    line_addr_t absent[5];
    logic [31:0] tag;
    longint fills_before;
    int tickets[$];
    int victims;
    case_begin("victim_behind_acks");
    bank = 2;
    set = 12;
    empty_set(bank, set);
    tag = fresh_tag();
    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(bank, set, tag + 32'(k) * 32'h100);
      make_resident(lines[k], 1);
    end
    newcomer = make_line(bank, set, tag + 32'h400);
    for (int k = 0; k < 5; k++) absent[k] = make_line(bank, k + 1, fresh_tag());

    // Use up the writeback credits
    u_l2.hold_wb_credits = 1;
    u_l2.wb_credits_released = 0;
    while (u_l2.wb_room > 0) begin
      u_l2.queue_probe(make_line(7, 30, fresh_tag()), PRB_INV);
      u_l2.wait_quiet(2000);
    end

    // Fill the hub with PrbAcks and leave one on the bank's port
    for (int k = 0; k < 4; k++) u_l2.queue_probe(absent[k], PRB_INV);
    cycles(60);

    // Evict a modified line, whose WbData must wait for the channel
    fills_before = u_l2.fills_delivered;
    tickets.push_back(u_core.push_load(0, {newcomer, 3'd0, 3'd0}));
    while (u_l2.fills_delivered == fills_before) @(posedge clk);
    cycles(40);

    // A probe whose PrbAck waits beside the victim, and loads that bring the victim back
    u_l2.queue_probe(absent[4], PRB_INV);
    cycles(30);
    for (int k = 0; k < 4; k++) tickets.push_back(u_core.push_load(k % 2, {lines[k], 3'd1, 3'd0}));

    // Release the credits one at a time, each beat waiting 40 cycles on the channel
    for (int n = 0; n < 8; n++) begin
      u_l2.wb_credits_released = 1;
      cycles(40);
    end
    u_l2.hold_wb_credits = 0;
    foreach (tickets[k]) wait_ticket(tickets[k]);
    settle();
    for (int k = 0; k < 5; k++) begin
      check(count_events(EV_PRBACK, absent[k]) == 1,
            $sformatf("victim_behind_acks: %0d PrbAck for absent line %h", count_events(EV_PRBACK, absent[k]), absent[k]));
    end
    victims = 0;
    for (int k = 0; k < 4; k++) begin
      longint written;
      written = first_event(EV_WBDATA, lines[k]);
      if (written >= 0 && last_event(EV_GETS, lines[k]) > written) victims++;
    end
    check(victims >= 1, "victim_behind_acks: no modified line was written back and then requested again");
    case_end("victim_behind_acks");
  endtask

  // FillAck against the next request of its id

  localparam int ORDER_STORE = 0;
  localparam int ORDER_LOAD = 1;
  localparam int ORDER_WB = 2;
  localparam int ORDER_PORT = 3;
  localparam int ORDER_REQ = 4;
  localparam int ORDER_PORT_LOAD = 5;
  localparam int ORDER_CLOSE_EDGES = 4;

  string order_names[6] = '{"bank_store", "bank_load", "hub_wb", "bank_port", "hub_req", "bank_port_load"};
  int order_slot = 0;
  int order_steps = 0;
  int order_close = 0;
  int order_min_gap = 1 << 30;
  longint order_ack_rel[$];
  longint order_request_rel[$];
  longint order_control_rel[$];

  // Wait for a number of requests of one id, at most limit cycles
  task automatic order_wait_requests(int id, int count, int limit = 3000);
    int seen;
    int waited;
    waited = 0;
    do begin
      seen = 0;
      foreach (u_l2.events[k]) begin
        if (u_l2.events[k].id == id && (u_l2.events[k].kind == EV_GETS || u_l2.events[k].kind == EV_GETM)) seen++;
      end
      if (seen >= count) break;
      @(posedge clk);
      waited++;
    end while (waited < limit);
    if (seen < count) error($sformatf("fillack_order: %0d of %0d requests for id %h within %0d cycles", seen, count, id, limit));
  endtask

  // One step: a request, its fill, and a second request of the same id timed by delay
  task automatic order_step(int path, int delay);
    int bank;
    int set;
    int id;
    int ticket;
    int waited;
    int first;
    int ack;
    int second;
    line_addr_t line;
    line_addr_t other;
    longint start;
    longint reference;
    longint control;
    longint ack_edge;
    longint request_edge;
    string second_name;

    bank = order_slot % 8;
    set = order_slot / 8;
    order_slot++;
    id = bank * 32 + set;
    line = make_line(bank, set, fresh_tag());
    other = make_line(bank, set, fresh_tag());
    if (path != ORDER_LOAD && path != ORDER_PORT_LOAD) u_l2.grant_s_line[line] = 1;
    u_l2.events.delete();

    // Fill the hub's writeback queue with PrbAcks, so that the FillAck waits on its bank's port
    if (path == ORDER_PORT || path == ORDER_PORT_LOAD) begin
      for (int k = 1; k <= 3; k++) u_l2.queue_probe(make_line((bank + k) % 8, 31, fresh_tag()), PRB_INV);
      cycles(30);
    end

    // Send the first request
    if (path == ORDER_REQ) u_l2.req_credits_released++;
    ticket = u_core.push_load(0, {line, 3'd0, 3'd0});
    waited = 0;
    while (!(model.request[id].valid && model.request[id].line == line) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) error($sformatf("fillack_order: no request for line %h", line));
    start = edge_count();
    if (path == ORDER_WB || path == ORDER_PORT || path == ORDER_REQ) u_core.push_store({line, 3'd1, 3'd0}, random64(), 8'hFF);
    if (path == ORDER_PORT_LOAD) void'(u_core.push_load(1, {other, 3'd0, 3'd0}));

    // Time the access that makes the second request, or the credit that lets the FillAck or request out
    if (path == ORDER_STORE || path == ORDER_LOAD) begin
      reference = start;
      wait_edge(start + delay);
      control = edge_count();
      if (path == ORDER_STORE) u_core.push_store({line, 3'd2, 3'd0}, random64(), 8'hFF);
      else void'(u_core.push_load(1, {other, 3'd0, 3'd0}));
    end else begin
      waited = 0;
      while (!(model.request[id].valid && model.request[id].fill_done) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      reference = edge_count();
      wait_edge(reference + delay);
      control = edge_count();
      if (path == ORDER_WB) u_l2.wb_credits_released += 1;
      else if (path == ORDER_PORT || path == ORDER_PORT_LOAD) u_l2.wb_credits_released += 4;
      else u_l2.req_credits_released += 1;
    end

    // Let the second request's FillAck out, then finish the step
    order_wait_requests(id, 2);
    if (path == ORDER_WB || path == ORDER_PORT || path == ORDER_PORT_LOAD) u_l2.wb_credits_released += 1;
    wait_ticket(ticket);
    u_core.wait_idle(5000);
    u_l2.wait_quiet(5000);

    // Find the first request, its FillAck and the next request of the id
    first = -1;
    ack = -1;
    second = -1;
    foreach (u_l2.events[k]) begin
      if (u_l2.events[k].id != id) continue;
      if (u_l2.events[k].kind == EV_GETS || u_l2.events[k].kind == EV_GETM) begin
        if (first < 0) first = k;
        else if (second < 0) second = k;
      end else if (u_l2.events[k].kind == EV_FILLACK && first >= 0 && ack < 0) begin
        ack = k;
      end
    end
    if (first < 0 || ack < 0 || second < 0) begin
      error($sformatf("fillack_order %s %0d: id %h has request %0d, FillAck %0d, next request %0d",
                      order_names[path], delay, id, first, ack, second));
      return;
    end
    ack_edge = u_l2.events[ack].stamp;
    request_edge = u_l2.events[second].stamp;
    second_name = u_l2.events[second].kind == EV_GETM ? "GetM" : "GetS";
    order_steps++;
    if (request_edge - ack_edge <= ORDER_CLOSE_EDGES) order_close++;
    if (int'(request_edge - ack_edge) < order_min_gap) order_min_gap = int'(request_edge - ack_edge);
    order_ack_rel.push_back(ack_edge - reference);
    order_request_rel.push_back(request_edge - reference);
    order_control_rel.push_back(control - ack_edge);
    note($sformatf("fillack_order %s delay %0d: id %h FillAck edge %0d, %s edge %0d, gap %0d, control %0d edges from the FillAck",
                   order_names[path], delay, id, ack_edge, second_name, request_edge, request_edge - ack_edge, control - ack_edge));
  endtask

  // Sweep one path around the FillAck edge of a first untimed step, and report where the FillAck
  // fell against the earliest request edge
  task automatic order_sweep(int path, int ahead, int behind);
    longint center;
    longint earliest;
    longint lead_min;
    longint lead_max;
    longint control_min;
    longint control_max;
    int gap_min;
    case_begin($sformatf("fillack_order_%s", order_names[path]));
    order_ack_rel.delete();
    order_request_rel.delete();
    order_control_rel.delete();
    order_step(path, 0);
    if (order_ack_rel.size() == 0) begin
      error($sformatf("fillack_order %s: the first step did not complete", order_names[path]));
      return;
    end
    center = order_ack_rel[0];
    for (longint delay = center - ahead; delay <= center + behind; delay++) order_step(path, int'(delay));
    if (order_request_rel.size() == 0) begin
      error($sformatf("fillack_order %s: no step completed", order_names[path]));
      return;
    end
    earliest = order_request_rel[0];
    foreach (order_request_rel[k]) if (order_request_rel[k] < earliest) earliest = order_request_rel[k];
    lead_min = order_ack_rel[0] - earliest;
    lead_max = lead_min;
    control_min = order_control_rel[0];
    control_max = control_min;
    gap_min = int'(order_request_rel[0] - order_ack_rel[0]);
    foreach (order_ack_rel[k]) begin
      if (order_ack_rel[k] - earliest < lead_min) lead_min = order_ack_rel[k] - earliest;
      if (order_ack_rel[k] - earliest > lead_max) lead_max = order_ack_rel[k] - earliest;
      if (order_control_rel[k] < control_min) control_min = order_control_rel[k];
      if (order_control_rel[k] > control_max) control_max = order_control_rel[k];
      if (int'(order_request_rel[k] - order_ack_rel[k]) < gap_min) gap_min = int'(order_request_rel[k] - order_ack_rel[k]);
    end
    note($sformatf("fillack_order %s: %0d steps, FillAck from %0d to %0d edges after the earliest next request, control from %0d to %0d edges after the FillAck, smallest gap %0d",
                   order_names[path], order_ack_rel.size(), lead_min, lead_max, control_min, control_max, gap_min));
    case_end($sformatf("fillack_order_%s", order_names[path]));
  endtask

  task automatic test_fillack_order();
    u_l2.fill_delay_min = 4;
    u_l2.fill_delay_max = 4;
    u_l2.credit_delay_max = 0;

    // Second requests timed by the core, every credit free
    order_sweep(ORDER_STORE, 14, 10);
    order_sweep(ORDER_LOAD, 14, 10);

    // Spend every writeback credit, then release them one step at a time
    u_l2.hold_wb_credits = 1;
    u_l2.wb_credits_released = 0;
    while (u_l2.wb_room > 0) begin
      u_l2.queue_probe(make_line(7, 30, fresh_tag()), PRB_INV);
      u_l2.wait_quiet(2000);
    end
    order_sweep(ORDER_WB, 6, 14);
    order_sweep(ORDER_PORT, 6, 14);
    order_sweep(ORDER_PORT_LOAD, 6, 14);
    u_l2.hold_wb_credits = 0;
    settle();

    // Spend every request credit, then release them one step at a time
    u_l2.hold_req_credits = 1;
    u_l2.req_credits_released = 0;
    while (u_l2.req_room > 0) begin
      int ticket;
      ticket = u_core.push_load(0, make_address(u_l2.req_room % 8, 31, fresh_tag(), 0));
      wait_ticket(ticket);
    end
    order_sweep(ORDER_REQ, 6, 14);
    u_l2.hold_req_credits = 0;
    settle();

    note($sformatf("fillack_order: %0d offsets, %0d next requests within %0d edges of the FillAck of their id, smallest gap %0d edges",
                   order_steps, order_close, ORDER_CLOSE_EDGES, order_min_gap));
    $display("FIGURE fillack_order_offsets %0d", order_steps);
    $display("FIGURE fillack_order_close %0d", order_close);
    $display("FIGURE fillack_order_min_gap %0d", order_min_gap);
    check(order_steps == 2 * 26 + 4 * 22, $sformatf("fillack_order: %0d of 140 steps completed", order_steps));
    final_flush();
  endtask

  task automatic test_races();
    dr01_byte_stores_one_word();
    dr01_store_before_fill();
    dr01_store_before_probe();
    dr02_two_misses_one_line();
    dr02_two_misses_one_set();
    dr03_store_held_in_top();
    dr04_three_stores_around_merge();
    dr08_merges_end_together();
    dr09_staging_credits();
    dr11_store_then_loads();
    r2_victim_probe();
    r2_polling_store();
    r2_sequential_loads();
    held_requests_full_address();
    load_near_queued_store();
    probe_beside_merge();
    probe_before_fill();
    victim_after_hits();
    lost_line_misses();
    invalid_way_first();
    stores_to_pending_word();
    store_beside_victim();
    victim_behind_acks();
    final_flush();
  endtask

  // Core-domain reset in mid-traffic, twice
  task automatic test_reset_core();
    build_pool(4, 2, 6);
    l2_random(1);
    for (int round = 0; round < 2; round++) begin
      line_addr_t held;
      int held_id;
      longint assert_edge;
      longint held_fills;
      longint ready_edge;
      int tickets[2];
      bit error_response;
      logic [31:0] data;
      word_t value;

      note($sformatf("reset round %0d: traffic", round));
      random_traffic(1500);

      // Hold one fill across reset, in a bank that the pool does not use
      held = make_line(spare_bank(), 17, fresh_tag());
      u_l2.held_lines[held] = 1;
      void'(u_core.push_load(0, {held, 3'd0, 3'd0}));
      while (model.find_request(held) < 0) @(posedge clk);
      held_id = int'(line_id(held));
      held_fills = u_l2.fills_by_id[held_id];

      // Reset during a register read
      fork
        u_ahb.read(REG_LOADS, data, error_response);
        begin
          repeat (2) @(posedge hclk);
          assert_core_reset(assert_edge);
        end
      join
      note("rst_n asserted");
      check(error_response, "AHB read in progress when the core domain entered reset did not get ERROR");
      cycles(4);
      check(u_l2.link_fall_edge == assert_edge + 2, $sformatf("l2_link_up fell %0d edges after rst_n", u_l2.link_fall_edge - assert_edge));
      check(model.find_request(held) < 0, "the L2 kept a request across the link reset");
      u_l2.held_lines.delete(held);
      u_l2.events.delete();
      u_l2.keep_events = 1;

      // Read registers in reset
      ahb_expect_error(REG_LOADS, 0);
      ahb_expect_error(REG_MBIST_RESULT, 0);
      repeat (10) @(posedge hclk);
      ahb_expect(REG_STATUS, 32'h02, 32'h83);

      // Queue accesses for the first ready edge
      u_core.discard_requests();
      tickets[0] = u_core.push_load(0, u_core.pool_address());
      tickets[1] = u_core.push_load(1, u_core.pool_address());
      value = random64();
      u_core.push_store(u_core.pool_address(), value, 8'hFF);
      cycles(20);
      release_core_reset();
      cycles(60);
      ahb_expect(REG_STATUS, 32'h04, 32'h07);
      ahb_expect_error(REG_LOADS, 0);
      while (core_ld0_ready !== 1'b1) @(posedge clk);
      ready_edge = edge_count();
      check_link_rise();
      wait_ticket(tickets[0]);
      wait_ticket(tickets[1]);
      check(u_core.ticket_accept[tickets[0]] == ready_edge && u_core.ticket_accept[tickets[1]] == ready_edge,
            $sformatf("the loads waiting in reset were taken at edges %0d and %0d, ready rose at edge %0d",
                      u_core.ticket_accept[tickets[0]], u_core.ticket_accept[tickets[1]], ready_edge));
      check(u_core.last_store_edge == ready_edge,
            $sformatf("the store waiting in reset was taken at edge %0d, ready rose at edge %0d", u_core.last_store_edge, ready_edge));
      ahb_expect(REG_STATUS, 32'h01, 32'h03);

      // Check r2_fill_after_reset
      cycles(40);
      check(u_l2.fills_by_id[held_id] == held_fills, "r2_fill_after_reset: a fill was sent for a request cancelled by the link reset");
      begin
        word_t unused;
        load_word(0, {held, 3'd5, 3'd0}, unused);
      end
      check(count_events(EV_GETS, held) == 1 && u_l2.fills_by_id[held_id] == held_fills + 1,
            "r2_fill_after_reset: expected one new request and one fill for the line");
      u_l2.keep_events = 0;
    end
    random_traffic(1000);
    random_close();
  endtask

  // TAP and AHB resets
  task automatic test_reset_fabric();
    mbist_status_t status;
    logic [63:0] value;
    bit error_response;
    logic [31:0] data;
    longint base[8];
    longint bound[2];

    note("trst_n with TCK held low while MBIST runs on macro 12");
    mbist_start(0, 12);
    u_tap.load_ir(IR_BYPASS);
    u_tap.stop_clock();
    #30.0;
    trst_n = 0;
    #100.0;
    ahb_expect(REG_STATUS, 32'h08, 32'h08);
    trst_n = 1;
    #50.0;
    u_tap.start_clock();
    u_tap.steps(1'b0, 3);
    u_tap.shift_dr(32, 0, value);
    check(value[31:0] === IDCODE_VALUE, $sformatf("after trst_n the data register gave %h, not IDCODE", value[31:0]));
    mbist_wait(status);
    check(status.done && !status.fail && !status.refused, $sformatf("MBIST across trst_n: %s", mbist_text(status)));
    wait_ready(SWEEP_CYCLES + 400);

    note("hresetn in mid-traffic");
    build_pool(4, 2, 6);
    u_ahb.write(REG_CONTROL, 32'h1, error_response);
    cycles(40);
    base = '{u_core.count_loads, u_core.count_hits, u_core.count_misses, u_core.count_replays,
             u_core.count_stores, u_l2.fills_delivered, u_l2.wbdata_count, u_l2.probes_delivered};
    l2_random(1);
    fork
      random_traffic(3000);
      begin
        repeat (5) ahb_expect(REG_ID, ID_VALUE);
        fork
          u_ahb.read(REG_LOADS, data, error_response);
          begin
            repeat (2) @(posedge hclk);
            #0.1;
            hresetn = 0;
          end
        join
        repeat (12) @(posedge hclk);
        #0.1;
        hresetn = 1;
        u_ahb.batch.delete();
        u_ahb.add(0, REG_ID);
        u_ahb.add(0, REG_LOADS);
        u_ahb.run(1);
        check(!u_ahb.batch[0].error && u_ahb.batch[0].rdata === ID_VALUE, "the transfer in the first hclk cycle after hresetn was not taken");
        check(!u_ahb.batch[1].error, "a core-domain read after hresetn got ERROR");
        for (int k = 0; k < 20; k++) begin
          bound[0] = u_core.count_loads - base[0];
          ahb_read(REG_LOADS, data, error_response);
          bound[1] = u_core.count_loads - base[0];
          check(!error_response && longint'(data) + 16 >= bound[0] && longint'(data) <= bound[1],
                $sformatf("LOADS read %0d during traffic, bench counted %0d to %0d", data, bound[0], bound[1]));
        end
      end
    join
    settle();
    cycles(40);
    check_counters(base);
    random_close();
  endtask

  // Compare the counters
  task automatic check_counters(longint base[8]);
    logic [11:0] offsets[8] = '{REG_LOADS, REG_LOAD_HITS, REG_LOAD_MISSES, REG_LOAD_REPLAYS, REG_STORES, REG_FILLS, REG_WRITEBACKS, REG_PROBES};
    string names[8] = '{"LOADS", "LOAD_HITS", "LOAD_MISSES", "LOAD_REPLAYS", "STORES", "FILLS", "WRITEBACKS", "PROBES"};
    longint counts[8];
    int probe_percent;
    probe_percent = u_l2.probe_percent;
    u_l2.probe_percent = 0;
    settle();
    cycles(40);
    counts = '{u_core.count_loads, u_core.count_hits, u_core.count_misses, u_core.count_replays,
               u_core.count_stores, u_l2.fills_delivered, u_l2.wbdata_count, u_l2.probes_delivered};
    for (int k = 0; k < 8; k++) begin
      logic [31:0] data;
      bit error_response;
      ahb_read(offsets[k], data, error_response);
      check(!error_response && data === 32'(counts[k] - base[k]),
            $sformatf("%s reads %0d, the bench counted %0d", names[k], data, counts[k] - base[k]));
      note($sformatf("%s = %0d", names[k], data));
    end
    u_l2.probe_percent = probe_percent;
  endtask

  function automatic logic [31:0] mbist_result_word(bit done, bit fail, bit refused, int macro, int address);
    return {12'd0, 8'(address), 1'b0, 7'(macro), 1'b0, refused, fail, done};
  endfunction

  // MBIST on one macro
  task automatic test_mbist_one();
    mbist_status_t status;
    int fault_macro;
    int fault_address;
    int clean_macro;
    longint assert_edge;

    if (!$value$plusargs("mbist_expect_macro=%d", fault_macro)) fault_macro = 32;
    if (!$value$plusargs("mbist_fault_addr=%d", fault_address)) fault_address = 0;
    clean_macro = (fault_macro / 10) * 10 + (fault_macro % 10 + 1) % 4;
    mbist_read(status);
    check(!status.running && !status.done && !status.refused && !status.fail, $sformatf("MBIST_STAT before any run: %s", mbist_text(status)));
    ahb_expect(REG_MBIST_RESULT, 0);

    note($sformatf("MBIST on macro %0d, a stuck bit planted at address %0d", fault_macro, fault_address));
    mbist_start(0, fault_macro);
    check_during_mbist();
    ahb_expect(REG_STATUS, 32'h08, 32'h08);
    fork
      mbist_wait(status);
      check_sweep_after_run();
    join
    note($sformatf("MBIST_STAT: %s", mbist_text(status)));
    check(status.done && status.fail && !status.refused && status.macro == fault_macro && status.address == fault_address,
          $sformatf("MBIST on macro %0d reported %s", fault_macro, mbist_text(status)));
    ahb_expect(REG_MBIST_RESULT, mbist_result_word(1, 1, 0, fault_macro, fault_address));
    ahb_expect(REG_STATUS, 32'h30, 32'h78);
    wait_ready(SWEEP_CYCLES + 400);

    note($sformatf("MBIST on macro %0d, which has no fault", clean_macro));
    mbist_start(0, clean_macro);
    mbist_wait(status);
    check(status.done && !status.fail && !status.refused, $sformatf("clean MBIST on macro %0d reported %s", clean_macro, mbist_text(status)));
    ahb_expect(REG_MBIST_RESULT, mbist_result_word(1, 0, 0, 0, 0), 32'h7);
    wait_ready(SWEEP_CYCLES + 400);

    note("rst_n during a run abandons it and clears the result");
    mbist_start(0, clean_macro);
    cycles(300);
    assert_core_reset(assert_edge);
    cycles(20);
    release_core_reset();
    check_link_rise();
    mbist_read(status);
    check(!status.running && !status.done && !status.fail && !status.refused, $sformatf("MBIST_STAT after rst_n: %s", mbist_text(status)));
    ahb_expect(REG_MBIST_RESULT, 0);

    note("normal traffic after MBIST, away from the faulty macro");
    build_pool_avoiding(fault_macro / 10);
    l2_random(1);
    random_traffic(1500);
    random_close();
  endtask

  // MBIST on all macros
  task automatic test_mbist_all();
    mbist_status_t status;
    int fault_macro;
    int fault_address;
    line_addr_t lines[$];
    logic [31:0] tag;

    if (!$value$plusargs("mbist_expect_macro=%d", fault_macro)) fault_macro = 65;
    if (!$value$plusargs("mbist_fault_addr=%d", fault_address)) fault_address = 0;
    note($sformatf("MBIST on all 80 macros, a stuck bit planted in macro %0d at address %0d", fault_macro, fault_address));
    mbist_start(1, 0);
    check_during_mbist();
    fork
      mbist_wait(status);
      check_sweep_after_run();
    join
    note($sformatf("MBIST_STAT: %s", mbist_text(status)));
    check(status.done && status.fail && !status.refused && status.macro == fault_macro && status.address == fault_address,
          $sformatf("MBIST on all macros reported %s", mbist_text(status)));
    ahb_expect(REG_MBIST_RESULT, mbist_result_word(1, 1, 0, fault_macro, fault_address));
    wait_ready(SWEEP_CYCLES + 400);

    note("the sweep after MBIST leaves every bank empty");
    tag = fresh_tag();
    for (int k = 0; k < 16; k++) begin
      int bank;
      bank = k % 8;
      if (bank == fault_macro / 10) bank = (bank + 1) % 8;
      lines.push_back(make_line(bank, (k * 5) % 32, tag));
      void'(u_core.push_load(k % 2, {lines[$], 3'(k % 8), 3'd0}, LF_MISS));
    end
    u_core.wait_idle();

    note("a start with lines present is refused");
    mbist_start(1, 0);
    cycles(40);
    mbist_read(status);
    check(status.refused && !status.running && status.done && status.fail && status.macro == fault_macro &&
          status.address == fault_address, $sformatf("MBIST start with lines present: %s", mbist_text(status)));
    ahb_expect(REG_STATUS, 32'h70, 32'h78);
    ahb_expect(REG_MBIST_RESULT, mbist_result_word(1, 1, 1, fault_macro, fault_address));
    check(core_ready(), "the core ports dropped after a refused MBIST start");
    foreach (lines[k]) void'(u_core.push_load(k % 2, {lines[k], 3'(k % 8), 3'd0}, LF_HIT));
    u_core.wait_idle();

    dr07_start_with_store_in_flight(fault_macro / 10);

    build_pool_avoiding(fault_macro / 10);
    l2_random(1);
    random_traffic(1200);
    random_close();
  endtask

  // AHB-Lite registers
  task automatic test_registers();
    longint base[8];
    logic [31:0] data;
    bit error_response;

    note("identification, status and idle values");
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'h81, 32'hFF);
    ahb_expect(REG_MBIST_RESULT, 32'h0);
    ahb_expect(REG_CONTROL, 32'h0);

    note("clear, traffic, then every counter against the bench");
    u_ahb.write(REG_CONTROL, 32'h1, error_response);
    check(!error_response, "CONTROL write got ERROR");
    cycles(40);
    base = '{u_core.count_loads, u_core.count_hits, u_core.count_misses, u_core.count_replays,
             u_core.count_stores, u_l2.fills_delivered, u_l2.wbdata_count, u_l2.probes_delivered};
    check_counters(base);
    build_pool(3, 2, 6);
    l2_random(1);
    fork
      random_traffic(2500);
      begin
        for (int k = 0; k < 30; k++) begin
          longint low;
          low = u_core.count_stores - base[4];
          ahb_read(REG_STORES, data, error_response);
          check(!error_response && longint'(data) + 8 >= low && longint'(data) <= u_core.count_stores - base[4],
                $sformatf("STORES read %0d during traffic, bench counted %0d to %0d", data, low, u_core.count_stores - base[4]));
        end
      end
    join
    random_close();
    cycles(40);
    check_counters(base);

    note("CONTROL written with 0 clears nothing, read-only registers ignore writes");
    u_ahb.write(REG_CONTROL, 32'h0, error_response);
    check(!error_response, "CONTROL write of 0 got ERROR");
    u_ahb.write(REG_ID, 32'h0, error_response);
    check(!error_response, "write to ID got ERROR");
    u_ahb.write(REG_STATUS, 32'hFFFF_FFFF, error_response);
    check(!error_response, "write to STATUS got ERROR");
    u_ahb.write(REG_LOADS, 32'h1234, error_response);
    check(!error_response, "write to LOADS got ERROR");
    u_ahb.write(REG_MBIST_RESULT, 32'hFFFF, error_response);
    check(!error_response, "write to MBIST_RESULT got ERROR");
    cycles(40);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_MBIST_RESULT, 32'h0);
    ahb_expect(REG_CONTROL, 32'h0);
    check_counters(base);

    note("addresses outside the map and sizes other than a word");
    ahb_expect_error(12'h030, 0);
    ahb_expect_error(12'h030, 1);
    ahb_expect_error(12'h100, 0);
    ahb_expect_error(12'hFFC, 0);
    ahb_expect_error(12'h002, 0);
    ahb_expect_error(12'h011, 0);
    ahb_expect_error(REG_ID, 0, 3'd0);
    ahb_expect_error(REG_ID, 0, 3'd1);
    ahb_expect_error(REG_STATUS, 0, 3'd3);
    ahb_expect_error(REG_LOADS, 0, 3'd0);
    ahb_expect_error(REG_CONTROL, 1, 3'd1);
    check_counters(base);

    note("pipelined transfers, an IDLE transfer and a transfer without select");
    u_ahb.batch.delete();
    u_ahb.add(0, REG_ID);
    u_ahb.add(0, REG_STATUS, 0, 3'd2, 2'b11);
    u_ahb.add(0, REG_LOADS);
    u_ahb.add(0, REG_ID, 0, 3'd2, 2'b00);
    u_ahb.add(0, 12'h040);
    u_ahb.add(0, REG_ID);
    u_ahb.add(1, REG_CONTROL, 32'h1, 3'd2, 2'b10, 0);
    u_ahb.run();
    check(!u_ahb.batch[0].error && u_ahb.batch[0].rdata === ID_VALUE, "pipelined ID read");
    check(!u_ahb.batch[1].error && (u_ahb.batch[1].rdata & 32'h81) === 32'h81, "pipelined STATUS read");
    check(!u_ahb.batch[2].error && u_ahb.batch[2].rdata === 32'(u_core.count_loads - base[0]), "pipelined LOADS read");
    check(!u_ahb.batch[3].error && u_ahb.batch[3].waits == 0, "IDLE transfer did not get a zero-wait OKAY");
    check(u_ahb.batch[4].error, "pipelined read outside the map got OKAY");
    check(!u_ahb.batch[5].error && u_ahb.batch[5].rdata === ID_VALUE, "ID read after an ERROR");
    check(!u_ahb.batch[6].error && u_ahb.batch[6].waits == 0, "a transfer without select was answered");
    cycles(40);
    check_counters(base);

    note("CONTROL written with 1 clears every counter");
    u_ahb.write(REG_CONTROL, 32'h1, error_response);
    cycles(40);
    base = '{u_core.count_loads, u_core.count_hits, u_core.count_misses, u_core.count_replays,
             u_core.count_stores, u_l2.fills_delivered, u_l2.wbdata_count, u_l2.probes_delivered};
    check_counters(base);
  endtask

  // TAP instructions and reset by TMS
  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [3:0] captured;
    mbist_status_t status;

    note("IDCODE after reset and through its instruction");
    u_tap.shift_dr(32, 0, value);
    check(value[31:0] === IDCODE_VALUE, $sformatf("data register after reset gave %h, not IDCODE", value[31:0]));
    u_tap.shift_ir(IR_IDCODE, captured);
    check(captured[1:0] === 2'b01, $sformatf("instruction register captured %b", captured));
    pattern = random64();
    u_tap.shift_dr(40, pattern, value);
    check(value[31:0] === IDCODE_VALUE && value[39:32] === pattern[7:0], $sformatf("IDCODE shift gave %h", value[39:0]));

    note("BYPASS and every code without a register of its own");
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 8 || code == 9) continue;
      pattern = random64();
      u_tap.load_ir(4'(code));
      u_tap.shift_dr(20, pattern, value);
      check(value[0] === 1'b0 && value[19:1] === pattern[18:0], $sformatf("code %b does not act as BYPASS: %h", code[3:0], value[19:0]));
    end

    note("MBIST_STAT before, during and after a run");
    mbist_read(status);
    check(!status.running && !status.done && !status.refused && !status.fail, $sformatf("MBIST_STAT before any run: %s", mbist_text(status)));
    mbist_start(0, 0);
    mbist_read(status);
    check(status.running && !status.done, $sformatf("MBIST_STAT during a run: %s", mbist_text(status)));
    mbist_start(0, 1);
    mbist_read(status);
    check(status.refused && status.running, $sformatf("a start during a run was not refused, or stopped it: %s", mbist_text(status)));
    mbist_wait(status);
    check(status.done && !status.fail && status.refused, $sformatf("MBIST on macro 0 after a refused start: %s", mbist_text(status)));
    wait_ready(SWEEP_CYCLES + 400);
    mbist_start(0, 9);
    mbist_wait(status);
    check(status.done && !status.fail && !status.refused, $sformatf("MBIST on macro 9: %s", mbist_text(status)));
    wait_ready(SWEEP_CYCLES + 400);

    note("a start naming no macro runs and ends without a fault");
    mbist_start(0, 90);
    mbist_wait(status);
    check(status.done && !status.fail && !status.refused, $sformatf("MBIST on macro 90: %s", mbist_text(status)));
    wait_ready(SWEEP_CYCLES + 400);

    note("reset by TMS from Run-Test/Idle and from Shift-DR");
    u_tap.load_ir(IR_BYPASS);
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 0, value);
    check(value[31:0] === IDCODE_VALUE, "TMS reset from Run-Test/Idle did not select IDCODE");
    u_tap.load_ir(IR_MBIST_STAT);
    u_tap.steps(1'b1, 1);
    u_tap.steps(1'b0, 2);
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 0, value);
    check(value[31:0] === IDCODE_VALUE, "TMS reset from Shift-DR did not select IDCODE");
  endtask

  // Run control

  task automatic finish_run();
    $display("FIGURE cycles %0d", edge_count());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in %s", error_count, test);
    end
    $finish;
  endtask

  initial begin : main
    model = new();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_name = test;
    seed_random(seed);
    if (test == "random" || test == "reset_core") begin
      u_l2.req_credit_init = 1 + random_below(15);
      u_l2.wb_credit_init = 1 + random_below(15);
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period));
    power_up();
    case (test)
      "workload": test_workload();
      "fill_burst": test_fill_burst();
      "random": test_random();
      "races": begin
        test_races();
        test_fillack_order();
      end
      "miss_stream": test_miss_stream();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "mbist_one": test_mbist_one();
      "mbist_all": test_mbist_all();
      "registers": test_registers();
      "tap": test_tap();
      "fillack_order": test_fillack_order();
      default: error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Watchdog on simulated time
  initial begin : watchdog
    while ($realtime < watchdog_ns) #1000.0;
    error($sformatf("watchdog: %s still running at %0.0f ns", test, $realtime));
    finish_run();
  end

endmodule
