# ============================================================================
# handoff_liberty.tcl  Top timing view and clock insertion of one corner
# ============================================================================

# Run once a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output. Each corner takes two sessions, as the
# slice's views do (flow/rfc_slice/abstract.tcl): the hold session writes
# the hold model and the clock insertion, the setup session the setup model,
# which it merges with the hold model into the view.
set corner $::env(HANDOFF_CORNER)
set edge $::env(HANDOFF_EDGE)
set view $::env(HANDOFF_OUT)
if {$edge ni {hold setup}} {
  error "handoff_liberty.tcl: HANDOFF_EDGE is hold or setup, not $edge"
}
set arcs $::env(HANDOFF_ARCS)
if {$arcs ni {late early}} {
  error "handoff_liberty.tcl: HANDOFF_ARCS is late or early, not $arcs"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The setup session anchors each clock-to-output table at the top's own
# arrival at the table's smallest load, which the hold model gives.
set first_load ""
if {$edge eq "setup"} {
  if {![file exists $view.hold]} {
    error "handoff_liberty.tcl: no hold model $view.hold; run the hold session first"
  }
  set channel [open $view.hold]
  set model [read $channel]
  close $channel
  if {![regexp {cell_rise\(\w+\) \{\s*index_1\("([^,"]+)} $model -> first_load]} {
    error "handoff_liberty.tcl: no clock-to-output table in $view.hold"
  }
}

# The sign-off parasitics divide hierarchy by '|'
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ============================================================================
# View conditions
# ============================================================================

# write_timing_model keeps the delays of the first timing update after the
# parasitics, which the SDC's port budgets make, so every condition of the
# view is set while the SDC is read. The SoC's own cells drive the pins and
# the SoC applies its own derates, so the SDC's derates are dropped and its
# driving cells give way to the view's input edge. The view holds one
# scalar setup and hold for each input, while a slow edge slows the top's
# first cells: setup is written at a 160 ps edge on every data input, which
# the view then sets as each input's limit, and hold at a sharp one. In the
# setup session each output carries the hold model's smallest load in place
# of the SDC's, since a load set once the parasitics are in use does not
# reach the port.
set slew_limit 160
proc ::handoff_edges {args} {
  set_input_transition 0 [all_inputs]
  if {$::edge eq "setup"} {
    set_input_transition $::slew_limit [all_inputs -no_clocks]
  }
}
proc ::handoff_loads {args} {
  if {$::first_load ne ""} {
    ::handoff_set_load $::first_load [all_outputs]
  } else {
    ::handoff_set_load {*}$args
  }
}
rename ::set_driving_cell ::handoff_set_driving_cell
rename ::set_timing_derate ::handoff_set_timing_derate
rename ::set_load ::handoff_set_load
rename ::handoff_edges ::set_driving_cell
rename ::handoff_loads ::set_load
proc ::set_timing_derate {args} {}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::set_timing_derate {}
rename ::set_load {}
rename ::handoff_set_driving_cell ::set_driving_cell
rename ::handoff_set_timing_derate ::set_timing_derate
rename ::handoff_set_load ::set_load
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ============================================================================
# Clock insertion (hold session)
# ============================================================================

# Mean insertion delay of the top's own registers, slices aside
if {$edge eq "hold"} {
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
  write_timing_model -library_name manacor_rfc_$corner -cell_name manacor_rfc $view.hold
  exit 0
}

# ============================================================================
# Output arrivals (setup session)
# ============================================================================

# write_timing_model leaves out the wire between an output's last cell and
# its pin, and its arcs are the late arrivals. Each clock-to-output table is
# therefore moved, whole, so that its first entry (the smallest load) is
# the top's own arrival there: the late one in the slow and typical views,
# for setup at the SoC, and the early one in the fast view, for hold. An
# output can be launched by more than one clock (scan_out by clk and aclk),
# so the arrivals are kept by clock and launching edge. They are measured
# before the model is written, which leaves the ports' loads at 0.
set side [expr {$arcs eq "late" ? "max" : "min"}]
sta::worst_slack_cmd $side
set anchor {}
foreach port [get_ports [all_outputs]] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] -> clock mark]} {
        continue
      }
      set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
      set time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set arrival [sta::time_sta_ui [expr {[$path arrival] - $time}]]
      set key [list $name $clock $type cell_$transition]
      if {![dict exists $anchor $key] || ($side eq "max" ? $arrival > [dict get $anchor $key] : $arrival < [dict get $anchor $key])} {
        dict set anchor $key $arrival
      }
    }
    $paths finish
  }
}

