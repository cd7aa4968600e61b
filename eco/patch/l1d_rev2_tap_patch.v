// TAP patch: IDCODE version 2

module l1d_rev2_tap_patch (
  input  [3:0] state_n,
  input  [3:0] instruction_n,
  input  [1:0] old_data_shift,
  output [1:0] new_data_shift
);

  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] INSTRUCTION_IDCODE = 4'b0001;

  // IDCODE 0x21D1C001: bits 29 and 28 change
  wire capture_idcode = (~state_n == CAPTURE_DR) && (~instruction_n == INSTRUCTION_IDCODE);

  assign new_data_shift = capture_idcode ? 2'b10 : old_data_shift;

endmodule
