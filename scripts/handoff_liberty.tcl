# ============================================================================
# handoff_liberty.tcl  Top timing view and clock insertion of one corner
# ============================================================================

# Run once a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The sign-off parasitics divide hierarchy by '|'
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# write_timing_model counts a port's driving cell into every arc, so the
# SDC's driving cells are dropped while it is read. The SoC's own cells
# drive the pins.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# Mean insertion delay of the top's own registers, slices aside
set channel [open $::env(HANDOFF_LATENCY) w]
foreach clock {clk aclk tck} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "handoff_liberty.tcl: no register latency for $clock"
  }
  set latency [lindex [dict values $means] 0]
  set line [format "%-5s %.1f ps over %d registers" $clock [expr {$latency * 1e12}] [dict size $pins]]
  puts $channel $line
  puts "handoff: mean register latency of $line"
}
close $channel

# The SoC applies its own derates
set_input_transition 0 [all_inputs]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

write_timing_model -library_name manacor_rfc_$corner -cell_name manacor_rfc $::env(HANDOFF_OUT)
