// Event counters

module l1d_event_counters (
  input             clk,
  input             rst_n,
  input             clear,
  input      [1:0] event_loads,
  input      [1:0] event_hits,
  input      [1:0] event_misses,
  input      [1:0] event_replays,
  input             event_stores,
  input             event_fills,
  input             event_writebacks,
  input             event_probes,
  output reg [31:0] loads,
  output reg [31:0] hits,
  output reg [31:0] misses,
  output reg [31:0] replays,
  output reg [31:0] stores,
  output reg [31:0] fills,
  output reg [31:0] writebacks,
  output reg [31:0] probes
);

  reg [1:0] loads_q;
  reg [1:0] hits_q;
  reg [1:0] misses_q;
  reg [1:0] replays_q;
  reg       stores_q;
  reg       fills_q;
  reg       writebacks_q;
  reg       probes_q;

  // Register the events so each adder has a whole cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      loads_q <= 2'd0;
      hits_q <= 2'd0;
      misses_q <= 2'd0;
      replays_q <= 2'd0;
      stores_q <= 1'b0;
      fills_q <= 1'b0;
      writebacks_q <= 1'b0;
      probes_q <= 1'b0;
    end else begin
      loads_q <= event_loads;
      hits_q <= event_hits;
      misses_q <= event_misses;
      replays_q <= event_replays;
      stores_q <= event_stores;
      fills_q <= event_fills;
      writebacks_q <= event_writebacks;
      probes_q <= event_probes;
    end
  end

  // Count, wrapping at 32 bits
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      loads <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
      replays <= 32'd0;
      stores <= 32'd0;
      fills <= 32'd0;
      writebacks <= 32'd0;
      probes <= 32'd0;
    end else begin
      loads <= loads + {30'd0, loads_q};
      hits <= hits + {30'd0, hits_q};
      misses <= misses + {30'd0, misses_q};
      replays <= replays + {30'd0, replays_q};
      stores <= stores + {31'd0, stores_q};
      fills <= fills + {31'd0, fills_q};
      writebacks <= writebacks + {31'd0, writebacks_q};
      probes <= probes + {31'd0, probes_q};
    end
  end

endmodule
