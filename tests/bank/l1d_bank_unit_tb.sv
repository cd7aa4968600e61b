// Bank unit testbench

`timescale 1ns/1ps
`include "l1d_config.vh"

module l1d_bank_unit_tb #(
  parameter int DEPTH = `L1D_STAGING_DEPTH
);

  localparam int STATUS_HIT = 0;
  localparam int STATUS_MISS = 1;
  localparam int STATUS_REPLAY = 2;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.588 clk = ~clk;

  // Bank ports
  logic         ld_valid [2];
  logic [39:0]  ld_addr [2];
  logic         ld0_resp_valid, ld1_resp_valid;
  logic [1:0]   ld0_resp_status, ld1_resp_status;
  logic [63:0]  ld0_resp_data, ld1_resp_data;
  logic         wake_valid;
  logic [4:0]   wake_set;
  logic         wake_grant = 1'b0;
  logic         st_valid = 1'b0;
  logic [39:0]  st_addr = '0;
  logic [63:0]  st_data = '0;
  logic [7:0]   st_mask = '0;
  logic         st_credit;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_set = '0;
  logic [1:0]   fill_grant = '0;
  logic         fill_last = 1'b0;
  logic [255:0] fill_data = '0;
  logic         fill_ready;
  logic         prb_valid = 1'b0;
  logic         prb_kind = 1'b0;
  logic [36:0]  prb_addr = '0;
  logic         prb_ready;
  logic         miss_valid;
  logic         miss_kind;
  logic [36:0]  miss_addr;
  logic         miss_ready = 1'b0;
  logic         wb_valid;
  logic [1:0]   wb_kind;
  logic [36:0]  wb_addr;
  logic         wb_last;
  logic [255:0] wb_data;
  logic         wb_ready = 1'b0;
  logic         mbist_mode = 1'b0;
  logic         mbist_valid = 1'b0;
  logic         mbist_write = 1'b0;
  logic [7:0]   mbist_addr = '0;
  logic         mbist_data = 1'b0;
  logic [9:0]   mbist_enable = '0;
  logic [9:0]   mbist_fail;
  logic         mbist_empty;
  logic         mbist_sweeping;
  logic [3:0]   scan_out;

  initial begin
    ld_valid[0] = 1'b0;
    ld_valid[1] = 1'b0;
    ld_addr[0] = '0;
    ld_addr[1] = '0;
  end

  l1d_bank #(
    .STAGING_DEPTH (DEPTH)
  ) dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'd0), .scan_out (scan_out),
    .ld0_valid (ld_valid[0]), .ld0_addr (ld_addr[0]),
    .ld0_resp_valid (ld0_resp_valid), .ld0_resp_status (ld0_resp_status), .ld0_resp_data (ld0_resp_data),
    .ld1_valid (ld_valid[1]), .ld1_addr (ld_addr[1]),
    .ld1_resp_valid (ld1_resp_valid), .ld1_resp_status (ld1_resp_status), .ld1_resp_data (ld1_resp_data),
    .wake_valid (wake_valid), .wake_set (wake_set), .wake_grant (wake_grant),
    .st_valid (st_valid), .st_addr (st_addr), .st_data (st_data), .st_mask (st_mask), .st_credit (st_credit),
    .fill_valid (fill_valid), .fill_set (fill_set), .fill_grant (fill_grant), .fill_last (fill_last),
    .fill_data (fill_data), .fill_ready (fill_ready),
    .prb_valid (prb_valid), .prb_kind (prb_kind), .prb_addr (prb_addr), .prb_ready (prb_ready),
    .miss_valid (miss_valid), .miss_kind (miss_kind), .miss_addr (miss_addr), .miss_ready (miss_ready),
    .wb_valid (wb_valid), .wb_kind (wb_kind), .wb_addr (wb_addr), .wb_last (wb_last), .wb_data (wb_data),
    .wb_ready (wb_ready),
    .mbist_mode (mbist_mode), .mbist_valid (mbist_valid), .mbist_write (mbist_write), .mbist_addr (mbist_addr),
    .mbist_data (mbist_data), .mbist_enable (mbist_enable), .mbist_fail (mbist_fail),
    .mbist_empty (mbist_empty), .mbist_sweeping (mbist_sweeping)
  );

  // Run state
  string   test_name;
  int      seed;
  int      errors = 0;
  longint  cycle = 0;

  // Traffic knobs, set by each test
  int      miss_ready_pct = 90;
  int      wb_ready_pct = 90;
  int      wake_grant_pct = 70;
  int      fill_delay_min = 4;
  int      fill_delay_max = 30;
  int      fill_gap_pct = 20;
  int      grant_e_pct = 40;
  int      probe_pct = 0;
  bit      fill_hold = 0;

  task automatic fail(input string text);
    errors++;
    $display("BANK FAIL cycle %0d: %s", cycle, text);
  endtask

  // Reference and L2 memories, by word address {tag, set, word}
  logic [63:0] ref_mem [logic [39:0]];
  logic [63:0] l2_mem [logic [39:0]];

  function automatic logic [63:0] initial_word(input logic [39:0] a);
    return {a[31:0] ^ 32'h9e3779b9, ~a[39:8] ^ {a[7:0], 24'h5a5a5a}};
  endfunction

  function automatic logic [63:0] ref_word(input logic [39:0] a);
    return ref_mem.exists(a) ? ref_mem[a] : initial_word(a);
  endfunction

  function automatic logic [63:0] l2_word(input logic [39:0] a);
    return l2_mem.exists(a) ? l2_mem[a] : initial_word(a);
  endfunction

  // Load requests and their expected responses
  typedef struct {
    int          id;
    logic [39:0] addr;
    longint      due;
    logic [63:0] expect_data;
    bit          both;
  } load_t;

  load_t       load_queue [2][$];
  bit          ld_valid_next [2];
  load_t       load_wait [2][$];
  int          load_next_id = 0;
  int          result_status [int];
  logic [63:0] result_data [int];
  int          count_hit = 0;
  int          count_miss = 0;
  int          count_replay = 0;
  bit          wake_waiting [32];

  // Stores waiting for the port, and credits held
  typedef struct {
    logic [39:0] addr;
    logic [63:0] data;
    logic [7:0]  mask;
  } store_t;

  store_t      store_queue [$];
  int          credits = DEPTH;
  int          stores_sent = 0;
  int          credits_back = 0;

  // L2 requests, fills and probes
  typedef struct {
    logic [36:0] line;
    bit          getm;
    longint      ready_at;
    bit          filled;
  } request_t;

  request_t    requests [int];
  int          fill_order [$];
  bit          fill_busy = 0;
  int          fill_id;
  int          fill_beat;
  int          dir [logic [36:0]];
  int          fills_sent = 0;
  int          fillacks = 0;
  int          wbdata_count = 0;
  int          prbdata_count = 0;
  int          prback_count = 0;
  int          gets_count = 0;
  int          getm_count = 0;
  logic [255:0] wb_beat0;
  bit          wb_in_data = 0;
  logic [36:0] probe_queue [$];
  bit          probe_kind_queue [$];
  bit          probe_busy = 0;
  bit          probe_sent = 0;
  logic [36:0] probe_line;
  bit          probe_shared;
  longint      fill_take_cycle [$];
  int          wb_log_kind [$];
  logic [36:0] wb_log_addr [$];

  function automatic bit fill_due(input int id);
    if (!requests.exists(id))
      return 0;
    return requests[id].ready_at <= cycle;
  endfunction

  function automatic bit fill_unacked(input logic [36:0] line);
    int id;
    id = line[4:0];
    if (!requests.exists(id))
      return 0;
    return requests[id].filled && requests[id].line == line;
  endfunction

  function automatic logic [39:0] word_addr(input logic [36:0] line, input int w);
    return {line, w[2:0]};
  endfunction

  // Print channel traffic with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk)
    if (trace && rst_n) begin
      if (miss_valid && miss_ready)
        $display("%0d miss %s %h", cycle, miss_kind ? "GetM" : "GetS", miss_addr);
      if (fill_valid && fill_ready)
        $display("%0d fill set %0d grant %0d last %0d", cycle, fill_set, fill_grant, fill_last);
      if (wb_valid && wb_ready)
        $display("%0d wb kind %0d %h last %0d", cycle, wb_kind, wb_addr, wb_last);
      if (prb_valid && prb_ready)
        $display("%0d probe %s %h", cycle, prb_kind ? "PrbShared" : "PrbInv", prb_addr);
      if (st_valid)
        $display("%0d store %h %h %h", cycle, st_addr, st_data, st_mask);
      if (ld_valid[0])
        $display("%0d load0 %h", cycle, ld_addr[0]);
      if (ld0_resp_valid)
        $display("%0d resp0 %0d %h", cycle, ld0_resp_status, ld0_resp_data);
      if (wake_valid && wake_grant)
        $display("%0d wake %0d", cycle, wake_set);
      if (dut.u_pipeline.b3_op != 0)
        $display("%0d   b3 op %0d set %0d hit %b mr %h conflict %0d alloc %0d", cycle, dut.u_pipeline.b3_op,
                 dut.u_pipeline.b3_set, dut.u_pipeline.b3_hit, dut.u_pipeline.b3_mr, dut.u_pipeline.conflict,
                 dut.u_pipeline.alloc_valid);
      if (dut.u_pipeline.b4_valid)
        $display("%0d   b4 set %0d tag_we %0d way %0d tagword %h mr_we %0d mrword %h", cycle, dut.u_pipeline.b4_set,
                 dut.u_pipeline.b4_tag_we, dut.u_pipeline.b4_way, dut.u_pipeline.b4_tagword, dut.u_pipeline.b4_mr_we,
                 dut.u_pipeline.b4_mrword);
      if (dut.me_go)
        $display("%0d   merge end set %0d mr %h", cycle, dut.me_set, dut.me_mrword);
    end

  // Count why looked-up loads replay
  int replay_store = 0;
  int replay_conflict = 0;
  int replay_data = 0;
  int replay_valid = 0;
  int replay_alloc = 0;
  int replay_port = 0;
  always @(posedge clk)
    if (rst_n) begin
      if (dut.u_pipeline.b3_op == 1 && dut.u_pipeline.load_status == 2) begin
        if (dut.u_pipeline.b3_store_match)
          replay_store++;
        else if (dut.u_pipeline.conflict)
          replay_conflict++;
        else if (dut.u_pipeline.hit_any && !dut.u_pipeline.hit_read)
          replay_data++;
        else if (dut.u_pipeline.hit_any)
          replay_valid++;
        else
          replay_alloc++;
      end
      for (int p = 0; p < 2; p++)
        if (dut.u_pipeline.b3_token_valid[p] && !dut.u_pipeline.b3_token_looked[p])
          replay_port++;
    end

  // Measure how long each store waits in the bank for its credit
  longint store_arrival [$];
  longint store_latency_max = 0;
  always @(posedge clk)
    if (rst_n) begin
      if (st_credit && store_arrival.size() > 0) begin
        longint waited;
        waited = cycle - store_arrival.pop_front();
        if (waited > store_latency_max)
          store_latency_max = waited;
      end
      if (st_valid)
        store_arrival.push_back(cycle);
    end

  // Drive the ports and model the L2, once per edge
  always @(posedge clk) begin
    load_t  l;
    store_t s;
    cycle <= cycle + 1;

    if (!rst_n) begin
      ld_valid[0] <= 1'b0;
      ld_valid[1] <= 1'b0;
    end else begin

      // Check load responses against their due edges
      for (int p = 0; p < 2; p++) begin
        logic        rv;
        logic [1:0]  rs;
        logic [63:0] rd;
        rv = p ? ld1_resp_valid : ld0_resp_valid;
        rs = p ? ld1_resp_status : ld0_resp_status;
        rd = p ? ld1_resp_data : ld0_resp_data;
        if (load_wait[p].size() > 0 && load_wait[p][0].due == cycle) begin
          l = load_wait[p].pop_front();
          if (!rv) begin
            fail($sformatf("port %0d load %h got no response", p, l.addr));
          end else begin
            if (l.both && p == 1 && rs != STATUS_REPLAY)
            fail("port 1 looked up beside a port 0 load");
          result_status[l.id] = rs;
            result_data[l.id] = rd;
            case (rs)
              STATUS_HIT: begin
                count_hit++;
                if (rd !== l.expect_data)
                  fail($sformatf("port %0d load %h hit %h, expected %h", p, l.addr, rd, l.expect_data));
              end
              STATUS_MISS: begin
                count_miss++;
                wake_waiting[l.addr[7:3]] = 1'b1;
                if (rd !== 64'd0)
                  fail("miss response with data");
              end
              STATUS_REPLAY: begin
                count_replay++;
              end
              default: fail($sformatf("port %0d bad status %0d", p, rs));
            endcase
          end
        end else if (rv || rs != 2'd0 || rd != 64'd0) begin
          fail($sformatf("port %0d response outputs not zero when idle", p));
        end
      end

      // Issue loads
      ld_valid_next[0] = load_queue[0].size() > 0;
      for (int p = 0; p < 2; p++) begin
        if (load_queue[p].size() > 0) begin
          l = load_queue[p].pop_front();
          l.due = cycle + 5;
          l.expect_data = ref_word(l.addr);
          l.both = (p == 1) && ld_valid_next[0];
          load_wait[p].push_back(l);
          ld_valid[p] <= 1'b1;
          ld_addr[p] <= l.addr;
        end else begin
          ld_valid[p] <= 1'b0;
        end
      end

      // Issue stores under credit
      if (st_credit) begin
        credits++;
        credits_back++;
      end
      if (store_queue.size() > 0 && credits > 0) begin
        s = store_queue.pop_front();
        st_valid <= 1'b1;
        st_addr <= s.addr;
        st_data <= s.data;
        st_mask <= s.mask;
        credits--;
        stores_sent++;
        for (int b = 0; b < 8; b++)
          if (s.mask[b]) begin
            logic [63:0] word;
            word = ref_word(s.addr);
            word[8*b +: 8] = s.data[8*b +: 8];
            ref_mem[s.addr] = word;
          end
      end else begin
        st_valid <= 1'b0;
      end

      // Grant wakes, never twice in a row
      if (wake_valid && wake_grant)
        wake_waiting[wake_set] = 1'b0;
      wake_grant <= wake_valid && !wake_grant && ($urandom_range(99) < wake_grant_pct);

      // Take miss requests
      if (miss_valid && miss_ready) begin
        request_t r;
        int id;
        id = miss_addr[4:0];
        if (requests.exists(id))
          fail($sformatf("second request for set %0d while one is outstanding", id));
        r.line = miss_addr;
        r.getm = miss_kind;
        r.ready_at = cycle + $urandom_range(fill_delay_max, fill_delay_min);
        r.filled = 0;
        requests[id] = r;
        fill_order.push_back(id);
        if (miss_kind)
          getm_count++;
        else
          gets_count++;
      end
      miss_ready <= ($urandom_range(99) < miss_ready_pct);

      // Send fills in request order, two beats each
      if (fill_valid && fill_ready) begin
        fill_take_cycle.push_back(cycle);
        if (fill_beat == 0) begin
          fill_beat = 1;
        end else begin
          fill_busy = 0;
          fills_sent++;
          dir[requests[fill_id].line] = fill_grant;
        end
      end
      if (!fill_busy && !fill_hold && fill_order.size() > 0 && fill_due(fill_order[0])) begin
        fill_id = fill_order.pop_front();
        fill_busy = 1;
        fill_beat = 0;
        requests[fill_id].filled = 1;
        if (requests[fill_id].getm)
          fill_grant <= 2'd3;
        else
          fill_grant <= ($urandom_range(99) < grant_e_pct) ? 2'd2 : 2'd1;
      end
      if (fill_busy && ((fill_valid && !fill_ready) || $urandom_range(99) >= fill_gap_pct)) begin
        fill_valid <= 1'b1;
        fill_set <= fill_id[4:0];
        fill_last <= (fill_beat == 1);
        for (int w = 0; w < 4; w++)
          fill_data[64*w +: 64] <= l2_word(word_addr(requests[fill_id].line, 4*fill_beat + w));
      end else begin
        fill_valid <= 1'b0;
      end

      // Take writeback channel beats
      if (wb_valid && wb_ready) begin
        if (wb_last) begin
          wb_log_kind.push_back(wb_kind);
          wb_log_addr.push_back(wb_addr);
        end
        case (wb_kind)
          2'd0, 2'd2: begin
            if (!wb_last) begin
              if (wb_in_data)
                fail("data beat 0 twice");
              wb_beat0 = wb_data;
              wb_in_data = 1;
            end else begin
              if (!wb_in_data)
                fail("data beat 1 without beat 0");
              wb_in_data = 0;
              for (int w = 0; w < 8; w++)
                l2_mem[word_addr(wb_addr, w)] = (w < 4) ? wb_beat0[64*w +: 64] : wb_data[64*(w-4) +: 64];
              if (wb_kind == 2'd0) begin
                wbdata_count++;
                dir[wb_addr] = 0;
              end else begin
                prbdata_count++;
                if (!probe_sent || probe_line != wb_addr)
                  fail($sformatf("PrbData for %h without its probe", wb_addr));
                probe_busy = 0;
                probe_sent = 0;
                dir[wb_addr] = probe_shared ? 1 : 0;
              end
            end
          end
          2'd1: begin
            if (wb_in_data)
              fail("PrbAck between data beats");
            if (!wb_last || wb_data != 256'd0)
              fail("PrbAck with data or without last");
            if (!probe_sent || probe_line != wb_addr)
              fail($sformatf("PrbAck for %h without its probe", wb_addr));
            prback_count++;
            probe_busy = 0;
            probe_sent = 0;
            dir[wb_addr] = (probe_shared && dir.exists(wb_addr) && dir[wb_addr] != 0) ? 1 : 0;
          end
          default: begin
            int id;
            id = wb_addr[4:0];
            if (wb_in_data)
              fail("FillAck between data beats");
            if (!wb_last || wb_data != 256'd0)
              fail("FillAck with data or without last");
            if (!fill_unacked(wb_addr))
              fail($sformatf("FillAck for %h without its fill", wb_addr));
            else
              requests.delete(id);
            fillacks++;
          end
        endcase
      end
      wb_ready <= ($urandom_range(99) < wb_ready_pct);

      // Send probes, never to a line whose fill is not yet acknowledged
      if (prb_valid && prb_ready) begin
        prb_valid <= 1'b0;
        probe_sent = 1;
      end else if (!probe_busy) begin
        logic [36:0] line;
        bit          found;
        bit          shared;
        found = 0;
        if (probe_queue.size() > 0) begin
          line = probe_queue.pop_front();
          shared = probe_kind_queue.pop_front();
          found = 1;
        end else if (probe_pct > 0 && $urandom_range(999) < probe_pct && dir.size() > 0) begin
          int pick;
          int n;
          pick = $urandom_range(dir.size() - 1);
          n = 0;
          foreach (dir[k]) begin
            if (n == pick)
              line = k;
            n++;
          end
          shared = $urandom_range(1);
          found = 1;
        end
        if (found && fill_unacked(line))
          found = 0;
        if (found) begin
          probe_busy = 1;
          probe_line = line;
          probe_shared = shared;
          prb_valid <= 1'b1;
          prb_kind <= shared;
          prb_addr <= line;
        end
      end
    end
  end

  // Test program helpers
  function automatic int queue_load(input int port, input logic [39:0] addr);
    load_t l;
    l.id = load_next_id++;
    l.addr = addr;
    l.due = 0;
    l.expect_data = '0;
    l.both = 0;
    load_queue[port].push_back(l);
    return l.id;
  endfunction

  task automatic load(input int port, input logic [39:0] addr, output int status, output logic [63:0] data);
    int id;
    @(negedge clk);
    id = queue_load(port, addr);
    while (!result_status.exists(id))
      @(negedge clk);
    status = result_status[id];
    data = result_data[id];
    result_status.delete(id);
    result_data.delete(id);
  endtask

  // Retry a load until it hits, waiting for the wake after a miss
  task automatic load_until_hit(input logic [39:0] addr, output logic [63:0] data);
    int status;
    int tries;
    tries = 0;
    do begin
      load(0, addr, status, data);
      tries++;
      if (status == STATUS_MISS) begin
        while (wake_waiting[addr[7:3]] && tries < 100000) begin
          @(negedge clk);
          tries++;
        end
      end
      if (tries > 20000) begin
        fail($sformatf("load %h never hits", addr));
        break;
      end
    end while (status != STATUS_HIT);
  endtask

  task automatic store(input logic [39:0] addr, input logic [63:0] data, input logic [7:0] mask);
    store_t s;
    s.addr = addr;
    s.data = data;
    s.mask = mask;
    @(negedge clk);
    store_queue.push_back(s);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Wait until every store is performed and no request is outstanding
  task automatic drain(input int limit);
    int n;
    n = 0;
    while ((store_queue.size() > 0 || credits != DEPTH || requests.size() > 0 || probe_busy ||
            load_queue[0].size() > 0 || load_wait[0].size() > 0 || wb_valid) && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (n >= limit) begin
      fail($sformatf("not drained: stores %0d credits %0d requests %0d probe %0d",
                     store_queue.size(), credits, requests.size(), probe_busy));
      foreach (requests[k])
        $display("  outstanding set %0d line %h filled %0d", k, requests[k].line, requests[k].filled);
    end
  endtask

  task automatic probe(input logic [36:0] line, input bit shared);
    @(negedge clk);
    probe_queue.push_back(line);
    probe_kind_queue.push_back(shared);
    @(negedge clk);
    while (probe_busy || probe_queue.size() > 0)
      @(negedge clk);
  endtask

  // Check every word of the given lines by load and then in the L2 after invalidation
  task automatic check_lines(input logic [36:0] lines [$]);
    logic [63:0] data;
    $display("checking %0d lines by load", lines.size());
    foreach (lines[i])
      for (int w = 0; w < 8; w++) begin
        load_until_hit(word_addr(lines[i], w), data);
      end
    drain(20000);
    $display("invalidating and checking the L2 copy");
    foreach (lines[i])
      probe(lines[i], 1'b0);
    drain(20000);
    foreach (lines[i])
      for (int w = 0; w < 8; w++)
        if (l2_word(word_addr(lines[i], w)) !== ref_word(word_addr(lines[i], w)))
          fail($sformatf("L2 word %h is %h, expected %h", word_addr(lines[i], w),
                         l2_word(word_addr(lines[i], w)), ref_word(word_addr(lines[i], w))));
  endtask

  function automatic logic [36:0] line_of(input int tag, input int set);
    return {tag[31:0], set[4:0]};
  endfunction

  task automatic reset_bank();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (mbist_sweeping)
      @(negedge clk);
    if (!mbist_empty)
      fail("mbist_empty low after the sweep");
  endtask

  `include "l1d_bank_tests.svh"

  // Watchdog
  initial begin
    #2000000;
    $display("BANK FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d depth %0d", test_name, seed, DEPTH);
    reset_bank();
    run_test(test_name);
    wait_cycles(20);
    for (int s = 0; s < 32; s++)
      if (wake_waiting[s])
        fail($sformatf("miss in set %0d never woken", s));
    $display("loads: %0d hit, %0d miss, %0d replay; stores %0d; fills %0d; WbData %0d; PrbData %0d; PrbAck %0d",
             count_hit, count_miss, count_replay, stores_sent, fills_sent, wbdata_count, prbdata_count, prback_count);
    $display("replays: %0d older store, %0d set interlock, %0d data way busy, %0d valid busy, %0d allocation, %0d not looked up",
             replay_store, replay_conflict, replay_data, replay_valid, replay_alloc, replay_port);
    if (errors == 0)
      $display("BANK PASS %s", test_name);
    else
      $display("BANK FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
