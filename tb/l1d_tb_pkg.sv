// Testbench common state

`timescale 1ns/1ps

package l1d_tb_pkg;

  import l1d_model_pkg::*;

  l1d_model model;

  // Number clk edges from the time, so that every process agrees whatever order it runs in
  real clock_period_ns = 1.176;

  function automatic longint edge_count();
    return longint'($realtime / clock_period_ns - 0.5);
  endfunction

  int error_count = 0;
  bit finishing = 0;
  string test_name;

  // Load response status codes
  localparam int ST_HIT = 0;
  localparam int ST_MISS = 1;
  localparam int ST_REPLAY = 2;

  // Traffic generators of the core driver
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_STREAM = 3;

  // Load flags
  localparam int LF_HIT = 1;
  localparam int LF_MISS = 2;
  localparam int LF_NO_REPLAY = 4;

  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int seed);
    random_state = mix64(longint'(seed) + 64'h51ED27);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Report a mismatch, ending the run after eight
  function automatic void error(string message);
    $display("ERROR %0.3f ns (edge %0d): %s", $realtime, edge_count(), message);
    error_count++;
    if (error_count >= 8 && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL");
      $error("%0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Address helpers
  function automatic logic [45:0] make_address(int bank, int set, logic [31:0] tag, int word);
    return {tag, 5'(set), 3'(bank), 3'(word), 3'd0};
  endfunction

  function automatic line_addr_t make_line(int bank, int set, logic [31:0] tag);
    return {tag, 5'(set), 3'(bank)};
  endfunction

  function automatic int address_bank(logic [45:0] address);
    return int'(address[8:6]);
  endfunction

  function automatic int address_set(logic [45:0] address);
    return int'(address[13:9]);
  endfunction

  function automatic int address_word(logic [45:0] address);
    return int'(address[5:3]);
  endfunction

  function automatic line_addr_t address_line(logic [45:0] address);
    return address[45:6];
  endfunction

endpackage
