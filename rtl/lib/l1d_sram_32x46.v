// Tag and miss record macro

module l1d_sram_32x46 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [4:0]  addr,
  input  wire [45:0] wdata,
  output wire [45:0] rdata
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
