// Top smoke bench

`timescale 1ns/1ps

module l1d_top_smoke_tb;

  logic clk = 0, hclk = 0, tck = 0;
  logic rst_n = 0, hresetn = 0, trst_n = 0;
  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;
  always #10 tck = ~tck;

  logic         core_ld0_valid = 0, core_ld1_valid = 0, core_st_valid = 0;
  logic [45:0]  core_ld0_addr = 0, core_ld1_addr = 0, core_st_addr = 0;
  logic [63:0]  core_st_data = 0;
  logic [7:0]   core_st_mask = 0;
  wire          core_ld0_ready, core_ld1_ready, core_st_ready, core_st_drained;
  wire          core_ld0_resp_valid, core_ld1_resp_valid, core_ld_wake_valid;
  wire [1:0]    core_ld0_resp_status, core_ld1_resp_status;
  wire [63:0]   core_ld0_resp_data, core_ld1_resp_data;
  wire [7:0]    core_ld0_resp_id, core_ld1_resp_id, core_ld_wake_id;
  wire          l2_req_valid, l2_req_kind, l2_prb_credit, l2_fill_credit, l2_wb_valid, l2_wb_last, l2_link_up;
  wire [39:0]   l2_req_addr, l2_wb_addr;
  wire [7:0]    l2_req_id, l2_wb_id;
  wire [1:0]    l2_wb_kind;
  wire [255:0]  l2_wb_data;
  logic         l2_req_credit = 0, l2_wb_credit = 0, l2_prb_valid = 0, l2_prb_kind = 0;
  logic [39:0]  l2_prb_addr = 0;
  logic         l2_fill_valid = 0, l2_fill_last = 0;
  logic [7:0]   l2_fill_id = 0;
  logic [1:0]   l2_fill_grant = 0;
  logic [255:0] l2_fill_data = 0;
  wire          tdo, ahb_hreadyout, ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire [35:0]   scan_out;

  l1d_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .tck(tck), .trst_n(trst_n),
    .tms(1'b1), .tdi(1'b0), .tdo(tdo), .test_mode(1'b0), .scan_en(1'b0), .scan_in(36'd0), .scan_out(scan_out),
    .core_ld0_valid(core_ld0_valid), .core_ld0_addr(core_ld0_addr), .core_ld0_ready(core_ld0_ready),
    .core_ld0_resp_valid(core_ld0_resp_valid), .core_ld0_resp_status(core_ld0_resp_status),
    .core_ld0_resp_data(core_ld0_resp_data), .core_ld0_resp_id(core_ld0_resp_id),
    .core_ld1_valid(core_ld1_valid), .core_ld1_addr(core_ld1_addr), .core_ld1_ready(core_ld1_ready),
    .core_ld1_resp_valid(core_ld1_resp_valid), .core_ld1_resp_status(core_ld1_resp_status),
    .core_ld1_resp_data(core_ld1_resp_data), .core_ld1_resp_id(core_ld1_resp_id),
    .core_ld_wake_valid(core_ld_wake_valid), .core_ld_wake_id(core_ld_wake_id),
    .core_st_valid(core_st_valid), .core_st_addr(core_st_addr), .core_st_data(core_st_data),
    .core_st_mask(core_st_mask), .core_st_ready(core_st_ready), .core_st_drained(core_st_drained),
    .l2_req_valid(l2_req_valid), .l2_req_kind(l2_req_kind), .l2_req_addr(l2_req_addr), .l2_req_id(l2_req_id),
    .l2_req_credit(l2_req_credit), .l2_prb_valid(l2_prb_valid), .l2_prb_kind(l2_prb_kind),
    .l2_prb_addr(l2_prb_addr), .l2_prb_credit(l2_prb_credit), .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id), .l2_fill_grant(l2_fill_grant), .l2_fill_last(l2_fill_last),
    .l2_fill_data(l2_fill_data), .l2_fill_credit(l2_fill_credit), .l2_wb_valid(l2_wb_valid),
    .l2_wb_kind(l2_wb_kind), .l2_wb_addr(l2_wb_addr), .l2_wb_id(l2_wb_id), .l2_wb_last(l2_wb_last),
    .l2_wb_data(l2_wb_data), .l2_wb_credit(l2_wb_credit), .l2_link_up(l2_link_up),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    $display("BENCH FAIL at cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // Line data the L2 returns
  function automatic logic [63:0] line_word(input logic [39:0] line, input int w);
    return {line, 21'd0, w[2:0]};
  endfunction

  function automatic logic [45:0] address(input logic [31:0] tag, input int set, input int bank, input int word);
    return {tag, set[4:0], bank[2:0], word[2:0], 3'd0};
  endfunction

  // L2 model: credits, requests answered with fills, writebacks logged
  int req_credits_held = 0, wb_credits_held = 0, fill_credits = 0, prb_credits = 0;
  int fill_delay = 12;
  bit fills_paused = 0;
  bit wb_credits_paused = 0;
  typedef struct { logic [39:0] line; logic [7:0] id; int due; } pending_t;
  pending_t fill_jobs[$];
  typedef struct { logic [1:0] kind; logic [39:0] addr; logic [7:0] id; logic last; logic [255:0] data; } wb_beat_t;
  wb_beat_t wb_log[$];
  int wb_credit_due[$];
  int req_credit_due[$];
  int fill_beats_sent = 0, first_fill_cycle = 0, last_fill_cycle = 0;
  bit link_seen = 0;

  always @(posedge clk) begin
    if (!l2_link_up) begin
      req_credits_held <= 0; wb_credits_held <= 0; fill_credits <= 0; prb_credits <= 0;
      fill_jobs.delete(); link_seen <= 0;
      l2_fill_valid <= 0;
    end else begin
      link_seen <= 1;
      if (l2_fill_credit) fill_credits++;
      if (l2_prb_credit) prb_credits++;
      if (!link_seen) begin
        for (int i = 0; i < 4; i++) begin req_credit_due.push_back(cycle + 1 + i); wb_credit_due.push_back(cycle + 1 + i); end
      end
      l2_req_credit <= 0;
      if (req_credit_due.size() > 0 && req_credit_due[0] <= cycle) begin void'(req_credit_due.pop_front()); l2_req_credit <= 1; end
      l2_wb_credit <= 0;
      if (wb_credit_due.size() > 0 && wb_credit_due[0] <= cycle && !wb_credits_paused) begin void'(wb_credit_due.pop_front()); wb_credit_due.push_back(cycle + 3); l2_wb_credit <= 1; end
      if (l2_req_valid) begin
        fill_jobs.push_back('{line: l2_req_addr, id: l2_req_id, due: cycle + fill_delay});
        req_credit_due.push_back(cycle + 2);
      end
      if (l2_wb_valid) begin
        wb_log.push_back('{kind: l2_wb_kind, addr: l2_wb_addr, id: l2_wb_id, last: l2_wb_last, data: l2_wb_data});
      end
      // Send fill beats, two per job, while credits last
      l2_fill_valid <= 0;
      if (!fills_paused && fill_jobs.size() > 0 && fill_jobs[0].due <= cycle && fill_credits > 0) begin
        static int beat = 0;
        l2_fill_valid <= 1;
        l2_fill_id <= fill_jobs[0].id;
        l2_fill_grant <= 2'd2;
        l2_fill_last <= beat[0];
        for (int w = 0; w < 4; w++) l2_fill_data[64*w +: 64] <= line_word(fill_jobs[0].line, 4*beat + w);
        fill_credits--;
        fill_beats_sent++;
        if (first_fill_cycle == 0) first_fill_cycle = cycle;
        last_fill_cycle = cycle;
        if (beat == 1) begin beat = 0; void'(fill_jobs.pop_front()); end else beat = 1;
      end
    end
  end



  // Initial credits: one a cycle from the cycle after the link rises
  int link_rise_cycle = -1;
  int fill_credit_cycles[$], probe_credit_cycles[$];
  always @(posedge clk) begin
    if (l2_link_up && link_rise_cycle < 0) link_rise_cycle = cycle;
    if (l2_fill_credit && fill_credit_cycles.size() < 8) fill_credit_cycles.push_back(cycle);
    if (l2_prb_credit && probe_credit_cycles.size() < 4) probe_credit_cycles.push_back(cycle);
  end

  // WbData taken from a bank must reach the L2 before any request for its line
  int wb_owed[logic [39:0]];
  always @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      if (dut.wb_valid[b] && dut.wb_ready[b] && dut.wb_kind[2*b +: 2] == 2'd0)
        wb_owed[{dut.wb_addr[37*b +: 37], b[2:0]}]++;
    if (l2_wb_valid && l2_wb_kind == 2'd0) wb_owed[l2_wb_addr]--;
    if (l2_req_valid && wb_owed.exists(l2_req_addr) && wb_owed[l2_req_addr] > 0)
      fail($sformatf("request for line %h ahead of its WbData", l2_req_addr));
  end

  // Response check: fixed latency of six edges from the accepting edge
  typedef struct { int accepted; logic [45:0] addr; } load_t;
  load_t expect0[$], expect1[$];
  logic [1:0] last_status [2];
  logic [63:0] last_data [2];
  logic [7:0] last_id [2];
  int responses [2];
  int wakes[$];

  always @(posedge clk) begin
    if (core_ld0_valid && core_ld0_ready) expect0.push_back('{accepted: cycle, addr: core_ld0_addr});
    if (core_ld1_valid && core_ld1_ready) expect1.push_back('{accepted: cycle, addr: core_ld1_addr});
    if (core_ld0_resp_valid) begin
      load_t l;
      l = expect0.pop_front();
      if (cycle - l.accepted != 6) fail($sformatf("port 0 latency %0d", cycle - l.accepted));
      last_status[0] = core_ld0_resp_status; last_data[0] = core_ld0_resp_data; last_id[0] = core_ld0_resp_id;
      responses[0]++;
    end
    if (core_ld1_resp_valid) begin
      load_t l;
      l = expect1.pop_front();
      if (cycle - l.accepted != 6) fail($sformatf("port 1 latency %0d", cycle - l.accepted));
      last_status[1] = core_ld1_resp_status; last_data[1] = core_ld1_resp_data; last_id[1] = core_ld1_resp_id;
      responses[1]++;
    end
    if (core_ld_wake_valid) wakes.push_back(core_ld_wake_id);
  end

  // Core-side helpers
  task automatic load(input int port, input logic [45:0] a, output logic [1:0] status, output logic [63:0] data, output logic [7:0] id);
    int count_before = responses[port];
    if (port == 0) begin core_ld0_valid <= 1; core_ld0_addr <= a; end
    else begin core_ld1_valid <= 1; core_ld1_addr <= a; end
    @(posedge clk);
    while (!(port == 0 ? core_ld0_ready : core_ld1_ready)) @(posedge clk);
    core_ld0_valid <= 0; core_ld1_valid <= 0;
    while (responses[port] == count_before) @(posedge clk);
    status = last_status[port]; data = last_data[port]; id = last_id[port];
  endtask

  task automatic store(input logic [45:0] a, input logic [63:0] d, input logic [7:0] m);
    core_st_valid <= 1; core_st_addr <= a; core_st_data <= d; core_st_mask <= m;
    @(posedge clk);
    while (!core_st_ready) @(posedge clk);
    core_st_valid <= 0;
  endtask

  task automatic wait_wake(input logic [7:0] id);
    int limit = cycle + 200;
    while (cycle < limit) begin
      foreach (wakes[i]) if (wakes[i] == id) begin wakes.delete(i); return; end
      @(posedge clk);
    end
    fail($sformatf("no wake for id %02x", id));
  endtask

  task automatic load_until_hit(input int port, input logic [45:0] a, output logic [63:0] data);
    logic [1:0] s; logic [7:0] id;
    for (int tries = 0; tries < 20; tries++) begin
      load(port, a, s, data, id);
      if (s == 2'd0) return;
      if (s == 2'd1) wait_wake(id);
    end
    fail($sformatf("load %h never hit", a));
  endtask

  initial begin
    logic [1:0] s; logic [63:0] d; logic [7:0] id;
    logic [45:0] a;
    int reset_release, link_cycle;

    // Check that no control output is unknown in reset
    repeat (10) @(posedge clk);
    if ($isunknown({core_ld0_ready, core_ld1_ready, core_st_ready, core_st_drained, core_ld0_resp_valid,
                    core_ld1_resp_valid, core_ld_wake_valid, l2_req_valid, l2_wb_valid, l2_prb_credit,
                    l2_fill_credit, l2_link_up, core_ld0_resp_status, core_ld1_resp_status,
                    core_ld0_resp_data, core_ld1_resp_data, core_ld0_resp_id, core_ld1_resp_id, core_ld_wake_id}))
      fail("a control output is unknown in reset");
    rst_n <= 1; hresetn <= 1; trst_n <= 1;
    reset_release = cycle;
    $display("smoke: reset released at cycle %0d", cycle);
    while (!l2_link_up) @(posedge clk);
    link_cycle = cycle;
    $display("smoke: link up %0d cycles after release", link_cycle - reset_release);
    repeat (20) @(posedge clk);
    if (fill_credits != 8) fail($sformatf("fill credits %0d, expected 8", fill_credits));
    if (prb_credits != 4) fail($sformatf("probe credits %0d, expected 4", prb_credits));
    if (!core_ld0_ready || !core_ld1_ready || !core_st_ready) fail("core ports not ready after link up");
    if (!core_st_drained) fail("not drained when idle");
    foreach (fill_credit_cycles[i])
      if (fill_credit_cycles[i] != link_rise_cycle + 1 + i) fail($sformatf("fill credit %0d in cycle %0d, link rose in %0d", i, fill_credit_cycles[i], link_rise_cycle));
    foreach (probe_credit_cycles[i])
      if (probe_credit_cycles[i] != link_rise_cycle + 1 + i) fail($sformatf("probe credit %0d in cycle %0d, link rose in %0d", i, probe_credit_cycles[i], link_rise_cycle));

    // Miss, fill, wake, hit
    $display("smoke: miss then hit");
    a = address(32'h1234, 3, 2, 5);
    load(0, a, s, d, id);
    if (s != 2'd1 || id != {3'd2, 5'd3}) fail($sformatf("first load status %0d id %02x", s, id));
    wait_wake({3'd2, 5'd3});
    load(0, a, s, d, id);
    if (s != 2'd0 || d != line_word(a[45:6], 5)) fail($sformatf("load after fill status %0d data %h", s, d));
    begin
      bit seen;
      seen = 0;
      foreach (wb_log[i]) if (wb_log[i].kind == 2'd3 && wb_log[i].id == {3'd2, 5'd3}) seen = 1;
      if (!seen) fail("no FillAck with the id");
    end

    // Two loads to one bank in one cycle
    $display("smoke: two loads to one bank");
    fork
      load(0, a, s, d, id);
      begin logic [1:0] s1; logic [63:0] d1; logic [7:0] i1; load(1, a, s1, d1, i1);
        if (s1 != 2'd2) fail($sformatf("port 1 status %0d, expected replay", s1)); end
    join
    if (s != 2'd0) fail("port 0 not a hit");

    // Store, then a load of the same word replays until the store is performed
    $display("smoke: store then load");
    store(a, 64'h00000000_a5a5a5a5, 8'h0f);
    load(0, a, s, d, id);
    if (s == 2'd0 && d == line_word(a[45:6], 5)) fail("load behind a store returned the old value");
    load_until_hit(0, a, d);
    if (d != ((line_word(a[45:6], 5) & 64'hffffffff_00000000) | 64'ha5a5a5a5)) fail($sformatf("stored word %h", d));

    // Load and store to one word in the same cycle: the load sees the old value
    $display("smoke: load and store in one cycle");
    begin
      logic [63:0] old;
      old = d;
      fork
        store(a, 64'hffffffff_00000000, 8'hf0);
        load(0, a, s, d, id);
      join
      if (s != 2'd0 || d != old) fail($sformatf("same-cycle load status %0d data %h", s, d));
    end
    begin
      int waited;
      waited = 0;
      while (!core_st_drained && waited < 60) begin @(posedge clk); waited++; end
      $display("smoke: drained %0d cycles after the last store", waited);
      if (!core_st_drained) fail("not drained after stores");
    end

    // Probe to the dirty line: PrbData, two beats together
    $display("smoke: probe");
    wb_log.delete();
    l2_prb_valid <= 1; l2_prb_kind <= 1'b1; l2_prb_addr <= a[45:6];
    prb_credits--;
    @(posedge clk);
    l2_prb_valid <= 0;
    repeat (30) @(posedge clk);
    if (wb_log.size() != 2 || wb_log[0].kind != 2'd2 || wb_log[0].last || !wb_log[1].last || wb_log[0].addr != a[45:6])
      fail($sformatf("probe answer: %0d beats", wb_log.size()));
    repeat (5) @(posedge clk);
    if (prb_credits != 4) fail("probe credit not returned");

    // Fill burst over all banks
    $display("smoke: fill burst");
    fills_paused = 1;
    for (int b = 0; b < 8; b++) begin
      load(b % 2, address(32'h77, 9, b, 0), s, d, id);
      if (s != 2'd1) fail($sformatf("burst miss %0d status %0d", b, s));
    end
    repeat (20) @(posedge clk);
    fill_beats_sent = 0; first_fill_cycle = 0;
    fills_paused = 0;
    repeat (60) @(posedge clk);
    if (fill_beats_sent != 16) fail($sformatf("fill beats sent %0d", fill_beats_sent));
    $display("FIGURE fill_beats_per_cycle %0.2f", real'(fill_beats_sent) / real'(last_fill_cycle - first_fill_cycle + 1));
    for (int b = 0; b < 8; b++) wait_wake({b[2:0], 5'd9});

`ifdef SMOKE_STUBS
    // Counters in the south strip
    repeat (20) @(posedge clk);
    $display("smoke: counters loads %0d hits %0d misses %0d replays %0d stores %0d fills %0d wbs %0d probes %0d",
             dut.u_south.loads, dut.u_south.hits, dut.u_south.misses, dut.u_south.replays,
             dut.u_south.stores, dut.u_south.fills, dut.u_south.writebacks, dut.u_south.probes);
    if (dut.u_south.loads != dut.u_south.hits + dut.u_south.misses + dut.u_south.replays) fail("load counts do not add up");
    if (dut.u_south.fills != 9) fail("fill count");
    if (!core_st_drained) fail("not drained at the end");

