# ============================================================================
# place_post.tcl  Column registers placed, then scan chains stitched
# ============================================================================

source $::env(RFC_ROOT)/flow/manacor_rfc/column_registers.tcl
source $::env(RFC_ROOT)/flow/manacor_rfc/scan_stitch.tcl
