// West hub wake grant

module l1d_west_wake_arbiter (
  input        clk,
  input        rst_n,
  input  [7:0] wake_valid,
  output [7:0] wake_grant,
  input        collect_valid,
  input  [4:0] collect_set,
  output       core_wake_valid,
  output [7:0] core_wake_id
);

  reg [7:0] grant_q;
  reg [7:0] above_q;
  reg [2:0] granted_bank_q;

  // Skip the bank granted now, because its outputs still show the wake being taken
  wire [7:0] candidates = wake_valid & ~grant_q;
  wire [7:0] upper      = candidates & above_q;
  wire [7:0] pool       = (|upper) ? upper : candidates;
  wire [7:0] pick       = pool & (~pool + 8'd1);

  reg [2:0] grant_index;
  integer i;
  always @(*) begin
    grant_index = 3'd0;
    for (i = 0; i < 8; i = i + 1)
      if (grant_q[i])
        grant_index = i[2:0];
  end

  // Grant one bank a cycle, round robin. The pointer follows the registered grant, a cycle
  // late, to keep it off the path from the banks.
  always @(posedge clk) begin
    if (!rst_n) begin
      grant_q        <= 8'd0;
      above_q        <= 8'd0;
      granted_bank_q <= 3'd0;
    end else begin
      grant_q        <= pick;
      granted_bank_q <= grant_index;
      if (|grant_q)
        above_q <= ~(grant_q | (grant_q - 8'd1));
    end
  end

  assign wake_grant = grant_q;

  reg       wake_valid_q;
  reg [7:0] wake_id_q;

  // Register the collected wake for the core
  always @(posedge clk) begin
    if (!rst_n) begin
      wake_valid_q <= 1'b0;
      wake_id_q    <= 8'd0;
    end else begin
      wake_valid_q <= collect_valid;
      wake_id_q    <= collect_valid ? {granted_bank_q, collect_set} : 8'd0;
    end
  end

  assign core_wake_valid = wake_valid_q;
  assign core_wake_id    = wake_id_q;

endmodule
