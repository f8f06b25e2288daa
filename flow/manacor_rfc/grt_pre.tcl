# ============================================================================
# grt_pre.tcl  Clock nets on M5 to M7
# ============================================================================

# The trunk and the spine run along the centre channel, whose M4 carries
# the beat and word buses, so clock wires keep to M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7
