// Fill buffer, two line slots

module l1d_bank_fill_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         blocked,
  input  wire         fill_valid,
  input  wire [4:0]   fill_set,
  input  wire [1:0]   fill_grant,
  input  wire         fill_last,
  input  wire [255:0] fill_data,
  output reg          fill_ready,
  output wire         head_full,
  output wire         head_slot,
  output wire [4:0]   head_set,
  output wire [1:0]   head_grant,
  input  wire         issue,
  input  wire         retry,
  input  wire         accept,
  input  wire         discard,
  input  wire         result_slot,
  input  wire         read_slot,
  input  wire [2:0]   read_word,
  output wire [63:0]  read_data,
  input  wire         release_valid,
  input  wire         release_slot,
  output wire         busy,
  output wire [1:0]   slot_used,
  output wire [9:0]   slot_sets
);

  localparam EMPTY = 2'd0;
  localparam PART  = 2'd1;
  localparam FULL  = 2'd2;
  localparam BUSY  = 2'd3;

  reg  [1:0]   state [0:1];
  reg  [4:0]   set [0:1];
  reg  [1:0]   grant [0:1];
  reg  [511:0] line [0:1];
  reg          write_slot;
  reg          merge_slot;
  reg          staged;
  reg          staged_slot;
  reg          staged_last;
  reg  [255:0] staged_data;
  reg  [1:0]   state_next [0:1];
  wire         take;
  wire         write_slot_next;
  integer      k;

  assign take = fill_valid && fill_ready;
  assign write_slot_next = (take && fill_last) ? ~write_slot : write_slot;

  assign head_full = (state[merge_slot] == FULL);
  assign head_slot = merge_slot;
  assign head_set = set[merge_slot];
  assign head_grant = grant[merge_slot];
  assign read_data = line[read_slot][64*read_word +: 64];

  assign busy = (state[0][1] || state[1][1]);
  assign slot_used = {state[1] != EMPTY, state[0] != EMPTY};
  assign slot_sets = {set[1], set[0]};

  // Step each slot through receive, lookup and merge
  always @(*) begin
    for (k = 0; k < 2; k = k + 1) begin
      state_next[k] = state[k];
      if (take && write_slot == k[0])
        state_next[k] = fill_last ? FULL : PART;
      if (issue && merge_slot == k[0])
        state_next[k] = BUSY;
      if (retry && result_slot == k[0])
        state_next[k] = FULL;
      if (discard && result_slot == k[0])
        state_next[k] = EMPTY;
      if (release_valid && release_slot == k[0])
        state_next[k] = EMPTY;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      write_slot <= 1'b0;
      merge_slot <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      write_slot <= write_slot_next;
      if (accept || discard)
        merge_slot <= ~merge_slot;
      fill_ready <= !blocked && !state_next[write_slot_next][1];
    end
  end

  // Keep the set and grant of the first beat
  always @(posedge clk) begin
    if (take && !fill_last) begin
      set[write_slot] <= fill_set;
      grant[write_slot] <= fill_grant;
    end
  end

  // Register each beat at the pins, then write it into its slot. A slot is merged three
  // cycles after its last beat at the earliest, so the slot state may run one cycle ahead.
  always @(posedge clk) begin
    if (!rst_n)
      staged <= 1'b0;
    else
      staged <= take;
  end

  always @(posedge clk) begin
    staged_slot <= write_slot;
    staged_last <= fill_last;
    staged_data <= fill_data;
  end

  always @(posedge clk) begin
    if (staged) begin
      if (staged_last)
        line[staged_slot][511:256] <= staged_data;
      else
        line[staged_slot][255:0] <= staged_data;
    end
  end

endmodule
