diff -ruN a/tb/gate/mbist_top_tb.sv b/tb/gate/mbist_top_tb.sv
--- a/tb/gate/mbist_top_tb.sv
+++ b/tb/gate/mbist_top_tb.sv
@@ -17,7 +17,7 @@
   localparam [3:0] IR_IDCODE = 4'b0001;
   localparam [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam [3:0] IR_MBIST_STAT = 4'b1001;
-  localparam [31:0] IDCODE = 32'h11D1C001;
+  localparam [31:0] IDCODE = 32'h21D1C001;
 
   reg clk = 1'b0;
   reg hclk = 1'b0;
diff -ruN a/tb/gate/store_stalls_top_tb.sv b/tb/gate/store_stalls_top_tb.sv
--- a/tb/gate/store_stalls_top_tb.sv
+++ b/tb/gate/store_stalls_top_tb.sv
@@ -0,0 +1,351 @@
+// Top STORE_STALLS testbench
+
+`timescale 1ns/1ps
+
+module store_stalls_top_tb;
+
+  localparam real CLK_PERIOD = 1.176;
+  localparam real HCLK_PERIOD = 2.5;
+  localparam real TCK_PERIOD = 20.0;
+  localparam real DRIVE_DELAY = 0.1;
+  localparam integer RESET_CYCLES = 24;
+  localparam integer LINK_CYCLES = 400;
+  localparam integer STORE_CYCLES = 400;
+  localparam integer SETTLE_CYCLES = 16;
+  localparam integer AHB_WAIT_LIMIT = 40;
+
+  // Credits that the L2 returns on each of its channels when the link rises
+  localparam integer L2_CREDITS = 4;
+
+  // Stores go to one set of one bank with a new tag each, so the second store finds the set's miss record
+  // taken by the first, waits at the head of the bank's store queue and backs the port up behind it
+  localparam [2:0] STORE_BANK = 3'd5;
+  localparam [4:0] STORE_SET = 5'd9;
+
+  localparam [11:0] ADDRESS_ID = 12'h000;
+  localparam [11:0] ADDRESS_STORE_STALLS = 12'h030;
+  localparam [31:0] ID_VALUE = 32'h4C314402;
+
+  localparam [1:0] HTRANS_IDLE = 2'b00;
+  localparam [1:0] HTRANS_NONSEQ = 2'b10;
+
+  reg clk = 1'b0;
+  reg hclk = 1'b0;
+  reg tck = 1'b0;
+  reg rst_n = 1'b0;
+  reg hresetn = 1'b0;
+  reg trst_n = 1'b0;
+
+  reg         core_st_valid = 1'b0;
+  reg  [45:0] core_st_addr = 46'd0;
+  reg  [63:0] core_st_data = 64'd0;
+  reg  [7:0]  core_st_mask = 8'd0;
+  reg         l2_req_credit = 1'b0;
+  reg         l2_wb_credit = 1'b0;
+  reg         ahb_hsel = 1'b0;
+  reg  [11:0] ahb_haddr = 12'd0;
+  reg  [1:0]  ahb_htrans = HTRANS_IDLE;
+
+  wire         tdo;
+  wire [35:0]  scan_out;
+  wire         core_ld0_ready;
+  wire         core_ld0_resp_valid;
+  wire [1:0]   core_ld0_resp_status;
+  wire [63:0]  core_ld0_resp_data;
+  wire [7:0]   core_ld0_resp_id;
+  wire         core_ld1_ready;
+  wire         core_ld1_resp_valid;
+  wire [1:0]   core_ld1_resp_status;
+  wire [63:0]  core_ld1_resp_data;
+  wire [7:0]   core_ld1_resp_id;
+  wire         core_ld_wake_valid;
+  wire [7:0]   core_ld_wake_id;
+  wire         core_st_ready;
+  wire         core_st_drained;
+  wire         l2_req_valid;
+  wire         l2_req_kind;
+  wire [39:0]  l2_req_addr;
+  wire [7:0]   l2_req_id;
+  wire         l2_prb_credit;
+  wire         l2_fill_credit;
+  wire         l2_wb_valid;
+  wire [1:0]   l2_wb_kind;
+  wire [39:0]  l2_wb_addr;
+  wire [7:0]   l2_wb_id;
+  wire         l2_wb_last;
+  wire [255:0] l2_wb_data;
+  wire         l2_link_up;
+  wire         ahb_hreadyout;
+  wire         ahb_hresp;
+  wire [31:0]  ahb_hrdata;
+
+  // Run the three clocks with unrelated phases
+  initial #0.3 forever #(CLK_PERIOD / 2) clk = ~clk;
+  initial #0.7 forever #(HCLK_PERIOD / 2) hclk = ~hclk;
+  initial #3.0 forever #(TCK_PERIOD / 2) tck = ~tck;
+
+  // Drive the store port, the L2 credits and AHB-Lite reads, and hold the rest idle in functional mode.
+  // The slave is alone on the bus, so its ready is the bus ready.
+  l1d_top dut (
+    .clk                 (clk),
+    .rst_n               (rst_n),
+    .hclk                (hclk),
+    .hresetn             (hresetn),
+    .tck                 (tck),
+    .trst_n              (trst_n),
+    .tms                 (1'b1),
+    .tdi                 (1'b0),
+    .tdo                 (tdo),
+    .test_mode           (1'b0),
+    .scan_en             (1'b0),
+    .scan_in             (36'd0),
+    .scan_out            (scan_out),
+    .core_ld0_valid      (1'b0),
+    .core_ld0_addr       (46'd0),
+    .core_ld0_ready      (core_ld0_ready),
+    .core_ld0_resp_valid (core_ld0_resp_valid),
+    .core_ld0_resp_status(core_ld0_resp_status),
+    .core_ld0_resp_data  (core_ld0_resp_data),
+    .core_ld0_resp_id    (core_ld0_resp_id),
+    .core_ld1_valid      (1'b0),
+    .core_ld1_addr       (46'd0),
+    .core_ld1_ready      (core_ld1_ready),
+    .core_ld1_resp_valid (core_ld1_resp_valid),
+    .core_ld1_resp_status(core_ld1_resp_status),
+    .core_ld1_resp_data  (core_ld1_resp_data),
+    .core_ld1_resp_id    (core_ld1_resp_id),
+    .core_ld_wake_valid  (core_ld_wake_valid),
+    .core_ld_wake_id     (core_ld_wake_id),
+    .core_st_valid       (core_st_valid),
+    .core_st_addr        (core_st_addr),
+    .core_st_data        (core_st_data),
+    .core_st_mask        (core_st_mask),
+    .core_st_ready       (core_st_ready),
+    .core_st_drained     (core_st_drained),
+    .l2_req_valid        (l2_req_valid),
+    .l2_req_kind         (l2_req_kind),
+    .l2_req_addr         (l2_req_addr),
+    .l2_req_id           (l2_req_id),
+    .l2_req_credit       (l2_req_credit),
+    .l2_prb_valid        (1'b0),
+    .l2_prb_kind         (1'b0),
+    .l2_prb_addr         (40'd0),
+    .l2_prb_credit       (l2_prb_credit),
+    .l2_fill_valid       (1'b0),
+    .l2_fill_id          (8'd0),
+    .l2_fill_grant       (2'd0),
+    .l2_fill_last        (1'b0),
+    .l2_fill_data        (256'd0),
+    .l2_fill_credit      (l2_fill_credit),
+    .l2_wb_valid         (l2_wb_valid),
+    .l2_wb_kind          (l2_wb_kind),
+    .l2_wb_addr          (l2_wb_addr),
+    .l2_wb_id            (l2_wb_id),
+    .l2_wb_last          (l2_wb_last),
+    .l2_wb_data          (l2_wb_data),
+    .l2_wb_credit        (l2_wb_credit),
+    .l2_link_up          (l2_link_up),
+    .ahb_hsel            (ahb_hsel),
+    .ahb_haddr           (ahb_haddr),
+    .ahb_htrans          (ahb_htrans),
+    .ahb_hwrite          (1'b0),
+    .ahb_hsize           (3'd2),
+    .ahb_hwdata          (32'd0),
+    .ahb_hready          (ahb_hreadyout),
+    .ahb_hreadyout       (ahb_hreadyout),
+    .ahb_hresp           (ahb_hresp),
+    .ahb_hrdata          (ahb_hrdata)
+  );
+
+  integer errors = 0;
+
+  task automatic fail_check(input string message);
+    errors = errors + 1;
+    $display("stalls: FAIL, %s", message);
+  endtask
+
+  // Count clk cycles
+  integer cycle = 0;
+
+  always @(posedge clk)
+    cycle = cycle + 1;
+
+  // List the requests that reach the L2
+  integer requests = 0;
+
+  always @(negedge clk)
+    if (l2_req_valid === 1'b1) begin
+      requests = requests + 1;
+      $display("stalls: %s for line %h, id %h, at cycle %0d", l2_req_kind ? "GetM" : "GetS", l2_req_addr, l2_req_id,
+               cycle);
+    end
+
+  // Stop a run that hangs
+  initial begin
+    #20000;
+    $display("stalls: FAIL, time-out at %0.3f ns", $realtime);
+    $error("stalls: FAIL, time-out");
+    $finish;
+  end
+
+  // Read one register over AHB-Lite on an idle bus. The slave's outputs change 10 ps after the edge, so they
+  // are sampled at the edge itself.
+  task automatic ahb_read(input [11:0] address, output [31:0] data, output bit error_response,
+                          output integer waits);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    ahb_hsel = 1'b1;
+    ahb_haddr = address;
+    ahb_htrans = HTRANS_NONSEQ;
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    ahb_hsel = 1'b0;
+    ahb_haddr = 12'd0;
+    ahb_htrans = HTRANS_IDLE;
+    waits = 0;
+    @(posedge hclk);
+    while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
+      waits = waits + 1;
+      @(posedge hclk);
+    end
+    data = ahb_hrdata;
+    error_response = (ahb_hresp !== 1'b0);
+  endtask
+
+  // Read STORE_STALLS and compare it with the cycles counted here
+  task automatic check_store_stalls(input string when, input integer expected);
+    logic [31:0] value;
+    bit          error_response;
+    integer      waits;
+    ahb_read(ADDRESS_STORE_STALLS, value, error_response, waits);
+    if (waits >= AHB_WAIT_LIMIT)
+      fail_check($sformatf("STORE_STALLS read %s held for %0d wait states", when, waits));
+    else if (error_response)
+      fail_check($sformatf("STORE_STALLS read %s answered ERROR", when));
+    else if (value !== expected)
+      fail_check($sformatf("STORE_STALLS read %s gives %0d, %0d stall cycles were counted", when, value, expected));
+    else
+      $display("stalls: STORE_STALLS read %s gives %0d after %0d wait states, as counted", when, value, waits);
+  endtask
+
+  integer      release_cycle;
+  integer      link_cycle;
+  integer      store_start;
+  integer      first_stall;
+  integer      stall_cycles;
+  integer      accepted;
+  integer      closed_cycles;
+  integer      step;
+  logic [31:0] tag;
+  logic [31:0] value;
+  bit          error_response;
+  integer      waits;
+
+  initial begin
+    // Release the TAP reset between tck edges, the fabric reset after an hclk edge and the core reset inside a
+    // clk cycle
+    $display("stalls: all three resets asserted");
+    repeat (RESET_CYCLES) @(posedge clk);
+    @(negedge tck);
+    #(TCK_PERIOD / 4) trst_n = 1'b1;
+    @(posedge hclk);
+    #(DRIVE_DELAY) hresetn = 1'b1;
+    @(posedge clk);
+    #(CLK_PERIOD * 0.4) rst_n = 1'b1;
+    release_cycle = cycle;
+    $display("stalls: resets released at %0.3f ns", $realtime);
+
+    // Wait for the sweep after reset
+    while (l2_link_up !== 1'b1 && cycle - release_cycle < LINK_CYCLES)
+      @(negedge clk);
+    if (l2_link_up !== 1'b1) begin
+      fail_check($sformatf("l2_link_up did not rise within %0d cycles of release", LINK_CYCLES));
+      $error("stalls: FAIL, %0d errors", errors);
+      $finish;
+    end
+    link_cycle = cycle;
+    $display("stalls: l2_link_up rose %0d cycles after release", link_cycle - release_cycle);
+
+    // Return the L2's initial request and writeback credits, one a cycle from the cycle after the rise
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    l2_req_credit = 1'b1;
+    l2_wb_credit = 1'b1;
+    repeat (L2_CREDITS) @(posedge clk);
+    #(DRIVE_DELAY);
+    l2_req_credit = 1'b0;
+    l2_wb_credit = 1'b0;
+    $display("stalls: %0d request and %0d writeback credits returned, no fill will come", L2_CREDITS, L2_CREDITS);
+
+    // Check that nothing is counted before the first store
+    check_store_stalls("before the stores", 0);
+
+    // Offer a store in every cycle, each to a new line of one set of one bank, and count the cycles in which
+    // the port holds it back. A store that is not taken stays on the port.
+    $display("stalls: stores to bank %0d set %0d for %0d cycles", STORE_BANK, STORE_SET, STORE_CYCLES);
+    stall_cycles = 0;
+    accepted = 0;
+    closed_cycles = 0;
+    first_stall = -1;
+    tag = 32'd1;
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    store_start = cycle;
+    for (step = 0; step < STORE_CYCLES; step = step + 1) begin
+      core_st_valid = 1'b1;
+      core_st_addr = {tag, STORE_SET, STORE_BANK, tag[2:0], 3'd0};
+      core_st_data = {tag, ~tag};
+      core_st_mask = 8'hFF;
+
+      // Sample the handshake in the middle of the cycle, as the next edge will see it
+      @(negedge clk);
+      if (core_st_ready === 1'b1) begin
+        accepted = accepted + 1;
+        tag = tag + 32'd1;
+      end else begin
+        stall_cycles = stall_cycles + 1;
+        if (first_stall < 0) begin
+          first_stall = cycle - store_start;
+          $display("stalls: core_st_ready fell %0d cycles after the first store, %0d stores taken", first_stall,
+                   accepted);
+        end
+      end
+      if (core_st_ready !== 1'b0 && core_st_ready !== 1'b1)
+        fail_check($sformatf("core_st_ready is unknown at cycle %0d", cycle));
+      if (l2_link_up !== 1'b1 || core_ld0_ready !== 1'b1)
+        closed_cycles = closed_cycles + 1;
+      if ((step + 1) % 100 == 0)
+        $display("stalls: %0d cycles of stores, %0d taken, %0d held back", step + 1, accepted, stall_cycles);
+      @(posedge clk);
+      #(DRIVE_DELAY);
+    end
+
+    // Drop the store, then give the event its two registers and the adder
+    core_st_valid = 1'b0;
+    core_st_mask = 8'd0;
+    $display("stalls: counted %0d cycles with core_st_valid high and core_st_ready low, %0d stores taken",
+             stall_cycles, accepted);
+    if (closed_cycles != 0)
+      fail_check($sformatf("the port was closed for a sweep or MBIST in %0d of the counted cycles", closed_cycles));
+    if (stall_cycles == 0)
+      fail_check("core_st_ready never fell, so the stores were not held back");
+    repeat (SETTLE_CYCLES) @(posedge clk);
+
+    // Read the counter and the ID
+    check_store_stalls("after the stores", stall_cycles);
+    ahb_read(ADDRESS_ID, value, error_response, waits);
+    if (error_response || value !== ID_VALUE)
+      fail_check($sformatf("ID read %h%s, the interface gives %h", value, error_response ? " with ERROR" : "",
+                           ID_VALUE));
+    else
+      $display("stalls: ID %h", value);
+    $display("stalls: %0d request%s sent to the L2", requests, requests == 1 ? "" : "s");
+
+    if (errors)
+      $error("stalls: FAIL, %0d errors", errors);
+    else
+      $display("stalls: PASS, STORE_STALLS matches the %0d stall cycles counted", stall_cycles);
+    $finish;
+  end
+
+endmodule
