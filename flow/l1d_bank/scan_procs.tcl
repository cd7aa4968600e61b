# Scan procedures

# Return the net of a port, making one if synthesis left the port unconnected
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Delete a tie cell, buffer or inverter once nothing reads it, and so on back towards its source
proc drop_unread {inst} {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [net_driver $net]
        if {$driver ne ""} {
            drop_unread $driver
        }
    }
}

# Tell whether a name matches one of the glob patterns
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
