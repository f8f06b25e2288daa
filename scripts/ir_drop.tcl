# ============================================================================
# ir_drop.tcl  Static drop at 1.25 times the worse workload
# ============================================================================

# Run once for the slice, then for the top, which adds the slice's drop to
# its own. Sign-off analyses each level alone at the functional workload;
# this adds the BIST workload, the factor and the sum of the levels.
proc fail {what} {
  puts "ir_drop: FAIL $what"
  exit 1
}

foreach name {IR_LEVEL IR_ODB IR_SPEF IR_LIBS IR_POWER IR_SDC IR_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(IR_LEVEL)
if {$level eq "rfc_slice"} {
  file delete [file join $::env(IR_WORK) rfc_slice.ir]
}
foreach path [concat $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_LIBS) $::env(IR_POWER) $::env(IR_SDC)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}

set scale        1.25
set limit_pct    3.0
set sram_watts   {fakeram_256x64 2.5e-3 fakeram7_256x32 1.5e-3}

# Typical corner, as in sign-off's power and drop analysis
set supply_volts 0.70

# ============================================================================
# Design and parasitics at the typical corner
# ============================================================================

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(IR_ODB) holds [$block getName], not $level"
}

# A flat layout's SPEF names its own divider, since its names hold slashes
set header [open $::env(IR_SPEF)]
set divider /
while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $header
sta::set_path_divider $divider
read_spef $::env(IR_SPEF)
sta::set_path_divider /

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# ============================================================================
# Supply sources
# ============================================================================

# The slice is fed over its M6 pins. The top is fed at its bumps, whose
# points on the M9 straps sign-off's configuration lists: each pin of a
# supply net becomes a plain strap, and a square of the strap's width at
# each point becomes the pin.
if {$level eq "manacor_rfc"} {
  foreach name {IR_SOURCES IR_LAYER_RC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "$name does not name a readable file"
    }
  }
  source $::env(IR_LAYER_RC)

  set sources {VDD {} VSS {}}
  set net_name {}
  set stream [open $::env(IR_SOURCES)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net_name]} continue
    if {[regexp {^\s*\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\],?\s*$} $line -> layer x y] && [dict exists $sources $net_name]} {
      dict lappend sources $net_name [list $layer $x $y]
    } elseif {[regexp {^\s*\[} $line] && $net_name ne ""} {
      fail "source line not understood: $line"
    }
    if {[regexp {^\s*\]} $line]} {
      set net_name {}
    }
  }
  close $stream

  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  dict for {net_name points} $sources {
    if {![llength $points]} {
      fail "$::env(IR_SOURCES) lists no source of $net_name"
    }
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend straps $box
        }
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach point $points {
      lassign $point layer x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set under {}
      foreach box $straps {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under eq ""} {
        fail "source $point lies on no $layer strap of $net_name"
      }
      set half [expr {min([$under getDX], [$under getDY]) / 2}]
      set x0 [expr {max($x - $half, [$under xMin])}]
      set y0 [expr {max($y - $half, [$under yMin])}]
      odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 [expr {min($x0 + 2 * $half, [$under xMax])}] [expr {min($y0 + 2 * $half, [$under yMax])}]
    }
    $pin setPlacementStatus FIRM
    puts "ir_drop $level sources $net_name: [llength $points] points on the straps under the bumps"
  }
}

# ============================================================================
# Workloads
# ============================================================================

# Functional: each instance's power from sign-off's run of the bench's
# workload on the final netlist
set stream [open $::env(IR_POWER)]
if {[gets $stream line] < 0 || [split $line \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
  fail "$::env(IR_POWER) does not begin with the instance table's header"
}
set func_watts [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "line not understood in $::env(IR_POWER): $line"
  }
  dict set func_watts [lindex $fields 0] [lindex $fields 5]
}
close $stream

# The slice's power at the top comes from its own level's run of this script
if {$level eq "manacor_rfc"} {
  set slice_file [file join $::env(IR_WORK) rfc_slice.ir]
  if {![file readable $slice_file]} {
    fail "$slice_file is missing: run the slice first"
  }
  source $slice_file
}

