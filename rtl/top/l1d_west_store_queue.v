// West hub store queue and store credits

`include "l1d_config.vh"

module l1d_west_store_queue (
  input         clk,
  input         rst_n,
  input         hold,
  input         core_valid,
  input  [45:3] core_addr,
  input  [63:0] core_data,
  input  [7:0]  core_mask,
  output        core_ready,
  output        accepted,
  input         load0_valid,
  input  [42:0] load0_word,
  input         load1_valid,
  input  [42:0] load1_word,
  output        load0_hazard,
  output        load1_hazard,
  output [7:0]  st_valid,
  output [39:0] st_addr,
  output [63:0] st_data,
  output [7:0]  st_mask,
  input  [7:0]  st_credit,
  output        empty
);

  localparam ENTRIES     = 4;
  localparam DEPTH       = `L1D_STAGING_DEPTH;
  localparam CREDIT_BITS = $clog2(DEPTH + 1);

  reg ready_q;

  wire take = core_valid & ready_q;

  // Port register. Its payload loads whenever the port is ready, because the register is
  // then sure to empty at the next edge. A zero mask is taken but never queued, as it
  // writes nothing.
  reg        port_valid_q;
  reg [42:0] port_word_q;
  reg [63:0] port_data_q;
  reg [7:0]  port_mask_q;

  wire port_next = take & (|core_mask);

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_word_q  <= 43'd0;
      port_data_q  <= 64'd0;
      port_mask_q  <= 8'd0;
    end else begin
      port_valid_q <= port_next;
      if (ready_q) begin
        port_word_q <= core_addr;
        port_data_q <= core_data;
        port_mask_q <= core_mask;
      end
    end
  end

  // Queue entries
  reg  [1:0] head_q;
  reg  [1:0] tail_q;
  reg  [2:0] count_q;
  wire       push;
  wire       pop;

  wire [ENTRIES-1:0] entry_match0;
  wire [ENTRIES-1:0] entry_match1;
  wire [42:0]        entry_word [0:ENTRIES-1];
  wire [63:0]        entry_data [0:ENTRIES-1];
  wire [7:0]         entry_mask [0:ENTRIES-1];

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
      reg        valid_q;
      reg [42:0] word_q;
      reg [63:0] data_q;
      reg [7:0]  mask_q;

      wire write = push & (tail_q == e);
      wire clear = pop & (head_q == e);

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else if (write)
          valid_q <= 1'b1;
        else if (clear)
          valid_q <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          word_q <= 43'd0;
          data_q <= 64'd0;
          mask_q <= 8'd0;
        end else if (write) begin
          word_q <= port_word_q;
          data_q <= port_data_q;
          mask_q <= port_mask_q;
        end
      end

      assign entry_word[e]   = word_q;
      assign entry_data[e]   = data_q;
      assign entry_mask[e]   = mask_q;
      assign entry_match0[e] = valid_q & (word_q == load0_word);
      assign entry_match1[e] = valid_q & (word_q == load1_word);
    end
  endgenerate

  // Per-bank store credits. A store is charged to its bank a cycle after it is sent, from
  // the send register, to keep the counters off the send decision.
  wire [7:0] credit_free;
  wire [7:0] credit_full;
  reg  [7:0] send_valid_q;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_credit
      reg [CREDIT_BITS-1:0] credit_q;

      wire [CREDIT_BITS-1:0] charged  = {{(CREDIT_BITS-1){1'b0}}, send_valid_q[b]};
      wire [CREDIT_BITS-1:0] returned = {{(CREDIT_BITS-1){1'b0}}, st_credit[b]};

      always @(posedge clk) begin
        if (!rst_n)
          credit_q <= DEPTH[CREDIT_BITS-1:0];
        else
          credit_q <= credit_q - charged + returned;
      end

      assign credit_free[b] = (credit_q > charged);
      assign credit_full[b] = (credit_q == DEPTH[CREDIT_BITS-1:0]);
    end
  endgenerate

  // Send the oldest store, from the queue or else straight from the port register
  wire        queue_empty = (count_q == 3'd0);
  wire        source_valid = queue_empty ? port_valid_q : 1'b1;
  wire [42:0] source_word  = queue_empty ? port_word_q : entry_word[head_q];
  wire [63:0] source_data  = queue_empty ? port_data_q : entry_data[head_q];
  wire [7:0]  source_mask  = queue_empty ? port_mask_q : entry_mask[head_q];
  wire [2:0]  source_bank  = source_word[5:3];

  // The bank also compares a load with a store that arrives one edge after it, so a store
  // taken together with a load of its word waits a cycle to let that load see the old value
  wire same_cycle_load = (load0_valid & (port_word_q == load0_word)) |
                         (load1_valid & (port_word_q == load1_word));
  wire source_held     = queue_empty & same_cycle_load;

  wire send   = source_valid & ~source_held & ~hold & credit_free[source_bank];
  wire bypass = send & queue_empty;

  assign pop  = send & ~queue_empty;
  assign push = port_valid_q & ~bypass;

  wire [2:0] count_next = count_q + {2'd0, push} - {2'd0, pop};

  // Take a store only if the queue will have room for the port register behind it
  wire [2:0] held_next = count_next + {2'd0, port_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_q  <= 2'd0;
      tail_q  <= 2'd0;
      count_q <= 3'd0;
    end else begin
      ready_q <= ~hold & (held_next < ENTRIES);
      head_q  <= head_q + {1'b0, pop};
      tail_q  <= tail_q + {1'b0, push};
      count_q <= count_next;
    end
  end

  assign core_ready = ready_q;
  assign accepted   = take;

  // Send register to the banks. Its payload follows the oldest store in every cycle, to
  // keep the send decision off the enables, and counts only with a valid bit.
  reg [39:0] send_addr_q;
  reg [63:0] send_data_q;
  reg [7:0]  send_mask_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_valid_q <= 8'd0;
      send_addr_q  <= 40'd0;
      send_data_q  <= 64'd0;
      send_mask_q  <= 8'd0;
    end else begin
      send_valid_q <= send ? (8'd1 << source_bank) : 8'd0;
      send_addr_q  <= {source_word[42:6], source_word[2:0]};
      send_data_q  <= source_data;
      send_mask_q  <= source_mask;
    end
  end

  assign st_valid = send_valid_q;
  assign st_addr  = send_addr_q;
  assign st_data  = send_data_q;
  assign st_mask  = send_mask_q;

  // Compare the loads with the older stores in the queue. A store in the port register was
  // taken with them, and the bank compares a load with every store that reaches it no
  // later than one edge after the load, which covers the send register.
  assign load0_hazard = |entry_match0;
  assign load1_hazard = |entry_match1;

  assign empty = queue_empty & ~port_valid_q & ~(|send_valid_q) & (&credit_full);

endmodule
