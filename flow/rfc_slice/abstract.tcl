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

# The setup session anchors each clock-to-output table at the slice's own
# arrival at the table's smallest load (below), which the hold session's
# model gives. A load set once the parasitics are read did not reach the
# port, so it is set before them, in place of the SDC's.
set edge $::env(ABSTRACT_EDGE)
set view $::env(ABSTRACT_VIEWS)/rfc_slice_$corner.lib
set first_load ""
if {$edge eq "setup"} {
  if {![file exists $view.hold]} {
    error "abstract.tcl: no hold model $view.hold; run the hold session first"
  }
  set channel [open $view.hold]
  set model [read $channel]
  close $channel
  if {![regexp {cell_rise\(\w+\) \{\s*index_1\("([^,"]+)} $model -> first_load]} {
    error "abstract.tcl: no clock-to-output table in $view.hold"
  }
}
proc anchor_load {} {
  if {$::first_load ne ""} {
    set_load $::first_load [all_outputs]
  }
}

# A routed slice is timed on its own tree and extracted parasitics. A placed
# slice has no tree yet, and an unbuffered clock net gives the view
# microseconds of insertion: a trial tree, built in this session and never
# saved, gives it an estimate instead.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  anchor_load
  read_spef $::env(ABSTRACT_SPEF)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
  set_propagated_clock [all_clocks]
  anchor_load
  estimate_parasitics -placement
}

# The view is written at the conditions the top sees: the top's own cells
# drive the pins and the top applies its own derates, so the view carries
# neither a driving cell nor the slice's derates (the SRAMs keep their
# 10%, which stands for corners their typical-only views lack). They are set before the
# first timing update: write_timing_model keeps the delays of the first
# update, and a view written after the SDC's derates had been used once
# kept them (the fast view's clock-to-scan_out read 247.6 ps for 232.3 ps,
# which hid hold misses at the top's lockup latches).
#
# write_timing_model gives each input one scalar setup and hold, while a
# slow edge at a pin slows the slice's first cells. Setup is therefore
# written at a 160 ps edge and hold at a sharp one, each in a session of its
# own (ABSTRACT_EDGE), and each input pin carries the 160 ps as its limit, so
# that the top keeps its edges within it. The view was written at a 0 ps
# edge before, and the top's 793 ps edges at slice pins cost 136 ps of setup
# that only flat timing saw (run r14).
set slew_limit 160
set_input_transition 0 [all_inputs]
if {$edge eq "setup"} {
  set_input_transition $slew_limit [all_inputs -no_clocks]
} elseif {$edge ne "hold"} {
  error "abstract.tcl: ABSTRACT_EDGE is hold or setup, not $edge"
}
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

if {$edge eq "setup"} {
  # Measured before the model is written, which leaves the ports' loads at 0.
  # write_timing_model leaves out the wire between an output's last cell and
  # its pin: out_avail's arc read 461.2 ps at SS where the slice gives
  # 468.2 ps at the same load. Each clock-to-output table is therefore moved,
  # whole, so that its first entry (the smallest load) is the slice's own
  # arrival there. The slow and typical views take the late arrival, for
  # setup at the top. The fast view takes the early one (ABSTRACT_ARCS), for
  # hold at the top: the view has one arc for each edge, and the late one
  # read up to 48.8 ps after the early arrival at FF (out_avail).
  set arcs [expr {[info exists ::env(ABSTRACT_ARCS)] ? $::env(ABSTRACT_ARCS) : "late"}]
  if {$arcs ni {late early}} {
    error "abstract.tcl: ABSTRACT_ARCS is late or early, not $arcs"
  }
  set side [expr {$arcs eq "late" ? "max" : "min"}]
  set anchor {}
  foreach port [get_ports -quiet [all_outputs]] {
    foreach transition {rise fall} {
      set paths [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        error "abstract.tcl: no path from clk reaches [get_full_name $port] ($transition)"
      }
      set points [get_property [lindex $paths 0] points]
      dict set anchor [get_full_name $port] cell_$transition [get_property [lindex $points end] arrival]
    }
  }
}
write_timing_model -library_name rfc_slice_$corner -cell_name rfc_slice $view.$edge
if {$edge eq "setup"} {
  set channel [open $view.setup]
  set model [read $channel]
  close $channel
  if {![regexp {cell_rise\(\w+\) \{\s*index_1\("([^,"]+)} $model -> setup_load] || $setup_load != $first_load} {
    error "abstract.tcl: the setup model's tables do not start at $first_load fF as the hold model's do"
  }
}

if {$edge eq "hold"} {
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
  exit 0
}

# The setup session merges the two: hold checks from the hold model,
# everything else from the setup model.
set hold [open $view.hold]
set setup [open $view.setup]
set merged [open $view w]
set type ""
set related ""
set pin ""
set table ""
set moved 0
set previous ""
while {[gets $setup line] >= 0} {
  gets $hold hold_line
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set related ""
  }
  regexp {timing_type : (\w+);} $line -> type
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {^\s*(\w+)\(\w+\) \{} $line -> table
  if {[string match hold_* $type]} {
    set line $hold_line
  }
  if {$type eq "rising_edge" && $related eq "clk" && $table in {cell_rise cell_fall} &&
      [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    if {![dict exists $anchor $pin $table]} {
      error "abstract.tcl: $pin has a $table arc but no measured arrival"
    }
    set entries [split [string map {" " ""} $values] ,]
    set shift [expr {[dict get $anchor $pin $table] - [lindex $entries 0]}]
    set line $head[join [lmap value $entries {format %.5f [expr {$value + $shift}]}] ","]$tail
    incr moved
  }
  puts $merged $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && ![regexp {pin\("clk"\)} $previous]} {
    puts $merged "${indent}max_transition : $slew_limit;"
  }
  set previous $line
}
if {$moved != 2 * [dict size $anchor]} {
  error "abstract.tcl: $moved clock-to-output tables moved for [dict size $anchor] outputs"
}
puts "abstract: $moved clock-to-output tables anchored at the $arcs arrival at $first_load fF"
close $hold
close $setup
close $merged
file delete $view.hold $view.setup

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_VIEWS)/rfc_slice.lef
}
