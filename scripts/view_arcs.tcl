# ============================================================================
# view_arcs.tcl  The slice's timing view against the slice itself
# ============================================================================

# The top reads each slice through its timing view of the corner. Each
# clock-to-output arc of the view is held here against the slice's own
# final netlist and sign-off parasitics of that corner, timed at the
# conditions the view stands for: no driving cell, no derates but the
# SRAMs' (which the view keeps), a sharp clock edge, and the view's
# smallest load at each output.
#
# The view has one arc per output edge. The slow and typical views carry
# the late arrival, for setup at the top, and the fast view the early one,
# for hold at the top (VIEW_ARCS). A view that reads later than the slice
# hides hold misses at the top (the view written after the SDC's derates had
# been used read up to 36 ps late at SS and 15 ps at FF); one that reads
# earlier makes setup there optimistic (write_timing_model leaves out the
# wire to the pin: 7 ps at SS on out_avail). Either way by more than
# VIEW_TOLERANCE ps fails. How far the other side's arrival lies from the
# arc is printed: at the top, that much of the other check on paths from
# slice outputs rests on flat timing.

proc fail {what} {
  puts "view_arcs: FAIL $what"
  exit 1
}

foreach name {VIEW_CORNER VIEW_ARCS VIEW_LIB VIEW_LIBS VIEW_SDC VIEW_NETLIST VIEW_SPEF VIEW_WORK VIEW_TOLERANCE} {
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
set tolerance $::env(VIEW_TOLERANCE)
set arcs $::env(VIEW_ARCS)
if {$arcs ni {late early}} {
  fail "VIEW_ARCS is late or early, not $arcs"
}

# ============================================================================
# The view's arcs at its smallest load
# ============================================================================

set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel
set view {}
set load ""
foreach {match pin body} [regexp -all -inline {pin\("([^"]+?)"\) \{\s*direction : output;(.*?)\n    \}} $text] {
  if {![regexp {related_pin : "clk";\s*timing_type : rising_edge;} $body]} {
    fail "output $pin has no rising_edge arc from clk in the view"
  }
  foreach table {cell_rise cell_fall} {
    set pattern [string map [list TABLE $table] {TABLE\(\w+\) \{\s*index_1\("([^,"]+)[^)]*\);\s*values\("([^,"]+)}]
    if {![regexp $pattern $body -> index value]} {
      fail "output $pin: no $table table understood"
    }
    if {$load eq ""} {
      set load $index
    } elseif {$index != $load} {
      fail "output $pin: $table starts at $index, not at $load"
    }
    dict set view $pin $table $value
  }
}
if {[dict size $view] == 0} {
  fail "no output found in $::env(VIEW_LIB)"
}
puts "view_arcs $corner: [dict size $view] outputs in the view, smallest load $load fF"

# ============================================================================
# The slice at the view's conditions
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design rfc_slice

set ::env(SIGNOFF_MODE) func
set ::env(RFC_VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_load $load [all_outputs]

# Sign-off writes the SPEF with the divider |, which this network finds
# only through /
set spef [file join $::env(VIEW_WORK) rfc_slice_$corner.spef]
exec sed {1,40s/^\*DIVIDER .*/*DIVIDER \//} $::env(VIEW_SPEF) > $spef
read_spef $spef
file delete $spef

# ============================================================================
# Arc against arrival, output by output
# ============================================================================

# The arrival of an edge at a port, in ps; "" where no path reaches it
proc arrival {port edge side} {
  set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  return [expr {[get_property [lindex $points end] arrival]}]
}

set worst 0.0
set worst_pin ""
set worst_other 0.0
set worst_other_pin ""
set misses {}
dict for {pin tables} $view {
  foreach {table edge} {cell_rise rise cell_fall fall} {
    set late [arrival $pin $edge max]
    set early [arrival $pin $edge min]
    if {$late eq "" || $early eq ""} {
      fail "no path from clk reaches $pin ($edge)"
    }
    if {$arcs eq "late"} {
      set own $late
      set other $early
    } else {
      set own $early
      set other $late
    }
    set arc [dict get $tables $table]
    set off [expr {$arc - $own}]
    set gap [expr {abs($arc - $other)}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin "$pin $edge"
    }
    if {$gap > $worst_other} {
      set worst_other $gap
      set worst_other_pin "$pin $edge"
    }
    if {abs($off) > $tolerance} {
      lappend misses [format "%s %s: view %.1f ps, %s arrival %.1f ps" $pin $edge $arc $arcs $own]
    }
  }
}

set other_side [expr {$arcs eq "late" ? "early" : "late"}]
set other_check [expr {$arcs eq "late" ? "hold" : "setup"}]
puts [format "view_arcs %s: view minus %s arrival at most %+.1f ps (%s)" $corner $arcs $worst $worst_pin]
puts [format "view_arcs %s: %s arrival up to %.1f ps from the arc (%s): %s at the top on slice outputs rests on flat timing by that much" \
        $corner $other_side $worst_other $worst_other_pin $other_check]
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "view_arcs $corner: $miss"
  }
  fail "$corner: [llength $misses] arcs off the slice's $arcs arrival by more than $tolerance ps"
}
puts "view_arcs: PASS"
