# l1d_bank before the clock tree

# Estimate clock wires as on M5, where the tree is routed, and not at the platform's thin-wire value
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock, so that the tree is built over the registers alone.
# post_cts.tcl hangs each of them on the register tree beside it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        error "[$inst getName] is not clocked from the clk port"
    }
    $pin disconnect
    incr count
}
puts "cts: $count SRAM clock pins taken off clk for the tree"
