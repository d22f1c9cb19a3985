# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after placement
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set chains  $::env(SCAN_CHAINS)

source flow/scripts/scan_procs.tcl
source $::env(LAYOUT_HOOKS)

# ============================================================================
# Strips
# ============================================================================
# The flops are cut into one strip per chain by x, each with the same count
# to within one flop. All scan pins sit on the south edge, so a chain runs
# through its strip in an even number of lanes, up and down, and enters and
# leaves it at the strip's south end. The design has one clock and no
# synchronizer, so a chain may end on any flop.
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
    error "scan_stitch: $flop_count scan flops for $chains chains"
}

# ============================================================================
# Chain ends
# ============================================================================
# The functional mode times a chain's first flop from its scan input and
# its last flop, whose functional output drives the scan output, against
# the port budgets. Each chain therefore starts and ends on the free flops
# nearest its two pins, and the long hops to the strip lie between flops,
# with a whole cycle.
proc pin_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan_stitch: port [$bterm getName] has no pin shape"
}

proc take_nearest_flop {port_name} {
    upvar flops flops
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port_name"
    }
    lassign [pin_centre $bterm] pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
    return [list $inst $best_distance]
}

set starts {}
set ends {}
set farthest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [take_nearest_flop "scan_in\[$chain\]"] inst distance
    lappend starts $inst
    set farthest [expr {max($farthest, $distance)}]
    lassign [take_nearest_flop "scan_out\[$chain\]"] inst distance
    lappend ends $inst
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "scan_stitch: chain ends within %.1f um of their pins" [expr {double($farthest) / $dbu}]]
set flops [lsort -integer -index 1 $flops]

set lane_target [expr {$::env(SCAN_LANE_WIDTH) * $dbu}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * ($flop_count - 2 * $chains) / $chains}]
    set last  [expr {($chain + 1) * ($flop_count - 2 * $chains) / $chains - 1}]
    set strip [lrange $flops $first $last]

    set x0    [lindex $strip 0 1]
    set width [expr {[lindex $strip end 1] - $x0 + 1}]
    set lanes [expr {2 * max(1, round($width / (2.0 * $lane_target)))}]
    set lane_width [expr {double($width) / $lanes}]

    set lane_members [lrepeat $lanes {}]
    foreach flop $strip {
        set lane [expr {min($lanes - 1, int(([lindex $flop 1] - $x0) / $lane_width))}]
        lset lane_members $lane [concat [lindex $lane_members $lane] [list $flop]]
    }

    set order [list [lindex $starts $chain]]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 2 [lindex $lane_members $lane]] {
            lappend order [lindex $flop 0]
        }
    }
    lappend order [lindex $ends $chain]
    lappend orders $order
}

# ============================================================================
# Stitch
# ============================================================================
# Each scan input takes the QN net of the flop before it, so every stage
# inverts. Self loops left by the scan swap are broken here.
set tie_cells_removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    set input_term [$block findBTerm "scan_in\[$chain\]"]
    if {$input_term eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\]"
    }
    set net [$input_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_term connect $net
    }
    foreach inst $order {
        connect_scan_input $inst $net
        set net [qn_net $inst]
    }

    # The RTL drives the scan outputs low until the chains exist. A port
    # buffer on the tie net is kept and moved to the chain end.
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    if {$output_term eq "NULL"} {
        error "scan_stitch: no port scan_out\[$chain\]"
    }
    set port_net [$output_term getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver ne "NULL" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
        if {$tie_net ne "NULL"} {
            incr tie_cells_removed [remove_dead_driver $tie_net]
        }
    } else {
        if {$port_net ne "NULL"} {
            $output_term disconnect
            incr tie_cells_removed [remove_dead_driver $port_net]
        }
        $output_term connect $net
    }
}
puts "scan_stitch: $flop_count flops in $chains chains, $tie_cells_removed tie cells and buffers removed"

# ============================================================================
# Repair and legalization
# ============================================================================
# The new scan nets include long runs from the south pins to the strips.
# The scan enable is held by case analysis in the functional constraints, so
# its tree is built or mended by the repair of such nets. Hold on the shift
# paths is repaired after the clock tree.
estimate_parasitics -placement
repair_case_port_nets
detailed_placement
check_placement
global_connect
check_supply_pins scan_stitch

