# ============================================================================
# pins.tcl  Slice pins on the north edge, in data-flow order
# ============================================================================

# West to east: the beat bus next to the row buffer, the code words, then
# configuration, status, memory test and scan towards the survivor memory.
# clk enters at the middle of the edge, so that the tree starts central.
set block [ord::get_db_block]
set order {in_data in_valid in_last in_credit
           out_req out_data out_valid out_last out_avail
           rst_n cfg_cand_enable stat_idle
           bist_mode bist_valid bist_write bist_addr bist_data bist_clear bist_fail
           test_mode scan_en scan_in scan_out}

set names {}
foreach group $order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${group}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port of group $group"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
}
set names [linsert $names [expr {[llength $names] / 2}] clk]

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$signal_count != [llength $names]} {
  error "pins.tcl: [llength $names] pins ordered, $signal_count signal ports"
}

# Pins on M5 tracks, spread evenly between corner margins of 3 um
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set track_offset 0.012
set track_pitch 0.048
set first_track [expr {int(ceil((3.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_width - 3.0 - $track_offset) / $track_pitch))}]
set step [expr {double($last_track - $first_track) / ([llength $names] - 1)}]

set index 0
foreach name $names {
  set track [expr {$first_track + int(round($index * $step))}]
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
