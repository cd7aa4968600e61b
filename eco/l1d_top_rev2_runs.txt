+test=workload
+test=fill_burst
+test=random +seed=1
+test=random +seed=2
+test=races
+test=reset_core
+test=reset_fabric
+test=mbist_one +mbist_fault=u_bank3.u_data2.u_macro +mbist_fault_addr=91 +mbist_fault_bit=17 +mbist_fault_value=1 +mbist_expect_macro=32
+test=mbist_all +mbist_fault=u_bank6.u_tag1.u_macro +mbist_fault_addr=19 +mbist_fault_bit=40 +mbist_fault_value=0 +mbist_expect_macro=65
+test=registers
+test=tap
+test=miss_stream
