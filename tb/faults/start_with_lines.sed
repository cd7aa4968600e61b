# file: rtl/top/l1d_mbist_ctrl.v
# run: +test=mbist_all +mbist_fault=u_bank6.u_tag1.u_macro +mbist_fault_addr=19 +mbist_fault_bit=40 +mbist_fault_value=0 +mbist_expect_macro=65
# expect: the link fell after an MBIST run with
# Start MBIST whether or not the banks are empty
s/(&banks_empty_q)/1'b1/g
