# ============================================================================
# abstract.tcl  Slice LEF and timing view of one corner
# ============================================================================

# Run once a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
source $::env(ABSTRACT_RC)

# A routed slice is timed on its own tree and extracted parasitics. A placed
# slice has no tree yet, and an unbuffered clock net gives the view
# microseconds of insertion: a trial tree, built in this session and never
# saved, gives it an estimate instead.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Mean insertion delay of the slice's registers, for the top's clock tree
set sum 0.0
set count 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set sum [expr {$sum + [tcl::mathfunc::max {*}[dict values $corners]]}]
    incr count
  }
}
if {$count == 0} {
  error "abstract.tcl: no register clock latency"
}
set channel [open $::env(ABSTRACT_VIEWS)/rfc_slice_$corner.latency w]
puts $channel [expr {$sum / $count}]
close $channel
puts [format "abstract: mean register latency %.1f ps over %d registers" [expr {$sum / $count * 1e12}] $count]

# The top's own cells drive the pins and the top applies its own derates, so
# the view carries neither a driving cell nor the slice's derates.
set_input_transition 0 [all_inputs]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

# write_timing_model gives each input one scalar setup and hold, while a
# slow edge at a pin slows the slice's first cells. Setup is therefore
# written at a 160 ps edge and hold at a sharp one, and each input pin
# carries the 160 ps as its limit, so that the top keeps its edges within
# it. The view was written at a 0 ps edge before, and the top's 793 ps edges
# at slice pins cost 136 ps of setup that only flat timing saw (run r14).
set view $::env(ABSTRACT_VIEWS)/rfc_slice_$corner.lib
set slew_limit 160
write_timing_model -library_name rfc_slice_$corner -cell_name rfc_slice $view.hold
set_input_transition $slew_limit [all_inputs -no_clocks]
write_timing_model -library_name rfc_slice_$corner -cell_name rfc_slice $view.setup

set hold [open $view.hold]
set setup [open $view.setup]
set merged [open $view w]
set type ""
set previous ""
while {[gets $setup line] >= 0} {
  gets $hold hold_line
  if {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  }
  regexp {timing_type : (\w+);} $line -> type
  if {[string match hold_* $type]} {
    set line $hold_line
  }
  puts $merged $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && ![regexp {pin\("clk"\)} $previous]} {
    puts $merged "${indent}max_transition : $slew_limit;"
  }
  set previous $line
}
close $hold
close $setup
close $merged
file delete $view.hold $view.setup

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_VIEWS)/rfc_slice.lef
}
