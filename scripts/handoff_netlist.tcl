# ============================================================================
# handoff_netlist.tcl  Netlist of a final database
# ============================================================================

# Written from the database rather than taken from the flow, because nets
# renamed on the database after the flow's netlist was written must match
# the parasitics. Fill, decap and tap cells have no signal pin and are left out.
read_db $::env(HANDOFF_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
