# l1d_bank clock and variation

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period $bank_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Double the derate on the SRAMs, because their Liberty is a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