# Combinational arcs from an input to an output are moved the same way, to
# the top's own late delay at the view's input edge and the smallest load,
# in every view: the top's constraints time no hold from the only such
# input (aresetn to the AXI valids), so it has no early delay to give.
set through {}
foreach port [get_ports [all_outputs]] {
  set name [get_full_name $port]
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {![$start is_top_level_port] || [get_property $start direction] ne "input"} {
      continue
    }
    set input [get_full_name $start]
    if {$input in $clock_ports} {
      continue
    }
    foreach transition {rise fall} {
      foreach end [find_timing_paths -from [get_ports $input] -${transition}_to $port -path_delay max -group_path_count 100 -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set key [list $name $input combinational cell_$transition]
        if {![dict exists $through $key] || $delay > [dict get $through $key]} {
          dict set through $key $delay
        }
      }
    }
  }
}
write_timing_model -library_name manacor_rfc_$corner -cell_name manacor_rfc $view.setup

# ============================================================================
# Merged view (setup session)
# ============================================================================

# Hold checks come from the hold model and everything else from the setup
# model. Both models must hold the same groups in the same order. A table
# that is moved keeps its shape: each entry moves by the same amount, so
# that the first gives the measured figure.
proc ::moved_values {head values tail first} {
  set entries [split [string map {" " ""} $values] ,]
  set shift [expr {$first - [lindex $entries 0]}]
  return $head[join [lmap value $entries {format %.5f [expr {$value + $shift}]}] ","]$tail
}
set hold [open $view.hold]
set setup [open $view.setup]
set merged [open $view w]
set pin ""
set type ""
set related ""
set table ""
set moved 0
set moved_through 0
while {[gets $setup line] >= 0} {
  if {[gets $hold hold_line] < 0 || [regsub -all {[-\d.]+} $line N] ne [regsub -all {[-\d.]+} $hold_line N]} {
    error "handoff_liberty.tcl: hold and setup models differ in form at \"$line\""
  }
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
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
  if {$type in {rising_edge falling_edge combinational} && $table in {cell_rise cell_fall} &&
      [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set key [list $pin $related $type $table]
    if {$type ne "combinational"} {
      if {![dict exists $anchor $key]} {
        error "handoff_liberty.tcl: $pin has a $type $table arc from $related but no measured arrival"
      }
      set line [::moved_values $head $values $tail [dict get $anchor $key]]
      incr moved
    } else {
      if {![dict exists $through $key]} {
        error "handoff_liberty.tcl: $pin has a $table arc from $related but no measured delay"
      }
      set line [::moved_values $head $values $tail [dict get $through $key]]
      incr moved_through
    }
  }
  puts $merged $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni $clock_ports} {
    puts $merged "${indent}max_transition : $slew_limit;"
  }
}
if {[gets $hold hold_line] >= 0} {
  error "handoff_liberty.tcl: the hold model is longer than the setup model"
}
close $hold
close $setup
close $merged
if {$moved != [dict size $anchor]} {
  error "handoff_liberty.tcl: $moved clock-to-output tables moved for [dict size $anchor] measured arrivals"
}
if {$moved_through != [dict size $through]} {
  error "handoff_liberty.tcl: $moved_through combinational tables moved for [dict size $through] measured delays"
}
puts "handoff: $moved clock-to-output tables anchored at the $arcs arrival at $first_load fF"
puts "handoff: $moved_through combinational tables anchored at the late delay at $first_load fF"
file delete $view.hold $view.setup
