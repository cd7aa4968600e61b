// Pipeline register stage

module l1d_pipe_stage #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage_q;

  always @(posedge clk) begin
    if (!rst_n)
      stage_q <= {WIDTH{1'b0}};
    else
      stage_q <= d;
  end

  assign q = stage_q;

endmodule
