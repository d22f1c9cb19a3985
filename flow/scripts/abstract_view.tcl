# ============================================================================
# abstract_view.tcl  LEF abstract of the routed block
# ============================================================================

read_db $::env(VIEW_DB)

# Every layer that the block uses is blocked over the whole outline, M8 and
# M9 too, since the block's own grid fills them. The integrating level routes
# no wire over the block, reaches the signal pins at the edges and joins the
# supply pins on M9.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
