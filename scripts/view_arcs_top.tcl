# ============================================================================
# view_arcs_top.tcl  The top's timing view against the routed top
# ============================================================================

# The SoC reads the top through its timing view of the corner. Its arcs are
# held here against the top's final netlist and sign-off parasitics of that
# corner, with the slices read through their own views, timed at the
# conditions the view stands for: no driving cell and no derates, each
# output at the view's smallest load, and the view's input edge. A sharp
# edge gives the hold constraints (VIEW_EDGE hold), and the edge that the
# view sets as each data input's max_transition gives the setup ones
# (VIEW_EDGE setup).
#
# The hold session checks every clock-to-output arc: the late arrival in the
# slow and typical views, the early one in the fast view (VIEW_ARCS), each
# from its own clock and launching edge. Each session checks its input
# constraints by clock and capturing edge, computed as the timer's own path
# ends give them: data delay from the pin, capture clock latency and the
# register's check. The setup session checks every combinational arc from
# an input to an output, which the view takes from its setup session, at
# the view's input edge: the late delay in every view, since the top's
# constraints time no hold from the only such input (aresetn). A view arc
# more than VIEW_TOLERANCE ps off, a view arc that the top lacks and a top
# arc that the view lacks all fail. The clock tree path arcs (the clocks'
# insertion) are not compared here; an arc of any other type fails as
# unread.

proc fail {what} {
  puts "view_arcs: FAIL $what"
  exit 1
}

foreach name {VIEW_CORNER VIEW_EDGE VIEW_ARCS VIEW_LIB VIEW_LIBS VIEW_SDC VIEW_NETLIST VIEW_SPEF VIEW_WORK VIEW_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEW_LIBS) $::env(VIEW_LIB) $::env(VIEW_SDC) $::env(VIEW_NETLIST) $::env(VIEW_SPEF)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
set corner $::env(VIEW_CORNER)
set edge $::env(VIEW_EDGE)
set tolerance $::env(VIEW_TOLERANCE)
set arcs $::env(VIEW_ARCS)
if {$arcs ni {late early}} {
  fail "VIEW_ARCS is late or early, not $arcs"
}
if {$edge ni {hold setup}} {
  fail "VIEW_EDGE is hold or setup, not $edge"
}
set label "manacor_rfc $corner $edge"

# ============================================================================
# The view
# ============================================================================

# Outputs: {pin clock type} {cell_rise value cell_fall value}, at the
# smallest load. Inputs: {pin clock type} {rise_constraint value
# fall_constraint value}, and each data input's max_transition.
set channel [open $::env(VIEW_LIB)]
set lines [split [read $channel] \n]
close $channel
set outputs {}
set inputs {}
set combinational {}
set limits {}
set load ""
set pin ""
set type ""
set related ""
set table ""
set index ""
foreach line $lines {
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*max_transition : ([\d.]+);} $line -> limit] && $pin ne ""} {
    dict set limits $pin $limit
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set related ""
  }
  if {[regexp {timing_type : (\w+);} $line -> type] &&
      ![regexp {^(rising_edge|falling_edge|(setup|hold)_(rising|falling)|combinational|(max|min)_clock_tree_path)$} $type]} {
    fail "$label: $pin has a $type arc, which this check does not read"
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
    set index ""
  }
  regexp {^\s*index_1\("([^,"]+)} $line -> index
  if {![regexp {^\s*values\("([^,"]+)} $line -> value]} {
    continue
  }
  if {$type in {rising_edge falling_edge combinational} && $table in {cell_rise cell_fall}} {
    if {$load eq ""} {
      set load $index
    } elseif {$index != $load} {
      fail "$label: $pin $table from $related starts at $index fF, not at $load"
    }
    if {$type eq "combinational"} {
      dict set combinational [list $pin $related] $table $value
    } else {
      dict set outputs [list $pin $related $type] $table $value
    }
  } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type -> check] && $table in {rise_constraint fall_constraint}} {
    if {$check eq $edge} {
      dict set inputs [list $pin $related $type] $table $value
    }
  }
}
if {[dict size $outputs] == 0 || [dict size $inputs] == 0} {
  fail "$label: no clock-to-output arc or no $edge constraint found in $::env(VIEW_LIB)"
}
puts "view_arcs $label: [dict size $outputs] clock-to-output arcs, [dict size $combinational] combinational arcs and [dict size $inputs] $edge arcs in the view, smallest load $load fF"

