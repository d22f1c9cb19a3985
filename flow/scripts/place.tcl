# ============================================================================
# place.tcl  Global placement, repair and detailed placement
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
set_repair_effort $::env(REPAIR_AREA_PER_PERIOD) $::env(REPAIR_EFFORT)

set reports $::env(REPORT_DIR)

# ============================================================================
# Routing resources
# ============================================================================
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ============================================================================
# Repair at both corners
# ============================================================================
# Every switching port gets its own buffer next to the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring

# ============================================================================
# Port register reach
# ============================================================================
# A port box is as wide as its stretch of pins, so a register in its far
# corner can stand 25.2 um from a pin at the stretch's other end, beyond the
# reach that the floorplan check allows: the box's depth, the core margin
# and 2 um for the cell. Each register beyond it, directly on its port or
# behind one or two buffers or inverters, is drawn along the line to its pin
# to 1 um inside the reach and legalized again.
proc pull_port_registers {reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pulled 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(lnk|rs)_} [$bterm getName]]} continue
        set pin   [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        set nets  [list [$bterm getNet]]
        for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst   [$iterm getInst]
                    set master [$inst getMaster]
                    if {[regexp {^(BUF|INV)} [$master getName]]} {
                        foreach other [$inst getITerms] {
                            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ni [list $net NULL]} {
                                lappend next [$other getNet]
                            }
                        }
                        continue
                    }
                    if {![$master isSequential] || [$master isBlock]} continue
                    set box [$inst getBBox]
                    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $pin_x}]
                    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $pin_y}]
                    set distance [expr {hypot($dx, $dy) / $dbu}]
                    if {$distance <= $reach} continue
                    set scale [expr {($reach - 1.0) / $distance}]
                    $inst setLocation [expr {round($pin_x + $dx * $scale - [$box dx] / 2.0)}] \
                        [expr {round($pin_y + $dy * $scale - [$box dy] / 2.0)}]
                    puts [format "place: %s drawn from %.1f um to its pin %s" \
                              [$inst getName] $distance [$bterm getName]]
                    incr pulled
                }
            }
            set nets $next
        }
    }
    return $pulled
}

set reach [expr {$::env(PORT_REGISTER_REACH) + $::env(CORE_MARGIN) + 2.0}]
if {[pull_port_registers $reach]} {
    detailed_placement
}
check_placement

# Buffers of the repair join the supply nets.
global_connect
check_supply_pins place

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
# Setup binds at the slow corner and hold at the fast one.
report_worst_slack -max -digits 1  > $reports/3_place_wns.txt
report_tns -max -digits 1         >> $reports/3_place_wns.txt
report_worst_slack -min -digits 1 >> $reports/3_place_wns.txt
report_checks -path_delay max -corner ss -group_path_count 40 -format end \
    > $reports/3_place_setup_ends.txt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
    > $reports/3_place_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 \
    > $reports/3_place_hold_paths.txt
report_design_area > $reports/3_place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.txt

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP_PRE}} {
        incr cells
    }
}
puts "place: $cells cells"
puts "place: [exec cat $reports/3_place_wns.txt]"
puts "place: [exec cat $reports/3_place_area.txt]"

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
