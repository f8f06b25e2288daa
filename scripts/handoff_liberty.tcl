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
# drive the pins and the SoC applies its own derates, so the SDC's derates
# are dropped too: write_timing_model keeps the delays of the first timing
# update after the parasitics, which the SDC's port budgets make, and
# derates set to 1 after it did not reach the model (the slice's fast view
# read 247.6 ps for 232.3 ps of clock-to-output that way).
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command ::handoff_$command
  proc ::$command {args} {}
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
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

set_input_transition 0 [all_inputs]

write_timing_model -library_name manacor_rfc_$corner -cell_name manacor_rfc $::env(HANDOFF_OUT)