# ============================================================================
# The top at the view's conditions
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design manacor_rfc

# The SDC's driving cells give way to the view's input edge, its derates and
# input budgets are dropped, and each output carries the view's smallest
# load. The input delays of the check are set below, clock by clock.
set slew 0
proc ::view_edges {args} {
  set_input_transition 0 [all_inputs]
  if {$::edge eq "setup"} {
    set data_inputs [get_ports [all_inputs -no_clocks]]
    foreach port $data_inputs {
      set name [get_full_name $port]
      if {![dict exists $::limits $name]} {
        fail "$::label: input $name has no max_transition in the view"
      }
      set limit [dict get $::limits $name]
      if {$::slew != 0 && $limit != $::slew} {
        fail "$::label: input $name has max_transition $limit, others $::slew"
      }
      set ::slew $limit
    }
    set_input_transition $::slew $data_inputs
  }
}
proc ::view_loads {args} {
  ::view_set_load $::load [all_outputs]
}
rename ::set_driving_cell ::view_set_driving_cell
rename ::set_timing_derate ::view_set_timing_derate
rename ::set_load ::view_set_load
rename ::set_input_delay ::view_set_input_delay
rename ::view_edges ::set_driving_cell
rename ::view_loads ::set_load
proc ::set_timing_derate {args} {}
proc ::set_input_delay {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
foreach command {set_driving_cell set_timing_derate set_load set_input_delay} {
  rename ::$command {}
  rename ::view_$command ::$command
}
set_propagated_clock [all_clocks]
puts "view_arcs $label: data inputs at a $slew ps edge, outputs at $load fF"

# Sign-off writes the SPEF with the divider |, which this network finds
# only through /
set spef [file join $::env(VIEW_WORK) manacor_rfc_$corner.spef]
exec sed {1,40s/^\*DIVIDER .*/*DIVIDER \//} $::env(VIEW_SPEF) > $spef
read_spef $spef
file delete $spef

# A path's delay from its first point to its end, in ps
proc data_delay {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Worst signed offset, its arc, and the misses
set worst 0.0
set worst_arc ""
set misses {}
proc compare {arc view own} {
  set off [expr {$view - $own}]
  if {abs($off) > abs($::worst)} {
    set ::worst $off
    set ::worst_arc $arc
  }
  if {abs($off) > $::tolerance} {
    lappend ::misses [format "%s: view %.1f ps, top %.1f ps" $arc $view $own]
  }
}

# ============================================================================
# Clock-to-output arcs (hold session)
# ============================================================================

# The arrival of each output edge by launching clock and edge, in ps
# after that edge: late or early, and the other side for the record
if {$edge eq "hold"} {
  foreach side {max min} {
    sta::worst_slack_cmd $side
  }
  set arrivals {}
  foreach port [get_ports [all_outputs]] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] -> clock mark]} {
            continue
          }
          set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
          set time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          set arrival [sta::time_sta_ui [expr {[$path arrival] - $time}]]
          set key [list $name $clock $type cell_$transition $side]
          if {![dict exists $arrivals $key] || ($side eq "max" ? $arrival > [dict get $arrivals $key] : $arrival < [dict get $arrivals $key])} {
            dict set arrivals $key $arrival
          }
        }
        $paths finish
      }
    }
  }

  set own_side [expr {$arcs eq "late" ? "max" : "min"}]
  set other_side [expr {$arcs eq "late" ? "min" : "max"}]
  set worst_other 0.0
  set worst_other_arc ""
  dict for {key value} $arrivals {
    lassign $key name clock type table side
    if {$side ne $own_side} {
      continue
    }
    if {![dict exists $outputs [list $name $clock $type] $table]} {
      lappend misses "$name $table from $clock ($type): the top has the arc, the view does not"
    }
  }
  dict for {arc tables} $outputs {
    lassign $arc name clock type
    foreach table {cell_rise cell_fall} {
      if {![dict exists $tables $table]} {
        lappend misses "$name $table from $clock ($type): no table in the view"
        continue
      }
      if {![dict exists $arrivals [list $name $clock $type $table $own_side]]} {
        lappend misses "$name $table from $clock ($type): the view has the arc, the top does not"
        continue
      }
      set view [dict get $tables $table]
      compare "$name $table from $clock" $view [dict get $arrivals [list $name $clock $type $table $own_side]]
      set gap [expr {abs($view - [dict get $arrivals [list $name $clock $type $table $other_side]])}]
      if {$gap > $worst_other} {
        set worst_other $gap
        set worst_other_arc "$name $table from $clock"
      }
    }
  }
  puts [format "view_arcs %s: outputs, view minus %s arrival at most %+.1f ps (%s)" $label $arcs $worst $worst_arc]
  puts [format "view_arcs %s: outputs, the other arrival up to %.1f ps from the arc (%s)" $label $worst_other $worst_other_arc]
  set output_worst $worst
  set worst 0.0
  set worst_arc ""
}

# ============================================================================
# Input constraints
# ============================================================================

# write_timing_model's margin of a path end: setup is the data delay less
# the capture clock latency plus the check, hold the capture clock latency
# less the data delay plus the check, the worst over every endpoint. Each
# clock launches every data input in turn, and only ends that it captures
# count, so that the exceptions between clocks stay out as they do in the
# view. The ports' output budgets stay, and ends at ports are skipped,
# whether an output delay or a max-delay bound ends them; the input and
# output of each are kept for the combinational arcs.
set side [expr {$edge eq "setup" ? "max" : "min"}]
set data_inputs [get_ports [all_inputs -no_clocks]]
set constraints {}
set port_paths {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 4]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        if {[[$end pin] is_top_level_port]} {
          dict set port_paths [list [get_full_name [$end pin]] $name] 1
          continue
        }
        if {[$end is_output_delay] || [get_name [$end target_clk]] ne $clock_name} {
          continue
        }
        set data [data_delay $end]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        set type ${edge}_[expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list $name $clock_name $type ${transition}_constraint]
        if {![dict exists $constraints $key] || $margin > [dict get $constraints $key]} {
          dict set constraints $key $margin
        }
      }
    }
  }
}

dict for {key margin} $constraints {
  lassign $key name clock type table
  if {![dict exists $inputs [list $name $clock $type] $table]} {
    lappend misses [format "%s %s %s to %s: the top has %.1f ps, the view no arc" $name $type $table $clock $margin]
  }
}
dict for {arc tables} $inputs {
  lassign $arc name clock type
  dict for {table view} $tables {
    if {![dict exists $constraints [list $name $clock $type $table]]} {
      lappend misses "$name $type $table to $clock: the view has the arc, the top does not"
      continue
    }
    compare "$name $type $table to $clock" $view [dict get $constraints [list $name $clock $type $table]]
  }
}
puts [format "view_arcs %s: inputs, view minus top %s constraint at most %+.1f ps (%s)" $label $edge $worst $worst_arc]

# ============================================================================
# Combinational arcs (setup session)
# ============================================================================

# The late delay from the input to the output by output edge, at the
# view's input edge and smallest load, as the timer gives it with the input
# at 0
if {$edge eq "setup"} {
  set worst 0.0
  set worst_arc ""
  dict for {arc tables} $combinational {
    if {![dict exists $port_paths $arc]} {
      lappend misses "[lindex $arc 0] from [lindex $arc 1]: the view has the combinational arc, the top does not"
    }
  }
  dict for {arc found} $port_paths {
    lassign $arc name input
    if {![dict exists $combinational $arc]} {
      lappend misses "$name from $input: the top has a path from the input to the output, the view no combinational arc"
      continue
    }
    foreach table {cell_rise cell_fall} {
      if {![dict exists $combinational $arc $table]} {
        lappend misses "$name $table from $input: no table in the view"
        continue
      }
      set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set delays {}
      foreach end [find_timing_paths -from [get_ports $input] -${transition}_to [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 4 -unique_paths_to_endpoint] {
        lappend delays [data_delay $end]
      }
      if {[llength $delays] == 0} {
        lappend misses "$name $table from $input: the view has the arc, the top no path for that edge"
        continue
      }
      set own [tcl::mathfunc::max {*}$delays]
      compare "$name $table from $input" [dict get $combinational $arc $table] $own
    }
  }
  puts [format "view_arcs %s: combinational arcs, view minus top late delay at most %+.1f ps (%s)" $label $worst $worst_arc]
}

if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "view_arcs $label: $miss"
  }
  fail "$label: [llength $misses] arcs off the top by more than $tolerance ps or missing"
}
puts "view_arcs: PASS"
