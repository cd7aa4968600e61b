// Core load and store driver

`timescale 1ns/1ps

module l1d_tb_core
  import l1d_model_pkg::*;
  import l1d_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        ld0_valid,
  output logic [45:0] ld0_addr,
  input  logic        ld0_ready,
  input  logic        ld0_resp_valid,
  input  logic [1:0]  ld0_resp_status,
  input  logic [63:0] ld0_resp_data,
  input  logic [7:0]  ld0_resp_id,

  output logic        ld1_valid,
  output logic [45:0] ld1_addr,
  input  logic        ld1_ready,
  input  logic        ld1_resp_valid,
  input  logic [1:0]  ld1_resp_status,
  input  logic [63:0] ld1_resp_data,
  input  logic [7:0]  ld1_resp_id,

  input  logic        wake_valid,
  input  logic [7:0]  wake_id,

  output logic        st_valid,
  output logic [45:0] st_addr,
  output logic [63:0] st_data,
  output logic [7:0]  st_mask,
  input  logic        st_ready,
  input  logic        st_drained
);

  localparam int LOAD_LATENCY = 6;

  typedef struct {
    logic [45:0] addr;
    int ticket;
    int flags;
    int tries;
    bit missed;
  } load_t;

  typedef struct {
    load_t load;
    longint accepted;
    word_t expected;
    bit must_replay;
    bit may_hit;
  } flight_t;

  typedef struct {
    load_t load;
    int port;
    logic [7:0] id;
    longint miss_edge;
  } waiter_t;

  typedef struct {
    logic [45:0] addr;
    word_t data;
    logic [7:0] mask;
  } store_req_t;

  // Queues and loads in flight
  load_t load_queue[2][$];
  flight_t flight[2][$];
  waiter_t waiting[$];
  store_req_t store_queue[$];

  bit drive_valid[2] = '{default: 0};
  bit drive_generated[2] = '{default: 0};
  load_t drive_load[2];
  bit drive_store_valid = 0;
  bit drive_store_generated = 0;
  store_req_t drive_store;
  bit powered = 0;

  // Results by ticket
  int next_ticket = 1;
  bit ticket_done[int];
  word_t ticket_data[int];
  int ticket_replays[int];
  longint ticket_accept[int];

  // Counts since time zero
  longint count_loads = 0;
  longint count_hits = 0;
  longint count_misses = 0;
  longint count_replays = 0;
  longint count_stores = 0;
  longint last_store_edge = -100;
  longint last_writing_store_edge = -100;
  int max_hit_latency = 0;
  int wake_limit = 400;
  int reset_edges = 0;
  longint wakes_by_id[256] = '{default: 0};
  longint wake_edge_by_id[256] = '{default: 0};

  bit show_messages = 0;

  initial show_messages = $test$plusargs("show_core");

  // Generators
  int gen_mode = GEN_NONE;
  bit gen_stop_stores = 0;

  // Workload settings
  int wl_groups[2][4] = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}};
  longint wl_start = 0;
  int wl_phase_length = 256;
  int wl_phases = 13;
  line_addr_t wl_resident[8][$];
  int wl_miss_sets[$];
  int wl_misses_per_phase = 15;
  int wl_store_count[8] = '{default: 0};
  int wl_miss_count[8] = '{default: 0};
  int wl_miss_cursor[8] = '{default: 0};
  int wl_miss_tag = 0;
  int wl_store_window = 600;
  longint wl_last_store[logic [42:0]];
  longint wl_measure_from = 0;
  longint wl_measure_to = 0;
  longint wl_hits = 0;
  longint wl_stores = 0;
  longint wl_replays = 0;
  longint wl_misses = 0;

  // Random traffic settings
  line_addr_t pool[$];
  int rnd_load_percent = 70;
  int rnd_store_percent = 50;

  // Miss stream settings
  int stream_index = 0;
  int stream_store_index = 0;
  int stream_store_every = 2;
  int stream_outstanding = 32;
  logic [31:0] stream_tag_base = 32'h0001_0000;
  logic [31:0] stream_store_tag_base = 32'h0002_0000;

  // Queue a load
  function automatic int push_load(int port, logic [45:0] addr, int flags = 0);
    load_t entry;
    entry.addr = addr;
    entry.ticket = next_ticket;
    entry.flags = flags;
    entry.tries = 0;
    entry.missed = 0;
    next_ticket++;
    load_queue[port].push_back(entry);
    ticket_done[entry.ticket] = 0;
    ticket_replays[entry.ticket] = 0;
    return entry.ticket;
  endfunction

  function automatic void push_store(logic [45:0] addr, word_t data, logic [7:0] mask);
    store_req_t entry;
    entry.addr = addr;
    entry.data = data;
    entry.mask = mask;
    store_queue.push_back(entry);
  endfunction

  // Drop unaccepted accesses
  function automatic void discard_requests();
    load_queue[0].delete();
    load_queue[1].delete();
    store_queue.delete();
    drive_valid[0] = 0;
    drive_valid[1] = 0;
    drive_store_valid = 0;
  endfunction

  function automatic bit idle();
    return load_queue[0].size() == 0 && load_queue[1].size() == 0 && flight[0].size() == 0 &&
           flight[1].size() == 0 && waiting.size() == 0 && store_queue.size() == 0 &&
           !drive_valid[0] && !drive_valid[1] && !drive_store_valid;
  endfunction

  function automatic int outstanding_loads();
    return load_queue[0].size() + load_queue[1].size() + flight[0].size() + flight[1].size() +
           waiting.size() + int'(drive_valid[0]) + int'(drive_valid[1]);
  endfunction

  // Wait for every access
  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!idle()) begin
      error($sformatf("core driver not idle after %0d cycles: %0d loads queued, %0d waiting for a wake, %0d stores queued",
                      limit, load_queue[0].size() + load_queue[1].size(), waiting.size(), store_queue.size()));
      foreach (waiting[k]) begin
        if (k < 4) note($sformatf("  load %h waits on id %h since edge %0d", waiting[k].load.addr, waiting[k].id, waiting[k].miss_edge));
      end
    end
  endtask

  // Workload schedule

  function automatic int wl_phase(longint stamp);
    if (stamp < wl_start) return -1;
    return int'((stamp - wl_start) / wl_phase_length);
  endfunction

  function automatic int wl_active_bank(longint stamp, int slot);
    int phase;
    phase = wl_phase(stamp);
    return wl_groups[phase % 2][int'((stamp + slot) % 4)];
  endfunction

  function automatic bit wl_word_quiet(logic [45:0] addr, longint stamp);
    logic [42:0] word_address;
    word_address = addr[45:3];
    if (!wl_last_store.exists(word_address)) return 1;
    return stamp - wl_last_store[word_address] > wl_store_window;
  endfunction

  function automatic bit wl_load(int port, longint stamp, output load_t entry);
    int bank;
    logic [45:0] addr;
    int phase;
    phase = wl_phase(stamp);
    if (phase < 0 || phase >= wl_phases) return 0;
    bank = wl_active_bank(stamp, port);
    for (int attempt = 0; attempt < 64; attempt++) begin
      line_addr_t line;
      line = wl_resident[bank][random_below(wl_resident[bank].size())];
      addr = {line, 3'(random_below(8)), 3'(random_below(8))};
      if (wl_word_quiet(addr, stamp)) break;
    end
    entry.addr = addr;
    entry.ticket = 0;
    entry.flags = 0;
    entry.tries = 0;
    entry.missed = 0;
    return 1;
  endfunction

  function automatic bit wl_store(longint stamp, output store_req_t entry);
    int bank;
    int phase;
    line_addr_t line;
    phase = wl_phase(stamp);
    if (phase < 0 || phase >= wl_phases) return 0;
    bank = wl_active_bank(stamp, 2);
    wl_store_count[bank]++;
    if (wl_store_count[bank] % 4 == 1 && phase < wl_phases - 1 &&
        wl_miss_count[bank] < wl_misses_per_phase * (phase / 2 + 1)) begin
      int set;
      set = wl_miss_sets[wl_miss_cursor[bank] % wl_miss_sets.size()];
      line = make_line(bank, set, 32'(wl_miss_tag + wl_miss_cursor[bank] / wl_miss_sets.size()));
      wl_miss_cursor[bank]++;
      wl_miss_count[bank]++;
    end else begin
      line = wl_resident[bank][random_below(wl_resident[bank].size())];
    end
    entry.addr = {line, 3'(random_below(8)), 3'(random_below(8))};
    entry.data = random64();
    entry.mask = chance(50) ? 8'hFF : 8'(random64());
    return 1;
  endfunction

  // Random traffic over the pool

  function automatic logic [45:0] pool_address();
    line_addr_t line;
    line = pool[random_below(pool.size())];
    return {line, 3'(random_below(8)), 3'(random_below(8))};
  endfunction

  function automatic bit random_load(output load_t entry);
    if (!chance(rnd_load_percent)) return 0;
    entry.addr = pool_address();
    entry.ticket = 0;
    entry.flags = 0;
    entry.tries = 0;
    entry.missed = 0;
    return 1;
  endfunction

  function automatic bit random_store(output store_req_t entry);
    if (gen_stop_stores || !chance(rnd_store_percent)) return 0;
    entry.addr = pool_address();
    entry.data = random64();
    case (random_below(10))
      0: entry.mask = 8'h00;
      1, 2, 3, 4: entry.mask = 8'hFF;
      5: entry.mask = 8'h01 << random_below(8);
      default: entry.mask = 8'(random64());
    endcase
    return 1;
  endfunction

  // Miss stream to new lines
  function automatic bit stream_load(output load_t entry);
    int index;
    if (outstanding_loads() >= stream_outstanding) return 0;
    index = stream_index;
    stream_index++;
    entry.addr = make_address(index % 8, (index / 8) % 32, stream_tag_base + 32'(index / 256), random_below(8));
    entry.ticket = 0;
    entry.flags = 0;
    entry.tries = 0;
    entry.missed = 0;
    return 1;
  endfunction

  function automatic bit stream_store(longint stamp, output store_req_t entry);
    int index;
    if (gen_stop_stores || stamp % stream_store_every != 0) return 0;
    index = stream_store_index;
    stream_store_index++;
    entry.addr = make_address((index + 3) % 8, (index / 8) % 32, stream_store_tag_base + 32'(index / 256), random_below(8));
    entry.data = random64();
    entry.mask = 8'hFF;
    return 1;
  endfunction

  function automatic bit next_load(int port, longint stamp, output load_t entry);
    if (load_queue[port].size() > 0) begin
      entry = load_queue[port].pop_front();
      return 1;
    end
    case (gen_mode)
      GEN_WORKLOAD: return wl_load(port, stamp, entry);
      GEN_RANDOM: return random_load(entry);
      GEN_STREAM: return stream_load(entry);
      default: return 0;
    endcase
  endfunction

  function automatic bit next_store(longint stamp, output store_req_t entry);
    if (store_queue.size() > 0) begin
      entry = store_queue.pop_front();
      return 1;
    end
    case (gen_mode)
      GEN_WORKLOAD: return wl_store(stamp, entry);
      GEN_RANDOM: return random_store(entry);
      GEN_STREAM: return stream_store(stamp, entry);
      default: return 0;
    endcase
  endfunction

  function automatic bit in_window(longint stamp);
    return stamp >= wl_measure_from && stamp < wl_measure_to;
  endfunction

  // Handle one load response
  function automatic void take_response(int port, longint now, logic [1:0] status, word_t data, logic [7:0] id);
    flight_t entry;
    line_addr_t line;
    int word;
    entry = flight[port].pop_front();
    if (show_messages) begin
      note($sformatf("core edge %0d: port %0d load %h from edge %0d status %0d data %h id %h", now, port, entry.load.addr,
                     entry.accepted, status, data, id));
    end
    line = address_line(entry.load.addr);
    word = address_word(entry.load.addr);
    if (entry.must_replay && int'(status) != ST_REPLAY) begin
      error($sformatf("port 1 load %h taken with a port 0 load to its bank was answered with status %0d, not replay",
                      entry.load.addr, status));
    end
    case (int'(status))
      ST_HIT: begin
        count_hits++;
        if (in_window(entry.accepted)) wl_hits++;
        if (data !== entry.expected) begin
          error($sformatf("port %0d load %h accepted at edge %0d returned %h, expected %h",
                          port, entry.load.addr, entry.accepted, data, entry.expected));
        end
        if (!entry.may_hit && !model.may_hit(line)) begin
          error($sformatf("port %0d load %h hit, but the cache cannot hold line %h: it was lost with no request or store since",
                          port, entry.load.addr, line));
        end
        if (int'(now - entry.accepted) > max_hit_latency) max_hit_latency = int'(now - entry.accepted);
        if ((entry.load.flags & LF_MISS) != 0 && !entry.load.missed) begin
          error($sformatf("port %0d load %h hit, expected a miss", port, entry.load.addr));
        end
        model.settle_word(line, word, entry.accepted);
        if (entry.load.ticket != 0) begin
          ticket_done[entry.load.ticket] = 1;
          ticket_data[entry.load.ticket] = data;
        end
      end
      ST_MISS: begin
        waiter_t waiter;
        count_misses++;
        if (in_window(entry.accepted)) wl_misses++;
        if (id !== {address_line(entry.load.addr)[2:0], address_line(entry.load.addr)[7:3]}) begin
          error($sformatf("port %0d load %h missed with id %h", port, entry.load.addr, id));
        end
        if ((entry.load.flags & LF_HIT) != 0) begin
          error($sformatf("port %0d load %h missed, expected a hit", port, entry.load.addr));
        end
        waiter.load = entry.load;
        waiter.load.tries++;
        waiter.load.missed = 1;
        waiter.port = port;
        waiter.id = id;
        waiter.miss_edge = now;
        waiting.push_back(waiter);
      end
      ST_REPLAY: begin
        load_t retry;
        count_replays++;
        if (in_window(entry.accepted)) wl_replays++;
        if ((entry.load.flags & LF_NO_REPLAY) != 0) begin
          error($sformatf("port %0d load %h replayed, expected no replay", port, entry.load.addr));
        end
        retry = entry.load;
        retry.tries++;
        if (retry.ticket != 0) ticket_replays[retry.ticket]++;
        if (retry.tries > 2000) error($sformatf("port %0d load %h replayed 2000 times", port, retry.addr));
        else load_queue[port].push_front(retry);
      end
      default: error($sformatf("port %0d load %h answered with status 3", port, entry.load.addr));
    endcase
  endfunction

  // Sample and drive at each edge
  always @(posedge clk) begin
    longint now;
    logic ready[2];
    logic response_valid[2];
    logic [1:0] response_status[2];
    word_t response_data[2];
    logic [7:0] response_id[2];
    int port0_bank;

    now = edge_count();
    ready[0] = ld0_ready;
    ready[1] = ld1_ready;
    response_valid[0] = ld0_resp_valid;
    response_valid[1] = ld1_resp_valid;
    response_status[0] = ld0_resp_status;
    response_status[1] = ld1_resp_status;
    response_data[0] = ld0_resp_data;
    response_data[1] = ld1_resp_data;
    response_id[0] = ld0_resp_id;
    response_id[1] = ld1_resp_id;

    if (rst_n) reset_edges = 0;
    else reset_edges++;
    if (rst_n) powered = 1;

    // Check quiet ports in reset
    if (reset_edges >= 2 && powered) begin
      if (ready[0] !== 1'b0 || ready[1] !== 1'b0 || st_ready !== 1'b0) error("a core port is ready during core reset");
      if (response_valid[0] !== 1'b0 || response_valid[1] !== 1'b0 || wake_valid !== 1'b0) error("a load response or wake during core reset");
      if (st_drained !== 1'b0) error("core_st_drained is high during core reset");
    end

    // Take the expected value of an accepted load before any store of the same edge, which it must not see
    port0_bank = (drive_valid[0] && ready[0] === 1'b1) ? address_bank(drive_load[0].addr) : -1;
    for (int p = 0; p < 2; p++) begin
      if (drive_valid[p] && ready[p] === 1'b1) begin
        flight_t entry;
        entry.load = drive_load[p];
        entry.accepted = now;
        entry.expected = model.expected_word(address_line(drive_load[p].addr), address_word(drive_load[p].addr));
        entry.must_replay = p == 1 && port0_bank == address_bank(drive_load[1].addr);
        entry.may_hit = model.may_hit(address_line(drive_load[p].addr));
        flight[p].push_back(entry);
        if (drive_load[p].ticket != 0 && drive_load[p].tries == 0) ticket_accept[drive_load[p].ticket] = now;
        if (show_messages) note($sformatf("core edge %0d: port %0d takes load %h", now, p, drive_load[p].addr));
        count_loads++;
        drive_valid[p] = 0;
      end
    end

    if (drive_store_valid && st_ready === 1'b1) begin
      model.store(address_line(drive_store.addr), address_word(drive_store.addr), drive_store.data, drive_store.mask, now);
      if (show_messages) note($sformatf("core edge %0d: store %h data %h mask %h", now, drive_store.addr, drive_store.data, drive_store.mask));
      count_stores++;
      if (in_window(now)) wl_stores++;
      last_store_edge = now;
      if (drive_store.mask != 8'h00) last_writing_store_edge = now;
      if (gen_mode == GEN_WORKLOAD) wl_last_store[drive_store.addr[45:3]] = now;
      drive_store_valid = 0;
    end

    // Check responses
    for (int p = 0; p < 2 && powered; p++) begin
      if (flight[p].size() > 0 && flight[p][0].accepted + LOAD_LATENCY == now) begin
        if (response_valid[p] !== 1'b1) begin
          error($sformatf("port %0d load %h accepted at edge %0d has no response at edge %0d",
                          p, flight[p][0].load.addr, flight[p][0].accepted, now));
          void'(flight[p].pop_front());
        end else begin
          take_response(p, now, response_status[p], response_data[p], response_id[p]);
        end
      end else if (response_valid[p] === 1'b1) begin
        error($sformatf("port %0d response at edge %0d with no load due", p, now));
      end else if (response_valid[p] !== 1'b0) begin
        error($sformatf("port %0d resp_valid is %b", p, response_valid[p]));
      end
      if (response_valid[p] === 1'b0 && (response_status[p] !== 2'd0 || response_data[p] !== 64'd0 || response_id[p] !== 8'd0)) begin
        error($sformatf("port %0d response outputs not zero while resp_valid is low", p));
      end
      while (flight[p].size() > 0 && flight[p][0].accepted + LOAD_LATENCY < now) begin
        error($sformatf("port %0d load %h lost its response", p, flight[p][0].load.addr));
        void'(flight[p].pop_front());
      end
    end

    // Wake misses answered at this edge or earlier
    if (wake_valid === 1'b1 && powered) begin
      wakes_by_id[wake_id]++;
      wake_edge_by_id[wake_id] = now;
      for (int k = 0; k < waiting.size(); k++) begin
        if (waiting[k].id == wake_id && waiting[k].miss_edge <= now) begin
          load_queue[waiting[k].port].push_front(waiting[k].load);
          waiting.delete(k);
          k--;
        end
      end
    end

    // Check for lost wakes
    foreach (waiting[k]) begin
      longint since;
      int id;
      id = int'(waiting[k].id);
      since = waiting[k].miss_edge;
      if (model.request[id].fill_done_edge > since) since = model.request[id].fill_done_edge;
      if (!(model.request[id].valid && !model.request[id].fill_done) && now - since > wake_limit && reset_edges == 0) begin
        error($sformatf("no wake for id %h: load %h missed at edge %0d", waiting[k].id, waiting[k].load.addr, waiting[k].miss_edge));
        waiting.delete(k);
        break;
      end
    end

    // Check drained
    if (st_drained === 1'b1 && powered) begin
      if (last_writing_store_edge < now && now - last_writing_store_edge <= 4) begin
        error($sformatf("core_st_drained high at edge %0d, %0d cycles after a store was accepted", now, now - last_writing_store_edge));
      end
      for (int id = 0; id < 256; id++) begin
        if (model.request[id].valid && model.request[id].received <= now - 2 &&
            (!model.request[id].fill_done || model.request[id].fill_done_edge >= now - 2)) begin
          error($sformatf("core_st_drained high while line %h is pending", model.request[id].line));
          break;
        end
      end
      model.settle_before(now - 1);
    end

    // Drop accesses in core reset
    if (reset_edges >= 1) begin
      flight[0].delete();
      flight[1].delete();
      waiting.delete();
    end

    // Drive the next requests. A generated workload access that missed its slot is dropped, so the
    // bank rotation stays on schedule.
    for (int p = 0; p < 2; p++) begin
      if (drive_valid[p] && drive_generated[p] && gen_mode == GEN_WORKLOAD) drive_valid[p] = 0;
      if (!drive_valid[p]) begin
        drive_generated[p] = load_queue[p].size() == 0;
        if (next_load(p, now + 1, drive_load[p])) drive_valid[p] = 1;
      end
    end
    if (drive_store_valid && drive_store_generated && gen_mode == GEN_WORKLOAD) drive_store_valid = 0;
    if (!drive_store_valid) begin
      drive_store_generated = store_queue.size() == 0;
      if (next_store(now + 1, drive_store)) drive_store_valid = 1;
    end

    ld0_valid <= drive_valid[0];
    ld0_addr <= drive_valid[0] ? drive_load[0].addr : 46'd0;
    ld1_valid <= drive_valid[1];
    ld1_addr <= drive_valid[1] ? drive_load[1].addr : 46'd0;
    st_valid <= drive_store_valid;
    st_addr <= drive_store_valid ? drive_store.addr : 46'd0;
    st_data <= drive_store_valid ? drive_store.data : 64'd0;
    st_mask <= drive_store_valid ? drive_store.mask : 8'd0;
  end

  initial begin
    ld0_valid = 0;
    ld0_addr = 0;
    ld1_valid = 0;
    ld1_addr = 0;
    st_valid = 0;
    st_addr = 0;
    st_data = 0;
    st_mask = 0;
    drive_valid[0] = 0;
    drive_valid[1] = 0;
    drive_store_valid = 0;
  end

endmodule
