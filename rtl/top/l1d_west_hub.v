// West hub

module l1d_west_hub (
  input          clk,
  input          rst_n,
  input          banks_sweeping,
  input          mbist_active,
  input          lines_pending,

  input          core_ld0_valid,
  input  [45:3]  core_ld0_addr,
  output         core_ld0_ready,
  output         core_ld0_resp_valid,
  output [1:0]   core_ld0_resp_status,
  output [63:0]  core_ld0_resp_data,
  output [7:0]   core_ld0_resp_id,
  input          core_ld1_valid,
  input  [45:3]  core_ld1_addr,
  output         core_ld1_ready,
  output         core_ld1_resp_valid,
  output [1:0]   core_ld1_resp_status,
  output [63:0]  core_ld1_resp_data,
  output [7:0]   core_ld1_resp_id,
  output         core_ld_wake_valid,
  output [7:0]   core_ld_wake_id,
  input          core_st_valid,
  input  [45:3]  core_st_addr,
  input  [63:0]  core_st_data,
  input  [7:0]   core_st_mask,
  output         core_st_ready,
  output         core_st_drained,

  output [7:0]   bank_ld0_valid,
  output [39:0]  bank_ld0_addr,
  output [7:0]   bank_ld1_valid,
  output [39:0]  bank_ld1_addr,
  input          return0_valid,
  input  [1:0]   return0_status,
  input  [63:0]  return0_data,
  input          return1_valid,
  input  [1:0]   return1_status,
  input  [63:0]  return1_data,
  input  [7:0]   bank_wake_valid,
  output [7:0]   bank_wake_grant,
  input          wake_collect_valid,
  input  [4:0]   wake_collect_set,
  output [7:0]   bank_st_valid,
  output [39:0]  bank_st_addr,
  output [63:0]  bank_st_data,
  output [7:0]   bank_st_mask,
  input  [7:0]   bank_st_credit,

  output [1:0]   event_loads,
  output [1:0]   event_hits,
  output [1:0]   event_misses,
  output [1:0]   event_replays,
  output         event_stores
);

  localparam [1:0] STATUS_HIT    = 2'd0;
  localparam [1:0] STATUS_MISS   = 2'd1;
  localparam [1:0] STATUS_REPLAY = 2'd2;

  // Drained waits this long after the last activity, to cover the cycles between a bank
  // writing a store or sending a FillAck and raising the request that follows it
  localparam QUIET_CYCLES = 8;

  // Register the state of the banks and of MBIST, which arrive late from far away.
  // Sweeping counts as set in reset, as the banks leave reset a cycle after the hub.
  reg sweeping_q;
  reg mbist_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweeping_q <= 1'b1;
      mbist_q    <= 1'b0;
    end else begin
      sweeping_q <= banks_sweeping;
      mbist_q    <= mbist_active;
    end
  end

  wire hold = sweeping_q | mbist_q;

  // Load ports. Port 1 replays a load to the bank of port 0's load, and loads taken as
  // MBIST starts replay without reaching a bank.
  wire        request0_valid;
  wire        request1_valid;
  wire [42:0] request0_word;
  wire [42:0] request1_word;
  wire        hazard0;
  wire        hazard1;

  wire same_bank = request0_valid & request1_valid & (request0_word[5:3] == request1_word[5:3]);

  l1d_west_load_port u_load0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept_enable (~hold),
    .core_valid    (core_ld0_valid),
    .core_addr     (core_ld0_addr),
    .core_ready    (core_ld0_ready),
    .request_valid (request0_valid),
    .request_word  (request0_word),
    .skip          (mbist_q),
    .hazard        (hazard0),
    .bank_valid    (bank_ld0_valid),
    .return_valid  (return0_valid),
    .return_status (return0_status),
    .return_data   (return0_data),
    .resp_valid    (core_ld0_resp_valid),
    .resp_status   (core_ld0_resp_status),
    .resp_data     (core_ld0_resp_data),
    .resp_id       (core_ld0_resp_id)
  );

  l1d_west_load_port u_load1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept_enable (~hold),
    .core_valid    (core_ld1_valid),
    .core_addr     (core_ld1_addr),
    .core_ready    (core_ld1_ready),
    .request_valid (request1_valid),
    .request_word  (request1_word),
    .skip          (mbist_q | same_bank),
    .hazard        (hazard1),
    .bank_valid    (bank_ld1_valid),
    .return_valid  (return1_valid),
    .return_status (return1_status),
    .return_data   (return1_data),
    .resp_valid    (core_ld1_resp_valid),
    .resp_status   (core_ld1_resp_status),
    .resp_data     (core_ld1_resp_data),
    .resp_id       (core_ld1_resp_id)
  );

  // Broadcast the load addresses along the spine as {tag, set, word}
  assign bank_ld0_addr = {request0_word[42:6], request0_word[2:0]};
  assign bank_ld1_addr = {request1_word[42:6], request1_word[2:0]};

  // Store queue
  wire store_accepted;
  wire stores_empty;

  l1d_west_store_queue u_store_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .core_valid   (core_st_valid),
    .core_addr    (core_st_addr),
    .core_data    (core_st_data),
    .core_mask    (core_st_mask),
    .core_ready   (core_st_ready),
    .accepted     (store_accepted),
    .load0_valid  (request0_valid),
    .load0_word   (request0_word),
    .load1_valid  (request1_valid),
    .load1_word   (request1_word),
    .load0_hazard (hazard0),
    .load1_hazard (hazard1),
    .st_valid     (bank_st_valid),
    .st_addr      (bank_st_addr),
    .st_data      (bank_st_data),
    .st_mask      (bank_st_mask),
    .st_credit    (bank_st_credit),
    .empty        (stores_empty)
  );

  // Wake grant
  l1d_west_wake_arbiter u_wake (
    .clk             (clk),
    .rst_n           (rst_n),
    .wake_valid      (bank_wake_valid),
    .wake_grant      (bank_wake_grant),
    .collect_valid   (wake_collect_valid),
    .collect_set     (wake_collect_set),
    .core_wake_valid (core_ld_wake_valid),
    .core_wake_id    (core_ld_wake_id)
  );

  // Drained
  localparam QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  wire all_clear = stores_empty & ~lines_pending;

  reg [QUIET_BITS-1:0] quiet_q;
  reg                  drained_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_q   <= {QUIET_BITS{1'b0}};
      drained_q <= 1'b0;
    end else begin
      if (!all_clear)
        quiet_q <= {QUIET_BITS{1'b0}};
      else if (quiet_q != QUIET_CYCLES[QUIET_BITS-1:0])
        quiet_q <= quiet_q + {{(QUIET_BITS-1){1'b0}}, 1'b1};
      drained_q <= all_clear & (quiet_q == QUIET_CYCLES[QUIET_BITS-1:0]) & ~store_accepted;
    end
  end

  assign core_st_drained = drained_q;

  // Event counts for the counters
  wire hit0    = core_ld0_resp_valid & (core_ld0_resp_status == STATUS_HIT);
  wire hit1    = core_ld1_resp_valid & (core_ld1_resp_status == STATUS_HIT);
  wire miss0   = core_ld0_resp_valid & (core_ld0_resp_status == STATUS_MISS);
  wire miss1   = core_ld1_resp_valid & (core_ld1_resp_status == STATUS_MISS);
  wire replay0 = core_ld0_resp_valid & (core_ld0_resp_status == STATUS_REPLAY);
  wire replay1 = core_ld1_resp_valid & (core_ld1_resp_status == STATUS_REPLAY);

  reg [1:0] event_loads_q;
  reg [1:0] event_hits_q;
  reg [1:0] event_misses_q;
  reg [1:0] event_replays_q;
  reg       event_stores_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_loads_q   <= 2'd0;
      event_hits_q    <= 2'd0;
      event_misses_q  <= 2'd0;
      event_replays_q <= 2'd0;
      event_stores_q  <= 1'b0;
    end else begin
      event_loads_q   <= {request0_valid & request1_valid, request0_valid ^ request1_valid};
      event_hits_q    <= {hit0 & hit1, hit0 ^ hit1};
      event_misses_q  <= {miss0 & miss1, miss0 ^ miss1};
      event_replays_q <= {replay0 & replay1, replay0 ^ replay1};
      event_stores_q  <= store_accepted;
    end
  end

  assign event_loads   = event_loads_q;
  assign event_hits    = event_hits_q;
  assign event_misses  = event_misses_q;
  assign event_replays = event_replays_q;
  assign event_stores  = event_stores_q;

endmodule
