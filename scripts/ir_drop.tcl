# ============================================================================
# ir_drop.tcl  Static drop at 1.25 times the worse workload
# ============================================================================

# Each level runs in two sessions, the slice before the top. IR_STEP=power
# finds each instance's power in the BIST workload with the timer.
# IR_STEP=drop solves both rails in both workloads without any Liberty
# loaded, because with Liberty the solver also counts the timer's own power
# of each cell, whatever power is set on the instance.
proc fail {what} {
  puts "ir_drop: FAIL $what"
  exit 1
}

foreach name {IR_STEP IR_LEVEL IR_ODB IR_MACROS IR_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set step  $::env(IR_STEP)
set level $::env(IR_LEVEL)
if {$step ni {power drop}} {
  fail "IR_STEP is $step, not power or drop"
}
if {$level ni {rfc_slice manacor_rfc}} {
  fail "IR_LEVEL is $level, not rfc_slice or manacor_rfc"
}
set slice_file [file join $::env(IR_WORK) rfc_slice.ir]
set bist_table [file join $::env(IR_WORK) $level.bist.tsv]
if {$step eq "power"} {
  file delete $bist_table
  if {$level eq "rfc_slice"} {
    file delete $slice_file
  }
}

set scale        1.25
set limit_pct    3.0
# The check holds the sum of the levels at 1.25 times the worse workload,
# with the SRAM power read as the specification states it, to a tenth below
# the limit; under the stricter reading below, to below the limit itself.
set margin_pct   2.70
set supply_volts 0.70
set table_header {instance cell internal_w switching_w leakage_w total_w}

# SRAM access power for IR, the specification's figure, added to each
# SRAM's Liberty power in both workloads, as sign-off adds it in the
# functional one
if {![file readable $::env(IR_MACROS)]} {
  fail "$::env(IR_MACROS) cannot be read"
}
set macro_watts [dict create]
set stream [open $::env(IR_MACROS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([\d.]+)\s*$} $line -> master milliwatts]} {
    dict set macro_watts $master [expr {1e-3 * $milliwatts}]
  }
}
close $stream
foreach master {fakeram_256x64 fakeram7_256x32} {
  if {![dict exists $macro_watts $master]} {
    fail "$::env(IR_MACROS) gives no macro_mw.$master"
  }
}

# Stricter reading (workload bist_access): the SRAM power for IR taken as
# the functional port use, 304 of 512 cycles on the row buffer (256x64) and
# 127 writes and 126 reads on the survivor memory (256x32), as the
# specification's datapath section gives them, and raised to an access in
# every cycle, which March C- makes on all sixteen SRAMs in the BIST run.
set port_cycles [dict create fakeram_256x64 304 fakeram7_256x32 253]
set access_watts [dict create]
dict for {master watts} $macro_watts {
  if {[dict exists $port_cycles $master]} {
    dict set access_watts $master [expr {$watts * 512.0 / [dict get $port_cycles $master]}]
  }
}

