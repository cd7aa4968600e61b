// l1d_bank without registers

module l1d_bank (clk,
    fill_last,
    fill_ready,
    fill_valid,
    ld0_resp_valid,
    ld0_valid,
    ld1_resp_valid,
    ld1_valid,
    mbist_data,
    mbist_empty,
    mbist_mode,
    mbist_sweeping,
    mbist_valid,
    mbist_write,
    miss_kind,
    miss_ready,
    miss_valid,
    prb_kind,
    prb_ready,
    prb_valid,
    rst_n,
    scan_en,
    st_credit,
    st_valid,
    test_mode,
    wake_grant,
    wake_valid,
    wb_last,
    wb_ready,
    wb_valid,
    fill_data,
    fill_grant,
    fill_set,
    ld0_addr,
    ld0_resp_data,
    ld0_resp_status,
    ld1_addr,
    ld1_resp_data,
    ld1_resp_status,
    mbist_addr,
    mbist_enable,
    mbist_fail,
    miss_addr,
    prb_addr,
    scan_in,
    scan_out,
    st_addr,
    st_data,
    st_mask,
    wake_set,
    wb_addr,
    wb_data,
    wb_kind);
 input clk;
 input fill_last;
 output fill_ready;
 input fill_valid;
 output ld0_resp_valid;
 input ld0_valid;
 output ld1_resp_valid;
 input ld1_valid;
 input mbist_data;
 output mbist_empty;
 input mbist_mode;
 output mbist_sweeping;
 input mbist_valid;
 input mbist_write;
 output miss_kind;
 input miss_ready;
 output miss_valid;
 input prb_kind;
 output prb_ready;
 input prb_valid;
 input rst_n;
 input scan_en;
 output st_credit;
 input st_valid;
 input test_mode;
 input wake_grant;
 output wake_valid;
 output wb_last;
 input wb_ready;
 output wb_valid;
 input [255:0] fill_data;
 input [1:0] fill_grant;
 input [4:0] fill_set;
 input [39:0] ld0_addr;
 output [63:0] ld0_resp_data;
 output [1:0] ld0_resp_status;
 input [39:0] ld1_addr;
 output [63:0] ld1_resp_data;
 output [1:0] ld1_resp_status;
 input [7:0] mbist_addr;
 input [9:0] mbist_enable;
 output [9:0] mbist_fail;
 output [36:0] miss_addr;
 input [36:0] prb_addr;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [39:0] st_addr;
 input [63:0] st_data;
 input [7:0] st_mask;
 output [4:0] wake_set;
 output [36:0] wb_addr;
 output [255:0] wb_data;
 output [1:0] wb_kind;
 wire clock_stub;

 BUFx2_ASAP7_75t_R u_clock_stub (.A(clk),
    .Y(clock_stub));
endmodule
