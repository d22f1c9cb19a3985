# ============================================================================
# mode_sdc.tcl  Constraints of one mode as the routed block resolves them
# ============================================================================
# The port budgets name the register nearest the mean clock arrival on the
# routed wires, so the mode's constraints are read after the parasitics and
# written back with that reference pin spelled out, as the final stage does
# for the functional mode.

source flow/scripts/libraries.tcl
read_db $::env(VIEW_DB)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(VIEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
