// West hub patch: the store stall event

module l1d_rev2_west_hub_patch (
  input      clk,
  input      rst_n,
  input      core_st_valid,
  input      store_ready_n,
  input      sweeping_n,
  input      mbist_n,
  output     event_store_stalls
);

  wire hold = !sweeping_n | !mbist_n;

  reg port_closed_q;
  reg event_store_stalls_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_closed_q <= 1'b1;
      event_store_stalls_q <= 1'b0;
    end else begin
      port_closed_q <= hold;
      event_store_stalls_q <= core_st_valid & store_ready_n & ~port_closed_q;
    end
  end

  assign event_store_stalls = event_store_stalls_q;

endmodule
