// South strip stand-in for the top's smoke tests

module l1d_south (
  input         clk,
  input         core_rst_n,
  input         hclk,
  input         hresetn,
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,
  input         test_mode,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output [31:0] ahb_hrdata,
  input  [1:0]  event_loads,
  input  [1:0]  event_hits,
  input  [1:0]  event_misses,
  input  [1:0]  event_replays,
  input         event_stores,
  input         event_fills,
  input         event_writebacks,
  input         event_probes,
  input         link_up,
  input         banks_sweeping,
  input         drained,
  input  [7:0]  banks_empty,
  output        mbist_mode,
  output        mbist_valid,
  output        mbist_write,
  output [7:0]  mbist_addr,
  output        mbist_data,
  output [79:0] mbist_enable,
  input  [79:0] mbist_fail,
  output        mbist_active
);

  // Counters the smoke bench reads hierarchically
  int loads, hits, misses, replays, stores, fills, writebacks, probes;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      loads <= 0; hits <= 0; misses <= 0; replays <= 0; stores <= 0; fills <= 0; writebacks <= 0; probes <= 0;
    end else begin
      loads <= loads + event_loads; hits <= hits + event_hits; misses <= misses + event_misses;
      replays <= replays + event_replays; stores <= stores + event_stores; fills <= fills + event_fills;
      writebacks <= writebacks + event_writebacks; probes <= probes + event_probes;
    end
  end

  logic active_q = 1'b0;
  assign mbist_active = active_q;
  assign mbist_mode = 1'b0;
  assign mbist_valid = 1'b0;
  assign mbist_write = 1'b0;
  assign mbist_addr = 8'd0;
  assign mbist_data = 1'b0;
  assign mbist_enable = 80'd0;
  assign tdo = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = 32'd0;

endmodule
