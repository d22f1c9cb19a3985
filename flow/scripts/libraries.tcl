# ============================================================================
# libraries.tcl  Timing views of the two corners
# ============================================================================

# Slow corner for setup, fast corner for hold. The SRAM views are typical
# only, so both corners take the same macro Liberty.
define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ff $lib
}
