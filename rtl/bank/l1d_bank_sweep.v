// Bank reset sweep

module l1d_bank_sweep (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       mbist_mode,
  output reg        active,
  output reg  [7:0] count,
  output wire       done
);

  reg mbist_mode_last;

  assign done = active && (count == 8'd255);

  // Sweep from reset and again when MBIST hands the macros back
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      count <= 8'd0;
      mbist_mode_last <= 1'b0;
    end else begin
      mbist_mode_last <= mbist_mode;
      if (mbist_mode) begin
        active <= 1'b0;
        count <= 8'd0;
      end else if (mbist_mode_last) begin
        active <= 1'b1;
        count <= 8'd0;
      end else if (active) begin
        count <= count + 8'd1;
        if (done)
          active <= 1'b0;
      end
    end
  end

endmodule
