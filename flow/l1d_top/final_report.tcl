# l1d_top before the final report

source flow/l1d_top/wire_rc.tcl

# Time the SLVT cells of the swap after routing
set slvt_corners {slow SS fast FF}
source flow/l1d_top/slvt_views.tcl
