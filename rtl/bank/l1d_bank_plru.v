// Tree pseudo-LRU state

module l1d_bank_plru (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [4:0] read_set,
  output wire [2:0] read_bits,
  input  wire       update_valid,
  input  wire [4:0] update_set,
  input  wire [1:0] update_way
);

  reg [2:0] bits [0:31];
  integer   s;

  assign read_bits = bits[read_set];

  // Point every tree node on the path away from the used way
  always @(posedge clk) begin
    if (!rst_n) begin
      for (s = 0; s < 32; s = s + 1)
        bits[s] <= 3'd0;
    end else if (update_valid) begin
      bits[update_set][0] <= ~update_way[1];
      if (update_way[1])
        bits[update_set][2] <= ~update_way[0];
      else
        bits[update_set][1] <= ~update_way[0];
    end
  end

endmodule
