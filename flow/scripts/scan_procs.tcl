# ============================================================================
# scan_procs.tcl  Scan chain edits and traces shared by the layout stages
# ============================================================================

proc is_buffer {master_name} {
    return [regexp {^(BUF|HB)} $master_name]
}

proc is_inverter {master_name} {
    return [regexp {^(INV|CKINV)} $master_name]
}

proc is_scan_flop {master_name} {
    return [string match SDF* $master_name]
}

# Each scan input takes the QN net of the flop before it, so every stage
# inverts.
proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc connect_scan_input {inst net} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Drivers of a net that nothing reads any longer are deleted, back through
# buffers and inverters to the tie cell.
proc remove_dead_driver {net} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set removed 0
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB|INV)} $master_name]} {
            return 0
        }
        set input_net NULL
        if {![string match TIE* $master_name]} {
            set input_net [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        incr removed
        if {$input_net ne "NULL"} {
            incr removed [remove_dead_driver $input_net]
        }
    }
    odb::dbNet_destroy $net
    return $removed
}

# A chain is read from the database through any buffer or inverter that a
# repair put in, with the inversions on the way.
proc scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master_name] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[is_buffer $master_name] || [is_inverter $master_name]} {
            set next [expr {[is_inverter $master_name] ? 1 - $parity : $parity}]
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [concat $found [scan_loads $output $next]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    return $found
}
