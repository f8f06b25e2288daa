# ============================================================================
# flat_timing.tcl  Setup and hold of top and slices read flat
# ============================================================================

proc fail {what} {
  puts "flat_timing: FAIL $what"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]
set label "$::env(FLAT_MODE)/$::env(FLAT_CORNER)"

# ============================================================================
# Parasitics cover every loaded net
# ============================================================================

# The annotation report also lists drivers that load nothing (unused
# outputs and ports), which have no parasitics to carry.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]} {
  fail "report_parasitic_annotation not understood: [lindex $annotation 0]"
}
set unannotated {}
set unloaded 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found (\d+) partially} $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                           [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} [join $annotation "\n"] -> partial]} {
  fail "report_parasitic_annotation gives no count of partial drivers"
}
puts "flat_timing $label parasitics: [llength $unannotated] loaded drivers unannotated, $partial partially, $unloaded that load nothing"

# ============================================================================
# Setup and hold over every path group
# ============================================================================

# OpenSTA frees the paths of one search at the next (find_timing_paths or
# report_checks), and reading a freed path crashes it. Every figure of the
# worst path is therefore read before any other search.
set misses {}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path is timed"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint [get_full_name [get_property $worst endpoint]]
  unset paths worst

  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]

  # The worst paths of the check, for the run records
  sta::redirect_file_begin [file join $::env(FLAT_WORK) $check.rpt]
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout}
  sta::redirect_file_end

  puts [format "flat_timing %s %s: worst slack %.1f ps, total %.1f ps, %d endpoints failing, %s to %s" \
          $label $check $slack $total $failing $startpoint $endpoint]
  if {$slack < 0} {
    lappend misses [format "%s %.1f ps" $check $slack]
  }
}

if {[llength $unannotated] || $partial} {
  lappend misses "[expr {[llength $unannotated] + $partial}] drivers without parasitics, [lrange $unannotated 0 2]"
}
if {[llength $misses]} {
  fail "$label [join $misses {, }]"
}
puts "flat_timing: PASS"
