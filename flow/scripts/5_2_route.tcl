# ============================================================================
# 5_2_route.tcl  Detailed route of the signal layers
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set reports $::env(REPORT_DIR)

# ============================================================================
# Detailed route
# ============================================================================
# Signals and clocks stay between M2 and M7. M8 and M9 hold only the supply
# mesh, and M1 only the cells' own pins.
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      $::env(DRT_END_ITERATION) \
    -output_drc           $reports/5_2_route_drc.rpt \
    -verbose 1

# ============================================================================
# Checks and reports
# ============================================================================
set antenna_violations [check_antennas -report_file $reports/5_2_route_antenna.rpt]
puts "route: $antenna_violations antenna violations"

set drc_markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set drc_file [open $reports/5_2_route_drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
}
puts "route: $drc_markers router DRC markers"

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
