// Store queue (staging)

module l1d_bank_store_queue #(
  parameter DEPTH = 8,
  parameter INDEX_WIDTH = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   push_valid,
  input  wire [39:0]            push_addr,
  input  wire [63:0]            push_data,
  input  wire [7:0]             push_mask,
  output wire                   issue_valid,
  output wire [INDEX_WIDTH-1:0] issue_index,
  output wire [39:0]            issue_addr,
  input  wire                   issue,
  input  wire                   rewind,
  output wire [INDEX_WIDTH-1:0] lookup_index,
  output wire [63:0]            lookup_data,
  output wire [7:0]             lookup_mask,
  input  wire                   done_valid,
  input  wire                   done_noop,
  input  wire [63:0]            done_data,
  input  wire [7:0]             done_vbyte,
  input  wire [1:0]             done_way,
  input  wire                   done_wval,
  input  wire [DEPTH-1:0]       done_forward,
  output wire                   head_valid,
  output wire [39:0]            head_addr,
  output wire [63:0]            head_data,
  output wire [7:0]             head_vbyte,
  output wire [1:0]             head_way,
  output wire                   head_wval,
  output wire                   head_noop,
  input  wire                   head_pop,
  input  wire [39:0]            compare_addr,
  output wire                   compare_any,
  output wire                   forward_hit,
  output wire [DEPTH-1:0]       forward_vector,
  output reg  [63:0]            forward_data,
  output reg  [7:0]             forward_vbyte,
  output reg                    forward_wval,
  input  wire [4:0]             query_set,
  output wire                   query_ready,
  input  wire [4:0]             merge_set,
  output wire                   merge_ready
);

  reg [39:0]            addr [0:DEPTH-1];
  reg [63:0]            data [0:DEPTH-1];
  reg [7:0]             mask [0:DEPTH-1];
  reg [1:0]             way [0:DEPTH-1];
  reg [DEPTH-1:0]       valid;
  reg [DEPTH-1:0]       ready;
  reg [DEPTH-1:0]       latest;
  reg [DEPTH-1:0]       latest_next;
  reg [DEPTH-1:0]       wval;
  reg [DEPTH-1:0]       noop;
  reg [INDEX_WIDTH-1:0] head;
  reg [INDEX_WIDTH-1:0] lookup;
  reg [INDEX_WIDTH-1:0] next_issue;
  reg [INDEX_WIDTH-1:0] tail;
  reg                   staged;
  reg [39:0]            staged_addr;
  reg [63:0]            staged_data;
  reg [7:0]             staged_mask;

  wire [DEPTH-1:0]      match;
  wire [DEPTH-1:0]      query_hit;
  wire [DEPTH-1:0]      merge_hit;
  integer               i;
  genvar                g;

  function [INDEX_WIDTH-1:0] advance(input [INDEX_WIDTH-1:0] index);
    advance = ({{(32-INDEX_WIDTH){1'b0}}, index} == DEPTH - 1) ? {INDEX_WIDTH{1'b0}} : index + 1'b1;
  endfunction

  // Entries from lookup to next_issue are in the tag pipeline
  assign issue_valid = valid[next_issue] && !ready[next_issue];
  assign issue_index = next_issue;
  assign issue_addr = addr[next_issue];

  assign lookup_index = lookup;
  assign lookup_data = data[lookup];
  assign lookup_mask = mask[lookup];

  assign head_valid = ready[head];
  assign head_addr = addr[head];
  assign head_data = data[head];
  assign head_vbyte = mask[head];
  assign head_way = way[head];
  assign head_wval = wval[head];
  assign head_noop = noop[head];

  // Compare with every held store
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      assign match[g] = (addr[g] == compare_addr);
      assign query_hit[g] = ready[g] && !noop[g] && (addr[g][7:3] == query_set);
      assign merge_hit[g] = ready[g] && !noop[g] && (addr[g][7:3] == merge_set);
    end
  endgenerate

  assign compare_any = (|(match & valid)) || (staged && (staged_addr == compare_addr));
  assign forward_vector = match & ready & latest;
  assign forward_hit = |forward_vector;
  assign query_ready = |query_hit;
  assign merge_ready = |merge_hit;

  // Select the youngest merged word of the same address
  always @(*) begin
    forward_data = 64'd0;
    forward_vbyte = 8'd0;
    forward_wval = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (forward_vector[i]) begin
        forward_data = forward_data | data[i];
        forward_vbyte = forward_vbyte | mask[i];
        forward_wval = forward_wval | wval[i];
      end
    end
  end

  // Mark the youngest merged word of each address
  always @(*) begin
    latest_next = latest & ~(done_valid && !done_noop ? done_forward : {DEPTH{1'b0}});
    if (done_valid)
      latest_next[lookup] = !done_noop;
    if (head_pop)
      latest_next[head] = 1'b0;
  end

  // Register the store at the pins, then push it
  always @(posedge clk) begin
    if (!rst_n)
      staged <= 1'b0;
    else
      staged <= push_valid;
  end

  always @(posedge clk) begin
    staged_addr <= push_addr;
    staged_data <= push_data;
    staged_mask <= push_mask;
  end

  // Track entry state and the four pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
      ready <= {DEPTH{1'b0}};
      latest <= {DEPTH{1'b0}};
      wval <= {DEPTH{1'b0}};
      noop <= {DEPTH{1'b0}};
      head <= {INDEX_WIDTH{1'b0}};
      lookup <= {INDEX_WIDTH{1'b0}};
      next_issue <= {INDEX_WIDTH{1'b0}};
      tail <= {INDEX_WIDTH{1'b0}};
    end else begin
      latest <= latest_next;
      if (staged) begin
        valid[tail] <= 1'b1;
        ready[tail] <= 1'b0;
        tail <= advance(tail);
      end
      if (rewind)
        next_issue <= lookup;
      else if (issue)
        next_issue <= advance(next_issue);
      if (done_valid) begin
        ready[lookup] <= 1'b1;
        noop[lookup] <= done_noop;
        wval[lookup] <= done_wval && !done_noop;
        lookup <= advance(lookup);
      end
      if (head_pop) begin
        valid[head] <= 1'b0;
        ready[head] <= 1'b0;
        head <= advance(head);
      end
    end
  end

  // Keep the store, then its merged word
  always @(posedge clk) begin
    if (staged) begin
      addr[tail] <= staged_addr;
      data[tail] <= staged_data;
      mask[tail] <= staged_mask;
    end
    if (done_valid) begin
      data[lookup] <= done_data;
      mask[lookup] <= done_vbyte;
      way[lookup] <= done_way;
    end
  end

endmodule
