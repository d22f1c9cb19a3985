# ============================================================================
# place.tcl  Global placement, repair and detailed placement
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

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