proc read_table {path} {
  global table_header
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  set stream [open $path]
  if {[gets $stream line] < 0 || [split $line \t] ne $table_header} {
    fail "$path does not begin with the instance table's header"
  }
  set watts [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "line not understood in $path: $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  return $watts
}

if {$step eq "power"} {

  # ==========================================================================
  # BIST workload: design, parasitics and mode at the typical corner
  # ==========================================================================

  foreach name {IR_SPEF IR_LIBS IR_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach path [concat $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_LIBS) $::env(IR_SDC)] {
    if {![file readable $path]} {
      fail "$path cannot be read"
    }
  }
  foreach lib $::env(IR_LIBS) {
    read_liberty $lib
  }
  read_db $::env(IR_ODB)
  if {[[ord::get_db_block] getName] ne $level} {
    fail "$::env(IR_ODB) holds [[ord::get_db_block] getName], not $level"
  }

  # A flat layout's SPEF names its own divider, since its names hold slashes
  set header [open $::env(IR_SPEF)]
  set divider /
  while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $header
  sta::set_path_divider $divider
  read_spef $::env(IR_SPEF)
  sta::set_path_divider /

  set ::env(SIGNOFF_MODE) bist
  read_sdc $::env(IR_SDC)

  # ==========================================================================
  # BIST activity
  # ==========================================================================

  # March C- runs on all sixteen SRAMs at once with the datapath drained.
  # The address, data, write and compare registers of the broadcast bus and
  # the collars, and the SRAMs' read data, switch at every cycle, the most a
  # register can do. Mode and valid stay high. Every other register and input
  # holds. The clocks run at their full rate into every register, gated
  # branches too, although the gates' enables come from the idle datapath,
  # so the clock tree's power is an upper bound.
  if {$level eq "rfc_slice"} {
    set switching_names {bist_addr_q* bist_data_q* bist_write_q* *collar*expected_q* *collar*check_q*}
    set high_names      {bist_mode_q* bist_valid_q*}
  } else {
    set switching_names {u_bist_sequencer*bist_addr* u_bist_sequencer*element_q* u_bist_sequencer*op_q*
                         u_channel*bist_addr* u_channel*bist_data* u_channel*bist_write*}
    set high_names      {u_channel*bist_mode* u_channel*bist_valid* u_bist_sequencer*busy*
                         u_bist_sequencer*input_closed*}
  }

  proc matches {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  set clock [get_clocks clk]
  set_power_activity -input -activity 0.0 -duty 0.5
  set switching {}
  set high {}
  set holding {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[get_property $register is_clock_gate]} continue
    if {[matches $name $switching_names]} {
      lappend switching $register
    } elseif {[matches $name $high_names]} {
      lappend high $register
    } else {
      lappend holding $register
    }
  }
  foreach {kind cells} [list switching $switching "held high" $high] {
    if {![llength $cells]} {
      fail "$level: no $kind register matches its names"
    }
  }
  set_power_activity -pins [get_pins -of_objects $holding -filter "direction == output"] -activity 0.0 -duty 0.5
  set_power_activity -pins [get_pins -of_objects $high -filter "direction == output"] -activity 0.0 -duty 1.0
  set_power_activity -pins [get_pins -of_objects $switching -filter "direction == output"] -activity 1.0 -duty 0.5 -clock $clock

  set gates [get_cells -filter "is_clock_gate == 1" *]
  if {[llength $gates]} {
    set_power_activity -pins [get_pins -of_objects $gates -filter "direction == output"] -activity 2.0 -duty 0.5 -clock $clock
  }

  set srams [get_cells -filter "ref_name =~ fakeram*" *]
  if {$level eq "rfc_slice"} {
    if {[llength $srams] != 2} {
      fail "$level holds [llength $srams] SRAMs, not 2"
    }
    set_power_activity -pins [get_pins -of_objects $srams -filter "direction == output"] -activity 1.0 -duty 0.5 -clock $clock
    set_power_activity -input_ports [get_ports {bist_addr* bist_data bist_write}] -activity 1.0 -duty 0.5 -clock $clock
    set_power_activity -input_ports [get_ports {bist_mode bist_valid}] -activity 0.0 -duty 1.0
  }
  puts "ir_drop $level bist activity: [llength $switching] registers switching, [llength $high] held high, [llength $holding] holding, [llength $gates] clock gates open"
  report_power

  # ==========================================================================
  # BIST power of each instance
  # ==========================================================================

  set stream [open $bist_table w]
  puts $stream [join $table_header \t]
  set total 0.0
  set sram_total 0.0
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
      if {$cell ne "rfc_slice" && [llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} {
        fail "$name ($cell) drives a net but has no Liberty"
      }
      puts $stream [join [list $name $cell 0.0 0.0 0.0 0.0] \t]
      continue
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal_watts switching_watts leakage_watts watts
    if {[dict exists $macro_watts $cell]} {
      set sram_total [expr {$sram_total + $watts}]
    }
    set total [expr {$total + $watts}]
    puts $stream [join [list $name $cell $internal_watts $switching_watts $leakage_watts $watts] \t]
  }
  close $stream
  puts [format "ir_drop %s bist power: %.2f mW at 1x from Liberty, SRAMs %.2f mW of it, slices and access power not counted" \
          $level [expr {1e3 * $total}] [expr {1e3 * $sram_total}]]
  exit 0
}

# ============================================================================
# Drop: layout without Liberty
# ============================================================================

if {![info exists ::env(IR_POWER)] || $::env(IR_POWER) eq ""} {
  fail "IR_POWER is not set"
}
if {![file readable $::env(IR_ODB)]} {
  fail "$::env(IR_ODB) cannot be read"
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(IR_ODB) holds [$block getName], not $level"
}

# The kit gives no resistance above M7 and V8, and the top's database holds
# the flow's lower estimate for M8 and M9. Each layer above takes M7's or
# V8's sheet resistance, as sign-off's analysis does.
set tech [ord::get_db_tech]
foreach {layer from} {M8 M7 M9 M7 Pad M7 V9 V8} {
  set ohms [[$tech findLayer $from] getResistance]
  if {$ohms <= 0.0} {
    fail "$from has no resistance in $::env(IR_ODB)"
  }
  puts [format "ir_drop %s layer %s: %.3f ohm, was %.3f" $level $layer $ohms [[$tech findLayer $layer] getResistance]]
  [$tech findLayer $layer] setResistance $ohms
}

# Breakdown of the drop, never a verdict: IR_SCALE_LAYERS names layers
# whose resistance is multiplied by IR_SCALE_FACTOR, so that the drop
# solved again shows the share of those layers.
set scaled {}
if {[info exists ::env(IR_SCALE_LAYERS)] && $::env(IR_SCALE_LAYERS) ne ""} {
  set factor $::env(IR_SCALE_FACTOR)
  if {![string is double -strict $factor] || $factor < 0.0} {
    fail "IR_SCALE_FACTOR is '$factor', not a factor"
  }
  foreach name $::env(IR_SCALE_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getResistance] <= 0.0} {
      fail "layer $name is missing or has no resistance"
    }
    $layer setResistance [expr {$factor * [$layer getResistance]}]
    puts [format "ir_drop %s layer %s scaled by %g: %.4f ohm" $level $name $factor [$layer getResistance]]
    lappend scaled $name
  }
}
set workloads {func bist bist_access}
if {[info exists ::env(IR_WORKLOADS)] && $::env(IR_WORKLOADS) ne ""} {
  set workloads $::env(IR_WORKLOADS)
}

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
  if {![info exists ::env(IR_SOURCES)] || ![file readable $::env(IR_SOURCES)]} {
    fail "IR_SOURCES does not name a readable file"
  }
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
# Power of each workload
# ============================================================================

