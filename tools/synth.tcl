# ============================================================================
# synth.tcl  gatesyn script for the flat block
# ============================================================================

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first: the first library sets the time unit (ps).
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that the netlist checks can pair
# them with the RTL, and none is joined or dropped as constant.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The clock gates of the RTL stay as instantiated.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The stages let the equivalence checker follow the mapping; without them it
# gave no answer on the stitched netlist within nine minutes.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_results             > $out/synth_results.txt
report_cell_usage          > $out/synth_cells.txt
report_estimate            > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
