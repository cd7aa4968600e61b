// Lint waivers for the bank

`verilator_config

// Scan ports are stitched by the flow, and test_mode has no use in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*scan_in*"

// Only the set and word of the head store and 37 of the 46 miss record bits are used
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*sq_head_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*mr_rdata*"
