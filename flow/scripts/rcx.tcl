# ============================================================================
# rcx.tcl  Extraction of a routed DEF
# ============================================================================

source flow/scripts/extraction.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
