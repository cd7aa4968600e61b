# Top pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    break
  }
}
set spine_y [expr {$core_y + $::env(L1D_SOUTH_MARGIN) + $bank_height + $::env(L1D_SPINE) / 2.0}]

proc edge_span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# Core ports on the west edge by the spine, the clock in their middle
set_io_pin_constraint -pin_names {clk} -region [edge_span left [expr {$spine_y - 1}] [expr {$spine_y + 1}]]
set_io_pin_constraint -pin_names [get_ports core_*] \
  -region [edge_span left [expr {$spine_y - 45}] [expr {$spine_y + 45}]]

# L2 ports on the east edge by the spine
set_io_pin_constraint -pin_names [get_ports l2_*] \
  -region [edge_span right [expr {$spine_y - 75}] [expr {$spine_y + 75}]]

# Reset, TAP and test pins on the south edge below the TAP
set south_x [expr {$core_x + $::env(L1D_HUB_WIDTH)}]
set_io_pin_constraint -pin_names {rst_n tck tms tdi tdo trst_n test_mode scan_en} \
  -region [edge_span bottom [expr {$south_x + 10}] [expr {$south_x + 130}]]

# Scan ports along the south row
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] \
  -region [edge_span bottom [expr {$south_x + 130}] [expr {$south_x + 370}]]

# AHB-Lite on the south edge below the AHB slave
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn}] \
  -region [edge_span bottom [expr {$south_x + 380}] [expr {$core_x + $core_width - $::env(L1D_HUB_WIDTH)}]]
