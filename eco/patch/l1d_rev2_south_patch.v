// South strip patch

module l1d_rev2_south_patch (
  input         clk,
  input         hclk,
  input         tck,
  input         core_rst_n,
  input         hresetn,
  input         event_store_stalls,

  input  [1:0]  access_state_n,
  input  [1:0]  access_check_count_n,
  input         access_request_sync_n,
  input  [5:0]  access_data_n,
  input  [31:0] old_access_response,
  output [31:0] new_access_response,

  input         ahb_hsel,
  input         ahb_hready,
  input  [1:0]  ahb_htrans,
  input  [11:0] ahb_haddr,
  input  [2:0]  ahb_hsize,
  input  [2:0]  ahb_state_n,
  input  [1:0]  ahb_status_sync_n,
  input         old_ahb_state_1,
  output        new_ahb_state_1,
  input         old_ahb_hresp,
  output        new_ahb_hresp,
  input  [1:0]  old_ahb_hrdata,
  output [1:0]  new_ahb_hrdata,

  input  [3:0]  tap_state_n,
  input  [3:0]  tap_instruction_n,
  input  [1:0]  old_tap_data_shift,
  output [1:0]  new_tap_data_shift
);

  l1d_rev2_regs_patch u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .event_store_stalls   (event_store_stalls),
    .access_state_n       (access_state_n),
    .access_check_count_n (access_check_count_n),
    .access_request_sync_n(access_request_sync_n),
    .access_data_n        (access_data_n),
    .old_access_response  (old_access_response),
    .new_access_response  (new_access_response)
  );

  l1d_rev2_ahb_patch u_ahb (
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_hready       (ahb_hready),
    .ahb_htrans       (ahb_htrans),
    .ahb_haddr        (ahb_haddr),
    .ahb_hsize        (ahb_hsize),
    .state_n          (ahb_state_n),
    .status_sync_n    (ahb_status_sync_n),
    .old_state_1      (old_ahb_state_1),
    .new_state_1      (new_ahb_state_1),
    .old_hresp        (old_ahb_hresp),
    .new_hresp        (new_ahb_hresp),
    .old_hrdata       (old_ahb_hrdata),
    .new_hrdata       (new_ahb_hrdata)
  );

  l1d_rev2_tap_patch u_tap (
    .state_n         (tap_state_n),
    .instruction_n   (tap_instruction_n),
    .old_data_shift  (old_tap_data_shift),
    .new_data_shift  (new_tap_data_shift)
  );

endmodule
