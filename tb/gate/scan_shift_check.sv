// Scan shift driver and checker

`timescale 1ns/1ps

module scan_shift_check #(
  parameter CHAINS = 4,
  parameter MAX_CYCLES = 8192
) (
  output reg              shift_clock,
  output reg [CHAINS-1:0] scan_in,
  input      [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;

  integer length [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  reg     in_bits [0:CHAINS-1][0:MAX_CYCLES-1];
  reg     out_bits [0:CHAINS-1][0:MAX_CYCLES-1];
  integer first_bad [0:CHAINS-1];
  integer bad_count [0:CHAINS-1];
  reg     first_got [0:CHAINS-1];

  string  table_file;
  integer handle;
  integer seed;
  integer longest;
  integer segment;
  integer cycles;
  integer chain;
  integer index;
  integer cycle;
  integer fields;
  integer failed;
  integer delay;
  integer checked;
  integer found;
  reg     expected;
  reg     polarity;

  initial begin
    shift_clock = 1'b0;
    scan_in = {CHAINS{1'b0}};

    // Read the chain lengths and inversions that the tracer found in the netlist
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    handle = $fopen(table_file, "r");
    if (handle == 0)
      $fatal(1, "scan: cannot read %s", table_file);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(handle, "%d %d %d\n", index, length[chain], inversions[chain]);
      if (fields != 3 || index != chain)
        $fatal(1, "scan: %s has no line for chain %0d", table_file, chain);
      if (length[chain] > longest)
        longest = length[chain];
      first_bad[chain] = -1;
      bad_count[chain] = 0;
    end
    $fclose(handle);

    // Shift a 0011 pattern, then a random one, each longer than the longest chain, then flush the random one out
    segment = longest + 16;
    cycles = 3 * segment;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: %0d cycles exceed MAX_CYCLES", cycles);
    $display("scan: %0d chains, longest %0d, shifting %0d cycles of 0011 then %0d random (seed %0d)",
             CHAINS, longest, segment, cycles - segment, seed);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        out_bits[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          expected = in_bits[chain][cycle - length[chain]] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle - length[chain];
              first_got[chain] = scan_out[chain];
            end
            bad_count[chain] = bad_count[chain] + 1;
          end
        end
        in_bits[chain][cycle] = (cycle < segment) ? cycle[1] : $random(seed);
        scan_in[chain] = in_bits[chain][cycle];
      end
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Report each chain, and for a broken one the delay, if any, at which its output matches the input
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (first_bad[chain] < 0) begin
        $display("scan: chain %0d length %0d inversions %0d PASS, %0d bits checked", chain, length[chain],
                 inversions[chain], cycles - length[chain]);
      end else begin
        failed = failed + 1;
        $display("scan: chain %0d length %0d inversions %0d FAIL at bit %0d (%s pattern, expected %b, got %b), %0d of %0d bits wrong",
                 chain, length[chain], inversions[chain], first_bad[chain],
                 first_bad[chain] < segment ? "0011" : "random",
                 in_bits[chain][first_bad[chain]] ^ inversions[chain][0], first_got[chain],
                 bad_count[chain], cycles - length[chain]);
        found = -1;
        for (delay = 0; delay < cycles - segment - 64 && found < 0; delay = delay + 1) begin
          polarity = out_bits[chain][segment + delay] ^ in_bits[chain][segment];
          checked = 0;
          for (cycle = segment + delay; cycle < cycles && checked >= 0; cycle = cycle + 1) begin
            if (out_bits[chain][cycle] === (in_bits[chain][cycle - delay] ^ polarity))
              checked = checked + 1;
            else
              checked = -1;
          end
          if (checked > 0)
            found = delay;
        end
        if (found >= 0)
          $display("scan: chain %0d output matches a chain of %0d flops with %0s number of inversions", chain,
                   found, polarity ? "an odd" : "an even");
        else
          $display("scan: chain %0d output matches no chain length", chain);
      end
    end
    if (failed)
      $error("scan: FAIL, %0d of %0d chains broken", failed, CHAINS);
    else
      $display("scan: PASS, all %0d chains shift intact", CHAINS);
    $finish;
  end

endmodule
