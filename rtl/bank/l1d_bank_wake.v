// Pending wake bits

module l1d_bank_wake (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       set_valid,
  input  wire [4:0] set_index,
  input  wire       wake_grant,
  output reg        wake_valid,
  output reg  [4:0] wake_set
);

  reg  [31:0] pending;
  reg         granted;
  reg  [4:0]  first_set;
  wire [31:0] shown;
  wire [31:0] added;
  integer     i;

  assign shown = 32'd1 << wake_set;
  assign added = set_valid ? (32'd1 << set_index) : 32'd0;

  // Pick the lowest pending set
  always @(*) begin
    first_set = 5'd0;
    for (i = 31; i >= 0; i = i - 1)
      if (pending[i])
        first_set = i[4:0];
  end

  // Clear the granted bit at the grant edge and show the next wake one edge later.
  // The top never grants a bank twice running, so the stale cycle in between is safe.
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 32'd0;
      granted <= 1'b0;
      wake_valid <= 1'b0;
      wake_set <= 5'd0;
    end else begin
      pending <= (pending & ~((wake_valid && wake_grant) ? shown : 32'd0)) | added;
      granted <= wake_valid && wake_grant;
      if (!wake_valid || granted) begin
        wake_valid <= |pending;
        wake_set <= first_set;
      end
    end
  end

endmodule
