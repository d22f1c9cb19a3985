# ============================================================================
# abstract_view.tcl  LEF abstract of the routed block
# ============================================================================

read_db $::env(VIEW_DB)

# Every layer that the block uses is blocked over the whole outline, so the
# integrating level routes over it on M8 and M9 alone, and reaches the pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
