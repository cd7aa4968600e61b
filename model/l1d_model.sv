// Cache reference model

`timescale 1ns/1ps

package l1d_model_pkg;

  typedef logic [39:0] line_addr_t;
  typedef logic [511:0] line_data_t;
  typedef logic [63:0] word_t;

  localparam int GET_S = 0;
  localparam int GET_M = 1;
  localparam int GRANT_S = 1;
  localparam int GRANT_E = 2;
  localparam int GRANT_M = 3;
  localparam int PRB_INV = 0;
  localparam int PRB_SHARED = 1;

  // What the L2 directory believes the cache holds
  typedef enum logic [1:0] {
    OWN_I,
    OWN_S,
    OWN_X
  } own_t;

  typedef struct {
    longint seq;
    longint accepted;
    int word;
    word_t data;
    logic [7:0] mask;
  } store_t;

  typedef struct {
    bit valid;
    int kind;
    line_addr_t line;
    longint received;
    bit fill_started;
    bit fill_done;
    longint fill_done_edge;
    int grant;
  } request_t;

  function automatic logic [7:0] line_id(line_addr_t line);
    return {line[2:0], line[7:3]};
  endfunction

  function automatic word_t merge_word(word_t old_word, word_t new_word, logic [7:0] mask);
    word_t result;
    result = old_word;
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) result[8*b +: 8] = new_word[8*b +: 8];
    end
    return result;
  endfunction

  function automatic word_t mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  class l1d_model;

    // Line images
    line_data_t memory[line_addr_t];
    line_data_t settled[line_addr_t];
    store_t pending[line_addr_t][$];
    bit unpublished[line_addr_t];
    bit stored_since_loss[line_addr_t];
    longint store_seq;

    // L2 directory
    own_t owner[line_addr_t];
    bit probe_out[line_addr_t];
    int probe_kind[line_addr_t];
    request_t request[256];

    function new();
      store_seq = 0;
      for (int i = 0; i < 256; i++) begin
        request[i].valid = 0;
        request[i].kind = 0;
        request[i].line = '0;
        request[i].received = 0;
        request[i].fill_started = 0;
        request[i].fill_done = 0;
        request[i].fill_done_edge = 0;
        request[i].grant = 0;
      end
    endfunction

    // Give every line a distinct starting value
    function line_data_t initial_line(line_addr_t line);
      line_data_t data;
      for (int w = 0; w < 8; w++) data[64*w +: 64] = mix64({21'd0, line, 3'(w)});
      return data;
    endfunction

    function void touch(line_addr_t line);
      if (!memory.exists(line)) begin
        memory[line] = initial_line(line);
        settled[line] = memory[line];
        owner[line] = OWN_I;
        probe_out[line] = 0;
        unpublished[line] = 0;
        stored_since_loss[line] = 0;
      end
    endfunction

    // Core view with pending stores
    function line_data_t current_line(line_addr_t line);
      line_data_t data;
      touch(line);
      data = settled[line];
      if (pending.exists(line)) begin
        foreach (pending[line][k]) begin
          int w;
          w = pending[line][k].word;
          data[64*w +: 64] = merge_word(data[64*w +: 64], pending[line][k].data, pending[line][k].mask);
        end
      end
      return data;
    endfunction

    function word_t expected_word(line_addr_t line, int word);
      line_data_t data;
      data = current_line(line);
      return data[64*word +: 64];
    endfunction

    function void store(line_addr_t line, int word, word_t data, logic [7:0] mask, longint accepted);
      store_t entry;
      touch(line);
      if (mask == 8'h00) return;
      store_seq++;
      entry.seq = store_seq;
      entry.accepted = accepted;
      entry.word = word;
      entry.data = data;
      entry.mask = mask;
      pending[line].push_back(entry);
      unpublished[line] = 1;
      stored_since_loss[line] = 1;
    endfunction

    // A hit needs a line that the L2 lists as held, one with a request open, or one with stores since it
    // was last invalidated, evicted or lost in a reset
    function bit may_hit(line_addr_t line);
      touch(line);
      if (owner[line] != OWN_I || stored_since_loss[line] || pending_count(line) != 0) return 1;
      return find_request(line) >= 0;
    endfunction

    function void apply_front(line_addr_t line);
      store_t entry;
      entry = pending[line].pop_front();
      settled[line][64*entry.word +: 64] = merge_word(settled[line][64*entry.word +: 64], entry.data, entry.mask);
    endfunction

    // Settle stores before a drained edge
    function void settle_before(longint stamp);
      foreach (pending[line]) begin
        while (pending[line].size() > 0 && pending[line][0].accepted < stamp) apply_front(line);
      end
    endfunction

    // A load hit shows that every older store to its word, and so every older store to its line, is performed
    function void settle_word(line_addr_t line, int word, longint load_accepted);
      int last;
      if (!pending.exists(line)) return;
      last = -1;
      foreach (pending[line][k]) begin
        if (pending[line][k].word == word && pending[line][k].accepted < load_accepted) last = k;
      end
      for (int k = 0; k <= last; k++) apply_front(line);
    endfunction

    function int pending_count(line_addr_t line);
      if (!pending.exists(line)) return 0;
      return pending[line].size();
    endfunction

    function int pending_total();
      int total;
      total = 0;
      foreach (pending[line]) total += pending[line].size();
      return total;
    endfunction

    // Lose everything on core reset
    function void reset_core();
      foreach (memory[line]) begin
        settled[line] = memory[line];
        owner[line] = OWN_I;
        probe_out[line] = 0;
        unpublished[line] = 0;
        stored_since_loss[line] = 0;
      end
      pending.delete();
      for (int i = 0; i < 256; i++) request[i].valid = 0;
    endfunction

    // Line data leaving the cache must be the settled view plus some prefix of its pending stores
    function string accept_line_data(line_addr_t line, line_data_t data);
      line_data_t candidate;
      int count;
      touch(line);
      count = pending_count(line);
      candidate = settled[line];
      for (int k = 0; k <= count; k++) begin
        if (candidate === data) begin
          for (int j = 0; j < k; j++) apply_front(line);
          memory[line] = data;
          if (pending_count(line) == 0) unpublished[line] = 0;
          return "";
        end
        if (k < count) begin
          int w;
          w = pending[line][k].word;
          candidate[64*w +: 64] = merge_word(candidate[64*w +: 64], pending[line][k].data, pending[line][k].mask);
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (data[64*w +: 64] !== candidate[64*w +: 64]) begin
          return $sformatf("line %h word %0d is %h, expected %h (%0d stores pending)",
                           line, w, data[64*w +: 64], candidate[64*w +: 64], count);
        end
      end
      return $sformatf("line %h matches no order of its %0d pending stores", line, count);
    endfunction

    // Messages seen by the L2

    function int find_request(line_addr_t line);
      int id;
      id = line_id(line);
      if (request[id].valid && request[id].line == line) return id;
      return -1;
    endfunction

    function string on_request(int kind, line_addr_t line, logic [7:0] id, longint stamp);
      touch(line);
      if (id !== line_id(line)) return $sformatf("request id %h does not match line %h", id, line);
      if (request[id].valid) begin
        return $sformatf("second request for id %h (line %h) before FillAck of line %h",
                         id, line, request[id].line);
      end
      // A request for a held line means the cache dropped it, and any WbData was sent before. An S holder
      // may still upgrade with GetM. An open probe's response decides instead.
      if (!probe_out[line]) begin
        if (owner[line] == OWN_X) owner[line] = OWN_I;
        if (owner[line] == OWN_S && kind == GET_S) owner[line] = OWN_I;
      end
      request[id].valid = 1;
      request[id].kind = kind;
      request[id].line = line;
      request[id].received = stamp;
      request[id].fill_started = 0;
      request[id].fill_done = 0;
      request[id].grant = 0;
      return "";
    endfunction

    function void on_fill_start(int id, int grant);
      request[id].fill_started = 1;
      request[id].grant = grant;
      owner[request[id].line] = (grant == GRANT_S) ? OWN_S : OWN_X;
    endfunction

    function void on_fill_done(int id, longint stamp);
      request[id].fill_done = 1;
      request[id].fill_done_edge = stamp;
    endfunction

    function string on_fill_ack(logic [7:0] id);
      if (!request[id].valid || !request[id].fill_started) return $sformatf("FillAck for id %h with no fill", id);
      if (!request[id].fill_done) return $sformatf("FillAck for id %h before the last fill beat", id);
      request[id].valid = 0;
      return "";
    endfunction

    function string on_writeback(line_addr_t line, line_data_t data);
      string why;
      touch(line);
      if (find_request(line) >= 0) return $sformatf("WbData for line %h after a request for it", line);
      if (owner[line] != OWN_X) return $sformatf("WbData for line %h, which the cache does not hold in E or M", line);
      owner[line] = OWN_I;
      why = accept_line_data(line, data);
      if (pending_count(line) == 0) stored_since_loss[line] = 0;
      return why;
    endfunction

    function string on_probe_sent(line_addr_t line, int kind);
      int id;
      touch(line);
      if (probe_out[line]) return $sformatf("second probe to line %h", line);
      id = find_request(line);
      if (id >= 0 && request[id].fill_started) return $sformatf("probe to line %h between fill and FillAck", line);
      probe_out[line] = 1;
      probe_kind[line] = kind;
      return "";
    endfunction

    function string on_probe_response(line_addr_t line, bit with_data, line_data_t data);
      string why;
      int id;
      touch(line);
      if (!probe_out[line]) return $sformatf("probe response for line %h with no probe outstanding", line);
      probe_out[line] = 0;
      why = "";

      // A response ahead of the FillAck of a fill already sent met the line still pending, so the grant stands
      id = find_request(line);
      if (id >= 0 && request[id].fill_started) begin
        if (with_data) return $sformatf("PrbData for line %h ahead of the FillAck of its fill", line);
        return "";
      end
      if (with_data) begin
        if (owner[line] != OWN_X) return $sformatf("PrbData for line %h, which the cache does not hold in E or M", line);
        why = accept_line_data(line, data);
      end
      if (probe_kind[line] == PRB_INV) begin
        owner[line] = OWN_I;
        if (pending_count(line) == 0) stored_since_loss[line] = 0;
      end else if (owner[line] == OWN_X) owner[line] = OWN_S;
      return why;
    endfunction

    // Other agents write only lines that the cache cannot hold or have written
    function bit agent_may_write(line_addr_t line);
      int id;
      touch(line);
      id = line_id(line);
      if (owner[line] != OWN_I || probe_out[line] || unpublished[line]) return 0;
      if (pending_count(line) != 0) return 0;
      if (request[id].valid && request[id].line == line) return 0;
      return 1;
    endfunction

    function void agent_write(line_addr_t line, int word, word_t data, logic [7:0] mask);
      touch(line);
      memory[line][64*word +: 64] = merge_word(memory[line][64*word +: 64], data, mask);
      settled[line][64*word +: 64] = memory[line][64*word +: 64];
    endfunction

    // Compare after the final probes
    function string final_compare();
      foreach (memory[line]) begin
        if (pending_count(line) != 0) return $sformatf("line %h still has %0d stores not performed", line, pending_count(line));
        if (owner[line] != OWN_I) return $sformatf("line %h is still held after the final probes", line);
        for (int w = 0; w < 8; w++) begin
          if (memory[line][64*w +: 64] !== settled[line][64*w +: 64]) begin
            return $sformatf("line %h word %0d lost a store: L2 has %h, expected %h",
                             line, w, memory[line][64*w +: 64], settled[line][64*w +: 64]);
          end
        end
      end
      return "";
    endfunction

    // Name what the cache still held, or an empty string
    function string held_state();
      foreach (owner[line]) if (owner[line] != OWN_I) return $sformatf("line %h granted to the cache", line);
      foreach (pending[line]) if (pending[line].size() > 0) return $sformatf("%0d stores to line %h not performed", pending[line].size(), line);
      for (int i = 0; i < 256; i++) if (request[i].valid) return $sformatf("a request for line %h open", request[i].line);
      return "";
    endfunction

    function int outstanding_requests();
      int count;
      count = 0;
      for (int i = 0; i < 256; i++) if (request[i].valid) count++;
      return count;
    endfunction

  endclass

endpackage
