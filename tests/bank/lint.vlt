// Lint waivers for the bank

`verilator_config

// Scan ports are stitched by the flow, and test_mode has no use in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*scan_in*"

// Only the set and word of the head store and 37 of the 46 miss record bits are used
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*sq_head_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/l1d_bank.v" -match "*mr_rdata*"

// The captured word number is compared with integer loop indices, which are below 8
lint_off -rule WIDTHEXPAND -file "*rtl/bank/l1d_bank_writeback.v" -match "*capture_word*"
