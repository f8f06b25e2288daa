# ============================================================================
# pins.tcl  Top pins: pixels west, compressed data east, control north
# ============================================================================

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend bits [list [expr {[info exists bit] ? $bit : 0}] $name]
        unset -nocomplain bit
      }
    }
    if {![llength $bits]} {
      error "pins.tcl: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Spread pins evenly on the tracks of one edge, between 5 um corner margins
proc spread {names side layer offset pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$side in {north south}}]
  set length [expr {($vertical ? [$die xMax] : [$die yMax]) / double($dbu)}]
  set first [expr {int(ceil((5.0 - $offset) / $pitch))}]
  set last [expr {int(floor(($length - 5.0 - $offset) / $pitch))}]
  set step [expr {double($last - $first) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set along [expr {$offset + ($first + int(round($index * $step))) * $pitch}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    set size [expr {$vertical ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Pixels enter west, beside the distributor
spread [ports_of {pix_data* pix_valid pix_last pix_ready}] west M4 0.012 0.048

# Compressed data leaves east, beside the merger
spread [ports_of {cmp_data* cmp_valid cmp_last cmp_ready}] east M4 0.012 0.048

# Scan ports of the chains through one column of slices (chains 32c to
# 32c + 31 run through slices 2c and 2c + 1)
proc column_scan_ports {column} {
  set names {}
  foreach direction {scan_in scan_out} {
    for {set chain [expr {32 * $column}]} {$chain < 32 * $column + 32} {incr chain} {
      lappend names "$direction\[$chain\]"
    }
  }
  return $names
}

# Registers, TAP, clocks, resets and test along the north strip, the scan
# ports of each column of slices above that column and the rest between
set north [concat [column_scan_ports 0] [column_scan_ports 1] \
                  [ports_of {axi_aw* axi_w* axi_b* axi_ar* axi_r* aclk aresetn
                             rst_n tck trst_n tap_* test_mode scan_en}] \
                  [column_scan_ports 2] [column_scan_ports 3]]
set block [ord::get_db_block]
set placed_count [expr {[llength [ports_of {pix_* cmp_*}]] + [llength $north] + 1}]
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$placed_count != $signal_count} {
  error "pins.tcl: $placed_count pins placed, $signal_count signal ports"
}
spread $north north M5 0.012 0.048

# Clock entry
# clk enters straight above the vertical channel between the second and
# third columns of slices (macros.tcl), where its trunk runs down to the
# centre of the channel. It takes the free track nearest that line.
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {[[[ord::get_db] findMaster rfc_slice] getWidth] / double($dbu)}]
set clock_x [expr {185 * 0.054 + 2 * $slice_width + 1.5 * 222 * 0.054}]
set taken {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set track [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
for {set step 0} {$step < 40} {incr step} {
  set candidate [expr {$track + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * 0.048}]
  set clear 1
  foreach x $taken {
    if {abs($x - $candidate) < 0.3} {
      set clear 0
      break
    }
  }
  if {$clear} break
}
if {!$clear} {
  error "pins.tcl: no free track for clk near $clock_x um"
}
place_pin -pin_name clk -layer M5 -location [list $candidate [expr {[[$block getDieArea] yMax] / double($dbu)}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

