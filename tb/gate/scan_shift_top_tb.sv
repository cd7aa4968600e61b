// Top scan shift testbench

`timescale 1ns/1ps

module scan_shift_top_tb;

  wire        shift_clock;
  wire [35:0] scan_in;
  wire [35:0] scan_out;

  scan_shift_check #(.CHAINS(36)) u_check (
    .shift_clock(shift_clock),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift the clk and hclk flops on one clock, as a tester does, and keep the TAP in reset with tck stopped
  l1d_top dut (
    .clk                 (shift_clock),
    .rst_n               (1'b1),
    .hclk                (shift_clock),
    .hresetn             (1'b1),
    .tck                 (1'b0),
    .trst_n              (1'b0),
    .tms                 (1'b0),
    .tdi                 (1'b0),
    .tdo                 (),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .core_ld0_valid      (1'b0),
    .core_ld0_addr       (46'd0),
    .core_ld0_ready      (),
    .core_ld0_resp_valid (),
    .core_ld0_resp_status(),
    .core_ld0_resp_data  (),
    .core_ld0_resp_id    (),
    .core_ld1_valid      (1'b0),
    .core_ld1_addr       (46'd0),
    .core_ld1_ready      (),
    .core_ld1_resp_valid (),
    .core_ld1_resp_status(),
    .core_ld1_resp_data  (),
    .core_ld1_resp_id    (),
    .core_ld_wake_valid  (),
    .core_ld_wake_id     (),
    .core_st_valid       (1'b0),
    .core_st_addr        (46'd0),
    .core_st_data        (64'd0),
    .core_st_mask        (8'd0),
    .core_st_ready       (),
    .core_st_drained     (),
    .l2_req_valid        (),
    .l2_req_kind         (),
    .l2_req_addr         (),
    .l2_req_id           (),
    .l2_req_credit       (1'b0),
    .l2_prb_valid        (1'b0),
    .l2_prb_kind         (1'b0),
    .l2_prb_addr         (40'd0),
    .l2_prb_credit       (),
    .l2_fill_valid       (1'b0),
    .l2_fill_id          (8'd0),
    .l2_fill_grant       (2'd0),
    .l2_fill_last        (1'b0),
    .l2_fill_data        (256'd0),
    .l2_fill_credit      (),
    .l2_wb_valid         (),
    .l2_wb_kind          (),
    .l2_wb_addr          (),
    .l2_wb_id            (),
    .l2_wb_last          (),
    .l2_wb_data          (),
    .l2_wb_credit        (1'b0),
    .l2_link_up          (),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'd0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd0),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (),
    .ahb_hresp           (),
    .ahb_hrdata          ()
  );

endmodule
