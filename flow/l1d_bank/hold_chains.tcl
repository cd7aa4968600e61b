# Hold buffer chains of a layout

read_db $::env(BANK_DB)
set block [ord::get_db_block]

# Follow a chain of hold buffers to the pins that it feeds
proc chain_loads {inst depth} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[string match hold* [$next getName]] && $depth < 64} {
        lappend loads {*}[chain_loads $next [expr {$depth + 1}]]
      } else {
        lappend loads [list $next [[$load getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

# Name a pin by its master without drive strength and flavour, as in SDFH/SI
proc pin_kind {inst pin} {
  if {$inst eq "port"} {
    return "port"
  }
  set master [[$inst getMaster] getName]
  regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master "" master
  regsub {\[[0-9]+\]$} $pin "" pin
  return "$master/$pin"
}

# Driver of a chain's first buffer
proc chain_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        return [pin_kind [$source getInst] [[$source getMTerm] getName]]
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return "port"
    }
  }
  return "none"
}

# Count chains by driver and load, from each chain's first buffer
set buffers 0
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  set first 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [string match hold* [[$source getInst] getName]]} {
        set first 0
      }
    }
  }
  if {!$first} continue
  set driver [chain_driver $inst]
  foreach kind [lsort -unique [lmap load [chain_loads $inst 0] {pin_kind {*}$load}]] {
    dict incr chains "$driver -> $kind"
  }
}
if {$buffers == 0} {
  puts "hold chains: no hold buffers in $::env(BANK_DB)"
}
puts "hold chains: $buffers hold buffers in [dict size $chains] kinds of chain"
foreach key [lsort [dict keys $chains]] {
  puts [format "hold chains: %5d %s" [dict get $chains $key] $key]
}

# Sum the chains by what they protect
set classes [dict create]
dict for {key count} $chains {
  set load [lindex $key end]
  if {[string match */SI $load]} {
    set class "scan shift into a scan input"
  } elseif {[string match fakeram* $load]} {
    set class "SRAM inputs"
  } elseif {[string match SDFH/D $load] || [string match port* $key]} {
    set class "ports and register data inputs"
  } else {
    set class "internal logic"
  }
  dict incr classes $class $count
}
dict for {class count} $classes {
  puts [format "hold chains: class %5d %s" $count $class]
}
