# ============================================================================
# place.tcl  Supply connections of cells added in placement
# ============================================================================

# Port and repair buffers come after the power grid stage, so their supply
# pins are joined here, ahead of the placement checks.
global_connect
