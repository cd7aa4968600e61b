// South strip unit testbench

`timescale 1ps / 1ps

module tb_south;

  localparam integer CLK_HALF = 588;
  localparam integer HCLK_HALF = 1250;
  localparam integer TCK_HALF = 10000;

  localparam [11:0] ADDRESS_ID = 12'h000;
  localparam [11:0] ADDRESS_STATUS = 12'h004;
  localparam [11:0] ADDRESS_MBIST_RESULT = 12'h008;
  localparam [11:0] ADDRESS_CONTROL = 12'h00C;
  localparam [11:0] ADDRESS_LOADS = 12'h010;

  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam [3:0] IR_MBIST_STAT = 4'b1001;
  localparam [3:0] IR_BYPASS = 4'b1111;

  localparam [79:0] SMALL_MACROS = {8{10'b10_1111_0000}};

  // Edges from mbist_active to mbist_mode, when the start is checked again
  localparam integer MODE_EDGES = 8;

  // Clocks and resets
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg trst_n = 1'b1;
  reg test_mode = 1'b0;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(377);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  wire core_rst_n;

  l1d_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // Bus and TAP stimulus
  reg         tms = 1'b1;
  reg         tdi = 1'b0;
  wire        tdo;
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Core side
  reg  [1:0]  event_loads = 2'd0;
  reg  [1:0]  event_hits = 2'd0;
  reg  [1:0]  event_misses = 2'd0;
  reg  [1:0]  event_replays = 2'd0;
  reg         event_stores = 1'b0;
  reg         event_fills = 1'b0;
  reg         event_writebacks = 1'b0;
  reg         event_probes = 1'b0;
  reg         link_up = 1'b0;
  reg         reset_sweeping = 1'b0;
  reg         drained = 1'b1;
  wire        mbist_mode;
  wire        mbist_valid;
  wire        mbist_write;
  wire [7:0]  mbist_addr;
  wire        mbist_data;
  wire [79:0] mbist_enable;
  wire [79:0] mbist_fail;
  wire        mbist_active;
  wire [7:0]  banks_empty;
  wire        mbist_sweeping;

  l1d_south dut (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .event_loads     (event_loads),
    .event_hits      (event_hits),
    .event_misses    (event_misses),
    .event_replays   (event_replays),
    .event_stores    (event_stores),
    .event_fills     (event_fills),
    .event_writebacks(event_writebacks),
    .event_probes    (event_probes),
    .link_up         (link_up),
    .banks_sweeping  (reset_sweeping || mbist_sweeping),
    .drained         (drained),
    .banks_empty     (banks_empty),
    .mbist_mode      (mbist_mode),
    .mbist_valid     (mbist_valid),
    .mbist_write     (mbist_write),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_enable    (mbist_enable),
    .mbist_fail      (mbist_fail),
    .mbist_active    (mbist_active)
  );

  south_bank_model banks (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_mode    (mbist_mode),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_enable  (mbist_enable),
    .mbist_fail    (mbist_fail),
    .banks_empty   (banks_empty),
    .banks_sweeping(mbist_sweeping)
  );

  integer errors = 0;
  integer checks = 0;

  task automatic check(input bit condition, input string what);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR at %0t ps: %s", $time, what);
    end
  endtask

  // Link model: down in reset, up after a 256-cycle sweep
  integer sweep_cycles = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      link_up <= 1'b0;
      reset_sweeping <= 1'b0;
      sweep_cycles <= 0;
    end else if (!link_up) begin
      reset_sweeping <= 1'b1;
      sweep_cycles <= sweep_cycles + 1;
      if (sweep_cycles == 255) begin
        reset_sweeping <= 1'b0;
        link_up <= 1'b1;
      end
    end
  end

  // Event stimulus, counted here as driven
  reg         events_on = 1'b0;
  longint     expected [0:7];

  task automatic clear_expected();
    for (int k = 0; k < 8; k++) begin
      expected[k] = 0;
    end
  endtask

  always @(negedge clk) begin
    if (events_on && core_rst_n) begin
      event_loads = 2'($urandom_range(0, 2));
      event_hits = 2'($urandom_range(0, 2));
      event_misses = 2'($urandom_range(0, 2));
      event_replays = 2'($urandom_range(0, 2));
      event_stores = 1'($urandom_range(0, 1));
      event_fills = 1'($urandom_range(0, 1));
      event_writebacks = 1'($urandom_range(0, 1));
      event_probes = 1'($urandom_range(0, 1));
      expected[0] += event_loads;
      expected[1] += event_hits;
      expected[2] += event_misses;
      expected[3] += event_replays;
      expected[4] += event_stores;
      expected[5] += event_fills;
      expected[6] += event_writebacks;
      expected[7] += event_probes;
    end else begin
      event_loads = 2'd0;
      event_hits = 2'd0;
      event_misses = 2'd0;
      event_replays = 2'd0;
      event_stores = 1'b0;
      event_fills = 1'b0;
      event_writebacks = 1'b0;
      event_probes = 1'b0;
    end
  end

  // hresetn must leave the bus ready and OKAY
  always @(negedge hclk) begin
    if (!hresetn) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        errors = errors + 1;
        $display("ERROR at %0t ps: hreadyout or hresp wrong during hresetn", $time);
      end
    end
  end

  // AHB-Lite master
  integer longest_wait = 0;

  task automatic ahb_access(input [11:0] address, input bit write, input [2:0] size, input [31:0] write_data,
                            output [31:0] read_data, output bit error, output integer waits);
    bit error_first;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      error_first = ahb_hresp;
      waits = waits + 1;
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (error && !error_first) begin
      errors = errors + 1;
      $display("ERROR at %0t ps: ERROR response without its first cycle", $time);
    end
    if (waits > longest_wait) begin
      longest_wait = waits;
    end
    @(posedge hclk);
    #1;
  endtask

  task automatic ahb_read_expect(input [11:0] address, input [31:0] value, input string what);
    bit [31:0] data;
    bit        error;
    integer    waits;
    ahb_access(address, 1'b0, 3'd2, 32'd0, data, error, waits);
    check(!error, {what, ": OKAY expected"});
    check(data == value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, value));
  endtask

  task automatic ahb_error_expect(input [11:0] address, input bit write, input [2:0] size, input string what);
    bit [31:0] data;
    bit        error;
    integer    waits;
    ahb_access(address, write, size, 32'hFFFF_FFFF, data, error, waits);
    check(error, {what, ": ERROR expected"});
  endtask

  task automatic ahb_write(input [11:0] address, input [31:0] value);
    bit [31:0] data;
    bit        error;
    integer    waits;
    ahb_access(address, 1'b1, 3'd2, value, data, error, waits);
    check(!error, $sformatf("write 0x%03x: OKAY expected", address));
  endtask

  // JTAG master; tms and tdi change while tck is low, tdo is sampled before the rising edge
  time update_time;

  task automatic jtag_clock(input bit mode_select, input bit data_in, output bit data_out);
    tms = mode_select;
    tdi = data_in;
    #(TCK_HALF);
    data_out = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic jtag_idle(input integer cycles);
    bit unused;
    repeat (cycles) jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input [3:0] value, output [3:0] captured);
    bit unused;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++) begin
      jtag_clock(k == 3, value[k], captured[k]);
    end
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic load_ir(input [3:0] value);
    bit [3:0] captured;
    shift_ir(value, captured);
    check(captured == 4'b0001, $sformatf("IR capture 0x%0x, expected 0001", captured));
  endtask

  task automatic shift_dr(input [31:0] value, input integer length, output [31:0] captured);
    bit unused;
    captured = 32'd0;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      jtag_clock(k == length - 1, value[k], captured[k]);
    end
    jtag_clock(1'b1, 1'b0, unused);
    update_time = $time;
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // MBIST through the TAP
  time mode_rise_time;
  time active_rise_time;
  time active_fall_time;
  time start_time;

  always @(posedge mbist_mode) begin
    mode_rise_time = $time;
  end

  always @(posedge mbist_active) begin
    active_rise_time = $time;
  end

  always @(negedge mbist_active) begin
    active_fall_time = $time;
  end

  task automatic mbist_start(input bit all, input [6:0] macro);
    bit [31:0] captured;
    load_ir(IR_MBIST_CTRL);
    shift_dr({23'd0, macro, all, 1'b1}, 9, captured);
    start_time = update_time;
  endtask

  task automatic mbist_status(output [18:0] status);
    bit [31:0] captured;
    load_ir(IR_MBIST_STAT);
    shift_dr(32'd0, 19, captured);
    status = captured[18:0];
  endtask

  task automatic mbist_wait(output [18:0] status);
    integer polls;
    polls = 0;
    do begin
      mbist_status(status);
      polls = polls + 1;
    end while ((status[0] || (!status[1] && !status[2])) && polls < 200);
    check(polls < 200, "MBIST run did not end");
  endtask

  // Expected March C- stream, checked at every operation
  bit         run_all;
  integer     run_macro;
  integer     expected_ops;
  bit [8:0]   expected_op [0:2559];
  integer     op_index;
  bit         stream_checking = 1'b0;

  task automatic plan_run(input bit all, input integer macro);
    integer last;
    integer position;
    run_all = all;
    run_macro = macro;
    last = (!all && macro < 80 && SMALL_MACROS[macro]) ? 31 : 255;
    position = 0;
    for (int a = 0; a <= last; a++) begin
      expected_op[position++] = {1'b1, 8'(a)};
    end
    for (int element = 1; element <= 4; element++) begin
      for (int step = 0; step <= last; step++) begin
        int a;
        a = (element >= 3) ? last - step : step;
        expected_op[position++] = {1'b0, 8'(a)};
        expected_op[position++] = {1'b1, 8'(a)};
      end
    end
    for (int a = 0; a <= last; a++) begin
      expected_op[position++] = {1'b0, 8'(a)};
    end
    expected_ops = position;
    op_index = 0;
    stream_checking = 1'b1;
  endtask

  function automatic bit expected_data(input integer position, input integer last);
    integer per_element;
    integer element;
    integer offset;
    per_element = last + 1;
    if (position < per_element) return 1'b0;
    if (position >= 9 * per_element) return 1'b0;
    element = (position - per_element) / (2 * per_element) + 1;
    offset = (position - per_element) % 2;
    if (element == 1 || element == 3) return offset == 1;
    return offset == 0;
  endfunction

  always @(negedge clk) begin
    if (mbist_valid && stream_checking) begin
      bit [79:0] enable_expected;
      integer    last;
      last = (!run_all && run_macro < 80 && SMALL_MACROS[run_macro]) ? 31 : 255;
      if (run_all) begin
        enable_expected = (mbist_addr < 32) ? {80{1'b1}} : ~SMALL_MACROS;
      end else begin
        enable_expected = (run_macro < 80) ? (80'd1 << run_macro) : 80'd0;
      end
      if (op_index >= expected_ops) begin
        errors = errors + 1;
        $display("ERROR at %0t ps: operation past the end of the March", $time);
      end else if ({mbist_write, mbist_addr} != expected_op[op_index] || mbist_enable != enable_expected
                   || mbist_data != expected_data(op_index, last)) begin
        errors = errors + 1;
        $display("ERROR at %0t ps: operation %0d is write %0d address %0d data %0d, expected %b data %0d",
                 $time, op_index, mbist_write, mbist_addr, mbist_data, expected_op[op_index],
                 expected_data(op_index, last));
      end
      op_index = op_index + 1;
    end
  end

  task automatic run_and_check(input bit all, input integer macro, input bit expect_fail,
                               input integer fail_macro, input integer fail_address, input string what);
    bit [18:0] status;
    bit [31:0] result;
    bit        error;
    integer    waits;
    plan_run(all, macro);
    mbist_start(all, 7'(macro));
    mbist_wait(status);
    check(active_rise_time > start_time && active_rise_time - start_time <= 10 * 2 * CLK_HALF,
          $sformatf("%s: run began %0d ps after Update-DR", what, active_rise_time - start_time));
    check(mode_rise_time - active_rise_time == MODE_EDGES * 2 * CLK_HALF,
          $sformatf("%s: mbist_mode rose %0d ps after mbist_active", what, mode_rise_time - active_rise_time));
    check(op_index == expected_ops, $sformatf("%s: %0d of %0d operations", what, op_index, expected_ops));
    check(status[0] == 1'b0 && status[1] == 1'b1 && status[2] == 1'b0, $sformatf("%s: status 0x%05x", what, status));
    check(status[3] == expect_fail, $sformatf("%s: fail bit %0d", what, status[3]));
    if (expect_fail) begin
      check(status[10:4] == fail_macro && status[18:11] == fail_address,
            $sformatf("%s: failing macro %0d address %0d, expected %0d and %0d", what, status[10:4], status[18:11],
                      fail_macro, fail_address));
    end
    ahb_access(ADDRESS_MBIST_RESULT, 1'b0, 3'd2, 32'd0, result, error, waits);
    check(!error && result == {12'd0, status[18:11], 1'b0, status[10:4], 1'b0, 1'b0, status[3], 1'b1},
          $sformatf("%s: MBIST_RESULT 0x%08x", what, result));
    stream_checking = 1'b0;
    $display("  %s: status 0x%05x, %0d operations", what, status, op_index);
  endtask

  // Start a run on every macro, then clear a bank's empty flag or drop drained just after
  // the given edge past mbist_active, as a register there would. Zero leaves that input alone.
  task automatic late_refusal(input integer empty_edge, input integer bank, input integer drained_edge,
                              input string what);
    bit [18:0] last_status;
    bit [18:0] status;
    bit [31:0] result;
    bit        error;
    integer    waits;
    time       mode_time;
    mbist_status(last_status);
    mode_time = mode_rise_time;
    fork
      mbist_start(1'b1, 7'd0);
      begin
        @(posedge mbist_active);
        for (int edge_count = 1; edge_count <= MODE_EDGES; edge_count++) begin
          @(posedge clk);
          #1;
          if (edge_count == empty_edge) banks.banks_empty[bank] = 1'b0;
          if (edge_count == drained_edge) drained = 1'b0;
        end
      end
    join
    wait (!mbist_active);
    #1;
    check(active_fall_time - active_rise_time == MODE_EDGES * 2 * CLK_HALF,
          $sformatf("%s: mbist_active high for %0d ps", what, active_fall_time - active_rise_time));

    // Restore the bank and the store queue once the ports open again
    repeat (4) @(posedge clk);
    banks.banks_empty = 8'hFF;
    drained = 1'b1;

    mbist_wait(status);
    check(mode_rise_time == mode_time, {what, ": mbist_mode rose"});
    check(status == {last_status[18:3], 1'b1, last_status[1], 1'b0},
          $sformatf("%s: status 0x%05x after 0x%05x", what, status, last_status));
    ahb_access(ADDRESS_MBIST_RESULT, 1'b0, 3'd2, 32'd0, result, error, waits);
    check(!error && result == {12'd0, last_status[18:11], 1'b0, last_status[10:4], 1'b0, 1'b1, last_status[3], last_status[1]},
          $sformatf("%s: MBIST_RESULT 0x%08x", what, result));
    $display("  %s: status 0x%05x", what, status);
  endtask

  // Reset everything and wait for the link
  task automatic reset_all();
    #(10);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    check(!$isunknown({tdo, ahb_hreadyout, ahb_hresp, ahb_hrdata, mbist_mode, mbist_valid, mbist_write, mbist_addr,
                       mbist_data, mbist_enable, mbist_active}), "every output known in reset");
    $display("  in reset: tdo %b hreadyout %b hresp %b hrdata %h mode %b valid %b write %b addr %h data %b enable %h active %b",
             tdo, ahb_hreadyout, ahb_hresp, ahb_hrdata, mbist_mode, mbist_valid, mbist_write, mbist_addr, mbist_data,
             mbist_enable, mbist_active);
    hresetn = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b1;
    jtag_idle(4);
    wait_link();
  endtask

  task automatic wait_link();
    wait (link_up);
    repeat (8) @(posedge hclk);
  endtask

  // TAP tests
  task automatic test_tap();
    bit [31:0] captured;
    bit [3:0]  ir_captured;
    bit        unused;
    bit [18:0] status;
    $display("TAP: trst_n with tck stopped");
    jtag_idle(2);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    check(dut.u_tap.state == 4'd4, "TAP reached Shift-DR");
    #(3 * TCK_HALF);
    trst_n = 1'b0;
    #(100);
    check(dut.u_tap.state == 4'd0, "trst_n puts the TAP in Test-Logic-Reset with tck stopped");
    check(dut.u_tap.instruction == IR_IDCODE, "trst_n selects IDCODE");
    check(tdo === 1'b0, "tdo known in reset");
    #(3 * TCK_HALF);
    trst_n = 1'b1;
    #(TCK_HALF);
    jtag_clock(1'b0, 1'b0, unused);
    check(dut.u_tap.state == 4'd0, "first edge after trst_n stays in Test-Logic-Reset");
    jtag_clock(1'b0, 1'b0, unused);
    check(dut.u_tap.state == 4'd0, "second edge after trst_n stays in Test-Logic-Reset");
    jtag_clock(1'b0, 1'b0, unused);
    check(dut.u_tap.state == 4'd1, "third edge after trst_n reaches Run-Test/Idle");

    $display("TAP: IDCODE after reset");
    shift_dr(32'hFFFF_FFFF, 32, captured);
    check(captured == 32'h11D1C001, $sformatf("IDCODE 0x%08x", captured));

    $display("TAP: TMS reset selects IDCODE");
    load_ir(IR_BYPASS);
    repeat (5) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    shift_dr(32'd0, 32, captured);
    check(captured == 32'h11D1C001, $sformatf("IDCODE after TMS reset 0x%08x", captured));

    $display("TAP: IR capture and BYPASS");
    shift_ir(IR_BYPASS, ir_captured);
    check(ir_captured == 4'b0001, "IR captures 0001");
    shift_dr(32'b1_0110_1101, 9, captured);
    check(captured[8:0] == 9'b0_1101_1010, $sformatf("BYPASS shifts through one bit: 0x%03x", captured[8:0]));
    load_ir(4'b0101);
    shift_dr(32'b1_0011_0111, 9, captured);
    check(captured[8:0] == 9'b0_0110_1110, $sformatf("unused code selects BYPASS: 0x%03x", captured[8:0]));
    load_ir(IR_IDCODE);
    shift_dr(32'd0, 32, captured);
    check(captured == 32'h11D1C001, "IDCODE loaded by instruction");

    $display("TAP: MBIST start and status");
    banks.fill(1'b0);
    run_and_check(1'b0, 8, 1'b0, 0, 0, "macro 8 through the TAP");

    $display("TAP: trst_n during a run leaves the run going");
    mbist_start(1'b1, 7'd0);
    wait (mbist_mode);
    trst_n = 1'b0;
    #(4 * TCK_HALF);
    trst_n = 1'b1;
    check(mbist_mode, "run goes on through trst_n");
    jtag_idle(3);
    mbist_wait(status);
    check(status[1] && !status[3] && !status[2], $sformatf("status after trst_n 0x%05x", status));
  endtask

  // AHB tests
  task automatic read_counters(input string what);
    for (int k = 0; k < 8; k++) begin
      ahb_read_expect(ADDRESS_LOADS + 12'(4 * k), 32'(expected[k]), $sformatf("%s counter %0d", what, k));
    end
  endtask

  task automatic run_events(input integer cycles);
    events_on = 1'b1;
    repeat (cycles) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit        error;
    integer    waits;
    $display("AHB: hclk registers");
    rst_n = 1'b0;
    #(5000);
    rst_n = 1'b1;
    wait_link();
    ahb_read_expect(ADDRESS_ID, 32'h4C314401, "ID");
    ahb_read_expect(ADDRESS_STATUS, 32'h0000_0081, "STATUS with the link up");
    ahb_write(ADDRESS_ID, 32'h1234_5678);
    ahb_read_expect(ADDRESS_ID, 32'h4C314401, "ID after a write");

    $display("AHB: counters and CONTROL");
    clear_expected();
    run_events(500);
    read_counters("after traffic");
    ahb_read_expect(ADDRESS_CONTROL, 32'd0, "CONTROL reads 0");
    ahb_write(ADDRESS_LOADS, 32'hFFFF_FFFF);
    ahb_read_expect(ADDRESS_LOADS, 32'(expected[0]), "LOADS after a write");
    ahb_write(ADDRESS_CONTROL, 32'h0000_0002);
    ahb_read_expect(ADDRESS_LOADS, 32'(expected[0]), "LOADS after CONTROL bit 1");
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    clear_expected();
    read_counters("after clear");
    run_events(300);
    read_counters("after more traffic");
    ahb_read_expect(ADDRESS_MBIST_RESULT, 32'd0, "MBIST_RESULT before any run");

    $display("AHB: ERROR responses");
    ahb_error_expect(12'h030, 1'b0, 3'd2, "read of 0x030");
    ahb_error_expect(12'h100, 1'b1, 3'd2, "write of 0x100");
    ahb_error_expect(12'hFFC, 1'b0, 3'd2, "read of 0xFFC");
    ahb_error_expect(12'h002, 1'b0, 3'd2, "unaligned read");
    ahb_error_expect(ADDRESS_ID, 1'b0, 3'd0, "byte read of ID");
    ahb_error_expect(ADDRESS_LOADS, 1'b0, 3'd1, "halfword read of LOADS");
    ahb_error_expect(ADDRESS_CONTROL, 1'b1, 3'd0, "byte write of CONTROL");
    read_counters("after ERROR cases");

    $display("AHB: core reset during an access");
    for (int delay = 1; delay <= 12; delay++) begin
      fork
        begin
          ahb_access(ADDRESS_LOADS, 1'b0, 3'd2, 32'd0, data, error, waits);
        end
        begin
          repeat (delay) @(posedge hclk);
          #(411);
          rst_n = 1'b0;
        end
      join
      // An access whose data was taken before the reset could be seen may end OKAY
      check(error || (delay >= waits - 2 && data == 32'(expected[0])),
            $sformatf("reset %0d cycles into a %0d-wait access: error %0d data 0x%08x", delay, waits, error, data));
      ahb_error_expect(ADDRESS_LOADS, 1'b0, 3'd2, "LOADS read in core reset");
      ahb_error_expect(ADDRESS_CONTROL, 1'b1, 3'd2, "CONTROL write in core reset");
      ahb_read_expect(ADDRESS_ID, 32'h4C314401, "ID in core reset");
      ahb_read_expect(ADDRESS_STATUS, 32'h0000_0002, "STATUS in core reset");
      #(1000 + 97 * delay);
      rst_n = 1'b1;
      clear_expected();
      repeat (6) @(posedge clk);
      ahb_error_expect(ADDRESS_LOADS, 1'b0, 3'd2, "LOADS read during the sweep");
      wait_link();
      read_counters($sformatf("after core reset %0d", delay));
    end

    $display("AHB: hresetn during an access, then a transfer in the first cycle");
    run_events(200);
    for (int variant = 0; variant < 4; variant++) begin
      fork
        begin
          ahb_access(ADDRESS_LOADS + 12'(4 * variant), 1'b0, 3'd2, 32'd0, data, error, waits);
        end
        begin
          repeat (2 + variant) @(posedge hclk);
          #1;
          hresetn = 1'b0;
        end
      join
      repeat (2) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      case (variant)
        0: ahb_read_expect(ADDRESS_LOADS, 32'(expected[0]), "LOADS in the first cycle after hresetn");
        1: ahb_read_expect(ADDRESS_ID, 32'h4C314401, "ID in the first cycle after hresetn");
        2: ahb_read_expect(ADDRESS_STATUS, 32'h0000_0081, "STATUS in the first cycle after hresetn");
        default: ahb_error_expect(12'h040, 1'b0, 3'd2, "ERROR in the first cycle after hresetn");
      endcase
      read_counters($sformatf("after hresetn %0d", variant));
    end

    $display("AHB: short hresetn at each point of an access");
    for (int delay = 1; delay <= 12; delay++) begin
      fork
        begin
          ahb_access(ADDRESS_LOADS + 12'(4 * (1 + delay % 7)), 1'b0, 3'd2, 32'd0, data, error, waits);
        end
        begin
          repeat (delay) @(posedge hclk);
          #1;
          hresetn = 1'b0;
        end
      join
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
      ahb_read_expect(ADDRESS_LOADS, 32'(expected[0]), $sformatf("LOADS right after hresetn at wait %0d", delay));
    end

    $display("AHB: one-cycle hresetn near the core acknowledge, 200 phases");
    for (int trial = 0; trial < 200; trial++) begin
      #($urandom_range(0, 2499));
      fork
        begin
          ahb_access(ADDRESS_LOADS + 12'(4 * (1 + trial % 7)), 1'b0, 3'd2, 32'd0, data, error, waits);
        end
        begin
          repeat (3 + trial % 4) @(posedge hclk);
          #1;
          hresetn = 1'b0;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      ahb_read_expect(ADDRESS_LOADS, 32'(expected[0]), $sformatf("LOADS right after hresetn, trial %0d", trial));
    end

    $display("AHB: hresetn then a CONTROL write in the first cycle");
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    clear_expected();
    read_counters("after a first-cycle clear");
    check(longest_wait <= 16, $sformatf("longest wait %0d cycles", longest_wait));
    $display("  longest wait: %0d hclk cycles", longest_wait);
  endtask

  // MBIST tests
  task automatic test_mbist();
    bit [18:0] status;
    bit [31:0] data;
    bit        error;
    integer    waits;

    $display("MBIST: every macro, no fault");
    banks.fill(1'b1);
    banks.clear_faults();
    run_and_check(1'b1, 0, 1'b0, 0, 0, "all macros");
    check(banks.errors == 0, "bank model saw no bad operation");

    $display("MBIST: every macro, stuck cells");
    banks.add_fault(61, 9, 1'b1);
    banks.add_fault(14, 9, 1'b1);
    banks.add_fault(3, 200, 1'b0);
    run_and_check(1'b1, 0, 1'b1, 14, 9, "all macros with faults at address 9");

    banks.clear_faults();
    banks.add_fault(3, 200, 1'b0);
    banks.add_fault(79, 31, 1'b1);
    banks.add_fault(49, 32, 1'b1);
    run_and_check(1'b1, 0, 1'b1, 79, 31, "all macros with a miss record fault");

    banks.clear_faults();
    banks.add_fault(3, 200, 1'b0);
    run_and_check(1'b1, 0, 1'b1, 3, 200, "all macros with a stuck-at-0 fault");

    $display("MBIST: every macro, a fault that appears in the last element");
    banks.clear_faults();
    plan_run(1'b1, 0);
    mbist_start(1'b1, 7'd0);
    wait (op_index == 9 * 256);
    banks.add_fault(30, 100, 1'b1);
    mbist_wait(status);
    stream_checking = 1'b0;
    check(status[3] && status[10:4] == 30 && status[18:11] == 100,
          $sformatf("fault found by the final read element: 0x%05x", status));

    $display("MBIST: one macro");
    banks.clear_faults();
    banks.add_fault(47, 31, 1'b0);
    banks.add_fault(46, 3, 1'b1);
    run_and_check(1'b0, 47, 1'b1, 47, 31, "tag macro 47");
    run_and_check(1'b0, 45, 1'b0, 0, 0, "tag macro 45");
    run_and_check(1'b0, 46, 1'b1, 46, 3, "tag macro 46");
    banks.clear_faults();
    banks.add_fault(72, 255, 1'b1);
    run_and_check(1'b0, 72, 1'b1, 72, 255, "data macro 72");
    run_and_check(1'b0, 73, 1'b0, 0, 0, "data macro 73 beside a faulty one");
    run_and_check(1'b0, 100, 1'b0, 0, 0, "macro number 100");
    banks.clear_faults();

    $display("MBIST: refused starts");
    banks.add_fault(72, 255, 1'b1);
    run_and_check(1'b0, 72, 1'b1, 72, 255, "data macro 72 before a refusal");
    banks.clear_faults();
    banks.banks_empty = 8'hEF;
    mbist_start(1'b1, 7'd0);
    mbist_status(status);
    check(status == {8'd255, 7'd72, 1'b1, 1'b1, 1'b1, 1'b0}, $sformatf("first read after a refusal keeps the last result: 0x%05x", status));
    check(!mbist_active, "no run after a refusal");
    ahb_read_expect(ADDRESS_MBIST_RESULT, {12'd0, 8'd255, 1'b0, 7'd72, 1'b0, 1'b1, 1'b1, 1'b1}, "MBIST_RESULT after a refusal");
    ahb_read_expect(ADDRESS_STATUS, 32'h0000_00F1, "STATUS after a refusal");
    banks.banks_empty = 8'hFF;
    run_and_check(1'b0, 71, 1'b0, 0, 0, "data macro 71 clears refused");

    $display("MBIST: a bank fills or a store stays buffered while the ports close");
    banks.add_fault(72, 255, 1'b1);
    run_and_check(1'b0, 72, 1'b1, 72, 255, "data macro 72 before the late refusals");
    banks.clear_faults();
    late_refusal(MODE_EDGES - 2, 5, 0, "bank 5 allocates at the last edge of the store path");
    late_refusal(0, 0, 2, "drained falls as the ports close");
    late_refusal(3, 0, 3, "bank 0 allocates and drained falls");
    run_and_check(1'b0, 71, 1'b0, 0, 0, "data macro 71 after the late refusals");

    mbist_start(1'b0, 7'd3);
    wait (mbist_active);
    mbist_start(1'b0, 7'd4);
    mbist_wait(status);
    check(status[1] && status[2] && !status[3], $sformatf("second start refused, first run done: 0x%05x", status));

    rst_n = 1'b0;
    mbist_start(1'b1, 7'd0);
    #(20000);
    rst_n = 1'b1;
    mbist_wait(status);
    check(status[2] && !status[1], $sformatf("start in core reset refused: 0x%05x", status));
    wait_link();
    load_ir(IR_MBIST_CTRL);
    rst_n = 1'b0;
    fork
      begin
        bit [31:0] captured;
        shift_dr({23'd0, 7'd0, 1'b1, 1'b1}, 9, captured);
        check(!link_up, "start issued in the sweep");
      end
      begin
        #(20 * TCK_HALF);
        rst_n = 1'b1;
      end
    join
    mbist_wait(status);
    check(status[2] && !status[1], $sformatf("start in the sweep refused: 0x%05x", status));
    wait_link();

    $display("MBIST: core reset during a run");
    mbist_start(1'b1, 7'd0);
    wait (mbist_valid);
    repeat (500) @(posedge clk);
    #(300);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    check(!mbist_mode && !mbist_active && !mbist_valid, "core reset stops the run");
    #(5000);
    rst_n = 1'b1;
    wait_link();
    jtag_idle(8);
    mbist_status(status);
    check(status == 19'd0, $sformatf("result cleared by core reset: 0x%05x", status));
    ahb_access(ADDRESS_MBIST_RESULT, 1'b0, 3'd2, 32'd0, data, error, waits);
    check(!error && data == 32'd0, $sformatf("MBIST_RESULT cleared by core reset: 0x%08x", data));

    $display("MBIST: a run after the core reset");
    banks.add_fault(0, 0, 1'b1);
    run_and_check(1'b1, 0, 1'b1, 0, 0, "all macros after a core reset");
    banks.clear_faults();
    check(banks.errors == 0, "bank model saw no bad operation");
  endtask

  // Watchdog
  initial begin
    #(200_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test != "tap" && test != "ahb" && test != "mbist" && test != "all") begin
      $fatal(1, "FAIL: unknown test %s", test);
    end
    clear_expected();
    reset_all();
    if (test == "tap" || test == "all") test_tap();
    if (test == "ahb" || test == "all") test_ahb();
    if (test == "mbist" || test == "all") test_mbist();
    if (errors == 0) begin
      $display("PASS: %s, %0d checks", test, checks);
    end else begin
      $fatal(1, "FAIL: %s, %0d of %0d checks failed", test, errors, checks);
    end
    $finish;
  end

endmodule
