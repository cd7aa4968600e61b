// MBIST collar

module l1d_bank_mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         mbist_mode,
  input  wire         mbist_valid,
  input  wire         mbist_write,
  input  wire [7:0]   mbist_addr,
  input  wire         mbist_data,
  input  wire [9:0]   mbist_enable,
  input  wire [255:0] data_rdata,
  input  wire [183:0] tag_rdata,
  input  wire [31:0]  valid_rdata,
  input  wire [45:0]  missrec_rdata,
  output reg          mode,
  output wire [9:0]   ce,
  output wire         we,
  output wire [7:0]   addr,
  output wire         wbit,
  output reg  [9:0]   mbist_fail
);

  reg       op_valid;
  reg       op_write;
  reg [7:0] op_addr;
  reg       op_data;
  reg [9:0] op_enable;
  reg [9:0] check;
  reg       expect_bit;
  reg [9:0] fail_early;

  wire       small_ok;
  wire [9:0] mismatch;
  genvar     m;

  assign small_ok = (op_addr[7:5] == 3'd0);
  assign we = op_write;
  assign addr = op_addr;
  assign wbit = op_data;

  // Enable each selected macro, the 32-word ones below address 32 only
  assign ce[3:0] = {4{mode && op_valid}} & op_enable[3:0];
  assign ce[7:4] = {4{mode && op_valid && small_ok}} & op_enable[7:4];
  assign ce[8] = mode && op_valid && op_enable[8];
  assign ce[9] = mode && op_valid && small_ok && op_enable[9];

  // Compare every read word with the solid background
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_data
      assign mismatch[m] = check[m] && (data_rdata[64*m +: 64] != {64{expect_bit}});
      assign mismatch[4+m] = check[4+m] && (tag_rdata[46*m +: 46] != {46{expect_bit}});
    end
  endgenerate
  assign mismatch[8] = check[8] && (valid_rdata != {32{expect_bit}});
  assign mismatch[9] = check[9] && (missrec_rdata != {46{expect_bit}});

  // Sample at the pins, read, compare, then report
  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_addr <= 8'd0;
      op_data <= 1'b0;
      op_enable <= 10'd0;
      check <= 10'd0;
      expect_bit <= 1'b0;
      fail_early <= 10'd0;
      mbist_fail <= 10'd0;
    end else begin
      mode <= mbist_mode;
      op_valid <= mbist_valid;
      op_write <= mbist_write;
      op_addr <= mbist_addr;
      op_data <= mbist_data;
      op_enable <= mbist_enable;
      check <= op_write ? 10'd0 : ce;
      expect_bit <= op_data;
      fail_early <= mismatch;
      mbist_fail <= fail_early;
    end
  end

endmodule