# BIST: March C- runs on every SRAM at once while the datapath is drained
# and idle. The registers of the BIST controls and collars (slice) or of
# the sequencer (top), and the SRAMs' read data, switch half the cycles.
# Every other register and input holds, and the timer carries the activity
# through the logic. Clocks run at their full rate into every register,
# gated branches too, which bounds the clock power.
set ::env(SIGNOFF_MODE) bist
read_sdc $::env(IR_SDC)
set bist_patterns [expr {$level eq "rfc_slice" ? {*bist* *collar*} : {*bist*}}]
set switching {}
set holding {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set bist 0
  foreach pattern $bist_patterns {
    if {[string match $pattern $name]} {
      set bist 1
    }
  }
  if {$bist} {
    lappend switching $register
  } else {
    lappend holding $register
  }
}
if {![llength $switching]} {
  fail "no register matches {$bist_patterns}"
}
lappend switching {*}[get_cells -filter "ref_name =~ fakeram*" *]
set clock [get_clocks clk]
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -pins [get_pins -of_objects $holding -filter "direction == output"] -activity 0.0 -duty 0.5
set_power_activity -pins [get_pins -of_objects $switching -filter "direction == output"] -activity 0.5 -duty 0.5 -clock $clock
if {$level eq "rfc_slice"} {
  set_power_activity -input_ports [get_ports -filter "direction == input" bist_*] -activity 0.5 -duty 0.5 -clock $clock
}
puts "ir_drop $level bist activity: [llength $switching] registers and SRAMs switching, [llength $holding] holding"
set bist_watts [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    dict set bist_watts [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
}

# ============================================================================
# Drop of each workload and supply
# ============================================================================

proc load_watts {workload inst} {
  global func_watts bist_watts sram_watts slice_results
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_watts $master]} {
    return [dict get $sram_watts $master]
  }
  if {$master eq "rfc_slice"} {
    return [dict get $slice_results $workload watts]
  }
  if {$workload eq "func"} {
    if {[dict exists $func_watts $name]} {
      return [dict get $func_watts $name]
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        fail "$::env(IR_POWER) gives no power for $name"
      }
    }
    return 0.0
  }
  if {[dict exists $bist_watts $name]} {
    return [dict get $bist_watts $name]
  }
  return 0.0
}

set results [dict create]
set misses {}
foreach workload {func bist} {
  set total 0.0
  foreach inst [$block getInsts] {
    set watts [load_watts $workload $inst]
    set total [expr {$total + $watts}]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $watts}]
  }
  dict set results $workload watts $total
  foreach net_name {VDD VSS} {
    set voltages [file join $::env(IR_WORK) $level.$workload.$net_name.csv]
    file delete $voltages
    sta::redirect_string_begin
    set error [catch {analyze_power_grid -net $net_name -voltage_file $voltages} message]
    sta::redirect_string_end
    if {$error || ![file readable $voltages]} {
      fail "analyze_power_grid on $net_name: [expr {$error ? $message : {no voltage file}}]"
    }

    # Worst drop at a cell's or macro's supply pin
    set stream [open $voltages]
    gets $stream line
    set volts -1.0
    set at {}
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
        fail "line not understood in $voltages: $line"
      }
      set drop [expr {abs($voltage - ($net_name eq "VDD" ? $supply_volts : 0.0))}]
      if {$drop > $volts} {
        set volts $drop
        set at [lindex $fields 0]
      }
    }
    close $stream
    if {$volts < 0} {
      fail "$voltages holds no voltage"
    }
    dict set results $workload $net_name $volts
    set share [expr {100.0 * $volts / $supply_volts}]
    puts [format "ir_drop %s %s %s: %.2f mW at 1x, drop %.2f mV (%.2f%%) at %.2fx, worst at %s" \
            $level $workload $net_name [expr {1e3 * $total}] [expr {1e3 * $volts}] $share $scale $at]

    # The levels' drops add, the top's worst taken with the slice's worst
    if {$level eq "manacor_rfc"} {
      set slice_volts [dict get $slice_results $workload $net_name]
      set sum [expr {100.0 * ($volts + $slice_volts) / $supply_volts}]
      puts [format "ir_drop %s %s: top %.2f mV + slice %.2f mV = %.2f%% (limit %.1f%%)" \
              $workload $net_name [expr {1e3 * $volts}] [expr {1e3 * $slice_volts}] $sum $limit_pct]
      set share $sum
    }
    if {$share > $limit_pct} {
      lappend misses [format "%s %s %.2f%%" $workload $net_name $share]
    }
  }
}

set worse [expr {[dict get $results func watts] >= [dict get $results bist watts] ? "func" : "bist"}]
puts "ir_drop $level worse workload: $worse"
if {$level eq "rfc_slice"} {
  set stream [open [file join $::env(IR_WORK) rfc_slice.ir] w]
  puts $stream "set slice_results {$results}"
  close $stream
}

if {[llength $misses]} {
  fail "$level [join $misses {, }] over $limit_pct%"
}
puts "ir_drop: PASS"
