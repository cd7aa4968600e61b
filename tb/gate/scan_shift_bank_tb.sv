// Bank scan shift testbench

`timescale 1ns/1ps

module scan_shift_bank_tb;

  wire       clk;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  scan_shift_check #(.CHAINS(4)) u_check (
    .shift_clock(clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Hold every functional input idle, with scan enable and test mode set
  l1d_bank dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ld0_valid     (1'b0),
    .ld0_addr      (40'd0),
    .ld0_resp_valid(),
    .ld0_resp_status(),
    .ld0_resp_data (),
    .ld1_valid     (1'b0),
    .ld1_addr      (40'd0),
    .ld1_resp_valid(),
    .ld1_resp_status(),
    .ld1_resp_data (),
    .wake_valid    (),
    .wake_set      (),
    .wake_grant    (1'b0),
    .st_valid      (1'b0),
    .st_addr       (40'd0),
    .st_data       (64'd0),
    .st_mask       (8'd0),
    .st_credit     (),
    .fill_valid    (1'b0),
    .fill_set      (5'd0),
    .fill_grant    (2'd0),
    .fill_last     (1'b0),
    .fill_data     (256'd0),
    .fill_ready    (),
    .prb_valid     (1'b0),
    .prb_kind      (1'b0),
    .prb_addr      (37'd0),
    .prb_ready     (),
    .miss_valid    (),
    .miss_kind     (),
    .miss_addr     (),
    .miss_ready    (1'b0),
    .wb_valid      (),
    .wb_kind       (),
    .wb_addr       (),
    .wb_last       (),
    .wb_data       (),
    .wb_ready      (1'b0),
    .mbist_mode    (1'b0),
    .mbist_valid   (1'b0),
    .mbist_write   (1'b0),
    .mbist_addr    (8'd0),
    .mbist_data    (1'b0),
    .mbist_enable  (10'd0),
    .mbist_fail    (),
    .mbist_empty   (),
    .mbist_sweeping()
  );

endmodule
