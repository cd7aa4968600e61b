diff -ruN a/tb/l1d_tb.sv b/tb/l1d_tb.sv
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -244,6 +244,7 @@
     .tdo (tdo)
   );
 
+
   // Register map
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_STATUS = 12'h004;
@@ -257,8 +258,9 @@
   localparam logic [11:0] REG_FILLS = 12'h024;
   localparam logic [11:0] REG_WRITEBACKS = 12'h028;
   localparam logic [11:0] REG_PROBES = 12'h02C;
-  localparam logic [31:0] ID_VALUE = 32'h4C31_4401;
-  localparam logic [31:0] IDCODE_VALUE = 32'h11D1_C001;
+  localparam logic [11:0] REG_STORE_STALLS = 12'h030;
+  localparam logic [31:0] ID_VALUE = 32'h4C31_4402;
+  localparam logic [31:0] IDCODE_VALUE = 32'h21D1_C001;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -2448,8 +2450,9 @@
     check_counters(base);
 
     note("addresses outside the map and sizes other than a word");
-    ahb_expect_error(12'h030, 0);
-    ahb_expect_error(12'h030, 1);
+    ahb_expect_error(12'h034, 0);
+    ahb_expect_error(12'h034, 1);
+    ahb_expect_error(12'h03C, 0);
     ahb_expect_error(12'h100, 0);
     ahb_expect_error(12'hFFC, 0);
     ahb_expect_error(12'h002, 0);
@@ -2576,6 +2579,12 @@
     note($sformatf("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period));
     power_up();
     case (test)
+      "store_stalls_merge", "store_stalls_credit", "store_stalls_clear", "store_stalls_closure",
+      "store_stalls_resets", "revision", "registers": begin
+        rev2_test = test;
+        rev2_go = 1;
+        wait (rev2_finished);
+      end
       "workload": test_workload();
       "fill_burst": test_fill_burst();
       "random": test_random();
@@ -2588,7 +2597,6 @@
       "reset_fabric": test_reset_fabric();
       "mbist_one": test_mbist_one();
       "mbist_all": test_mbist_all();
-      "registers": test_registers();
       "tap": test_tap();
       "fillack_order": test_fillack_order();
       default: error($sformatf("unknown test %s", test));
@@ -2603,4 +2611,634 @@
     finish_run();
   end
 
+  // Revision 2 cases
+
+  // Run them in a process of their own, which the simulator compiles apart from the main sequence
+  string rev2_test = "";
+  bit rev2_go = 0;
+  bit rev2_finished = 0;
+
+  initial begin
+    wait (rev2_go);
+    if (rev2_test == "registers") begin
+      rev2_run_all();
+    end else begin
+      rev2_run(rev2_test);
+    end
+    rev2_finished = 1;
+  end
+
+  // Bench stall count at the last clear of the register
+  longint rev2_stall_base = 0;
+
+  function automatic longint rev2_stalls();
+    return u_core.count_store_stalls - rev2_stall_base;
+  endfunction
+
+  function automatic longint rev2_closed_cycles();
+    return u_core.count_store_closed;
+  endfunction
+
+  // Clear the counters at a quiet point
+  task automatic rev2_clear_counters();
+    bit error_response;
+    u_ahb.write(REG_CONTROL, 32'h1, error_response);
+    check(!error_response, "CONTROL write got ERROR");
+    cycles(40);
+    rev2_stall_base = u_core.count_store_stalls;
+  endtask
+
+  // Compare STORE_STALLS with the bench where no store has waited for a few cycles
+  task automatic rev2_expect_stalls(string where);
+    logic [31:0] data;
+    bit error_response;
+    cycles(8);
+    ahb_read(REG_STORE_STALLS, data, error_response);
+    check(!error_response && data === 32'(rev2_stalls()),
+                 $sformatf("%s: STORE_STALLS reads %0d (ERROR %0d), the bench counted %0d", where, data, error_response, rev2_stalls()));
+    note($sformatf("%s: STORE_STALLS = %0d, bench %0d, %0d cycles held while closed so far", where, data, rev2_stalls(), rev2_closed_cycles()));
+  endtask
+
+  // Read STORE_STALLS during traffic, where the events lag the port by up to three edges
+  task automatic rev2_read_stalls_during(string where);
+    logic [31:0] data;
+    bit error_response;
+    longint low;
+    longint high;
+    low = rev2_stalls();
+    ahb_read(REG_STORE_STALLS, data, error_response);
+    high = rev2_stalls();
+    check(!error_response && longint'(data) + 4 >= low && longint'(data) <= high,
+                 $sformatf("%s: STORE_STALLS read %0d during traffic, bench counted %0d to %0d", where, data, low, high));
+  endtask
+
+  // Read STORE_STALLS with its address phase in the next hclk cycle
+  task automatic rev2_first_cycle_read(output logic [31:0] data, output bit error_response, output longint low, output longint high);
+    @(posedge hclk);
+    #0.1;
+    low = rev2_stalls();
+    u_ahb.batch.delete();
+    u_ahb.add(0, REG_STORE_STALLS);
+    u_ahb.run(1);
+    high = rev2_stalls();
+    data = u_ahb.batch[0].rdata;
+    error_response = u_ahb.batch[0].error;
+  endtask
+
+  // Poll MBIST_STAT until the run has ended, returning its done, refused and fail bits
+  task automatic rev2_mbist_end(output logic [2:0] result);
+    logic [63:0] value;
+    for (int k = 0; k < 120; k++) begin
+      u_tap.load_ir(IR_MBIST_STAT);
+      u_tap.shift_dr(19, 0, value);
+      result = {value[1], value[2], value[3]};
+      if (!value[0] && value[1]) return;
+    end
+    error("MBIST run did not end");
+  endtask
+
+  // Stores every cycle to a bank that merges six fills
+  task automatic rev2_merge_pressure(int bank, int store_count, int other_bank = -1, bit to_pending = 0, bit reads = 0);
+    line_addr_t resident[$];
+    line_addr_t others[$];
+    line_addr_t missing[$];
+    logic [31:0] tag;
+    longint first_push;
+    longint stalls_before;
+    tag = fresh_tag();
+    for (int set = 0; set < 4; set++) begin
+      for (int t = 0; t < 2; t++) begin
+        resident.push_back(make_line(bank, set, tag + 32'(t)));
+        make_resident(resident[$], 1);
+        if (other_bank >= 0) begin
+          others.push_back(make_line(other_bank, set, tag + 32'(t)));
+          make_resident(others[$], 1);
+        end
+      end
+    end
+
+    // Hold the fills, then release them together with the stores
+    u_l2.fill_hold = 1;
+    for (int set = 20; set < 26; set++) begin
+      missing.push_back(make_line(bank, set, tag));
+      void'(u_core.push_load(set % 2, {missing[$], 3'd0, 3'd0}));
+    end
+    wait_requests(6);
+    stalls_before = rev2_stalls();
+    u_l2.fill_hold = 0;
+    u_l2.fill_delay_min = 0;
+    u_l2.fill_delay_max = 0;
+    first_push = edge_count();
+    for (int k = 0; k < store_count; k++) begin
+      line_addr_t line;
+      if (other_bank >= 0 && k % 2 == 1) line = others[random_below(others.size())];
+      else if (to_pending && chance(30)) line = missing[random_below(missing.size())];
+      else line = resident[random_below(resident.size())];
+      u_core.push_store({line, 3'(random_below(8)), 3'd0}, random64(), chance(50) ? 8'hFF : 8'(random64()));
+    end
+    fork
+      wait_stores(6000);
+      if (reads) begin
+        for (int k = 0; k < 6; k++) rev2_read_stalls_during("merge traffic");
+      end
+    join
+    note($sformatf("%0d stores to bank %0d accepted in %0d cycles, %0d stall cycles", store_count, bank,
+                   u_core.last_store_edge - first_push, rev2_stalls() - stalls_before));
+    settle();
+    read_back(resident);
+    read_back(missing);
+    if (other_bank >= 0) read_back(others);
+    u_l2.fill_delay_min = 2;
+    u_l2.fill_delay_max = 6;
+  endtask
+
+  // Staging back-pressure while a bank merges fills
+  task automatic rev2_test_merge();
+    rev2_clear_counters();
+    rev2_expect_stalls("after the clear");
+
+    note("stores to resident lines of a merging bank");
+    rev2_merge_pressure(3, 200, -1, 0, 1);
+    rev2_expect_stalls("merges in bank 3");
+
+    note("stores to the merging lines as well");
+    rev2_merge_pressure(6, 240, -1, 1, 1);
+    rev2_expect_stalls("merges in bank 6, stores to pending lines");
+
+    note("two merging banks in turn");
+    rev2_merge_pressure(0, 160);
+    rev2_merge_pressure(5, 160, -1, 1);
+    rev2_expect_stalls("merges in banks 0 and 5");
+    check(rev2_stalls() > 0, "no store stall seen under merges");
+    final_flush();
+  endtask
+
+  // Back-pressure from credits, with and without a merge
+  task automatic rev2_test_credit();
+    line_addr_t lines[$];
+    line_addr_t victims[$];
+    logic [31:0] tag;
+    longint earlier;
+    rev2_clear_counters();
+
+    note("stores to an idle bank behind stores to a merging bank, which has no store credit");
+    earlier = rev2_stalls();
+    rev2_merge_pressure(2, 240, 7, 0, 1);
+    rev2_expect_stalls("head of line blocked by bank 2");
+    check(rev2_stalls() > earlier, "no store stall seen behind a bank without credit");
+
+    note("loads to one bank in every cycle, so its stores cannot look up");
+    earlier = rev2_stalls();
+    tag = fresh_tag();
+    for (int set = 0; set < 4; set++) begin
+      lines.push_back(make_line(4, set, tag));
+      make_resident(lines[$], 0);
+    end
+    for (int k = 0; k < 300; k++) begin
+      void'(u_core.push_load(0, {lines[k % 4], 3'(k % 8), 3'd0}));
+      void'(u_core.push_load(1, {lines[(k + 1) % 4], 3'(k % 8), 3'd0}));
+    end
+    for (int k = 0; k < 60; k++) begin
+      u_core.push_store({lines[random_below(4)], 3'(random_below(8)), 3'd0}, random64(), 8'hFF);
+    end
+    u_core.wait_idle(20000);
+    note($sformatf("%0d stall cycles under loads to bank 4", rev2_stalls() - earlier));
+    rev2_expect_stalls("loads holding bank 4");
+
+    note("stores to absent lines with the L2 request credits held");
+    earlier = rev2_stalls();
+    lines.delete();
+    tag = fresh_tag();
+    u_l2.hold_req_credits = 1;
+    for (int k = 0; k < 48; k++) begin
+      lines.push_back(make_line(1, k % 32, tag + 32'(k / 32)));
+      u_core.push_store({lines[$], 3'(k % 8), 3'd0}, random64(), 8'hFF);
+    end
+    cycles(400);
+    note($sformatf("%0d stall cycles so far with the request credits held", rev2_stalls() - earlier));
+    u_l2.hold_req_credits = 0;
+    wait_stores(6000);
+    settle();
+    read_back(lines);
+    rev2_expect_stalls("request credits held");
+
+    note("stores that evict modified lines with the L2 writeback credits held");
+    earlier = rev2_stalls();
+    lines.delete();
+    victims.delete();
+    tag = fresh_tag();
+    for (int way = 0; way < 4; way++) begin
+      for (int set = 8; set < 12; set++) begin
+        victims.push_back(make_line(5, set, tag + 32'(way)));
+        make_resident(victims[$], 1);
+      end
+    end
+    u_l2.hold_wb_credits = 1;
+    u_l2.wb_credits_released = 0;
+    while (u_l2.wb_room > 0) begin
+      u_l2.queue_probe(make_line(6, 30, fresh_tag()), PRB_INV);
+      u_l2.wait_quiet(2000);
+    end
+    for (int k = 0; k < 40; k++) begin
+      lines.push_back(make_line(5, 8 + k % 4, tag + 32'(4 + k / 4)));
+      u_core.push_store({lines[$], 3'(k % 8), 3'd0}, random64(), 8'hFF);
+    end
+    cycles(400);
+    note($sformatf("%0d stall cycles so far with the writeback credits held", rev2_stalls() - earlier));
+    u_l2.hold_wb_credits = 0;
+    wait_stores(6000);
+    settle();
+    read_back(lines);
+    rev2_expect_stalls("writeback credits held");
+    final_flush();
+  endtask
+
+  // CONTROL bit 0 while stalls are being counted
+  task automatic rev2_test_clear();
+    longint total;
+    longint start_count;
+    longint end_count;
+    longint low;
+    longint high;
+    logic [31:0] data;
+    bit error_response;
+
+    note("stalls, then CONTROL written with 0 and with 1 at a quiet point");
+    rev2_clear_counters();
+    rev2_merge_pressure(3, 200);
+    rev2_expect_stalls("before any clear");
+    check(rev2_stalls() > 0, "no store stall seen before the clear");
+    u_ahb.write(REG_CONTROL, 32'h0, error_response);
+    cycles(40);
+    rev2_expect_stalls("after CONTROL written with 0");
+    rev2_clear_counters();
+    rev2_expect_stalls("after a quiet clear");
+
+    note("CONTROL written with 1 while stores stall");
+    start_count = 0;
+    end_count = 0;
+    fork
+      rev2_merge_pressure(4, 300);
+      begin
+        while (rev2_stalls() < 40) @(posedge clk);
+        start_count = u_core.count_store_stalls;
+        u_ahb.write(REG_CONTROL, 32'h1, error_response);
+        end_count = u_core.count_store_stalls;
+        check(!error_response, "CONTROL write during stalls got ERROR");
+        low = u_core.count_store_stalls;
+        ahb_read(REG_STORE_STALLS, data, error_response);
+        high = u_core.count_store_stalls;
+        check(!error_response && longint'(data) + 3 >= low - end_count && longint'(data) <= high - start_count + 2,
+                     $sformatf("STORE_STALLS read %0d just after a clear during stalls, expected %0d to %0d",
+                               data, low - end_count - 3, high - start_count + 2));
+      end
+    join
+    cycles(8);
+    total = u_core.count_store_stalls;
+    ahb_read(REG_STORE_STALLS, data, error_response);
+    note($sformatf("clear during stalls: %0d counted before the write, %0d during it, %0d after, STORE_STALLS = %0d",
+                   start_count - rev2_stall_base, end_count - start_count, total - end_count, data));
+    check(!error_response && longint'(data) >= total - end_count && longint'(data) <= total - start_count + 2,
+                 $sformatf("STORE_STALLS reads %0d after a clear during stalls, expected %0d to %0d",
+                           data, total - end_count, total - start_count + 2));
+    check(total - end_count > 0 && start_count > rev2_stall_base, "the clear did not fall inside the stalls");
+
+    note("counting goes on exactly after the clear");
+    rev2_stall_base = total - longint'(data);
+    rev2_merge_pressure(1, 200);
+    rev2_expect_stalls("after more stalls");
+    final_flush();
+  endtask
+
+  // Hold a store at the port through a core reset and through MBIST
+  task automatic rev2_test_closure();
+    longint assert_edge;
+    longint closed_before;
+    logic [2:0] result;
+
+    note("a store waiting at the port through MBIST on macro 13 and the sweep after it");
+    rev2_clear_counters();
+    closed_before = rev2_closed_cycles();
+    mbist_start(0, 13);
+    while (core_st_ready !== 1'b0) @(posedge clk);
+    u_core.push_store(make_address(2, 4, fresh_tag(), 3), random64(), 8'hFF);
+    u_core.push_store(make_address(3, 4, fresh_tag(), 5), random64(), 8'h0F);
+    fork
+      rev2_mbist_end(result);
+      check_sweep_after_run();
+    join
+    check(result == 3'b100, $sformatf("MBIST on macro 13 ended with done, refused, fail %b", result));
+    wait_stores(2000);
+    note($sformatf("the store waited %0d cycles with the port closed", rev2_closed_cycles() - closed_before));
+    check(rev2_closed_cycles() - closed_before > 2000, "the store did not wait through the MBIST run");
+    rev2_expect_stalls("store held through MBIST");
+    check(rev2_stalls() == 0, "a store waiting during MBIST was counted");
+
+    note("a store waiting at the port through a core reset");
+    settle();
+    closed_before = rev2_closed_cycles();
+    assert_core_reset(assert_edge);
+    rev2_stall_base = u_core.count_store_stalls;
+    cycles(2);
+    u_core.push_store(make_address(4, 9, fresh_tag(), 1), random64(), 8'hFF);
+    cycles(20);
+    release_core_reset();
+    check_link_rise();
+    wait_stores(2000);
+    note($sformatf("the store waited %0d cycles with the port closed", rev2_closed_cycles() - closed_before));
+    check(rev2_closed_cycles() - closed_before > 250, "the store did not wait through the sweep");
+    rev2_expect_stalls("store held through a core reset");
+    check(rev2_stalls() == 0, "a store waiting through a core reset was counted");
+
+    note("a store stalled by a merge when the core reset comes");
+    rev2_clear_counters();
+    rev2_stalled_store_reset();
+    final_flush();
+  endtask
+
+  // Reset while a store stalls behind a merge, and keep that store at the port
+  task automatic rev2_stalled_store_reset();
+    line_addr_t resident[$];
+    line_addr_t missing[$];
+    logic [31:0] tag;
+    longint assert_edge;
+    longint closed_before;
+    int waited;
+    tag = fresh_tag();
+    for (int set = 0; set < 4; set++) begin
+      resident.push_back(make_line(6, set, tag));
+      make_resident(resident[$], 1);
+    end
+    u_l2.fill_hold = 1;
+    for (int set = 20; set < 26; set++) begin
+      missing.push_back(make_line(6, set, tag));
+      void'(u_core.push_load(set % 2, {missing[$], 3'd0, 3'd0}));
+    end
+    wait_requests(6);
+    u_l2.fill_hold = 0;
+    u_l2.fill_delay_min = 0;
+    u_l2.fill_delay_max = 0;
+    for (int k = 0; k < 200; k++) begin
+      u_core.push_store({resident[random_below(4)], 3'(random_below(8)), 3'd0}, random64(), 8'hFF);
+    end
+    waited = 0;
+    while (rev2_stalls() < 30 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    while (!(core_st_valid === 1'b1 && core_st_ready === 1'b0) && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(rev2_stalls() >= 30, "no store stalled behind the merges");
+
+    // Keep the store at the port, drop the rest
+    u_core.store_queue.delete();
+    u_core.load_queue[0].delete();
+    u_core.load_queue[1].delete();
+    u_core.drive_valid[0] = 0;
+    u_core.drive_valid[1] = 0;
+    note($sformatf("rst_n with a store stalled, %0d stall cycles counted before it", rev2_stalls()));
+    closed_before = rev2_closed_cycles();
+    assert_core_reset(assert_edge);
+    rev2_stall_base = u_core.count_store_stalls;
+    ahb_expect_error(REG_STORE_STALLS, 0);
+    cycles(20);
+    release_core_reset();
+    check_link_rise();
+    wait_stores(2000);
+    u_l2.fill_delay_min = 2;
+    u_l2.fill_delay_max = 6;
+    note($sformatf("the store waited %0d cycles with the port closed", rev2_closed_cycles() - closed_before));
+    rev2_expect_stalls("stalled store held through a core reset");
+    check(rev2_stalls() == 0, "a store waiting through a core reset was counted");
+  endtask
+
+  // Random traffic that keeps two banks merging and the store port busy
+  task automatic rev2_stall_traffic(int length);
+    u_core.rnd_store_percent = 90;
+    random_traffic(length, length + 1, 0);
+    u_core.rnd_store_percent = 50;
+  endtask
+
+  // Each reset alone in mid-traffic, with a read of STORE_STALLS in the first cycle after it
+  task automatic rev2_test_resets();
+    logic [31:0] data;
+    bit error_response;
+    longint low;
+    longint high;
+    longint earlier;
+    longint assert_edge;
+    logic [63:0] value;
+
+    build_pool(2, 2, 6);
+    l2_random(1);
+    rev2_clear_counters();
+
+    note("hresetn in mid-traffic");
+    earlier = rev2_stalls();
+    fork
+      rev2_stall_traffic(3000);
+      begin
+        cycles(1200);
+        @(posedge hclk);
+        #0.1;
+        hresetn = 0;
+        repeat (12) @(posedge hclk);
+        #0.1;
+        hresetn = 1;
+        low = rev2_stalls();
+        u_ahb.batch.delete();
+        u_ahb.add(0, REG_STORE_STALLS);
+        u_ahb.run(1);
+        high = rev2_stalls();
+        data = u_ahb.batch[0].rdata;
+        note($sformatf("first cycle after hresetn: STORE_STALLS %0d (ERROR %0d), bench %0d to %0d", data,
+                       u_ahb.batch[0].error, low, high));
+        check(!u_ahb.batch[0].error && longint'(data) + 4 >= low && longint'(data) <= high,
+                     "STORE_STALLS read in the first cycle after hresetn");
+        for (int k = 0; k < 5; k++) rev2_read_stalls_during("after hresetn");
+      end
+    join
+    settle();
+    rev2_expect_stalls("after hresetn");
+    check(rev2_stalls() > earlier, "no store stall in the traffic around hresetn");
+
+    note("trst_n in mid-traffic");
+    earlier = rev2_stalls();
+    fork
+      rev2_stall_traffic(3000);
+      begin
+        cycles(1200);
+        #3.0;
+        trst_n = 0;
+        #100.0;
+        trst_n = 1;
+        rev2_first_cycle_read(data, error_response, low, high);
+        note($sformatf("first cycle after trst_n: STORE_STALLS %0d (ERROR %0d), bench %0d to %0d", data,
+                       error_response, low, high));
+        check(!error_response && longint'(data) + 4 >= low && longint'(data) <= high,
+                     "STORE_STALLS read in the first cycle after trst_n");
+        u_tap.steps(1'b0, 2);
+        u_tap.shift_dr(32, 0, value);
+        check(value[31:0] === IDCODE_VALUE, $sformatf("after trst_n the data register gave %h, not IDCODE", value[31:0]));
+        for (int k = 0; k < 5; k++) rev2_read_stalls_during("after trst_n");
+      end
+    join
+    settle();
+    rev2_expect_stalls("after trst_n");
+    check(rev2_stalls() > earlier, "no store stall in the traffic around trst_n");
+
+    note("rst_n in mid-traffic");
+    fork
+      rev2_stall_traffic(1500);
+      begin
+        cycles(1000);
+        assert_core_reset(assert_edge);
+      end
+    join
+    rev2_stall_base = u_core.count_store_stalls;
+    ahb_expect_error(REG_STORE_STALLS, 0);
+    u_core.discard_requests();
+    u_core.push_store(u_core.pool_address(), random64(), 8'hFF);
+    cycles(20);
+    release_core_reset();
+    rev2_first_cycle_read(data, error_response, low, high);
+    note($sformatf("first cycle after rst_n: %s", error_response ? "ERROR" : $sformatf("OKAY with %0d", data)));
+    check(error_response, "STORE_STALLS read in the first cycle after rst_n got OKAY while the core domain sweeps");
+    while (l2_link_up !== 1'b1) @(posedge clk);
+    rev2_link_rise_reads("the link rise after rst_n");
+    check_link_rise();
+    rev2_stall_traffic(1500);
+    settle();
+    rev2_expect_stalls("after rst_n");
+
+    note("the link reset of the sweep after MBIST, with accesses waiting at the ports");
+    random_close();
+    core_reset_pulse();
+    rev2_stall_base = u_core.count_store_stalls;
+    mbist_start(0, 47);
+    while (core_st_ready !== 1'b0) @(posedge clk);
+    for (int k = 0; k < 8; k++) u_core.push_store(u_core.pool_address(), random64(), 8'hFF);
+    void'(u_core.push_load(0, u_core.pool_address()));
+    void'(u_core.push_load(1, u_core.pool_address()));
+    while (l2_link_up !== 1'b0) @(posedge clk);
+    note("link down for the sweep after the run");
+    ahb_expect_error(REG_STORE_STALLS, 0);
+    while (l2_link_up !== 1'b1) @(posedge clk);
+    fork
+      rev2_link_rise_reads("the link rise after MBIST");
+      rev2_stall_traffic(1500);
+    join
+    settle();
+    rev2_expect_stalls("after the sweep after MBIST");
+    random_close();
+  endtask
+
+  // Read from the first hclk cycle after the link rises until OKAY. ERROR is right only while STATUS
+  // still shows the link down through its synchronizer, which takes two hclk edges.
+  task automatic rev2_link_rise_reads(string where);
+    logic [31:0] data;
+    bit error_response;
+    longint low;
+    longint high;
+    int reads;
+    reads = 0;
+    do begin
+      rev2_first_cycle_read(data, error_response, low, high);
+      reads++;
+      note($sformatf("read %0d after %s: %s", reads, where, error_response ? "ERROR" : $sformatf("OKAY with %0d, bench %0d to %0d", data, low, high)));
+    end while (error_response && reads < 4);
+    check(!error_response, $sformatf("STORE_STALLS still ERROR %0d reads after %s", reads, where));
+    check(longint'(data) + 4 >= low && longint'(data) <= high,
+                 $sformatf("STORE_STALLS read %0d after %s, bench counted %0d to %0d", data, where, low, high));
+  endtask
+
+  // Identification of the revision and the new register in the map
+  task automatic rev2_test_revision();
+    logic [63:0] value;
+    logic [63:0] pattern;
+    logic [3:0] captured;
+    bit error_response;
+
+    note("ID over AHB-Lite and IDCODE through the TAP");
+    ahb_expect(REG_ID, ID_VALUE);
+    u_tap.shift_dr(32, 0, value);
+    check(value[31:0] === IDCODE_VALUE, $sformatf("data register after reset gave %h, not IDCODE %h", value[31:0], IDCODE_VALUE));
+    u_tap.shift_ir(IR_IDCODE, captured);
+    pattern = random64();
+    u_tap.shift_dr(40, pattern, value);
+    check(value[31:0] === IDCODE_VALUE && value[39:32] === pattern[7:0], $sformatf("IDCODE shift gave %h", value[39:0]));
+    note($sformatf("ID %h, IDCODE %h, version %0d", ID_VALUE, value[31:0], value[31:28]));
+
+    note("STORE_STALLS is in the map, read only, words only");
+    rev2_clear_counters();
+    rev2_expect_stalls("idle");
+    rev2_merge_pressure(2, 160);
+    rev2_expect_stalls("after stalls");
+    check(rev2_stalls() > 0, "no store stall seen");
+    u_ahb.write(REG_STORE_STALLS, 32'h0, error_response);
+    check(!error_response, "write to STORE_STALLS got ERROR");
+    u_ahb.write(REG_STORE_STALLS, 32'hFFFF_FFFF, error_response);
+    check(!error_response, "write to STORE_STALLS got ERROR");
+    rev2_expect_stalls("after writes to it");
+    ahb_expect_error(REG_STORE_STALLS, 0, 3'd0);
+    ahb_expect_error(REG_STORE_STALLS, 0, 3'd1);
+    ahb_expect_error(12'h031, 0);
+    ahb_expect_error(12'h034, 0);
+    ahb_expect_error(12'h038, 0);
+    ahb_expect_error(12'h03C, 1);
+
+    note("pipelined transfers around it");
+    u_ahb.batch.delete();
+    u_ahb.add(0, REG_ID);
+    u_ahb.add(0, REG_STORE_STALLS);
+    u_ahb.add(0, 12'h034);
+    u_ahb.add(0, REG_STORE_STALLS);
+    u_ahb.add(0, REG_ID);
+    u_ahb.run();
+    check(!u_ahb.batch[0].error && u_ahb.batch[0].rdata === ID_VALUE, "pipelined ID read");
+    check(!u_ahb.batch[1].error && u_ahb.batch[1].rdata === 32'(rev2_stalls()), "pipelined STORE_STALLS read");
+    check(u_ahb.batch[2].error, "pipelined read of 0x034 got OKAY");
+    check(!u_ahb.batch[3].error && u_ahb.batch[3].rdata === 32'(rev2_stalls()), "STORE_STALLS read after an ERROR");
+    check(!u_ahb.batch[4].error && u_ahb.batch[4].rdata === ID_VALUE, "ID read after STORE_STALLS");
+    final_flush();
+  endtask
+
+  // Run every case of revision 2, then the register test, each but the first from a core reset, which empties
+  // the banks and clears the counters as power-up does, and a TAP reset, which selects IDCODE
+  task automatic rev2_run_all();
+    string names[7] = '{"store_stalls_merge", "store_stalls_credit", "store_stalls_clear", "store_stalls_closure",
+                        "store_stalls_resets", "revision", "registers"};
+    foreach (names[index]) begin
+      longint stamp;
+      if (index > 0) begin
+        settle();
+        assert_core_reset(stamp);
+        cycles(20);
+        release_core_reset();
+        check_link_rise();
+        u_tap.reset_by_tms();
+      end
+      note($sformatf("registers run: %s", names[index]));
+      if (names[index] == "registers") begin
+        test_registers();
+      end else begin
+        rev2_run(names[index]);
+      end
+    end
+  endtask
+
+  task automatic rev2_run(string name);
+    case (name)
+      "store_stalls_merge": rev2_test_merge();
+      "store_stalls_credit": rev2_test_credit();
+      "store_stalls_clear": rev2_test_clear();
+      "store_stalls_closure": rev2_test_closure();
+      "store_stalls_resets": rev2_test_resets();
+      "revision": rev2_test_revision();
+      default: error($sformatf("unknown revision 2 test %s", name));
+    endcase
+  endtask
+
 endmodule
diff -ruN a/tb/l1d_tb_core.sv b/tb/l1d_tb_core.sv
--- a/tb/l1d_tb_core.sv
+++ b/tb/l1d_tb_core.sv
@@ -94,6 +94,8 @@
   longint count_misses = 0;
   longint count_replays = 0;
   longint count_stores = 0;
+  longint count_store_stalls = 0;
+  longint count_store_closed = 0;
   longint last_store_edge = -100;
   longint last_writing_store_edge = -100;
   int max_hit_latency = 0;
@@ -455,6 +457,12 @@
     else reset_edges++;
     if (rst_n) powered = 1;
 
+    // Count a waiting store as a stall unless the load ports are closed too, as in a sweep or MBIST
+    if (rst_n === 1'b1 && st_valid === 1'b1 && st_ready === 1'b0) begin
+      if (ld0_ready === 1'b1) count_store_stalls++;
+      else count_store_closed++;
+    end
+
     // Check quiet ports in reset
     if (reset_edges >= 2 && powered) begin
       if (ready[0] !== 1'b0 || ready[1] !== 1'b0 || st_ready !== 1'b0) error("a core port is ready during core reset");
