// Bank testbench

`timescale 1ns/1ps

module l1d_bank_tb;

  localparam int SWEEP_CYCLES = 256;

  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;
  bit in_reset = 1'b1;
  int reset_edges = 0;

  // Inputs driven by the runs
  logic         ld0_valid = 1'b0;
  logic [39:0]  ld0_addr = 40'd0;
  logic         st_valid = 1'b0;
  logic [39:0]  st_addr = 40'd0;
  logic [63:0]  st_data = 64'd0;
  logic [7:0]   st_mask = 8'd0;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_set = 5'd0;
  logic [1:0]   fill_grant = 2'd0;
  logic         fill_last = 1'b0;
  logic [255:0] fill_data = 256'd0;
  logic         wake_grant = 1'b0;
  logic         wb_ready = 1'b1;

  // Outputs
  wire [3:0]   scan_out;
  wire         ld0_resp_valid;
  wire [1:0]   ld0_resp_status;
  wire [63:0]  ld0_resp_data;
  wire         ld1_resp_valid;
  wire [1:0]   ld1_resp_status;
  wire [63:0]  ld1_resp_data;
  wire         wake_valid;
  wire [4:0]   wake_set;
  wire         st_credit;
  wire         fill_ready;
  wire         prb_ready;
  wire         miss_valid;
  wire         miss_kind;
  wire [36:0]  miss_addr;
  wire         wb_valid;
  wire [1:0]   wb_kind;
  wire [36:0]  wb_addr;
  wire         wb_last;
  wire [255:0] wb_data;
  wire [9:0]   mbist_fail;
  wire         mbist_empty;
  wire         mbist_sweeping;

  l1d_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .ld0_valid       (ld0_valid),
    .ld0_addr        (ld0_addr),
    .ld0_resp_valid  (ld0_resp_valid),
    .ld0_resp_status (ld0_resp_status),
    .ld0_resp_data   (ld0_resp_data),
    .ld1_valid       (1'b0),
    .ld1_addr        (40'd0),
    .ld1_resp_valid  (ld1_resp_valid),
    .ld1_resp_status (ld1_resp_status),
    .ld1_resp_data   (ld1_resp_data),
    .wake_valid      (wake_valid),
    .wake_set        (wake_set),
    .wake_grant      (wake_grant),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_mask         (st_mask),
    .st_credit       (st_credit),
    .fill_valid      (fill_valid),
    .fill_set        (fill_set),
    .fill_grant      (fill_grant),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .prb_valid       (1'b0),
    .prb_kind        (1'b0),
    .prb_addr        (37'd0),
    .prb_ready       (prb_ready),
    .miss_valid      (miss_valid),
    .miss_kind       (miss_kind),
    .miss_addr       (miss_addr),
    .miss_ready      (1'b1),
    .wb_valid        (wb_valid),
    .wb_kind         (wb_kind),
    .wb_addr         (wb_addr),
    .wb_last         (wb_last),
    .wb_data         (wb_data),
    .wb_ready        (wb_ready),
    .mbist_mode      (1'b0),
    .mbist_valid     (1'b0),
    .mbist_write     (1'b0),
    .mbist_addr      (8'd0),
    .mbist_data      (1'b0),
    .mbist_enable    (10'd0),
    .mbist_fail      (mbist_fail),
    .mbist_empty     (mbist_empty),
    .mbist_sweeping  (mbist_sweeping)
  );

  function automatic void error(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Count reset edges, then check the port rules halfway through each cycle
  always @(posedge clk) reset_edges <= rst_n ? 0 : reset_edges + 1;

  always @(negedge clk) begin
    if (reset_edges >= 1 && mbist_sweeping !== 1'b1)
      error("mbist_sweeping low after a reset edge");
    if (mbist_sweeping === 1'b1 && (fill_ready !== 1'b0 || prb_ready !== 1'b0 || st_credit !== 1'b0))
      error($sformatf("fill_ready %b, prb_ready %b, st_credit %b while sweeping", fill_ready, prb_ready, st_credit));
    if (reset_edges >= 1 && (miss_valid !== 1'b0 || wb_valid !== 1'b0 || wake_valid !== 1'b0 ||
                             ld0_resp_valid !== 1'b0 || ld1_resp_valid !== 1'b0))
      error("a valid output is high after a reset edge");
  end

  // Track each set's request until its FillAck leaves the bank. A request in the FillAck's own
  // edge counts as early, which is stricter than the L2's rule, because the bank waits for the
  // edge after its FillAck is taken.
  int edge_index = 0;
  bit set_open[32];
  int fillack_edge[32];
  int requests_seen = 0;
  logic [36:0] last_request_addr = 37'd0;
  int last_request_edge = 0;
  int gap_min = 1 << 30;

  always @(posedge clk) begin
    edge_index++;
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        set_open[s] = 1'b0;
        fillack_edge[s] = -1;
      end
    end else begin
      if (miss_valid === 1'b1) begin
        requests_seen++;
        last_request_addr = miss_addr;
        last_request_edge = edge_index;
        if (set_open[miss_addr[4:0]]) begin
          error($sformatf("request for line %h at edge %0d before the FillAck of set %0d left the bank",
                          miss_addr, edge_index, miss_addr[4:0]));
        end else if (fillack_edge[miss_addr[4:0]] >= 0 && edge_index - fillack_edge[miss_addr[4:0]] < gap_min) begin
          gap_min = edge_index - fillack_edge[miss_addr[4:0]];
        end
        set_open[miss_addr[4:0]] = 1'b1;
      end
      if (wb_valid === 1'b1 && wb_ready === 1'b1 && wb_kind === 2'd3) begin
        if (!set_open[wb_addr[4:0]]) error($sformatf("FillAck for set %0d with no request open", wb_addr[4:0]));
        set_open[wb_addr[4:0]] = 1'b0;
        fillack_edge[wb_addr[4:0]] = edge_index;
      end
    end
  end

  // Hold the reset for a number of edges, changing it just after an edge as the top does
  task automatic reset_bank(int edges);
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  // Measure the sweep and check that the ports open after it
  task automatic wait_sweep();
    int cycles;
    cycles = 0;
    while (mbist_sweeping === 1'b1 && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles < SWEEP_CYCLES || cycles > SWEEP_CYCLES + 2)
      error($sformatf("the sweep lasted %0d cycles after release", cycles));
    repeat (4) @(posedge clk);
    if (fill_ready !== 1'b1 || prb_ready !== 1'b1)
      error("fill_ready or prb_ready still low after the sweep");
    $display("[%0.3f ns] sweep of %0d cycles, ports open", $realtime, cycles);
  endtask

  // Grant every wake, never two cycles running
  always @(posedge clk) wake_grant <= #0.1 (wake_valid === 1'b1) && !wake_grant;

  // Load one word and return the response
  task automatic load(logic [39:0] address, output logic [1:0] status, output logic [63:0] data);
    int waited;
    @(posedge clk);
    #0.1 ld0_valid = 1'b1;
    ld0_addr = address;
    @(posedge clk);
    #0.1 ld0_valid = 1'b0;
    waited = 0;
    while (ld0_resp_valid !== 1'b1 && waited < 8) begin
      @(posedge clk);
      #0.1 waited++;
    end
    if (ld0_resp_valid !== 1'b1) error($sformatf("no response to the load of %h", address));
    status = ld0_resp_status;
    data = ld0_resp_data;
  endtask

  // Drive a store, which stays valid until the next store or store_end
  task automatic store(logic [39:0] address, logic [63:0] data, logic [7:0] mask);
    @(posedge clk);
    #0.1 st_valid = 1'b1;
    st_addr = address;
    st_data = data;
    st_mask = mask;
  endtask

  task automatic store_end();
    @(posedge clk);
    #0.1 st_valid = 1'b0;
  endtask

  // Send the two beats of a fill
  task automatic fill(logic [4:0] set, logic [511:0] line, logic [1:0] grant = 2'd2);
    for (int beat = 0; beat < 2; beat++) begin
      @(posedge clk);
      #0.1 fill_valid = 1'b1;
      fill_set = set;
      fill_grant = grant;
      fill_last = beat[0];
      fill_data = line[256*beat +: 256];
      do @(posedge clk); while (fill_ready !== 1'b1);
      #0.1 fill_valid = 1'b0;
    end
  endtask

  // A store with no bytes between two stores to one word of a pending line
  task automatic zero_mask_store();
    logic [31:0] tag;
    logic [4:0] set;
    logic [39:0] word;
    logic [511:0] line;
    logic [1:0] status;
    logic [63:0] data;
    logic [63:0] expected;
    tag = 32'h0012_3400;
    set = 5'd9;
    word = {tag, set, 3'd3};
    for (int k = 0; k < 8; k++) line[64*k +: 64] = {32'hA5A5_0000, 32'(k)};

    // Make the line pending, then store to one word of it
    load(word, status, data);
    if (status !== 2'd1) error($sformatf("first load of %h gave status %0d, expected a miss", word, status));
    repeat (20) @(posedge clk);
    if (miss_valid !== 1'b0) error("the request is still waiting");
    store(word, 64'h1111_1111_1111_1111, 8'h0F);
    store_end();
    repeat (20) @(posedge clk);
    store(word, 64'h3333_3333_3333_3333, 8'h00);
    store(word, 64'h2222_2222_2222_2222, 8'hF0);
    store_end();
    repeat (20) @(posedge clk);

    // Fill the line, then the word must hold both stores
    fill(set, line);
    repeat (40) @(posedge clk);
    expected = 64'h2222_2222_1111_1111;
    status = 2'd2;
    for (int tries = 0; tries < 8 && status !== 2'd0; tries++) load(word, status, data);
    if (status !== 2'd0) error($sformatf("the load of %h after the fill did not hit", word));
    else if (data !== expected) error($sformatf("word %h is %h, expected %h", word, data, expected));
    $display("[%0.3f ns] word %h reads %h after the fill", $realtime, word, data);
  endtask

  // FillAck against the next request of its set

  localparam int NEXT_STORE = 0;
  localparam int NEXT_LOAD = 1;
  localparam int NEXT_PORT = 2;
  localparam int NEXT_PORT_LOAD = 3;

  string next_names[4] = '{"store", "load", "port", "port_load"};
  int next_set = 0;
  int next_tag = 32'h0040_0000;
  int next_steps = 0;
  int next_ack_rel[$];

  task automatic wait_requests(int count, int limit = 300);
    int waited;
    waited = 0;
    while (requests_seen < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (requests_seen < count) error($sformatf("%0d of %0d requests within %0d cycles", requests_seen, count, limit));
  endtask

  // Miss on a line granted S, then make a second request of its set, timed from the fill's end
  task automatic next_request_step(int variant, int delay);
    logic [4:0] set;
    logic [39:0] word;
    logic [39:0] other;
    logic [511:0] line;
    logic [1:0] status;
    logic [63:0] data;
    int requests_before;
    int fill_end;
    int control;
    int tries;

    set = 5'(next_set);
    next_set = (next_set + 1) % 32;
    next_tag++;
    word = {32'(next_tag), set, 3'd0};
    next_tag++;
    other = {32'(next_tag), set, 3'd0};
    for (int k = 0; k < 8; k++) line[64*k +: 64] = {32'(next_tag), 32'(k)};

    // Miss, with the upgrade already stored where the port is held
    requests_before = requests_seen;
    load(word, status, data);
    wait_requests(requests_before + 1);
    if (variant == NEXT_PORT_LOAD) #0.1 wb_ready = 1'b0;
    if (variant == NEXT_PORT) begin
      #0.1 wb_ready = 1'b0;
      store(word + 40'd1, 64'h5555_0000_0000_0001, 8'hFF);
      store_end();
      repeat (8) @(posedge clk);
    end

    // Fill with S, then time the access or the port's release
    fill(set, line, variant == NEXT_LOAD ? 2'd2 : 2'd1);
    fill_end = edge_index;

    // Load another line of the set until it is requested, while the FillAck waits on the port
    if (variant == NEXT_PORT_LOAD) begin
      fork
        begin
          while (edge_index < fill_end + delay) @(posedge clk);
          control = edge_index;
          #0.1 wb_ready = 1'b1;
        end
        begin
          tries = 0;
          while (requests_seen < requests_before + 2 && tries < 200) begin
            load(other, status, data);
            tries++;
          end
        end
      join
    end

    while (edge_index < fill_end + delay) @(posedge clk);
    if (variant != NEXT_PORT_LOAD) control = edge_index;
    if (variant == NEXT_STORE) begin
      store(word + 40'd2, 64'h6666_0000_0000_0002, 8'hFF);
      store_end();
    end else if (variant == NEXT_LOAD) begin
      tries = 0;
      while (requests_seen < requests_before + 2 && tries < 100) begin
        load(other, status, data);
        tries++;
      end
    end else if (variant == NEXT_PORT) begin
      #0.1 wb_ready = 1'b1;
    end
    wait_requests(requests_before + 2);

    // Report, then fill the second request
    if (fillack_edge[set] < fill_end) begin
      error($sformatf("next %s delay %0d: no FillAck for set %0d after the fill", next_names[variant], delay, set));
      return;
    end
    next_ack_rel.push_back(fillack_edge[set] - fill_end);
    next_steps++;
    $display("[%0.3f ns] next %s delay %0d: set %0d FillAck at fill end + %0d, request for line %h %0d edges later, control %0d edges from the FillAck",
             $realtime, next_names[variant], delay, set, fillack_edge[set] - fill_end, last_request_addr,
             last_request_edge - fillack_edge[set], control - fillack_edge[set]);
    fill(set, line, variant == NEXT_LOAD || variant == NEXT_PORT_LOAD ? 2'd2 : 2'd3);
    repeat (40) @(posedge clk);
    if (set_open[set]) error($sformatf("set %0d still open after the second fill", set));
  endtask

  task automatic next_request_sweep(int variant, int ahead, int behind);
    int center;
    next_ack_rel.delete();
    next_request_step(variant, 0);
    if (next_ack_rel.size() == 0) return;
    center = next_ack_rel[0];
    for (int delay = center - ahead; delay <= center + behind; delay++) next_request_step(variant, delay < 0 ? 0 : delay);
  endtask

  task automatic fillack_then_request();
    next_request_sweep(NEXT_PORT, 4, 12);
    next_request_sweep(NEXT_PORT_LOAD, 4, 12);
    next_request_sweep(NEXT_STORE, 12, 8);
    next_request_sweep(NEXT_LOAD, 12, 8);
    $display("[%0.3f ns] fillack_then_request: %0d steps, smallest gap from a FillAck to the next request of its set %0d edges",
             $realtime, next_steps, gap_min);
    if (next_steps != 2 * 18 + 2 * 22) error($sformatf("%0d of 80 steps completed", next_steps));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "reset";
    $display("[%0.3f ns] run %s", $realtime, test);

    // Power-up reset
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    wait_sweep();

    // Resets of two and three edges on an idle bank
    if (test == "reset") begin
      for (int edges = 2; edges <= 3; edges++) begin
        repeat (20) @(posedge clk);
        $display("[%0.3f ns] reset for %0d edges", $realtime, edges);
        reset_bank(edges);
        wait_sweep();
      end
    end else if (test == "zero_mask_store") begin
      zero_mask_store();
    end else if (test == "fillack_then_request") begin
      fillack_then_request();
    end else begin
      error($sformatf("unknown run %s", test));
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