# Functional: sign-off's run of the bench's workload on the final netlist.
# BIST: the table of the power step. Each SRAM gets its access power.
# BIST access: the BIST table, each SRAM with the stricter reading's power.
set workload_watts [dict create func [read_table $::env(IR_POWER)] bist [read_table $bist_table]]
dict set workload_watts bist_access [dict get $workload_watts bist]

# Each slice at the top counts with the power of its own level's run
if {$level eq "manacor_rfc"} {
  if {![file readable $slice_file]} {
    fail "$slice_file is missing: run the slice first"
  }
  source $slice_file
}

proc load_watts {workload inst} {
  global workload_watts macro_watts access_watts slice_results
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "rfc_slice"} {
    return [dict get $slice_results $workload watts]
  }
  set table [dict get $workload_watts $workload]
  if {![dict exists $table $name]} {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        fail "the $workload table gives no power for $name"
      }
    }
    return 0.0
  }
  set watts [dict get $table $name]
  set added [expr {$workload eq "bist_access" ? $access_watts : $macro_watts}]
  if {[dict exists $added $master]} {
    set watts [expr {$watts + [dict get $added $master]}]
  }
  return $watts
}

# ============================================================================
# Drop of each workload and rail
# ============================================================================

set results [dict create]
foreach workload $workloads {
  set total 0.0
  foreach inst [$block getInsts] {
    set watts [load_watts $workload $inst]
    set total [expr {$total + $watts}]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $watts}]
  }
  dict set results $workload watts $total
  puts [format "ir_drop %s %s power: %.2f mW at 1x, %.2f mW at %.2fx" $level $workload [expr {1e3 * $total}] [expr {1e3 * $scale * $total}] $scale]

  foreach net_name {VDD VSS} {
    set voltages [file join $::env(IR_WORK) $level.$workload.$net_name.csv]
    file delete $voltages
    psm::clear_solvers
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltages} message] || ![file readable $voltages]} {
      fail "analyze_power_grid on $net_name: $message"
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
    puts [format "ir_drop %s %s %s: %.2f mV (%.2f%%) at %.2fx, worst at %s" \
            $level $workload $net_name [expr {1e3 * $volts}] [expr {100.0 * $volts / $supply_volts}] $scale $at]
  }
}

