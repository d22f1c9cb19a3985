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
