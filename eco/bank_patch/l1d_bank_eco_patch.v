// Bank ECO patch: hold the fill merge at its last read

// The merge's count and end record arrive inverted (the kit's flops drive QN only). old_count_0 is the
// net that drove count[0]'s D pin, and new_count_0 drives that pin instead.
module l1d_bank_eco_patch (
  input  [3:0] count_n,
  input        end_valid_n,
  input        old_count_0,
  output       new_count_0
);

  wire [3:0] count = ~count_n;
  wire       end_valid = !end_valid_n;

  // With count at 14 and the end record still waiting, the mended merge holds at 14 where the released logic
  // steps to 15, and the two agree on reset, start and idle. Only bit 0 differs, so clearing it holds the merge.
  wire hold = (count == 4'd14) && end_valid;

  assign new_count_0 = old_count_0 && !hold;

endmodule