if {[llength $scaled] || $workloads ne {func bist bist_access}} {
  puts "ir_drop: no verdict, layers scaled: [join $scaled { }], workloads: [join $workloads { }]"
  exit 0
}

# ============================================================================
# Worse workload and the sum of the levels
# ============================================================================

# Each rail takes the worse workload at each level, and the levels' worst
# drops add, wherever on the slice and the top they lie.
proc worst {results net_name} {
  set worse {}
  set volts -1.0
  foreach workload {func bist} {
    if {![dict exists $results $workload $net_name]} {
      fail "no $workload drop on $net_name"
    }
    if {[dict get $results $workload $net_name] > $volts} {
      set volts [dict get $results $workload $net_name]
      set worse $workload
    }
  }
  return [list $worse $volts]
}

# The reading as stated is held to the margin, the stricter one to the
# limit; the check fails on either.
set misses {}
foreach net_name {VDD VSS} {
  lassign [worst $results $net_name] worse volts
  set share [expr {100.0 * $volts / $supply_volts}]
  set strict_volts [dict get $results bist_access $net_name]
  set strict_share [expr {100.0 * $strict_volts / $supply_volts}]
  puts [format "ir_drop %s %s: worse workload %s, %.2f mV (%.2f%%) at %.2fx" $level $net_name $worse [expr {1e3 * $volts}] $share $scale]
  puts [format "ir_drop %s %s: stricter reading bist_access, %.2f mV (%.2f%%) at %.2fx" $level $net_name [expr {1e3 * $strict_volts}] $strict_share $scale]
  if {$level eq "manacor_rfc"} {
    foreach workload {func bist bist_access} {
      set both [expr {[dict get $results $workload $net_name] + [dict get $slice_results $workload $net_name]}]
      puts [format "ir_drop sum %s %s: %.2f mV, %.2f%% at %.2fx, both levels in this workload" \
              $workload $net_name [expr {1e3 * $both}] [expr {100.0 * $both / $supply_volts}] $scale]
    }
    lassign [worst $slice_results $net_name] slice_worse slice_volts
    set share [expr {100.0 * ($volts + $slice_volts) / $supply_volts}]
    puts [format "ir_drop sum %s: top %s %.2f mV + slice %s %.2f mV = %.2f mV, %.2f%% at %.2fx (at most %.2f%%)" \
            $net_name $worse [expr {1e3 * $volts}] $slice_worse [expr {1e3 * $slice_volts}] \
            [expr {1e3 * ($volts + $slice_volts)}] $share $scale $margin_pct]
    set slice_strict [dict get $slice_results bist_access $net_name]
    set strict_share [expr {100.0 * ($strict_volts + $slice_strict) / $supply_volts}]
    puts [format "ir_drop sum %s stricter: top bist_access %.2f mV + slice bist_access %.2f mV = %.2f mV, %.2f%% at %.2fx (limit below %.1f%%)" \
            $net_name [expr {1e3 * $strict_volts}] [expr {1e3 * $slice_strict}] \
            [expr {1e3 * ($strict_volts + $slice_strict)}] $strict_share $scale $limit_pct]
  }
  if {$share > $margin_pct} {
    lappend misses [format "%s %s %s %.2f%% over %.2f%%" $level $worse $net_name $share $margin_pct]
  }
  if {$strict_share >= $limit_pct} {
    lappend misses [format "%s bist_access %s %.2f%% at or over %.1f%%" $level $net_name $strict_share $limit_pct]
  }
}

if {$level eq "rfc_slice"} {
  set stream [open $slice_file w]
  puts $stream "set slice_results {$results}"
  close $stream
}

if {[llength $misses]} {
  fail [join $misses {, }]
}
puts "ir_drop: PASS"
