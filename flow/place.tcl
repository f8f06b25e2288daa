# ============================================================================
# place.tcl  Setup repair and supply connections after placement
# ============================================================================

# Setup repair at both corners on placement parasitics, then legalized
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
estimate_parasitics -placement

# Port and repair buffers come after the power grid stage, so their supply
# pins are joined here, ahead of the placement checks.
global_connect

# Placed slack
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
