# ============================================================================
# 6_final.tcl  Fill, supply connections, final views and parasitics
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/extraction.tcl
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set reports $::env(REPORT_DIR)
set stem    [file rootname $::env(STAGE_DB)]

# ============================================================================
# Fill and supplies
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins final
check_placement

write_db  $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# ============================================================================
# Final netlist and constraints
# ============================================================================
# Fill and taps carry no logic, so the netlist leaves them out.
set physical_only {}
foreach master_pattern $::env(PHYSICAL_ONLY_CELLS) {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $master_pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical_only $stem.v

# ============================================================================
# Parasitics and final timing
# ============================================================================
# The kit has one set of extraction rules, so the one SPEF serves the slow
# and the fast corner alike. The constraints are read after it, as sign-off
# reads them, so that the port budgets start from the register nearest the
# mean arrival on the routed wires.
extract_routed $stem.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stem.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_sdc $stem.sdc

report_worst_slack -max -digits 1  > $reports/6_final_wns.txt
report_tns -max -digits 1         >> $reports/6_final_wns.txt
report_worst_slack -min -digits 1 >> $reports/6_final_wns.txt
report_tns -min -digits 1         >> $reports/6_final_wns.txt
report_clock_skew -digits 1        > $reports/6_final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/6_final_skew.txt
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
    > $reports/6_final_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 20 \
    > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/6_final_electrical.txt
report_design_area > $reports/6_final_area.txt

# ============================================================================
# Shift mode
# ============================================================================
# The shift constraints go into a mode of their own, which starts empty.
read_sdc -mode shift $::env(SHIFT_SDC)
report_worst_slack -max -digits 1  > $reports/6_final_wns_shift.txt
report_tns -max -digits 1         >> $reports/6_final_wns_shift.txt
report_worst_slack -min -digits 1 >> $reports/6_final_wns_shift.txt
report_tns -min -digits 1         >> $reports/6_final_wns_shift.txt
report_checks -path_delay min -corner ff -group_path_count 10 \
    > $reports/6_final_hold_paths_shift.txt

puts "final: [exec cat $reports/6_final_wns.txt]"
puts "final: shift [exec cat $reports/6_final_wns_shift.txt]"
puts "final: [exec cat $reports/6_final_area.txt]"
