# l1d_top SLVT views

# Load the kit's SLVT cells, which only the swap after routing uses, as {corner kind} pairs in slvt_corners
set slvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[[ord::get_db] findLib [file rootname [file tail $slvt_lef]]] eq "NULL"} {
  read_lef -library $slvt_lef
}
if {[llength [get_libs -quiet *SLVT*]] > 0} {
  set slvt_corners {}
}
foreach {slvt_corner slvt_kind} $slvt_corners {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_${slvt_kind}_nldm_2*.lib*]] {
    if {$slvt_corner eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $slvt_corner $lib
    }
  }
}