`endif

`ifdef SMOKE_STUBS
    // Eviction and a request for the same line while the writeback channel has no credit
    $display("smoke: request held behind WbData of its line");
    begin
      int seen;
      wb_credits_paused = 1;
      for (int k = 0; k < 4; k++) begin
        while (prb_credits == 0) @(posedge clk);
        l2_prb_valid <= 1; l2_prb_kind <= 1'b0; l2_prb_addr <= {32'h5150 + k, 5'd3, 3'd6};
        prb_credits--;
        @(posedge clk);
        l2_prb_valid <= 0;
      end
      repeat (20) @(posedge clk);
      store(address(32'h5151, 6, 5, 0), 64'd0, 8'h20);
      repeat (40) @(posedge clk);
      seen = 0;
      foreach (fill_jobs[i]) if (fill_jobs[i].line == address(32'h5151, 6, 5, 0) >> 6) seen = 1;
      if (seen) fail("the request went out while its WbData waited");
      wb_credits_paused = 0;
      repeat (60) @(posedge clk);
      if (wb_owed[address(32'h5151, 6, 5, 0) >> 6] != 0) fail("WbData not delivered");
    end

    // Fill the store queue behind a bank that holds its credits, then read every store back
    $display("smoke: store queue full");
    begin
      int taken_at[$];
      for (int k = 0; k < 16; k++) begin
        store(address(32'h66, k, 4, 0), 64'h8000_0000_0000_0000 | k, 8'h80);
        taken_at.push_back(cycle);
      end
      if (taken_at[15] - taken_at[0] < 100) fail("the store port did not stall on credits");
      for (int k = 0; k < 16; k++) begin
        load_until_hit(1, address(32'h66, k, 4, 0), d);
        if (d[63:56] != 8'h80) fail($sformatf("store %0d lost: %h", k, d));
      end
    end
`endif

    // Reset in mid-traffic, then a load in the first ready cycle
    $display("smoke: reset in traffic");
    fork
      begin store(address(32'h99, 1, 1, 1), 64'h1, 8'h01); end
      begin repeat (2) @(posedge clk); rst_n <= 0; end
    join
    @(posedge clk);
    #0.1;
    if (l2_link_up || core_ld0_ready || core_st_ready || core_st_drained) fail("outputs not down after reset");
    repeat (5) @(posedge clk);
    rst_n <= 1;
    while (!core_ld0_ready) @(posedge clk);
    load(0, address(32'h55, 2, 3, 0), s, d, id);
    if (s != 2'd1) fail("first load after reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
