# ============================================================================
# clock_skew.tcl  Clock insertion of top, slices and SRAMs, read flat
# ============================================================================

proc fail {what} {
  puts "clock_skew: FAIL $what"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]
set label "$::env(FLAT_MODE)/$::env(FLAT_CORNER)"

# Each slice and SRAM is held to the top's registers as sign-off holds port
# registers to their mean arrival on ASAP7: 5% of the period, at least 30 ps.
set clock [get_clocks clk]
set period [get_property $clock period]
set limit [expr {max(0.05 * $period, 30.0)}]

# Insertion of a clock pin: the rising edge, midway between early and late
proc insertion {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Register clock pins by level
# ============================================================================

set slice_names [lmap instance $slice_instances {get_full_name $instance}]
set groups [dict create top {}]
foreach name $slice_names {
  dict set groups $name {}
}
foreach pin [all_registers -clock_pins -clock clk] {
  set owner top
  regexp {^(u_[^/]+)/} [get_full_name $pin] -> owner
  if {$owner ni $slice_names} {
    set owner top
  }
  set time [insertion $pin]
  if {![string is double -strict $time]} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  dict lappend groups $owner $time
}

set everything {}
dict for {group times} $groups {
  if {![llength $times]} {
    fail "clk reaches no register of $group"
  }
  lappend everything {*}$times
  puts [format "clock_skew %s %s registers: %d, insertion %.1f to %.1f ps, mean %.1f ps" \
          $label $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
set top_mean [mean [dict get $groups top]]
puts [format "clock_skew %s all registers: skew %.1f ps" $label \
        [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]

# ============================================================================
# Slices and SRAMs against the top's registers
# ============================================================================

set misses {}
foreach name $slice_names {
  set offset [expr {[mean [dict get $groups $name]] - $top_mean}]
  puts [format "clock_skew %s %s registers against top: %+.1f ps (limit %.1f)" $label $name $offset $limit]
  if {abs($offset) > $limit} {
    lappend misses [format "%s %+.1f ps" $name $offset]
  }
}

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 16} {
  fail "[llength $srams] SRAMs in the flat netlist, 16 expected"
}
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/clk]
  set offset [expr {[insertion $pin] - $top_mean}]
  puts [format "clock_skew %s %s against top: %+.1f ps (limit %.1f)" $label [get_full_name $pin] $offset $limit]
  if {abs($offset) > $limit} {
    lappend misses [format "%s %+.1f ps" [get_full_name $pin] $offset]
  }
}

if {[llength $misses]} {
  fail "$label [llength $misses] off the top's mean: [join [lrange $misses 0 3] {, }]"
}
puts "clock_skew: PASS"
