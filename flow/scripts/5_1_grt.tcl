# ============================================================================
# 5_1_grt.tcl  Global route, repair on routed estimates, antennas
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair may take the delay cells, which the small-drive pattern of the
# barred cells would otherwise exclude. Setup and slew repair may not.
set hold_cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell}]]
set_thread_count $::env(THREADS)
set_repair_effort $::env(REPAIR_AREA_PER_PERIOD) $::env(REPAIR_EFFORT)

set reports $::env(REPORT_DIR)

# ============================================================================
# Routing resources
# ============================================================================
# Signals stay on M2 to M7, because M8 and M9 carry the supply mesh. The
# lower layers lose the most capacity to pin access and the rails, and M5
# and M6 to the straps, so each layer gets its own adjustment.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Pin access of the register file
# ============================================================================
# The register file's M4 obstruction stops 0.1 um inside its pin edge, but
# its supply stripes start 0.048 um in. A via dropped from M5 onto one of
# its pins then carries its M4 enclosure onto a stripe, so an M5 blockage
# along that edge makes every pin leave on M4 first.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set guard_layer [[ord::get_db_tech] findLayer $::env(PIN_GUARD_LAYER)]
lassign $::env(PIN_GUARD_REACH) outside inside
set outside [expr {round($outside * $dbu)}]
set inside  [expr {round($inside * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PIN_GUARD_MACROS)} continue
    set body [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$body xMin] < [$body xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$west >= $east} {
        set x0 [expr {[$body xMin] - $outside}]
        set x1 [expr {[$body xMin] + $inside}]
    } else {
        set x0 [expr {[$body xMax] - $inside}]
        set x1 [expr {[$body xMax] + $outside}]
    }
    odb::dbObstruction_create $block $guard_layer $x0 [$body yMin] $x1 [$body yMax]
    puts "global_route: $::env(PIN_GUARD_LAYER) guard along the pin edge of [$inst getName]"
}

# ============================================================================
# Global route
# ============================================================================
# No overflow is accepted, so a congested route stops the stage here.
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt \
    -congestion_iterations $::env(GRT_ITERATIONS) -verbose

# ============================================================================
# Repair on routed estimates
# ============================================================================
estimate_parasitics -global_routing
report_worst_slack -max -digits 1  > $reports/5_1_grt_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_before_repair.txt

global_route -start_incremental
repair_with_scan_enable_free
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $::env(GRT_HOLD_MARGIN)
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_after_repair.rpt

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology LEF may carry no antenna rules, in which case the
# check finds nothing and no repair is made.
set antenna_violations [check_antennas -report_file $reports/5_1_grt_antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
    check_antennas -report_file $reports/5_1_grt_antenna_after.rpt
}

global_connect
check_supply_pins global_route

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_worst_slack -max -digits 1  > $reports/5_1_grt_wns.txt
report_tns -max -digits 1         >> $reports/5_1_grt_wns.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_wns.txt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
    > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 \
    > $reports/5_1_grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/5_1_grt_electrical.txt
report_design_area > $reports/5_1_grt_area.txt

puts "global_route: [exec cat $reports/5_1_grt_wns.txt]"
puts "global_route: [exec cat $reports/5_1_grt_area.txt]"

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
