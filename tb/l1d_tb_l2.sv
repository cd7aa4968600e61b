// L2 and directory model

`timescale 1ns/1ps

module l1d_tb_l2
  import l1d_model_pkg::*;
  import l1d_tb_pkg::*;
(
  input  logic         clk,

  input  logic         req_valid,
  input  logic         req_kind,
  input  logic [39:0]  req_addr,
  input  logic [7:0]   req_id,
  output logic         req_credit,

  output logic         prb_valid,
  output logic         prb_kind,
  output logic [39:0]  prb_addr,
  input  logic         prb_credit,

  output logic         fill_valid,
  output logic [7:0]   fill_id,
  output logic [1:0]   fill_grant,
  output logic         fill_last,
  output logic [255:0] fill_data,
  input  logic         fill_credit,

  input  logic         wb_valid,
  input  logic [1:0]   wb_kind,
  input  logic [39:0]  wb_addr,
  input  logic [7:0]   wb_id,
  input  logic         wb_last,
  input  logic [255:0] wb_data,
  output logic         wb_credit,

  input  logic         link_up,
  input  logic         core_reset_n
);

  localparam int PROBE_CREDITS = 4;
  localparam int FILL_CREDITS = 8;

  localparam int WB_DATA = 0;
  localparam int WB_PRB_ACK = 1;
  localparam int WB_PRB_DATA = 2;

  typedef struct {
    int id;
    longint ready_edge;
  } fill_job_t;

  typedef struct {
    line_addr_t line;
    int kind;
  } probe_t;

  typedef struct {
    longint stamp;
    int kind;
    line_addr_t line;
    int id;
  } event_t;

  // Link and credits
  bit link = 0;
  bit powered = 0;
  longint link_rise_edge = 0;
  longint link_fall_edge = 0;
  int probe_credits = 0;
  int fill_credits = 0;
  int probe_credits_since_rise = 0;
  int fill_credits_since_rise = 0;
  bit initial_credits_checked = 0;
  int req_room = 0;
  int wb_room = 0;
  int req_credit_init = 8;
  int wb_credit_init = 8;
  int credit_delay_max = 0;
  longint req_credit_due[$];
  longint wb_credit_due[$];
  bit hold_wb_credits = 0;
  int wb_credits_released = 0;
  bit hold_req_credits = 0;
  int req_credits_released = 0;
  bit req_credit_sent = 0;
  bit wb_credit_sent = 0;

  // Fills
  fill_job_t fill_jobs[$];
  int fill_delay_min = 2;
  int fill_delay_max = 6;
  bit fill_hold = 0;
  logic [7:0] fill_banks = 8'hFF;
  int fill_gap_percent = 0;
  int grant_s_percent = 0;
  bit grant_s_line[line_addr_t];
  bit held_lines[line_addr_t];
  bit fill_by_bank = 0;
  bit fill_beside_probe = 0;
  int last_fill_bank = 0;
  int current_fill = -1;
  int current_grant = 0;
  line_data_t current_data = 0;
  bit sent_fill = 0;
  int sent_fill_id = 0;
  bit sent_fill_last = 0;
  bit sent_probe = 0;

  // Probes and other agents
  probe_t probe_queue[$];
  line_addr_t pool[$];
  int probe_percent = 0;
  int agent_write_percent = 0;

  // Writeback channel message assembly
  bit wb_open = 0;
  int wb_open_kind = 0;
  line_addr_t wb_open_line = 0;
  logic [255:0] wb_open_beat = 0;

  // Counts
  longint fill_beats = 0;
  longint fills_delivered = 0;
  longint probes_delivered = 0;
  longint requests = 0;
  longint wbdata_count = 0;
  longint prbdata_count = 0;
  longint prback_count = 0;
  longint fillack_count = 0;
  longint agent_writes = 0;
  longint first_beat_edge = -1;
  longint last_beat_edge = 0;
  longint fills_by_id[256] = '{default: 0};
  event_t events[$];
  bit keep_events = 0;
  bit show_messages = 0;

  initial show_messages = $test$plusargs("show_l2");

  function automatic void queue_probe(line_addr_t line, int kind);
    probe_t entry;
    entry.line = line;
    entry.kind = kind;
    probe_queue.push_back(entry);
  endfunction

  function automatic bit fill_pending(int id);
    foreach (fill_jobs[k]) if (fill_jobs[k].id == id) return 1;
    return current_fill == id;
  endfunction

  function automatic bit busy();
    return fill_jobs.size() > 0 || current_fill >= 0 || probe_queue.size() > 0 || wb_open ||
           model.outstanding_requests() > 0 || probes_outstanding() > 0;
  endfunction

  function automatic int probes_outstanding();
    int count;
    count = 0;
    foreach (model.probe_out[line]) if (model.probe_out[line]) count++;
    return count;
  endfunction

  // Wait until every request, fill and probe has completed
  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (busy()) begin
      error($sformatf("L2 not quiet after %0d cycles: %0d fills queued, %0d requests open, %0d probes open",
                      limit, fill_jobs.size(), model.outstanding_requests(), probes_outstanding()));
    end
  endtask

  function automatic void log_event(longint stamp, int kind, line_addr_t line, int id);
    event_t entry;
    if (show_messages) begin
      string names[14] = '{"WbData", "PrbAck", "PrbData", "FillAck", "GetS", "GetM", "", "", "PrbInv", "PrbShared", "", "", "fill end", "fill start"};
      note($sformatf("L2 edge %0d: %s line %h id %h", stamp, names[kind], line, id));
    end
    if (!keep_events) return;
    entry.stamp = stamp;
    entry.kind = kind;
    entry.line = line;
    entry.id = id;
    events.push_back(entry);
  endfunction

  function automatic bit probe_legal(line_addr_t line);
    int id;
    model.touch(line);
    if (model.probe_out[line]) return 0;
    id = model.find_request(line);
    if (id >= 0 && model.request[id].fill_started) return 0;
    return 1;
  endfunction

  function automatic void drop_credit(ref longint due[$], input longint stamp);
    int position;
    position = due.size();
    for (int k = 0; k < due.size(); k++) begin
      if (due[k] > stamp) begin
        position = k;
        break;
      end
    end
    due.insert(position, stamp);
  endfunction

  function automatic bit pulse_due(ref longint due[$], input longint stamp);
    if (due.size() > 0 && due[0] <= stamp) begin
      void'(due.pop_front());
      return 1;
    end
    return 0;
  endfunction

  // Pick the next fill
  function automatic int pick_fill(longint now);
    int best;
    int best_rank;
    best = -1;
    best_rank = 1 << 30;
    foreach (fill_jobs[k]) begin
      int id;
      int bank;
      int rank;
      id = fill_jobs[k].id;
      bank = id >> 5;
      if (fill_jobs[k].ready_edge > now || !fill_banks[bank]) continue;
      if ((model.probe_out[model.request[id].line] && !fill_beside_probe) || held_lines.exists(model.request[id].line)) continue;
      rank = fill_by_bank ? ((bank - last_fill_bank - 1 + 8) % 8) * 4096 + k : k;
      if (rank < best_rank) begin
        best_rank = rank;
        best = k;
      end
    end
    return best;
  endfunction

  function automatic int choose_grant(int id);
    line_addr_t line;
    line = model.request[id].line;
    if (model.request[id].kind == GET_M) return GRANT_M;
    if (grant_s_line.exists(line)) return grant_s_line[line] ? GRANT_S : GRANT_E;
    return chance(grant_s_percent) ? GRANT_S : GRANT_E;
  endfunction

  // A link reset without rst_n follows an MBIST run, which may only start with every bank empty
  function automatic void link_down();
    if (core_reset_n === 1'b1) begin
      string held;
      held = model.held_state();
      if (held != "") error($sformatf("the link fell after an MBIST run with %s, which the run has lost", held));
    end
    model.reset_core();
    fill_jobs.delete();
    probe_queue.delete();
    req_credit_due.delete();
    wb_credit_due.delete();
    current_fill = -1;
    probe_credits = 0;
    fill_credits = 0;
    req_room = 0;
    wb_room = 0;
    wb_open = 0;
    sent_fill = 0;
    sent_probe = 0;
  endfunction

  // Take a writeback beat
  function automatic void take_writeback(longint now, int kind, line_addr_t line, logic [7:0] id, bit last, logic [255:0] data);
    string why;
    why = "";
    if (kind == WB_DATA || kind == WB_PRB_DATA) begin
      if (!wb_open) begin
        if (last) why = $sformatf("one-beat %s for line %h", kind == WB_DATA ? "WbData" : "PrbData", line);
        wb_open = 1;
        wb_open_kind = kind;
        wb_open_line = line;
        wb_open_beat = data;
      end else if (wb_open_kind != kind || wb_open_line != line || !last) begin
        why = $sformatf("writeback beat kind %0d line %h inside a message for line %h", kind, line, wb_open_line);
        wb_open = 0;
      end else begin
        line_data_t whole;
        wb_open = 0;
        whole = {data, wb_open_beat};
        if (kind == WB_DATA) begin
          wbdata_count++;
          log_event(now, kind, line, 0);
          why = model.on_writeback(line, whole);
        end else begin
          prbdata_count++;
          log_event(now, kind, line, 0);
          why = model.on_probe_response(line, 1, whole);
        end
      end
    end else begin
      if (wb_open) why = $sformatf("%s inside a two-beat message for line %h", kind == WB_PRB_ACK ? "PrbAck" : "FillAck", wb_open_line);
      else if (!last) why = "PrbAck or FillAck without last";
      else if (data !== 256'd0) why = "PrbAck or FillAck with data";
      if (kind == WB_PRB_ACK) begin
        prback_count++;
        log_event(now, kind, line, 0);
        if (why == "") why = model.on_probe_response(line, 0, '0);
      end else begin
        fillack_count++;
        log_event(now, kind, model.request[id].line, int'(id));
        if (why == "") why = model.on_fill_ack(id);
      end
    end
    if (why != "") error(why);
  endfunction

  always @(posedge clk) begin
    longint now;
    bit up;
    bit drive_req_credit;
    bit drive_wb_credit;

    now = edge_count();

    // Ignore the link until the design's reset has acted, because gate-level runs start from random state
    up = link_up === 1'b1 && now >= 3;
    drive_req_credit = 0;
    drive_wb_credit = 0;

    if (!up) begin
      if (link) begin
        link_fall_edge = now;
        note("L2 sees the link fall");
        link_down();
      end
      link = 0;
      if (powered && (req_valid === 1'b1 || wb_valid === 1'b1)) error("the cache sends to the L2 while the link is down");
    end else begin
      powered = 1;
      if (!link) begin
        link = 1;
        link_rise_edge = now;
        probe_credits_since_rise = 0;
        fill_credits_since_rise = 0;
        initial_credits_checked = 0;
        note("L2 sees the link rise");
        for (int k = 0; k < req_credit_init; k++) req_credit_due.push_back(now + k);
        for (int k = 0; k < wb_credit_init; k++) wb_credit_due.push_back(now + k);
      end

      // Count delivered beats
      if (sent_fill) begin
        fill_beats++;
        if (first_beat_edge < 0) first_beat_edge = now;
        last_beat_edge = now;
        if (sent_fill_last) begin
          fills_delivered++;
          fills_by_id[sent_fill_id]++;
          model.on_fill_done(sent_fill_id, now);
        end
      end
      if (sent_probe) probes_delivered++;

      // Take the writeback channel first, because a FillAck and the next request for its id may share an edge
      if (wb_valid === 1'b1) begin
        if (wb_room <= 0) error("writeback beat sent without a credit");
        else wb_room--;
        drop_credit(wb_credit_due, now + random_below(credit_delay_max + 1));
        take_writeback(now, int'(wb_kind), wb_addr, wb_id, wb_last, wb_data);
      end else if (wb_valid !== 1'b0) begin
        error("l2_wb_valid is unknown");
      end

      // Requests
      if (req_valid === 1'b1) begin
        string why;
        requests++;
        if (req_room <= 0) error("request sent without a credit");
        else req_room--;
        drop_credit(req_credit_due, now + random_below(credit_delay_max + 1));
        why = model.on_request(int'(req_kind), req_addr, req_id, now);
        log_event(now, 4 + int'(req_kind), req_addr, int'(req_id));
        if (why != "") error(why);
        else begin
          fill_job_t job;
          job.id = int'(req_id);
          job.ready_edge = now + fill_delay_min + random_below(fill_delay_max - fill_delay_min + 1);
          fill_jobs.push_back(job);
        end
      end else if (req_valid !== 1'b0) begin
        error("l2_req_valid is unknown");
      end

      // Count our own credits only from the edge at which the cache has seen them
      if (req_credit_sent) req_room++;
      if (wb_credit_sent) wb_room++;

      // Take credits from the cache
      if (prb_credit === 1'b1) begin
        probe_credits++;
        probe_credits_since_rise++;
        if (probe_credits > PROBE_CREDITS) error("the cache returned more than 4 probe credits");
      end
      if (fill_credit === 1'b1) begin
        fill_credits++;
        fill_credits_since_rise++;
        if (fill_credits > FILL_CREDITS) error("the cache returned more than 8 fill credits");
      end
      if (!initial_credits_checked && now == link_rise_edge + 20) begin
        initial_credits_checked = 1;
        if (probe_credits_since_rise < PROBE_CREDITS || fill_credits_since_rise < FILL_CREDITS) begin
          error($sformatf("only %0d probe and %0d fill credits within 20 cycles of the link rising",
                          probe_credits_since_rise, fill_credits_since_rise));
        end
      end

      // Write as other agents
      if (agent_write_percent > 0 && pool.size() > 0 && chance(agent_write_percent)) begin
        line_addr_t line;
        line = pool[random_below(pool.size())];
        if (model.agent_may_write(line)) begin
          model.agent_write(line, random_below(8), random64(), 8'(random64()));
          agent_writes++;
        end
      end

      // Return credits
      if (!hold_req_credits) drive_req_credit = pulse_due(req_credit_due, now);
      else if (req_credits_released > 0) drive_req_credit = pulse_due(req_credit_due, now);
      if (hold_req_credits && drive_req_credit) req_credits_released--;
      if (!hold_wb_credits) drive_wb_credit = pulse_due(wb_credit_due, now);
      else if (wb_credits_released > 0) drive_wb_credit = pulse_due(wb_credit_due, now);
      if (hold_wb_credits && drive_wb_credit) wb_credits_released--;
    end
    req_credit_sent = drive_req_credit;
    wb_credit_sent = drive_wb_credit;

    // Choose the next probe
    sent_probe = 0;
    prb_valid <= 1'b0;
    prb_kind <= 1'b0;
    prb_addr <= 40'd0;
    if (up && probe_credits > 0) begin
      probe_t chosen;
      bit found;
      found = 0;
      foreach (probe_queue[k]) begin
        if (probe_legal(probe_queue[k].line)) begin
          chosen = probe_queue[k];
          probe_queue.delete(k);
          found = 1;
          break;
        end
      end
      if (!found && probe_percent > 0 && pool.size() > 0 && chance(probe_percent)) begin
        chosen.line = pool[random_below(pool.size())];
        chosen.kind = random_below(2);
        found = probe_legal(chosen.line);
      end
      if (found) begin
        string why;
        why = model.on_probe_sent(chosen.line, chosen.kind);
        if (why != "") error(why);
        probe_credits--;
        sent_probe = 1;
        log_event(now, 8 + chosen.kind, chosen.line, 0);
        prb_valid <= 1'b1;
        prb_kind <= chosen.kind[0];
        prb_addr <= chosen.line;
      end
    end

    // Choose the next fill beat
    sent_fill = 0;
    fill_valid <= 1'b0;
    fill_id <= 8'd0;
    fill_grant <= 2'd0;
    fill_last <= 1'b0;
    fill_data <= 256'd0;
    if (up && fill_credits > 0 && !chance(fill_gap_percent)) begin
      int beat_id;
      beat_id = current_fill;
      if (current_fill < 0 && !fill_hold) begin
        int pick;
        pick = pick_fill(now);
        if (pick >= 0) begin
          current_fill = fill_jobs[pick].id;
          beat_id = current_fill;
          fill_jobs.delete(pick);
          current_grant = choose_grant(current_fill);
          model.on_fill_start(current_fill, current_grant);
          current_data = model.memory[model.request[current_fill].line];
          log_event(now + 1, 13, model.request[current_fill].line, current_fill);
          last_fill_bank = current_fill >> 5;
          sent_fill_last = 0;
          sent_fill = 1;
          fill_valid <= 1'b1;
          fill_id <= 8'(current_fill);
          fill_grant <= 2'(current_grant);
          fill_last <= 1'b0;
          fill_data <= current_data[255:0];
        end
      end else if (current_fill >= 0) begin
        sent_fill_last = 1;
        sent_fill = 1;
        fill_valid <= 1'b1;
        fill_id <= 8'(current_fill);
        fill_grant <= 2'(current_grant);
        fill_last <= 1'b1;
        fill_data <= current_data[511:256];
        log_event(now + 1, 12, model.request[current_fill].line, current_fill);
        current_fill = -1;
      end
      if (sent_fill) begin
        fill_credits--;
        sent_fill_id = beat_id;
      end
    end

    req_credit <= drive_req_credit;
    wb_credit <= drive_wb_credit;
  end

  initial begin
    req_credit = 0;
    prb_valid = 0;
    prb_kind = 0;
    prb_addr = 0;
    fill_valid = 0;
    fill_id = 0;
    fill_grant = 0;
    fill_last = 0;
    fill_data = 0;
    wb_credit = 0;
  end

endmodule
