# ============================================================================
# signal_on_m8.mk  Settings that let signals route on M8
# ============================================================================
# The floorplan check must fail this on its routing-layers rule alone.

export ROUTING_LAYERS = M2-M8
