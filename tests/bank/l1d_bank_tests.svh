// Bank unit tests

  logic [9:0] fail_log [longint];
  always @(posedge clk)
    if (mbist_fail != 0)
      fail_log[cycle] = mbist_fail;

  function automatic logic [39:0] addr_of(input int tag, input int set, input int word);
    return {tag[31:0], set[4:0], word[2:0]};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Forget the L2 model's transactions after a reset, as the link reset requires
  task automatic reset_all();
    rst_n = 1'b0;
    requests.delete();
    fill_order.delete();
    fill_busy = 0;
    fill_valid = 1'b0;
    probe_queue.delete();
    probe_kind_queue.delete();
    probe_busy = 0;
    probe_sent = 0;
    prb_valid = 1'b0;
    store_queue.delete();
    load_queue[0].delete();
    load_queue[1].delete();
    load_wait[0].delete();
    load_wait[1].delete();
    credits = DEPTH;
    store_arrival.delete();
    wb_in_data = 0;
    dir.delete();
    foreach (wake_waiting[s])
      wake_waiting[s] = 1'b0;
    ref_mem.delete();
    foreach (l2_mem[a])
      ref_mem[a] = l2_mem[a];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!mbist_sweeping)
      fail("no sweep after reset");
    while (mbist_sweeping)
      @(negedge clk);
  endtask

  // Loads, stores to absent lines, fills and merges
  task automatic test_basic();
    logic [63:0]  data;
    int           status;
    logic [36:0]  lines [$];

    $display("load miss, fill and hit");
    load(0, addr_of(1, 3, 2), status, data);
    if (status != STATUS_MISS)
      fail($sformatf("first load status %0d", status));
    load_until_hit(addr_of(1, 3, 2), data);
    lines.push_back(line_of(1, 3));

    $display("store to an absent line, then load it while the GetM is out");
    fill_delay_min = 60;
    fill_delay_max = 60;
    store(addr_of(2, 4, 5), 64'h1122334455667788, 8'hff);
    store(addr_of(2, 4, 6), 64'h00000000aabbccdd, 8'h0f);
    wait_cycles(20);
    load(0, addr_of(2, 4, 5), status, data);
    if (status != STATUS_HIT || data != 64'h1122334455667788)
      fail($sformatf("load of a stored pending word: status %0d data %h", status, data));
    load(0, addr_of(2, 4, 6), status, data);
    if (status != STATUS_MISS)
      fail($sformatf("load of a partly stored word: status %0d", status));
    fill_delay_min = 4;
    fill_delay_max = 30;
    drain(2000);
    load_until_hit(addr_of(2, 4, 6), data);
    lines.push_back(line_of(2, 4));

    $display("back-to-back byte stores to one word");
    for (int b = 0; b < 8; b++)
      store(addr_of(1, 3, 2), {8{8'(8'h10 + b)}}, 8'(1 << b));
    store(addr_of(1, 3, 2), 64'd0, 8'h00);
    drain(2000);
    load_until_hit(addr_of(1, 3, 2), data);

    $display("upgrade: store to a line whose GetS is out");
    fill_delay_min = 40;
    fill_delay_max = 40;
    grant_e_pct = 0;
    load(0, addr_of(3, 7, 0), status, data);
    wait_cycles(5);
    store(addr_of(3, 7, 1), 64'hfeedfacecafebeef, 8'hf0);
    drain(4000);
    if (getm_count == 0)
      fail("no GetM after an S grant to a stored line");
    grant_e_pct = 40;
    fill_delay_min = 4;
    fill_delay_max = 30;
    lines.push_back(line_of(3, 7));

    $display("evictions with writeback");
    for (int t = 10; t < 16; t++) begin
      store(addr_of(t, 9, t & 7), random_word(), 8'hff);
      lines.push_back(line_of(t, 9));
    end
    drain(4000);
    check_lines(lines);

    $display("reset in mid traffic, then a load in the first cycle");
    for (int i = 0; i < 20; i++) begin
      store(addr_of(20 + i % 3, 11, i & 7), random_word(), 8'h3c);
      void'(queue_load(0, addr_of(20 + i % 5, 11, i & 7)));
    end
    wait_cycles(15);
    reset_all();
    load(0, addr_of(1, 3, 2), status, data);
    if (status != STATUS_MISS)
      fail($sformatf("first load after reset: status %0d", status));
    load_until_hit(addr_of(1, 3, 2), data);
  endtask

  // Random coherent traffic with probes and evictions
  task automatic test_random();
    logic [36:0] lines [$];
    int          ops;
    int          tags;
    int          sets;
    if (!$value$plusargs("ops=%d", ops))
      ops = 4000;
    if (!$value$plusargs("tags=%d", tags))
      tags = 6;
    if (!$value$plusargs("sets=%d", sets))
      sets = 4;
    if (!$value$plusargs("probe_rate=%d", probe_pct))
      probe_pct = 20;
    void'($value$plusargs("wb_ready=%d", wb_ready_pct));
    void'($value$plusargs("miss_ready=%d", miss_ready_pct));
    void'($value$plusargs("fill_delay_min=%d", fill_delay_min));
    void'($value$plusargs("fill_delay_max=%d", fill_delay_max));
    for (int s = 0; s < sets; s++)
      for (int t = 1; t <= tags; t++)
        lines.push_back(line_of(t, s * 7));
    $display("random traffic, %0d operations on %0d lines", ops, lines.size());
    for (int i = 0; i < ops; i++) begin
      logic [36:0] line;
      int          word;
      line = lines[$urandom_range(lines.size() - 1)];
      word = $urandom_range(7);
      @(negedge clk);
      case ($urandom_range(9))
        0, 1, 2, 3: void'(queue_load(0, word_addr(line, word)));
        4: begin
          void'(queue_load(0, word_addr(line, word)));
          void'(queue_load(1, word_addr(lines[$urandom_range(lines.size() - 1)], word)));
        end
        5: void'(queue_load(1, word_addr(line, word)));
        6, 7: store_queue.push_back('{word_addr(line, word), random_word(), 8'($urandom())});
        8: store_queue.push_back('{word_addr(line, word), random_word(), 8'hff});
        default: ;
      endcase
      if (i % 1000 == 999)
        $display("  %0d operations, %0d hits, %0d misses, %0d replays", i + 1, count_hit, count_miss, count_replay);
    end
    probe_pct = 0;
    drain(200000);
    check_lines(lines);
  endtask

  // A probe to a victim whose data waits behind a merge gets its PrbAck after the WbData
  task automatic test_victim();
    logic [63:0] data;
    int          status;
    logic [36:0] lines [$];
    int          wb_index;
    int          ack_index;

    $display("fill set 5 with four modified lines");
    for (int t = 1; t <= 4; t++) begin
      store(addr_of(t, 5, 0), random_word(), 8'hff);
      lines.push_back(line_of(t, 5));
    end
    drain(4000);
    for (int t = 1; t <= 4; t++)
      load_until_hit(addr_of(t, 5, 1), data);

    $display("start a merge in set 1");
    fill_delay_min = 10;
    fill_delay_max = 10;
    load(0, addr_of(9, 1, 0), status, data);
    while (!dut.u_merge.active)
      @(negedge clk);

    $display("miss in set 5 during the merge, then probe the victim");
    load(0, addr_of(7, 5, 0), status, data);
    if (status != STATUS_MISS)
      fail($sformatf("victim miss status %0d", status));
    if (!dut.dm_valid)
      fail("no victim in the writeback buffer");
    probe(dut.dm_addr, 1'b0);
    wb_index = -1;
    ack_index = -1;
    foreach (wb_log_addr[i])
      if (wb_log_addr[i] == probe_line) begin
        if (wb_log_kind[i] == 0 && wb_index < 0)
          wb_index = i;
        if (wb_log_kind[i] == 1)
          ack_index = i;
      end
    if (wb_index < 0 || ack_index < wb_index)
      fail($sformatf("victim order: WbData at %0d, PrbAck at %0d", wb_index, ack_index));
    fill_delay_min = 4;
    fill_delay_max = 30;
    drain(4000);
    lines.push_back(line_of(9, 1));
    lines.push_back(line_of(7, 5));
    check_lines(lines);
  endtask

  // March-style writes and reads with one injected stuck bit
  task automatic test_mbist();
    int fault_macro;
    int fault_addr;
    int fault_bit;
    int fault_value;
    int seen;
    string path;
    logic [9:0] expect_fail [longint];

    if (!$value$plusargs("mbist_fault_addr=%d", fault_addr))
      fault_addr = -1;
    if (!$value$plusargs("mbist_fault_value=%d", fault_value))
      fault_value = 0;
    if (!$value$plusargs("mbist_macro=%d", fault_macro))
      fault_macro = -1;
    seen = 0;

    @(negedge clk);
    mbist_mode = 1'b1;
    mbist_enable = 10'h3ff;
    wait_cycles(3);
    if (mbist_sweeping)
      fail("sweeping during MBIST");
    for (int bg = 0; bg < 2; bg++) begin
      $display("background %0d: write all, read all", bg);
      for (int op = 0; op < 2; op++)
        for (int a = 0; a < 256; a++) begin
          @(negedge clk);
          mbist_valid = 1'b1;
          mbist_write = (op == 0);
          mbist_addr = a[7:0];
          mbist_data = bg[0];
          if (op == 1) begin
            logic [9:0] f;
            f = '0;
            if (fault_macro >= 0 && a == fault_addr && fault_value != bg)
              f[fault_macro] = 1'b1;
            expect_fail[cycle + 4] = f;
          end
        end
      @(negedge clk);
      mbist_valid = 1'b0;
      wait_cycles(6);
    end
    mbist_mode = 1'b0;
    foreach (fail_log[c]) begin
      if (!expect_fail.exists(c) || expect_fail[c] != fail_log[c])
        fail($sformatf("mbist_fail %b at cycle %0d not expected", fail_log[c], c));
    end
    foreach (expect_fail[c])
      if (expect_fail[c] != 0) begin
        seen++;
        if (!fail_log.exists(c))
          fail($sformatf("expected mbist_fail %b at cycle %0d", expect_fail[c], c));
      end
    $display("%0d failing reads expected and seen", seen);

    $display("sweep after MBIST, then traffic");
    wait_cycles(3);
    if (!mbist_sweeping)
      fail("no sweep after MBIST");
    wait_cycles(250);
    if (!mbist_sweeping)
      fail("sweep shorter than 256 cycles");
    while (mbist_sweeping)
      @(negedge clk);
    if (!mbist_empty)
      fail("mbist_empty low after the sweep");
    test_basic();
  endtask

  // Loads every cycle with stores to resident lines: every store must be performed
  task automatic test_loadstore();
    logic [63:0] data;
    logic [36:0] lines [$];
    longint      start;
    int          n;
    int          stall;
    int          span;

    if (!$value$plusargs("span=%d", span))
      span = 2000;
    for (int s = 0; s < 8; s++)
      for (int t = 1; t <= 2; t++) begin
        for (int w = 0; w < 8; w++)
          store(addr_of(t, s, w), random_word(), 8'hff);
        lines.push_back(line_of(t, s));
      end
    drain(8000);
    foreach (lines[i])
      load_until_hit(word_addr(lines[i], 0), data);

    $display("one store while a load arrives every cycle");
    for (int k = 0; k < 4; k++) begin
      wait_cycles(10);
      store_latency_max = 0;
      for (int i = 0; i < 40; i++) begin
        @(negedge clk);
        void'(queue_load(0, word_addr(lines[1 + i % 3], i % 8)));
        if (i == 5)
          store_queue.push_back('{word_addr(lines[0], k), random_word(), 8'h0f});
      end
      drain(1000);
      $display("  store performed %0d cycles after it reached the bank", store_latency_max);
      if (store_latency_max > 16)
        fail("a store waited more than 16 cycles behind loads");
    end

    for (int mode = 0; mode < 2; mode++) begin
      $display(mode == 0 ? "load every cycle, store every 4th cycle" : "load every other cycle, store every 4th cycle");
      start = cycle;
      stall = 0;
      n = 0;
      for (int i = 0; i < span; i++) begin
        @(negedge clk);
        if (mode == 0 || i % 2 == 0)
          void'(queue_load(i % 2, word_addr(lines[$urandom_range(lines.size() - 1)], $urandom_range(7))));
        if (i % 4 == 0) begin
          store_queue.push_back('{word_addr(lines[$urandom_range(lines.size() - 1)], $urandom_range(7)), random_word(), 8'($urandom())});
          n++;
        end
        if (store_queue.size() > 0 && credits == 0)
          stall++;
      end
      drain(4000);
      $display("  %0d stores in %0d cycles, %0d cycles without a store credit", n, span, stall);
      if (mode == 1 && stall > span / 50)
        fail("store port stalled under half load");
    end
    check_lines(lines);
  endtask

  // A burst of fills to misses outstanding in every set
  task automatic test_fillrate();
    logic [63:0] data;
    int          status;
    logic [36:0] lines [$];
    longint      first;
    longint      last;
    int          lines_taken;

    fill_delay_min = 400;
    fill_delay_max = 400;
    fill_gap_pct = 0;
    for (int s = 0; s < 32; s++) begin
      load(0, addr_of(3, s, 0), status, data);
      lines.push_back(line_of(3, s));
    end
    while (fill_take_cycle.size() == 0)
      @(negedge clk);
    drain(4000);
    lines_taken = fill_take_cycle.size() / 2;
    first = fill_take_cycle[0];
    last = fill_take_cycle[fill_take_cycle.size() - 1];
    $display("  %0d lines taken in %0d cycles, %0.2f cycles a line", lines_taken, last - first + 1,
             real'(last - first + 1) / lines_taken);
    if (real'(last - first + 1) / lines_taken > 16.5)
      fail("the bank takes a line slower than one every 16 cycles");
    fill_delay_min = 4;
    fill_delay_max = 30;
    fill_gap_pct = 20;
    check_lines(lines);
  endtask

  // One bank of the peak workload: loads on two cycles of four and a store every fourth cycle
  // while active, then fill merges while the other group is active
  task automatic test_peak();
    logic [63:0] data;
    logic [36:0] lines [$];
    logic [36:0] resident [$];
    int          miss_cursor;
    int          store_count;
    int          replays_before;
    int          hits_before;
    int          stall;
    int          active_cycles;
    longint      last_store [logic [39:0]];
    int          store_phase;
    if (!$value$plusargs("store_phase=%d", store_phase))
      store_phase = 2;

    grant_e_pct = 100;
    for (int set = 0; set < 8; set++)
      for (int t = 0; t < 4; t++)
        resident.push_back(line_of(32'h100 + t, set));
    foreach (resident[i])
      load_until_hit(word_addr(resident[i], i % 8), data);
    drain(4000);
    fill_delay_min = 0;
    fill_delay_max = 0;
    miss_cursor = 0;
    store_count = 0;
    stall = 0;
    active_cycles = 0;
    replays_before = count_replay;
    hits_before = count_hit;
    for (int phase = 0; phase < 8; phase++) begin
      $display("phase %0d: %s", phase, phase % 2 == 0 ? "loads and stores" : "fill merges");
      fill_hold = (phase % 2 == 0);
      for (int c = 0; c < 256; c++) begin
        @(negedge clk);
        if (phase % 2 != 0)
          continue;
        active_cycles++;
        if (c % 4 == 0 || c % 4 == 1) begin
          logic [39:0] a;
          for (int k = 0; k < 64; k++) begin
            a = word_addr(resident[$urandom_range(31)], $urandom_range(7));
            if (!last_store.exists(a) || cycle - last_store[a] > 600)
              break;
          end
          void'(queue_load(c % 2, a));
        end
        if (c % 4 == store_phase) begin
          logic [36:0] line;
          logic [39:0] a;
          store_count++;
          if (store_count % 4 == 1 && miss_cursor < 60) begin
            line = line_of(32'h200 + miss_cursor / 24, 8 + miss_cursor % 24);
            miss_cursor++;
            lines.push_back(line);
          end else begin
            line = resident[$urandom_range(31)];
          end
          a = word_addr(line, $urandom_range(7));
          last_store[a] = cycle;
          store_queue.push_back('{a, random_word(), ($urandom_range(1) == 1) ? 8'hff : 8'($urandom())});
          if (credits == 0)
            stall++;
        end
      end
    end
    fill_hold = 0;
    drain(20000);
    $display("  %0d load hits and %0d replays in %0d active cycles, %0d stores held for credit",
             count_hit - hits_before, count_replay - replays_before, active_cycles, stall);
    foreach (resident[i])
      lines.push_back(resident[i]);
    fill_delay_min = 4;
    fill_delay_max = 30;
    check_lines(lines);
  endtask

  task automatic run_test(input string name);
    case (name)
      "basic": test_basic();
      "random": test_random();
      "victim": test_victim();
      "mbist": test_mbist();
      "loadstore": test_loadstore();
      "fillrate": test_fillrate();
      "peak": test_peak();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
