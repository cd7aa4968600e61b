diff -ruN a/tb/l1d_bank_tb.sv b/tb/l1d_bank_tb.sv
--- a/tb/l1d_bank_tb.sv
+++ b/tb/l1d_bank_tb.sv
@@ -283,6 +283,67 @@
     $display("[%0.3f ns] word %h reads %h after the fill", $realtime, word, data);
   endtask
 
+  // Four fills merge back to back with wb_ready low. The first FillAck waits on the port, the
+  // second in the FillAck slot and the third merge end in the end record, so the fourth merge,
+  // that of a line with a stored word, reaches its last word with nowhere to end.
+  task automatic merge_hold_round(int base_set, int word);
+    logic [31:0] tag;
+    logic [39:0] target;
+    logic [511:0] line;
+    logic [1:0] status;
+    logic [63:0] data;
+    logic [63:0] value;
+    int requests_before;
+    int release_edge;
+
+    tag = 32'h0056_0000 + 32'(base_set);
+    target = {tag, 5'(base_set + 3), 3'(word)};
+    value = {32'hC0DE_0000 + 32'(base_set), 32'h5A5A_0000 + 32'(word)};
+    $display("[%0.3f ns] merge_hold: misses in sets %0d to %0d, store to word %0d of set %0d", $realtime,
+             base_set, base_set + 2, word, base_set + 3);
+
+    // Three load misses and a store to a new line
+    requests_before = requests_seen;
+    for (int k = 0; k < 3; k++) begin
+      load({tag, 5'(base_set + k), 3'd0}, status, data);
+      if (status !== 2'd1) error($sformatf("load of set %0d gave status %0d, expected a miss", base_set + k, status));
+    end
+    store(target, value, 8'hFF);
+    store_end();
+    wait_requests(requests_before + 4);
+    repeat (20) @(posedge clk);
+
+    // Block the writeback channel, then fill the four lines back to back
+    #0.1 wb_ready = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      for (int w = 0; w < 8; w++) line[64*w +: 64] = {32'hF111_0000 + 32'(base_set + k), 32'(w)};
+      fill(5'(base_set + k), line, k == 0 || k == 2 ? 2'd2 : 2'd3);
+    end
+    repeat (100) @(posedge clk);
+    #0.1 wb_ready = 1'b1;
+    release_edge = edge_index;
+    repeat (40) @(posedge clk);
+
+    // Every FillAck must have waited for wb_ready
+    for (int k = 0; k < 4; k++) begin
+      if (fillack_edge[base_set + k] <= release_edge)
+        error($sformatf("merge_hold: FillAck of set %0d before wb_ready rose", base_set + k));
+    end
+
+    // Load the stored word
+    status = 2'd2;
+    for (int tries = 0; tries < 8 && status !== 2'd0; tries++) load(target, status, data);
+    if (status !== 2'd0) error($sformatf("merge_hold: the load of %h did not hit", target));
+    else if (data !== value) error($sformatf("merge_hold: word %0d of set %0d is %h, expected the stored %h (the fill word is %h)",
+                                             word, base_set + 3, data, value, line[64*word +: 64]));
+    else $display("[%0.3f ns] merge_hold: word %0d of set %0d reads the stored %h", $realtime, word, base_set + 3, data);
+  endtask
+
+  task automatic merge_hold();
+    merge_hold_round(11, 7);
+    merge_hold_round(21, 3);
+  endtask
+
   // FillAck against the next request of its set
 
   localparam int NEXT_STORE = 0;
@@ -433,6 +494,8 @@
       zero_mask_store();
     end else if (test == "fillack_then_request") begin
       fillack_then_request();
+    end else if (test == "merge_hold") begin
+      merge_hold();
     end else begin
       error($sformatf("unknown run %s", test));
     end
diff -ruN a/tb/l1d_tb.sv b/tb/l1d_tb.sv
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -275,6 +275,8 @@
   localparam int EV_FILLACK = 3;
   localparam int EV_GETS = 4;
   localparam int EV_GETM = 5;
+  localparam int EV_FILL_END = 12;
+  localparam int EV_FILL_START = 13;
 
   localparam int SWEEP_CYCLES = 256;
 
@@ -1846,6 +1848,188 @@
     case_end("victim_behind_acks");
   endtask
 
+  // Fill merge held at its last word
+
+  // Wait until every queued probe has been answered
+  task automatic wait_probes(int limit = 2000);
+    int waited;
+    waited = 0;
+    while ((u_l2.probe_queue.size() > 0 || u_l2.probes_outstanding() > 0) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_l2.probe_queue.size() > 0 || u_l2.probes_outstanding() > 0) error($sformatf("probes not answered within %0d cycles", limit));
+  endtask
+
+  // Three fills merge back to back in one bank while the writeback channel is blocked, so the first
+  // FillAck cannot leave, the second merge end waits for its slot, and the third merge, that of the
+  // stored line, reaches its last word with nowhere to end. The stored line is either new (GetM,
+  // granted M) or pending on a GetS and then granted S, which keeps its valid bits.
+  task automatic merge_hold_round(string name, int bank, int word, bit upgrade, output longint fill_span, output longint ack_wait);
+    line_addr_t resident[4];
+    line_addr_t first;
+    line_addr_t second;
+    line_addr_t target;
+    line_addr_t merged[3];
+    logic [31:0] tag;
+    string kind;
+    word_t value;
+    word_t fill_word;
+    word_t data;
+    line_data_t written;
+    int tickets[$];
+    longint fills_before;
+    longint release_edge;
+    longint first_edge;
+
+    tag = fresh_tag();
+    for (int k = 0; k < 4; k++) resident[k] = make_line(bank, 17, tag + 32'(k) * 32'h10);
+    first = make_line(bank, 4, tag);
+    second = make_line(bank, 9, tag);
+    target = make_line(bank, 17, tag + 32'h40);
+    merged = '{first, second, target};
+    kind = upgrade ? "pending on GetS, granted S" : "new, GetM granted M";
+    note($sformatf("%s: bank %0d, store to word %0d of line %h (%s)", name, bank, word, target, kind));
+
+    // Modify every way of the target's set
+    foreach (resident[k]) begin
+      store_word({resident[k], 3'd7, 3'd0}, random64(), 8'hFF);
+      load_word(0, {resident[k], 3'd7, 3'd0}, data);
+    end
+    settle();
+    note($sformatf("%s: set 17 holds four modified lines", name));
+
+    // Hold the fills of two misses in sets 4 and 9
+    u_l2.fill_hold = 1;
+    tickets.push_back(u_core.push_load(0, {first, 3'd2, 3'd0}));
+    tickets.push_back(u_core.push_load(1, {second, 3'd5, 3'd0}));
+    wait_requests(2);
+
+    // Spend the writeback credits on PrbAcks from another bank
+    u_l2.hold_wb_credits = 1;
+    u_l2.wb_credits_released = 0;
+    while (u_l2.wb_room > 0) begin
+      u_l2.queue_probe(make_line((bank + 4) % 8, 30, fresh_tag()), PRB_INV);
+      wait_probes();
+    end
+
+    // Fill the hub with more PrbAcks, because it takes two beats without a credit
+    for (int k = 0; k < 4; k++) u_l2.queue_probe(make_line((bank + 4) % 8, 20 + k, fresh_tag()), PRB_INV);
+    cycles(60);
+    note($sformatf("%s: GetS of %h and %h held, writeback channel blocked", name, first, second));
+
+    // Store to the target, whose allocation sends a modified victim to the writeback buffer
+    value = random64();
+    if (upgrade) begin
+      tickets.push_back(u_core.push_load(0, {target, 3'd0, 3'd0}));
+      wait_requests(3);
+      u_core.push_store({target, 3'(word), 3'd0}, value, 8'hFF);
+      wait_stores();
+    end else begin
+      u_core.push_store({target, 3'(word), 3'd0}, value, 8'hFF);
+      wait_stores();
+      wait_requests(3);
+    end
+    fill_word = model.memory[target][64*word +: 64];
+    note($sformatf("%s: store %h accepted, request for %h sent", name, value, target));
+
+    // Release the fills back to back, the second three cycles after the first with a gap between its beats
+    u_l2.grant_line[first] = GRANT_E;
+    u_l2.grant_line[second] = GRANT_M;
+    u_l2.grant_line[target] = upgrade ? GRANT_S : GRANT_M;
+    u_l2.gap_line[second] = 1;
+    first_edge = edge_count() + 2;
+    foreach (u_l2.fill_jobs[k]) begin
+      u_l2.fill_jobs[k].ready_edge = model.request[u_l2.fill_jobs[k].id].line == first ? first_edge : first_edge + 3;
+    end
+    fills_before = u_l2.fills_delivered;
+    u_l2.fill_hold = 0;
+    while (u_l2.fills_delivered < fills_before + 3) @(posedge clk);
+    fill_span = first_event(EV_FILL_END, target) - first_event(EV_FILL_START, first) + 1;
+    note($sformatf("%s: three fills sent in %0d cycles", name, fill_span));
+
+    // Return the writeback credits long after the third merge has reached its last word
+    cycles(200);
+    u_l2.hold_wb_credits = 0;
+    release_edge = edge_count();
+    note($sformatf("%s: writeback credits returned", name));
+    foreach (tickets[k]) wait_ticket(tickets[k]);
+    settle();
+
+    // Check that every merge end waited for the credits
+    foreach (merged[k]) begin
+      longint acked;
+      acked = first_event(EV_FILLACK, merged[k]);
+      check(acked > release_edge, $sformatf("%s: FillAck of %h at edge %0d, before the credits returned at edge %0d",
+                                            name, merged[k], acked, release_edge));
+    end
+    ack_wait = first_event(EV_FILLACK, target) - first_event(EV_FILL_END, target);
+    if (upgrade) begin
+      check(count_events(EV_GETM, target) == 1, $sformatf("%s: %0d GetM after the S grant of %h, expected one",
+                                                          name, count_events(EV_GETM, target), target));
+    end
+
+    // Load the stored word and another
+    load_word(0, {target, 3'(word), 3'd0}, data);
+    if (data !== value) begin
+      error($sformatf("%s: load of word %0d of %h returned %h, expected the stored %h (the fill word is %h)",
+                      name, word, target, data, value, fill_word));
+    end else begin
+      note($sformatf("%s: load of word %0d returned the stored %h", name, word, data));
+    end
+    load_word(1, {target, 3'((word + 4) % 8), 3'd0}, data);
+    check(core_st_drained === 1'b1, $sformatf("%s: core_st_drained low with every store performed", name));
+
+    // Probe the line out and check the stored word in its PrbData
+    u_l2.last_line_data.delete(target);
+    u_l2.queue_probe(target, PRB_INV);
+    settle();
+    if (!u_l2.last_line_data.exists(target)) begin
+      error($sformatf("%s: no PrbData for the modified line %h", name, target));
+    end else begin
+      written = u_l2.last_line_data[target];
+      if (written[64*word +: 64] !== value) begin
+        error($sformatf("%s: PrbData of %h carries %h in word %0d, expected the stored %h", name, target,
+                        written[64*word +: 64], word, value));
+      end else begin
+        note($sformatf("%s: PrbData carries the stored word", name));
+      end
+    end
+
+    foreach (merged[k]) u_l2.grant_line.delete(merged[k]);
+    u_l2.gap_line.delete(second);
+    empty_set(bank, 4);
+    empty_set(bank, 9);
+    empty_set(bank, 17);
+  endtask
+
+  // The merge hold case at the end of the races run, from a core reset, which empties the banks as power-up does
+  task automatic races_merge_hold();
+    longint stamp;
+    settle();
+    assert_core_reset(stamp);
+    cycles(20);
+    release_core_reset();
+    check_link_rise();
+    test_merge_hold();
+  endtask
+
+  // The lost store to word 7, a store to word 3 as a control, and word 7 of a line granted S
+  task automatic test_merge_hold();
+    longint fill_span;
+    longint ack_wait;
+    longint span;
+    longint wait_cycles;
+    case_begin("merge_hold");
+    merge_hold_round("merge_hold word 7", 5, 7, 0, fill_span, ack_wait);
+    merge_hold_round("merge_hold word 3", 2, 3, 0, span, wait_cycles);
+    merge_hold_round("merge_hold S grant", 6, 7, 1, span, wait_cycles);
+    case_end("merge_hold");
+    $display("FIGURE merge_hold_fill_span %0d", fill_span);
+    $display("FIGURE merge_hold_fillack_wait %0d", ack_wait);
+    final_flush();
+  endtask
+
   // FillAck against the next request of its id
 
   localparam int ORDER_STORE = 0;
@@ -2591,6 +2775,7 @@
       "races": begin
         test_races();
         test_fillack_order();
+        races_merge_hold();
       end
       "miss_stream": test_miss_stream();
       "reset_core": test_reset_core();
@@ -2599,6 +2784,7 @@
       "mbist_all": test_mbist_all();
       "tap": test_tap();
       "fillack_order": test_fillack_order();
+      "merge_hold": test_merge_hold();
       default: error($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tb/l1d_tb_l2.sv b/tb/l1d_tb_l2.sv
--- a/tb/l1d_tb_l2.sv
+++ b/tb/l1d_tb_l2.sv
@@ -95,6 +95,9 @@
   int fill_gap_percent = 0;
   int grant_s_percent = 0;
   bit grant_s_line[line_addr_t];
+  int grant_line[line_addr_t];
+  bit gap_line[line_addr_t];
+  bit gap_done = 0;
   bit held_lines[line_addr_t];
   bit fill_by_bank = 0;
   bit fill_beside_probe = 0;
@@ -118,6 +121,7 @@
   int wb_open_kind = 0;
   line_addr_t wb_open_line = 0;
   logic [255:0] wb_open_beat = 0;
+  line_data_t last_line_data[line_addr_t];
 
   // Counts
   longint fill_beats = 0;
@@ -246,6 +250,7 @@
     line_addr_t line;
     line = model.request[id].line;
     if (model.request[id].kind == GET_M) return GRANT_M;
+    if (grant_line.exists(line)) return grant_line[line];
     if (grant_s_line.exists(line)) return grant_s_line[line] ? GRANT_S : GRANT_E;
     return chance(grant_s_percent) ? GRANT_S : GRANT_E;
   endfunction
@@ -290,6 +295,7 @@
         line_data_t whole;
         wb_open = 0;
         whole = {data, wb_open_beat};
+        last_line_data[line] = whole;
         if (kind == WB_DATA) begin
           wbdata_count++;
           log_event(now, kind, line, 0);
@@ -496,6 +502,7 @@
           log_event(now + 1, 13, model.request[current_fill].line, current_fill);
           last_fill_bank = current_fill >> 5;
           sent_fill_last = 0;
+          gap_done = 0;
           sent_fill = 1;
           fill_valid <= 1'b1;
           fill_id <= 8'(current_fill);
@@ -503,6 +510,8 @@
           fill_last <= 1'b0;
           fill_data <= current_data[255:0];
         end
+      end else if (current_fill >= 0 && gap_line.exists(model.request[current_fill].line) && !gap_done) begin
+        gap_done = 1;
       end else if (current_fill >= 0) begin
         sent_fill_last = 1;
         sent_fill = 1;
