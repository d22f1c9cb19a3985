# ============================================================================
# timing_view.tcl  Liberty timing view of the routed block, one corner
# ============================================================================

# Only this corner's libraries are loaded. With both corners in one session
# the fast view would take the slow clock-to-output times.
set corner  $::env(VIEW_CORNER)
set lib_var [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach lib [concat $::env($lib_var) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_OUT)
