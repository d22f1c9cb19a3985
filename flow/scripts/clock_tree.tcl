# ============================================================================
# clock_tree.tcl  Queries on the built clock tree
# ============================================================================

# Nets of the ungated tree below a root net that drive register clock pins,
# each with the place of its driver as {net x y}. The walk passes buffers and
# inverters only, so a leaf behind a clock gate is never chosen.
proc clock_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    set seen [dict create [$root getId] 1]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                set has_register 1
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        set next [$out getNet]
                        if {![dict exists $seen [$next getId]]} {
                            dict set seen [$next getId] 1
                            lappend queue $next
                        }
                    }
                }
            }
        }
        if {$has_register} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [[$driver getInst] getLocation] x y
                lappend leaves [list $net $x $y]
            }
        }
    }
    if {![llength $leaves]} {
        error "clock_leaf_nets: no register leaf below [$root getName]"
    }
    return $leaves
}

# The leaf net whose driver stands nearest to a pin.
proc nearest_leaf {leaves iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne "NULL"} {
        set box [$iterm getBBox]
    }
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The timer's name of an instance pin.
proc get_full_name_of_iterm {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A point this far outside a macro pin, off the macro edge nearest to it.
proc beside_pin {iterm distance} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set pin  [$iterm getBBox]
    set body [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set gaps [dict create \
        west  [expr {[$pin xMin] - [$body xMin]}] \
        east  [expr {[$body xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$body yMin]}] \
        north [expr {[$body yMax] - [$pin yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
        west  { set x [expr {[$body xMin] / double($dbu) - $distance}] }
        east  { set x [expr {[$body xMax] / double($dbu) + $distance}] }
        south { set y [expr {[$body yMin] / double($dbu) - $distance}] }
        north { set y [expr {[$body yMax] / double($dbu) + $distance}] }
    }
    return [list $x $y]
}

# ============================================================================
# Port registers
# ============================================================================
# A register counts as a sink here unless it is a macro or a clock gate.
proc is_register {master} {
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
            lappend nets $net
        }
    }
    return $nets
}

# Registers on the paths of the ports that match a pattern, found by walking
# the netlist through combinational cells: forward from inputs, back from
# outputs. Returns instance names.
proc port_registers {pattern} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen  [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
    }
    while {[llength $queue]} {
        lassign [lindex $queue end] net direction
        set queue [lrange $queue 0 end-1]
        set key "[$net getId]/$direction"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" && ![$iterm isInputSignal]} continue
            if {$direction eq "back" && ![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $master]} {
                dict set found [$inst getName] 1
            } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                foreach next [signal_nets $inst [expr {$direction eq "forward" ? "out" : "in"}]] {
                    lappend queue [list $next $direction]
                }
            }
        }
    }
    dict keys $found
}

# ============================================================================
# Leaf balancing
# ============================================================================
# Late arrival at a register's clock pin, at the slow corner.
proc late_arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean late arrival of the port registers that a leaf buffer drives.
proc leaf_arrival {registers} {
    mean_of [lmap inst $registers {late_arrival $inst}]
}

# How far the port registers stand outside the tolerance around the mean of
# all registers, summed as squares.
proc port_window_excess {registers mean tolerance} {
    set total 0.0
    foreach inst $registers {
        set excess [expr {abs([late_arrival $inst] - $mean) - $tolerance}]
        if {$excess > 0} {
            set total [expr {$total + $excess * $excess}]
        }
    }
    return $total
}

# Connects a clock buffer's input to each of the four nets above it in turn
# and keeps the one that lowers the port window excess most, if any does.
proc raise_input {input port_registers mean tolerance score_name} {
    upvar $score_name score
    set original [$input getNet]
    set best_net $original
    set net $original
    for {set level 0} {$level < 4} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set upper [[$driver getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} break
        set net [$upper getNet]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set trial [port_window_excess $port_registers $mean $tolerance]
        if {$trial < $score} {
            set best_net $net
            set score $trial
        }
    }
    $input disconnect
    $input connect $best_net
    expr {$best_net ne $original}
}

