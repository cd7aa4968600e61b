# Picture of the bank ECO cells

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(L1D_BANK_ECO_DEF)

# Check that the name patterns below take in every cell that the ECO added
set patterns {u_merge.eco_*}
set block [ord::get_db_block]
set changes [open $::env(L1D_BANK_ECO_CHANGES)]
set count 0
while {[gets $changes line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "cell"} {
    continue
  }
  set name [lindex $fields 1]
  if {[$block findInst $name] eq "NULL"} {
    error "ECO cell $name is not in the layout"
  }
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    error "ECO cell $name matches no pattern of the picture"
  }
  incr count
}
close $changes
if {$count == 0} {
  error "no ECO cell listed in $::env(L1D_BANK_ECO_CHANGES)"
}
puts "$count ECO cells to highlight"

# Highlight the ECO cells
foreach pattern $patterns {
  select -name $pattern -type Inst -highlight 0
}

# Draw the cells around the merge count, without wires
save_image -area $::env(L1D_BANK_ECO_IMAGE_AREA) -resolution 0.02 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} \
  -display_option {{Misc/Detailed view} true} $::env(L1D_BANK_ECO_IMAGE)
puts "picture written to $::env(L1D_BANK_ECO_IMAGE)"
