// Miss request port

module l1d_bank_miss (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        alloc_valid,
  input  wire        alloc_kind,
  input  wire [36:0] alloc_addr,
  input  wire        upgrade_load,
  input  wire [36:0] upgrade_addr,
  input  wire        fillack_busy,
  output wire        free,
  output reg         upgrade_valid,
  input  wire        miss_ready,
  output reg         miss_valid,
  output reg         miss_kind,
  output reg  [36:0] miss_addr
);

  reg         spare_valid;
  reg         spare_kind;
  reg  [36:0] spare_addr;
  reg  [36:0] upgrade_line;
  wire        out_free;
  wire        upgrade_go;

  // An allocation needs only the spare entry, so miss_ready steers muxes and nothing else
  assign free = !spare_valid;
  assign out_free = !miss_valid || miss_ready;

  // Send the upgrade GetM only once its FillAck has left the bank
  assign upgrade_go = upgrade_valid && out_free && !spare_valid && !alloc_valid && !fillack_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      upgrade_valid <= 1'b0;
      upgrade_line <= 37'd0;
    end else if (upgrade_load) begin
      upgrade_valid <= 1'b1;
      upgrade_line <= upgrade_addr;
    end else if (upgrade_go) begin
      upgrade_valid <= 1'b0;
    end
  end

  // Keep requests in order through the spare entry
  always @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_kind <= 1'b0;
      spare_addr <= 37'd0;
    end else if (alloc_valid && (spare_valid || !out_free)) begin
      spare_valid <= 1'b1;
      spare_kind <= alloc_kind;
      spare_addr <= alloc_addr;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_kind <= 1'b0;
      miss_addr <= 37'd0;
    end else if (out_free) begin
      miss_valid <= spare_valid || alloc_valid || upgrade_go;
      miss_kind <= spare_valid ? spare_kind : alloc_valid ? alloc_kind : 1'b1;
      miss_addr <= spare_valid ? spare_addr : alloc_valid ? alloc_addr : upgrade_line;
    end
  end

endmodule
