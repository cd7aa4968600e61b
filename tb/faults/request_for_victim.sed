# file: rtl/bank/l1d_bank_pipeline.v
# run: +test=miss_stream
# expect: after a request for it
# Request the dirty victim's line instead of the missing one, ahead of the victim's WbData
s/assign alloc_addr = b3_addr\[39:3\];/assign alloc_addr = victim_dirty ? {victim_tag, b3_set} : b3_addr[39:3];/
