# ============================================================================
# hold_uncertainty.tcl  Hold uncertainty of a whole period on the ring buses
# ============================================================================

# A hold uncertainty of one period (769 ps) in place of 8 ps, as a slip of
# units would give, leaves no hold path with positive slack. The fast corner
# session must then fail both ring buses on the hold rule alone.
set buses [dict filter $buses key ring_east ring_west]
set_clock_uncertainty -hold 769 [get_clocks clk]