# ============================================================================
# Chain trace
# ============================================================================
# Every chain is read back from the database, through any buffer or inverter
# that the repair put in, and must hold the planned flops in the planned
# order. The chain file records the inversions in front of each flop.
set chain_file [open $reports/scan_chains.txt w]
puts $chain_file "# scan_chains.txt  Scan chains of $::env(DESIGN), written by the stitch stage"
puts $chain_file "# chain INDEX LENGTH INPUT OUTPUT OUTPUT_INVERSIONS, then per flop from the"
puts $chain_file "# input: POSITION INSTANCE INVERSIONS_BEFORE (from the last flop's state or the input)"

set summary [open $reports/3_2_stitch_scan.txt w]
puts $summary [format "%-6s %7s %12s" chain flops wire_um]
set total_wire 0.0
set longest_wire 0.0
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set lines {}
    set position 0
    set wire 0.0
    set previous_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
    set previous_y 0
    while {1} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            error "scan_stitch: chain $chain after position $position reaches [llength $loads] scan loads: $loads"
        }
        lassign [lindex $loads 0] kind target inversions
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                error "scan_stitch: chain $chain ends on $target"
            }
            set output_inversions [expr {$inversions + 1}]
            break
        }
        set expected [lindex $order $position]
        incr position
        if {$target ne $expected} {
            error "scan_stitch: chain $chain position $position holds [$target getName], planned [$expected getName]"
        }
        if {[dict exists $seen [$target getName]]} {
            error "scan_stitch: [$target getName] is in two chains"
        }
        dict set seen [$target getName] $chain
        lassign [$target getLocation] x y
        set wire [expr {$wire + (abs($x - $previous_x) + abs($y - $previous_y)) / double($dbu)}]
        set previous_x $x
        set previous_y $y
        set before [expr {$position == 1 ? $inversions : $inversions + 1}]
        lappend lines "$position [$target getName] $before"
        set net [[$target findITerm QN] getNet]
    }
    if {$position != [llength $order]} {
        error "scan_stitch: chain $chain holds $position flops, planned [llength $order]"
    }
    puts $chain_file "chain $chain $position scan_in\[$chain\] scan_out\[$chain\] $output_inversions"
    puts $chain_file [join $lines \n]
    puts $summary [format "%-6d %7d %12.1f" $chain $position $wire]
    set total_wire [expr {$total_wire + $wire}]
    set longest_wire [expr {max($longest_wire, $wire)}]
    lappend lengths $position
}
close $chain_file
if {[dict size $seen] != $flop_count} {
    error "scan_stitch: [dict size $seen] of $flop_count scan flops are in chains"
}

# ============================================================================
# Enable tree
# ============================================================================
# The scan enable must reach every scan flop and clock gate with its own
# polarity, through buffers and inverters alone, and no net of its tree may
# drive more pins than the limit.
set fanout_limit $::env(SCAN_ENABLE_FANOUT)
set frontier [list [list [[$block findBTerm scan_en] getNet] 0 0]]
set tree_cells 0
set depth_max 0
set fanout_max 0
set enables 0
set wrong {}
while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net parity depth
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $master_name] || [is_inverter $master_name]} {
            incr tree_cells
            set next [expr {[is_inverter $master_name] ? 1 - $parity : $parity}]
            lappend frontier [list [[$inst findITerm Y] getNet] $next [expr {$depth + 1}]]
        } elseif {$pin eq "SE" && ([is_scan_flop $master_name] || [string match ICG* $master_name])} {
            incr enables
            set depth_max [expr {max($depth_max, $depth)}]
            if {$parity} {
                lappend wrong [$inst getName]
            }
        }
    }
    set fanout_max [expr {max($fanout_max, $fanout)}]
}
set expected_enables 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_scan_flop $master_name] || [string match ICG* $master_name]} {
        incr expected_enables
    }
}
if {[llength $wrong]} {
    error "scan_stitch: [llength $wrong] scan enables inverted, such as [lrange $wrong 0 4]"
}
if {$enables != $expected_enables} {
    error "scan_stitch: the scan enable reaches $enables of $expected_enables SE pins"
}
if {$fanout_max > $fanout_limit} {
    error "scan_stitch: a net of the scan enable tree drives $fanout_max pins, more than $fanout_limit"
}

puts $summary ""
puts $summary [format "chains %d, flops %d to %d, wire %.0f um in all, %.0f um at most" \
                   $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
                   $total_wire $longest_wire]
puts $summary "scan enable: $enables SE pins, $tree_cells buffers and inverters, depth $depth_max, fanout $fanout_max at most"
close $summary
puts "scan_stitch: [exec tail -2 $reports/3_2_stitch_scan.txt]"

# ============================================================================
# Outputs
# ============================================================================
write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog [file rootname $::env(STAGE_DB)].v
