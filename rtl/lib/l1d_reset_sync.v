// Reset synchronizer

module l1d_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg first_stage;
  reg second_stage;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hand the reset to the tester in scan test. An OR, not a multiplexer:
  // synthesis maps a multiplexer with its consensus term, which leaves
  // rst_n a path to every register with test_mode held at 0. Both are equal,
  // because a low rst_n_in has already cleared second_stage.
  assign rst_n_out = second_stage | (test_mode & rst_n_in);

endmodule
