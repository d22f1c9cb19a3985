# ============================================================================
# lef.sed  LEF view with a pin lost and one moved
# ============================================================================

# Link output bit without a pin
/^  PIN lnk_tx_flit\[7\]$/,/^  END lnk_tx_flit\[7\]$/d

# Eastbound ring output on the west edge, at its own height
/^  PIN ring_e_out\[171\]$/,/^  END ring_e_out\[171\]$/s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.07 \2 ;/