# Moves the leaf buffers of port registers that arrive late onto an earlier
# net of the same branch, and puts a buffer ahead of those that arrive early.
# A move stays only if it brings the port registers as a whole nearer the
# mean, because it also shifts the other leaves of the nets it touches.
proc balance_port_leaves {port_names tolerance delay_buffer rounds} {
    set block [ord::get_db_block]
    set all_registers [lmap inst [$block getInsts] {
        expr {[is_register [$inst getMaster]] ? $inst : [continue]}
    }]
    set port_registers [lmap name $port_names {$block findInst $name}]

    set moved 0
    set delayed 0
    set index 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set mean [mean_of [lmap inst $all_registers {late_arrival $inst}]]
        set score [port_window_excess $port_registers $mean $tolerance]

        # Leaves of the port registers, worst first.
        set leaves [dict create]
        foreach inst $port_registers {
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict lappend leaves [[$driver getInst] getName] $inst
            }
        }
        set ranked {}
        dict for {leaf_name registers} $leaves {
            set gap [expr {[leaf_arrival $registers] - $mean}]
            if {abs($gap) > $tolerance} {
                lappend ranked [list $leaf_name $gap]
            }
        }
        if {![llength $ranked]} break

        foreach entry [lsort -real -decreasing -index 1 [lmap e $ranked {list [lindex $e 0] [expr {abs([lindex $e 1])}] [lindex $e 1]}]] {
            lassign $entry leaf_name - gap
            set leaf  [$block findInst $leaf_name]
            set input [$leaf findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set original [$input getNet]

            if {$gap > 0} {
                # The leaf itself, or a buffer one or two levels above it,
                # takes its input from a net up to four levels higher.
                set mover $leaf
                for {set depth 0} {$depth < 3 && $mover ne "NULL"} {incr depth} {
                    set mover_input [$mover findITerm A]
                    if {$mover_input eq "NULL" || [$mover_input getNet] eq "NULL"} break
                    if {[raise_input $mover_input $port_registers $mean $tolerance score]} {
                        incr moved
                        break
                    }
                    set driver [[$mover_input getNet] getFirstOutput]
                    set mover [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
                }
            } else {
                insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "$leaf_name/A"] \
                    -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index
                incr index
                estimate_parasitics -placement
                set trial [port_window_excess $port_registers $mean $tolerance]
                if {$trial < $score} {
                    set score $trial
                    incr delayed
                } else {
                    # The buffer is undone by hand: remove_buffers without a
                    # match would strip every buffer of the design.
                    set added_net [$input getNet]
                    set added [[$added_net getFirstOutput] getInst]
                    $input disconnect
                    $input connect $original
                    odb::dbInst_destroy $added
                    odb::dbNet_destroy $added_net
                }
            }
        }
        puts [format "cts: balance round %d, %d leaves outside the tolerance, excess %.0f ps2 left" \
                  $round [llength $ranked] $score]
    }
    estimate_parasitics -placement
    remove_dangling_clock_buffers
    return [list $moved $delayed]
}

# Clock buffers left without a load by the moves above are taken out, up the
# branch for as long as that empties a net.
proc remove_dangling_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}

# One buffer at the centre of the registers on the paths of the ports that
# match a pattern, driving all of their clock pins that hang on the root net.
proc branch_buffer {root pattern cell name} {
    set block [ord::get_db_block]
    set pins {}
    set xs {}
    set ys {}
    foreach register [port_registers $pattern] {
        set inst [$block findInst $register]
        if {[[$inst findITerm CLK] getNet] ne $root} continue
        lappend pins [get_pins "$register/CLK"]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $pins]} {
        error "branch_buffer: no register of $pattern on [$root getName]"
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {[mean_of $xs] / $dbu}] [expr {[mean_of $ys] / $dbu}]]
    insert_buffer -buffer_cell $cell -net [$root getName] -load_pins $pins -location $location \
        -buffer_name $name -net_name clknet_$name
    return [llength $pins]
}
