# ============================================================================
# handoff_lef.tcl  Abstract LEF of the routed top
# ============================================================================

read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
