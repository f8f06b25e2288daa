# ============================================================================
# handoff_sdc.tcl  Constraints of one mode, written for hand-off
# ============================================================================

# All three corners are loaded, so that the reference pin of every port
# budget is the register nearest the mean clock arrival at every corner.
define_corners slow fast typical
foreach {corner libs} [list slow $::env(HANDOFF_SLOW_LIBS) fast $::env(HANDOFF_FAST_LIBS) \
                            typical $::env(HANDOFF_TYPICAL_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)

# The sign-off parasitics divide hierarchy by '|'
foreach {corner extraction} {slow SS fast FF typical TT} {
  set spef $::env(HANDOFF_PARASITICS)/$extraction.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
}
sta::set_path_divider /

# Mode constraints on the routed tree
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Written in the kit's own units, which the file then names, so that a
# reader whose default unit is ns converts the values.
set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 6 $written
set source [open $written]
set text [read $source]
close $source
file delete $written
set channel [open $::env(HANDOFF_OUT) w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
