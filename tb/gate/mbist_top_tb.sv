// Top MBIST testbench through the TAP

`timescale 1ns/1ps

module mbist_top_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 24;
  localparam integer LINK_CYCLES = 400;
  localparam integer SWEEP_CYCLES = 256;

  // A run on all macros takes about 2,600 clk cycles. The default limit allows three times that.
  localparam integer RUN_LIMIT_CYCLES = 8000;

  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam [3:0] IR_MBIST_STAT = 4'b1001;
  localparam [31:0] IDCODE = 32'h11D1C001;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;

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

  // Hold the core, L2 and AHB-Lite ports idle, in functional mode
  l1d_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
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

  task automatic fail_check(input string message);
    errors = errors + 1;
    $display("mbist: FAIL, %s", message);
  endtask

  // TAP steps: TMS and TDI change at the falling edge, TDO is sampled at the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_steps(input bit tms_value, input integer count);
    logic unused;
    repeat (count) tap_step(tms_value, 1'b0, unused);
  endtask

  // Reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic tap_reset();
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], unused);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // Shift a data register from Run-Test/Idle, least significant bit first, and return there
  task automatic tap_data(input integer length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out_bit;
    data_out = 64'd0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // MBIST_STAT fields
  logic [18:0] status;
  wire         status_running = status[0];
  wire         status_done = status[1];
  wire         status_refused = status[2];
  wire         status_fail = status[3];
  wire [6:0]   status_macro = status[10:4];
  wire [7:0]   status_address = status[18:11];

  task automatic read_status();
    logic [63:0] value;
    tap_instruction(IR_MBIST_STAT);
    tap_data(19, 64'd0, value);
    status = value[18:0];
  endtask

  function automatic string status_text();
    return $sformatf("running %0d done %0d refused %0d fail %0d macro %0d address %0d", status_running, status_done,
                     status_refused, status_fail, status_macro, status_address);
  endfunction

  // Count clk cycles and the cycles with the link low
  integer cycle = 0;
  integer link_low_cycles = 0;
  integer link_fall_cycle = -1;
  bit     counting_link = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (counting_link && l2_link_up !== 1'b1) begin
      link_low_cycles = link_low_cycles + 1;
      if (link_fall_cycle < 0)
        link_fall_cycle = cycle;
    end
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("mbist: FAIL, time-out at %0.3f ns", $realtime);
    $error("mbist: FAIL, time-out");
    $finish;
  end

  bit          run_all;
  integer      run_macro;
  string       expected;
  integer      expected_macro;
  integer      expected_address;
  integer      run_limit;
  integer      release_cycle;
  integer      start_cycle;
  integer      end_cycle;
  bit          seen_running;
  logic [63:0] value;

  initial begin
    // Read the run and its expected outcome
    run_all = $test$plusargs("mbist_all");
    if (!$value$plusargs("mbist_macro=%d", run_macro))
      run_macro = 0;
    if (!$value$plusargs("mbist_expect=%s", expected))
      expected = "";
    if (!$value$plusargs("mbist_expect_macro=%d", expected_macro))
      expected_macro = -1;
    if (!$value$plusargs("mbist_expect_addr=%d", expected_address))
      expected_address = -1;
    if (!$value$plusargs("mbist_limit_cycles=%d", run_limit))
      run_limit = RUN_LIMIT_CYCLES;
    if (expected != "pass" && !(expected == "fail" && expected_macro >= 0 && expected_address >= 0)) begin
      $display("mbist: FAIL, give +mbist_expect=pass, or +mbist_expect=fail with +mbist_expect_macro and +mbist_expect_addr");
      $error("mbist: FAIL, no expected outcome");
      $finish;
    end

    // Release the TAP reset between tck edges, the fabric reset after an hclk edge and the core reset inside a
    // clk cycle
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD * 0.4) rst_n = 1'b1;
    release_cycle = cycle;
    $display("mbist: resets released at %0.3f ns", $realtime);

    // Wait for the sweep after reset
    while (l2_link_up !== 1'b1 && cycle - release_cycle < LINK_CYCLES)
      @(negedge clk);
    if (l2_link_up !== 1'b1) begin
      fail_check($sformatf("l2_link_up did not rise within %0d cycles of release", LINK_CYCLES));
    end else begin
      $display("mbist: l2_link_up rose %0d cycles after release", cycle - release_cycle);
    end

    // Check the TAP's identity and the status before any run
    tap_reset();
    tap_data(32, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail_check($sformatf("IDCODE read %h, the interface gives %h", value[31:0], IDCODE));
    else
      $display("mbist: IDCODE %h", value[31:0]);
    read_status();
    $display("mbist: MBIST_STAT before the run: %s", status_text());
    if (status !== 19'd0)
      fail_check($sformatf("MBIST_STAT before any run is %b, not zero", status));

    // Start the run from MBIST_CTRL
    if (run_all)
      $display("mbist: start on all 80 macros, expecting %s", expected == "pass" ? "a pass" :
               $sformatf("a fault at macro %0d address %0d", expected_macro, expected_address));
    else
      $display("mbist: start on macro %0d (bank %0d, macro %0d of the bank), expecting %s", run_macro,
               run_macro / 10, run_macro % 10, expected == "pass" ? "a pass" :
               $sformatf("a fault at macro %0d address %0d", expected_macro, expected_address));
    tap_instruction(IR_MBIST_CTRL);
    counting_link = 1'b1;
    tap_data(9, {55'd0, run_macro[6:0], run_all, 1'b1}, value);
    start_cycle = cycle;

    // Poll MBIST_STAT until the run ends
    seen_running = 1'b0;
    read_status();
    while (!(status_done === 1'b1 && status_running === 1'b0) && cycle - start_cycle < run_limit) begin
      if (status_running === 1'b1 && !seen_running) begin
        seen_running = 1'b1;
        $display("mbist: running %0d cycles after the start, core ports ready %b%b%b, link %b",
                 cycle - start_cycle, core_ld0_ready, core_ld1_ready, core_st_ready, l2_link_up);
        if ({core_ld0_ready, core_ld1_ready, core_st_ready} !== 3'b000)
          fail_check("a core port is ready while MBIST runs");
        if (l2_link_up !== 1'b1)
          fail_check("l2_link_up is low while MBIST runs");
      end
      read_status();
    end
    end_cycle = cycle;
    if (!(status_done === 1'b1 && status_running === 1'b0)) begin
      fail_check($sformatf("time-out, the run had not ended %0d cycles after the start (%s)", run_limit,
                           status_text()));
      $error("mbist: FAIL, %0d errors", errors);
      $finish;
    end
    $display("mbist: MBIST_STAT after the run: %s, read %0d cycles after the start", status_text(),
             end_cycle - start_cycle);
    if (!seen_running)
      $display("mbist: the run ended before the first poll saw it running");

    // Wait out the sweep after the run
    while (l2_link_up !== 1'b1 && cycle - end_cycle < LINK_CYCLES)
      @(negedge clk);
    repeat (2) @(negedge clk);
    counting_link = 1'b0;
    if (link_fall_cycle < 0) begin
      fail_check("l2_link_up did not fall for the sweep after the run");
    end else begin
      $display("mbist: l2_link_up fell %0d cycles after the start and stayed low for %0d cycles",
               link_fall_cycle - start_cycle, link_low_cycles);
      if (l2_link_up !== 1'b1)
        fail_check("l2_link_up did not rise after the sweep that follows the run");
      else if (link_low_cycles < SWEEP_CYCLES - 8 || link_low_cycles > SWEEP_CYCLES + 24)
        fail_check($sformatf("the link was low for %0d cycles after the run, the interface gives a sweep of %0d",
                             link_low_cycles, SWEEP_CYCLES));
    end

    // Judge the result against the expected outcome
    if (status_refused !== 1'b0)
      fail_check("the start was refused");
    if (expected == "pass") begin
      if (status_fail !== 1'b0)
        fail_check($sformatf("a pass was expected, MBIST reported a fault at macro %0d address %0d",
                             status_macro, status_address));
      else
        $display("mbist: result pass, as expected");
    end else begin
      if (status_fail !== 1'b1)
        fail_check($sformatf("a fault at macro %0d address %0d was expected, MBIST reported a pass",
                             expected_macro, expected_address));
      else if (status_macro !== expected_macro[6:0] || status_address !== expected_address[7:0])
        fail_check($sformatf("a fault at macro %0d address %0d was expected, MBIST reported macro %0d address %0d",
                             expected_macro, expected_address, status_macro, status_address));
      else
        $display("mbist: result fault at macro %0d address %0d, as expected", status_macro, status_address);
    end

    if (errors)
      $error("mbist: FAIL, %0d errors", errors);
    else
      $display("mbist: PASS");
    $finish;
  end

endmodule
