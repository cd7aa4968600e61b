// Counter patch: STORE_STALLS

module l1d_rev2_counter_patch (
  input             clk,
  input             rst_n,
  input             clear,
  input             event_store_stalls,
  output reg [31:0] store_stalls
);

  reg store_stalls_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_stalls_q <= 1'b0;
    end else begin
      store_stalls_q <= event_store_stalls;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      store_stalls <= 32'd0;
    end else begin
      store_stalls <= store_stalls + {31'd0, store_stalls_q};
    end
  end

endmodule
