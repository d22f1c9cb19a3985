# ============================================================================
# scan_order.tcl  Scan chains reordered by clock leaf
# ============================================================================

# The stitch stage orders each chain by location before the tree exists, so
# neighbours in a chain often hang on different leaves, and the shift paths
# between them needed thousands of hold buffers. Once the tree stands, each
# chain keeps its flops, its first and its last, and visits its flops leaf
# by leaf: a hop inside one leaf sees almost no skew.

source flow/scripts/scan_procs.tcl

proc flop_place {inst} {
    return [$inst getLocation]
}

proc distance_to {inst x y} {
    lassign [flop_place $inst] flop_x flop_y
    return [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
}

# The flops of one chain, in order, from its scan input to its scan output.
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            error "scan_order: chain $chain after [llength $flops] flops reaches [llength $loads] scan loads"
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                error "scan_order: chain $chain ends on $target"
            }
            return $flops
        }
        lappend flops $target
        set net [[$target findITerm QN] getNet]
    }
}

# Leaf by leaf: from the current place, the nearest flop of the nearest
# unvisited leaf, then that leaf's flops nearest first.
proc leaf_order {flops start_x start_y} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    set x $start_x
    set y $start_y
    while {[dict size $leaves]} {
        set best_leaf ""
        set best_distance 0
        dict for {leaf members} $leaves {
            foreach inst $members {
                set distance [distance_to $inst $x $y]
                if {$best_leaf eq "" || $distance < $best_distance} {
                    set best_leaf $leaf
                    set best_distance $distance
                }
            }
        }
        set members [dict get $leaves $best_leaf]
        dict unset leaves $best_leaf
        while {[llength $members]} {
            set best 0
            set best_distance -1
            set index 0
            foreach inst $members {
                set distance [distance_to $inst $x $y]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order $inst
            lassign [flop_place $inst] x y
        }
    }
    return $order
}

proc leaf_changes {order} {
    set changes 0
    set previous ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# ============================================================================
# Reorder and stitch again
# ============================================================================
set block     [ord::get_db_block]
set chains    $::env(SCAN_CHAINS)
set removed   0
set leaf_changes_before 0
set leaf_changes_after  0
set new_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_flops $chain]
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    lassign [flop_place $first] x y
    set order [concat [list $first] [leaf_order [lrange $flops 1 end-1] $x $y] [list $last]]
    incr leaf_changes_before [leaf_changes $flops]
    incr leaf_changes_after  [leaf_changes $order]

    # The first flop keeps its scan input and the last its scan output.
    for {set position 1} {$position < [llength $order]} {incr position} {
        set inst [lindex $order $position]
        set old_net [[$inst findITerm SI] getNet]
        set new_net [qn_net [lindex $order [expr {$position - 1}]]]
        if {$old_net eq $new_net} continue
        connect_scan_input $inst $new_net
        if {$old_net ne "NULL"} {
            incr removed [remove_dead_driver $old_net]
        }
    }
    lappend new_orders $order
}
puts "scan_order: leaf changes along the chains from $leaf_changes_before to $leaf_changes_after, $removed scan buffers removed"

# ============================================================================
# Chain file
# ============================================================================
# The chains are traced again, and the file takes the format of the stitch
# stage's, for the flush test of the final netlist.
set chain_file [open $::env(SCAN_ORDER_FILE) w]
puts $chain_file "# [file tail $::env(SCAN_ORDER_FILE)]  Scan chains of $::env(DESIGN), written by the clock tree stage"
puts $chain_file "# chain INDEX LENGTH INPUT OUTPUT OUTPUT_INVERSIONS, then per flop from the"
puts $chain_file "# input: POSITION INSTANCE INVERSIONS_BEFORE (from the last flop's state or the input)"
for {set chain 0} {$chain < $chains} {incr chain} {
    set planned [lindex $new_orders $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set lines {}
    set position 0
    while {1} {
        lassign [lindex [scan_loads $net 0] 0] kind target inversions
        if {$kind eq "port"} {
            set output_inversions [expr {$inversions + 1}]
            break
        }
        if {$target ne [lindex $planned $position]} {
            error "scan_order: chain $chain position [expr {$position + 1}] holds [$target getName]"
        }
        incr position
        set before [expr {$position == 1 ? $inversions : $inversions + 1}]
        lappend lines "$position [$target getName] $before"
        set net [[$target findITerm QN] getNet]
    }
    if {$position != [llength $planned]} {
        error "scan_order: chain $chain holds $position flops, planned [llength $planned]"
    }
    puts $chain_file "chain $chain $position scan_in\[$chain\] scan_out\[$chain\] $output_inversions"
    puts $chain_file [join $lines \n]
}
close $chain_file
