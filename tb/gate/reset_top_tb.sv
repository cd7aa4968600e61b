// Top reset testbench from an unknown state

`timescale 1ns/1ps

module reset_top_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 24;
  localparam integer RUN_CYCLES = 400;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg trst_n = 1'b0;

  wire         tdo;
  wire [35:0]  scan_out;
  wire         core_ld0_ready;
  wire         core_ld0_resp_valid;
  wire [1:0]   core_ld0_resp_status;
  wire [63:0]  core_ld0_resp_data;
  wire [7:0]   core_ld0_resp_id;
  wire         core_ld1_ready;
  wire         core_ld1_resp_valid;
  wire [1:0]   core_ld1_resp_status;
  wire [63:0]  core_ld1_resp_data;
  wire [7:0]   core_ld1_resp_id;
  wire         core_ld_wake_valid;
  wire [7:0]   core_ld_wake_id;
  wire         core_st_ready;
  wire         core_st_drained;
  wire         l2_req_valid;
  wire         l2_req_kind;
  wire [39:0]  l2_req_addr;
  wire [7:0]   l2_req_id;
  wire         l2_prb_credit;
  wire         l2_fill_credit;
  wire         l2_wb_valid;
  wire [1:0]   l2_wb_kind;
  wire [39:0]  l2_wb_addr;
  wire [7:0]   l2_wb_id;
  wire         l2_wb_last;
  wire [255:0] l2_wb_data;
  wire         l2_link_up;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  // Run the three clocks with unrelated phases
  initial #0.3 forever #(CLK_PERIOD / 2) clk = ~clk;
  initial #0.7 forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  initial #3.0 forever #(TCK_PERIOD / 2) tck = ~tck;

  // Hold every other input idle, in functional mode
  l1d_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (1'b1),
    .tdi                 (1'b0),
    .tdo                 (tdo),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (36'd0),
    .scan_out            (scan_out),
    .core_ld0_valid      (1'b0),
    .core_ld0_addr       (46'd0),
    .core_ld0_ready      (core_ld0_ready),
    .core_ld0_resp_valid (core_ld0_resp_valid),
    .core_ld0_resp_status(core_ld0_resp_status),
    .core_ld0_resp_data  (core_ld0_resp_data),
    .core_ld0_resp_id    (core_ld0_resp_id),
    .core_ld1_valid      (1'b0),
    .core_ld1_addr       (46'd0),
    .core_ld1_ready      (core_ld1_ready),
    .core_ld1_resp_valid (core_ld1_resp_valid),
    .core_ld1_resp_status(core_ld1_resp_status),
    .core_ld1_resp_data  (core_ld1_resp_data),
    .core_ld1_resp_id    (core_ld1_resp_id),
    .core_ld_wake_valid  (core_ld_wake_valid),
    .core_ld_wake_id     (core_ld_wake_id),
    .core_st_valid       (1'b0),
    .core_st_addr        (46'd0),
    .core_st_data        (64'd0),
    .core_st_mask        (8'd0),
    .core_st_ready       (core_st_ready),
    .core_st_drained     (core_st_drained),
    .l2_req_valid        (l2_req_valid),
    .l2_req_kind         (l2_req_kind),
    .l2_req_addr         (l2_req_addr),
    .l2_req_id           (l2_req_id),
    .l2_req_credit       (1'b0),
    .l2_prb_valid        (1'b0),
    .l2_prb_kind         (1'b0),
    .l2_prb_addr         (40'd0),
    .l2_prb_credit       (l2_prb_credit),
    .l2_fill_valid       (1'b0),
    .l2_fill_id          (8'd0),
    .l2_fill_grant       (2'd0),
    .l2_fill_last        (1'b0),
    .l2_fill_data        (256'd0),
    .l2_fill_credit      (l2_fill_credit),
    .l2_wb_valid         (l2_wb_valid),
    .l2_wb_kind          (l2_wb_kind),
    .l2_wb_addr          (l2_wb_addr),
    .l2_wb_id            (l2_wb_id),
    .l2_wb_last          (l2_wb_last),
    .l2_wb_data          (l2_wb_data),
    .l2_wb_credit        (1'b0),
    .l2_link_up          (l2_link_up),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'd0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata)
  );

  integer errors = 0;
  integer unknown_count [string];
  real    first_unknown [string];
  integer core_edges = 0;

  // Count an unknown or floating bit on a checked output, and note when it was first seen
  task automatic known(input string name, input [255:0] value);
    if (^value === 1'bx) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        $display("reset: %s is unknown at %0.3f ns (%0h)", name, $realtime, value);
      end
      unknown_count[name] = unknown_count[name] + 1;
    end
  endtask

  // Check a value that the interface gives
  task automatic expect_value(input string name, input [255:0] value, input [255:0] wanted);
    if (value !== wanted) begin
      errors = errors + 1;
      $display("reset: %s is %0h at %0.3f ns, the interface gives %0h", name, value, $realtime, wanted);
    end
  endtask

  task automatic show(input string name, input [255:0] value, input string rule);
    $display("reset:   %s = %0h (%s)", name, value, rule);
  endtask

  // Print every output with its value, the control outputs first
  task automatic show_outputs(input string when);
    $display("reset: outputs %s", when);
    show("core_ld0_ready", core_ld0_ready, "control");
    show("core_ld0_resp_valid", core_ld0_resp_valid, "control");
    show("core_ld0_resp_status", core_ld0_resp_status, "zero without resp_valid");
    show("core_ld0_resp_data", core_ld0_resp_data, "zero without resp_valid");
    show("core_ld0_resp_id", core_ld0_resp_id, "zero without resp_valid");
    show("core_ld1_ready", core_ld1_ready, "control");
    show("core_ld1_resp_valid", core_ld1_resp_valid, "control");
    show("core_ld1_resp_status", core_ld1_resp_status, "zero without resp_valid");
    show("core_ld1_resp_data", core_ld1_resp_data, "zero without resp_valid");
    show("core_ld1_resp_id", core_ld1_resp_id, "zero without resp_valid");
    show("core_ld_wake_valid", core_ld_wake_valid, "control");
    show("core_st_ready", core_st_ready, "control");
    show("core_st_drained", core_st_drained, "control");
    show("l2_req_valid", l2_req_valid, "control");
    show("l2_prb_credit", l2_prb_credit, "control");
    show("l2_fill_credit", l2_fill_credit, "control");
    show("l2_wb_valid", l2_wb_valid, "control");
    show("l2_link_up", l2_link_up, "control");
    show("ahb_hreadyout", ahb_hreadyout, "control");
    show("ahb_hresp", ahb_hresp, "control");
    show("tdo", tdo, "control");
    show("core_ld_wake_id", core_ld_wake_id, "data, may be unknown");
    show("l2_req_kind", l2_req_kind, "data, may be unknown");
    show("l2_req_addr", l2_req_addr, "data, may be unknown");
    show("l2_req_id", l2_req_id, "data, may be unknown");
    show("l2_wb_kind", l2_wb_kind, "data, may be unknown");
    show("l2_wb_addr", l2_wb_addr, "data, may be unknown");
    show("l2_wb_id", l2_wb_id, "data, may be unknown");
    show("l2_wb_last", l2_wb_last, "data, may be unknown");
    show("l2_wb_data", l2_wb_data, "data, may be unknown");
    show("ahb_hrdata", ahb_hrdata, "data, may be unknown");
    show("scan_out", scan_out, "data, may be unknown");
  endtask

  // Check the core-domain outputs in the middle of every clk cycle once reset has acted. The link, the readies
  // and drained fall at the first clk edge of reset, and the rest is quiet from the second.
  always @(posedge clk)
    core_edges = core_edges + 1;

  always @(negedge clk) begin
    if (core_edges >= 1) begin
      known("core_ld0_ready", core_ld0_ready);
      known("core_ld1_ready", core_ld1_ready);
      known("core_st_ready", core_st_ready);
      known("core_st_drained", core_st_drained);
      known("l2_link_up", l2_link_up);
    end
    if (core_edges >= 2) begin
      known("core_ld0_resp_valid", core_ld0_resp_valid);
      known("core_ld0_resp_status", core_ld0_resp_status);
      known("core_ld0_resp_data", core_ld0_resp_data);
      known("core_ld0_resp_id", core_ld0_resp_id);
      known("core_ld1_resp_valid", core_ld1_resp_valid);
      known("core_ld1_resp_status", core_ld1_resp_status);
      known("core_ld1_resp_data", core_ld1_resp_data);
      known("core_ld1_resp_id", core_ld1_resp_id);
      known("core_ld_wake_valid", core_ld_wake_valid);
      known("l2_req_valid", l2_req_valid);
      known("l2_prb_credit", l2_prb_credit);
      known("l2_fill_credit", l2_fill_credit);
      known("l2_wb_valid", l2_wb_valid);
      if (core_ld0_resp_valid === 1'b0)
        expect_value("core_ld0_resp_status/data/id", {core_ld0_resp_status, core_ld0_resp_data, core_ld0_resp_id}, 0);
      if (core_ld1_resp_valid === 1'b0)
        expect_value("core_ld1_resp_status/data/id", {core_ld1_resp_status, core_ld1_resp_data, core_ld1_resp_id}, 0);
    end
  end

  // The AHB-Lite outputs are held by hresetn itself, and tdo by trst_n
  always @(negedge hclk) begin
    known("ahb_hreadyout", ahb_hreadyout);
    known("ahb_hresp", ahb_hresp);
  end

  always @(posedge tck)
    known("tdo", tdo);

  integer cycle;
  integer link_cycle;
  integer probe_credits;
  integer fill_credits;

  initial begin
    // Assert all three resets from time zero with the clocks running
    $display("reset: all three resets asserted, state unknown, checking outputs from the first clk edge");
    repeat (RESET_CYCLES) @(posedge clk);

    // Check the values that the interface gives in reset
    @(negedge clk);
    expect_value("core_ld0_ready", core_ld0_ready, 0);
    expect_value("core_ld1_ready", core_ld1_ready, 0);
    expect_value("core_st_ready", core_st_ready, 0);
    expect_value("core_st_drained", core_st_drained, 0);
    expect_value("core_ld0_resp_valid", core_ld0_resp_valid, 0);
    expect_value("core_ld1_resp_valid", core_ld1_resp_valid, 0);
    expect_value("core_ld_wake_valid", core_ld_wake_valid, 0);
    expect_value("l2_req_valid", l2_req_valid, 0);
    expect_value("l2_wb_valid", l2_wb_valid, 0);
    expect_value("l2_prb_credit", l2_prb_credit, 0);
    expect_value("l2_fill_credit", l2_fill_credit, 0);
    expect_value("l2_link_up", l2_link_up, 0);
    expect_value("ahb_hreadyout", ahb_hreadyout, 1);
    expect_value("ahb_hresp", ahb_hresp, 0);
    expect_value("tdo", tdo, 0);
    show_outputs("in reset");

    // Release the TAP reset between tck edges, the fabric reset just after an hclk edge and the core reset
    // inside a clk cycle
    @(negedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD * 0.4) rst_n = 1'b1;
    $display("reset: released at %0.3f ns", $realtime);

    // Wait for the link, then count the initial credits
    link_cycle = -1;
    probe_credits = 0;
    fill_credits = 0;
    for (cycle = 1; cycle <= RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (link_cycle < 0 && l2_link_up === 1'b1) begin
        link_cycle = cycle;
        $display("reset: l2_link_up rose %0d cycles after release", cycle);
      end
      if (link_cycle > 0) begin
        probe_credits = probe_credits + (l2_prb_credit === 1'b1);
        fill_credits = fill_credits + (l2_fill_credit === 1'b1);
      end
      if (cycle % 100 == 0)
        $display("reset: %0d cycles after release", cycle);
    end
    if (link_cycle < 0) begin
      errors = errors + 1;
      $display("reset: l2_link_up did not rise within %0d cycles of release", RUN_CYCLES);
    end else if (link_cycle < 256 || link_cycle > 280) begin
      errors = errors + 1;
      $display("reset: l2_link_up rose %0d cycles after release, the interface gives a sweep of 256", link_cycle);
    end
    expect_value("initial probe credits", probe_credits, 4);
    expect_value("initial fill credits", fill_credits, 8);
    expect_value("core_ld0_ready", core_ld0_ready, 1);
    expect_value("core_ld1_ready", core_ld1_ready, 1);
    expect_value("core_st_ready", core_st_ready, 1);
    expect_value("core_st_drained", core_st_drained, 1);
    expect_value("l2_link_up", l2_link_up, 1);
    show_outputs("at the end");

    // Report the checked outputs that were ever unknown
    foreach (unknown_count[name]) begin
      errors = errors + 1;
      $display("reset: %s unknown in %0d samples, first at %0.3f ns", name, unknown_count[name], first_unknown[name]);
    end
    if (errors)
      $error("reset: FAIL, %0d errors", errors);
    else
      $display("reset: PASS, no control output unknown after reset acted, %0d clk cycles checked",
               RESET_CYCLES + RUN_CYCLES);
    $finish;
  end

endmodule
