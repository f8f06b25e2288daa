# ============================================================================
# floorplan.tcl  Keep-out and scan flops after the top's floorplan
# ============================================================================

source $::env(RFC_ROOT)/flow/manacor_rfc/keepout.tcl
source $::env(RFC_ROOT)/flow/scan_replace.tcl
