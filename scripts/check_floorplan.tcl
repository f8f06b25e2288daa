# ============================================================================
# check_floorplan.tcl  Floorplan, pin, layer and supply targets of a level
# ============================================================================

# The CHECK_ variables come from Makefile.flow, which reads the flow's own
# settings back from ORFS. The database is a placed or a final one, whose
# wires are then judged too. A failed or unrunnable item ends with status 1.

set failures 0
set checks 0

proc report {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global failures checks
  puts "check_floorplan: $checks checks, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "check_floorplan: layer $name is not a metal layer"
  }
  return $number
}

# Segments of a routed net as {layer x0 y0 x1 y1}, a via or patch as a
# point on its layer. Tcl has no shape iterator over a wire, so the wire's
# encoding is walked. Decoder opcodes: 0 to 3 start a path, 4 and 5 are
# points, 6 and 7 vias, 8 a patch and 12 the end.
proc wire_segments {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  while {[set opcode [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$opcode in {0 1 2 3}} {
      set previous {}
      continue
    }
    if {$layer eq "NULL"} {
      odb::delete_dbWireDecoder $decoder
      error "check_floorplan: wire of [[$wire getNet] getName] has a shape on no layer"
    }
    set name [$layer getName]
    if {$opcode in {4 5}} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        lappend segments [list $name {*}$previous $x $y]
      } else {
        lappend segments [list $name $x $y $x $y]
      }
      set previous [list $x $y]
    } elseif {$opcode in {6 7 8} && [llength $previous]} {
      lappend segments [list $name {*}$previous {*}$previous]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

foreach name {CHECK_LEVEL CHECK_ODB CHECK_SDC CHECK_LIBS CHECK_MAX_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report 0 setup "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
foreach path [concat $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
  if {![file readable $path]} {
    report 0 setup "$path cannot be read"
    finish
  }
}

# ============================================================================
# Targets
# ============================================================================

switch $level {
  rfc_slice {
    set utilization_range {51.0 57.0}
    set top_layer         M6
    set supply_layer      M6
    set pin_sides         {* north}
    set macro_places      {fakeram_256x64 {south west east} fakeram7_256x32 {south east west}}
    set pin_groups        {{in_*} {out_*} {cfg_* stat_* bist_* test_mode scan_*}}
    set scan_excluded     {}
    set scan_stitched     1
  }
  manacor_rfc {
    set utilization_range {}
    set top_layer         M7
    set supply_layer      M9
    set pin_sides         {pix_* west cmp_* east * north}
    set macro_places      {}
    set pin_groups        {}
    set scan_excluded     {u_tap.* *sync*}
    set scan_stitched     1
    set keepout_size      {30.0 45.0}
    set channel_limit     12.0
    set aspect_range      {1.98 2.02}
  }
  default {
    report 0 setup "unknown level $level"
    finish
  }
}

# ============================================================================
# Database and constraints
# ============================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  report 0 setup "database holds [$block getName], not $level"
  finish
}

# A constraint that matches nothing is reported by the timer as a warning
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} sdc_message]
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line {(not found|matches nothing|no objects)} $sdc_log]
report [expr {!$sdc_error && !$unmatched}] sdc \
  [expr {$sdc_error ? $sdc_message : "$unmatched unmatched names in [file tail $::env(CHECK_SDC)]"}]
if {$sdc_error} {
  finish
}

# ============================================================================
# Timing constraints cover every endpoint
# ============================================================================

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]

# An endpoint that only an asynchronous input reaches counts as constrained
# when a set_max_delay bounds its path. Until a level is stitched its scan
# inputs are open, and those are counted apart.
set findings {}
set section other
set bounded 0
set open_scan_inputs 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set section endpoints
    continue
  }
  if {[regexp {^Warning:} $line]} {
    set section other
    lappend findings $line
    continue
  }
  set pin [string trim $line]
  if {$section eq "endpoints" && !$scan_stitched && [regexp {/SI$} $pin]} {
    set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin]]] getNet]
    if {$net eq "NULL"} {
      incr open_scan_inputs
      continue
    }
  }
  if {$section eq "endpoints" && $pin ne ""} {
    sta::redirect_string_begin
    set path_error [catch {report_checks -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay max -format end}]
    set path_log [sta::redirect_string_end]
    if {!$path_error && [regexp {max_delay} $path_log]} {
      incr bounded
      continue
    }
    lappend findings "unconstrained endpoint $pin"
  } elseif {$pin ne ""} {
    lappend findings $pin
  }
}
report [expr {![llength $findings]}] constrained \
  "[llength $findings] findings of check_setup, $bounded endpoints bounded by set_max_delay, $open_scan_inputs open scan inputs not judged [lrange $findings 0 3]"

# ============================================================================
# Utilization
# ============================================================================

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
report [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

if {[llength $utilization_range]} {
  lassign $utilization_range low high
  set utilization [expr {100.0 * $used_area / $core_area}]
  report [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of %.0f um2 (target %.0f%% to %.0f%%)" $utilization $core_area $low $high]
}

# ============================================================================
# Macros: corner, pin side, grid, halo
# ============================================================================

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc side_of {box core} {
  # Returns the core edges that the box touches within 0.6 um
  set sides {}
  set tolerance [expr {int(0.6 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {abs([$box yMin] - [$core yMin]) <= $tolerance} { lappend sides south }
  if {abs([$box yMax] - [$core yMax]) <= $tolerance} { lappend sides north }
  if {abs([$box xMin] - [$core xMin]) <= $tolerance} { lappend sides west }
  if {abs([$box xMax] - [$core xMax]) <= $tolerance} { lappend sides east }
  return $sides
}

dict for {master_name place} $macro_places {
  lassign $place vertical horizontal facing
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    report 0 macro/$master_name "[llength $found] instances, one expected"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set sides [side_of $box $core]
  report [expr {$vertical in $sides && $horizontal in $sides}] macro/$master_name/corner \
    "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) touches core edges {$sides}, $vertical-$horizontal expected"

  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set mean [expr {$pin_count ? $pin_x / $pin_count : $centre}]
  set pins_face [expr {$mean > $centre ? "east" : "west"}]
  report [expr {$pin_count > 0 && $pins_face eq $facing}] macro/$master_name/pins \
    "orientation [$inst getOrient], $pin_count pins face $pins_face, $facing expected"

  set on_grid [expr {abs(fmod([microns [$box xMin]] + 1e-6, $site_width)) < 2e-6}]
  report [expr {$on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro/$master_name/grid \
    "x [microns [$box xMin]] on the ${site_width} um site grid, status [$inst getPlacementStatus]"

  # No standard cell within the halo
  set halo [expr {int(1.0 * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] - $halo && [$other_box xMin] < [$box xMax] + $halo &&
        [$other_box yMax] > [$box yMin] - $halo && [$other_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] macro/$master_name/halo "$intruders cells within 1 um"
}

# ============================================================================
# Pins: side, layer, order
# ============================================================================

set die [$block getDieArea]
set max_number [layer_number $top_layer]
set bad_side {}
set bad_layer {}
set supply_layers {}
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend bad_side "$name (no pin)"
    continue
  }
  if {$supply} {
    foreach box $boxes {
      lappend supply_layers [[$box getTechLayer] getName]
    }
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[layer_number $layer] > $max_number} {
    lappend bad_layer "$name on $layer"
  }
  set side {}
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  set expected {}
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $wanted
      break
    }
  }
  if {$side ne $expected} {
    lappend bad_side "$name on [expr {$side eq "" ? "no edge" : $side}], $expected expected"
  }
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
report [expr {![llength $bad_side]}] pins/sides \
  "[dict size $pin_x] signal pins, [llength $bad_side] off their side [lrange $bad_side 0 4]"
report [expr {![llength $bad_layer]}] pins/layers "[llength $bad_layer] above $top_layer [lrange $bad_layer 0 4]"
set supply_layers [lsort -unique $supply_layers]
report [expr {$supply_layers eq $supply_layer}] pins/supply "supply pins on {$supply_layers}, $supply_layer expected"

# Data-flow order: each group lies wholly west of the next
set previous_east -1
set previous_group {}
foreach group $pin_groups {
  set xs {}
  dict for {name x} $pin_x {
    foreach pattern $group {
      if {[string match $pattern $name]} {
        lappend xs $x
        break
      }
    }
  }
  if {![llength $xs]} {
    report 0 pins/order "no pin matches {$group}"
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  report [expr {$west > $previous_east}] pins/order/[lindex $group 0] \
    "{$group} from x [microns $west], after {$previous_group}"
  set previous_east [tcl::mathfunc::max {*}$xs]
  set previous_group $group
}

# ============================================================================
# Routing layers
# ============================================================================

report [expr {$::env(CHECK_MAX_LAYER) eq $top_layer}] layers/setting \
  "MAX_ROUTING_LAYER $::env(CHECK_MAX_LAYER), $top_layer expected"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    if {[layer_number [lindex $segment 0]] > $max_number} {
      incr high_wires
    }
  }
}
report [expr {$high_wires == 0}] layers/wires "$high_wires signal wire segments above $top_layer"

# ============================================================================
# Supplies and legality
# ============================================================================

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr floating
    }
  }
}
report [expr {$floating == 0}] supplies/connected "$floating supply pins on no net of their kind"

foreach net_name {VDD VSS} {
  sta::redirect_string_begin
  set grid_error [catch {check_power_grid -net $net_name} grid_message]
  sta::redirect_string_end
  report [expr {!$grid_error}] supplies/grid/$net_name \
    [expr {$grid_error ? $grid_message : "check_power_grid passes"}]
}

sta::redirect_string_begin
set placement_error [catch {check_placement -verbose} placement_message]
sta::redirect_string_end
report [expr {!$placement_error}] legal \
  [expr {$placement_error ? $placement_message : "check_placement passes"}]

# ============================================================================
# Scan flops and chains
# ============================================================================

# Every flop outside the level's exclusions is a scan flop with its enable
# on scan_en, and none inside them is. Where the level is stitched, each
# chain is traced from its scan_in port through buffers, inverters, lockup
# latches and the slices' chains to its scan_out port, counting the scan
# flops on the way. A slice's chains count as the lengths that the top's
# stitching read from the slice's database and left on the instance.
proc signal_iterms {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

# Scan successors of a net: SI of a scan flop, D of a lockup latch, scan_in
# of a hardened block or a scan_out port, directly or through single-input
# cells
proc successors {net depth} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend found [list port $port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      if {$pin eq "SI"} {
        lappend found [list flop $iterm]
      }
    } elseif {[string match DLL* $master_name]} {
      if {$pin eq "D"} {
        lappend found [list latch $iterm]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm]
      }
    } elseif {$depth < 32 && [llength [signal_iterms $inst INPUT]] == 1 &&
              [llength [signal_iterms $inst OUTPUT]] == 1} {
      set next [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[successors $next [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return "none"
}

# Returns the level's own flops, the flops inside blocks, the lockups, the
# boundaries and clock changes without a lockup, and the end of the chain.
# A latch or the port itself may precede a block; a latch must follow one
# and stand between flops of different clocks.
proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops 0
  set block_flops 0
  set lockups 0
  set missing 0
  set previous port
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      return [list $flops $block_flops $lockups $missing "ends on an unconnected net"]
    }
    set next [successors $net 0]
    if {[llength $next] != 1} {
      set end "forks or stops after $flops flops ([llength $next] successors)"
      return [list $flops $block_flops $lockups $missing $end]
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return [list $flops $block_flops $lockups $missing [$object getName]]
    }
    set inst [$object getInst]
    if {$kind eq "block"} {
      if {$previous ni {port latch}} {
        incr missing
      }
      set pin [[$object getMTerm] getName]
      set lengths [odb::dbStringProperty_find $inst scan_chain_flops]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> index] || $lengths eq "NULL" ||
          [llength [$lengths getValue]] <= $index} {
        set end "enters [$inst getName]/$pin, whose chain length is not recorded"
        return [list $flops $block_flops $lockups $missing $end]
      }
      incr block_flops [lindex [$lengths getValue] $index]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      set previous block
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$kind eq "latch"} {
      incr lockups
      set previous latch
    } else {
      if {$previous eq "block" || ([string match flop:* $previous] && $previous ne "flop:$clock")} {
        incr missing
      }
      incr flops
      set previous flop:$clock
    }
    set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
  }
  return [list $flops $block_flops $lockups $missing "does not end"]
}

# Nets of scan_en and of the buffers that repeat it
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
    if {$output ne "NULL" && $output ni $enable_nets} {
      lappend enable_nets $output
    }
  }
}

set scan_flops 0
set plain_flops {}
set excluded_scan {}
set loose_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {[string match SDF* $master_name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      incr loose_enables
    }
    if {$excluded} {
      lappend excluded_scan [$inst getName]
    }
  } elseif {[regexp {^DFF} $master_name] && !$excluded} {
    lappend plain_flops [$inst getName]
  }
}
report [expr {$scan_flops > 0 && ![llength $plain_flops]}] scan/flops \
  "$scan_flops scan flops, [llength $plain_flops] plain flops outside {$scan_excluded} [lrange $plain_flops 0 2]"
report [expr {![llength $excluded_scan]}] scan/excluded \
  "[llength $excluded_scan] scan flops inside {$scan_excluded} [lrange $excluded_scan 0 2]"
report [expr {$loose_enables == 0}] scan/enable "$loose_enables scan flops with SE off scan_en"

if {!$scan_stitched} {
  puts "NOTE scan/chains: $level is not stitched at this stage, chains not judged"
} else {
  set lengths {}
  set broken {}
  set total 0
  set lockups 0
  set missing 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    lassign [trace_chain $bterm] flops block_flops chain_lockups chain_missing end
    if {![string match scan_out* $end]} {
      lappend broken "[$bterm getName] $end"
    }
    lappend lengths [expr {$flops + $block_flops}]
    incr total $flops
    incr lockups $chain_lockups
    incr missing $chain_missing
  }
  report [expr {![llength $broken] && [llength $lengths]}] scan/chains \
    "[llength $lengths] chains, [llength $broken] broken [lrange $broken 0 2]"
  report [expr {$total == $scan_flops}] scan/coverage "$total of $scan_flops scan flops on chains"
  report [expr {$missing == 0}] scan/lockups \
    "$lockups lockup latches, $missing slice boundaries or clock changes without one"
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    report [expr {$longest <= 400}] scan/length "longest chain $longest flops, limit 400"
    report [expr {$shortest >= 0.95 * $longest}] scan/balance \
      "chains of $shortest to $longest flops, within 5% required"
  }
}

# ============================================================================
# Top level: outline, keep-out, channels
# ============================================================================

if {$level eq "manacor_rfc"} {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  lassign $aspect_range low high
  report [expr {$aspect >= $low && $aspect <= $high}] outline \
    [format "%.1f x %.1f um, %.3f to 1" $width $height $aspect]

  lassign $keepout_size keepout_width keepout_height
  set dbu [$block getDbUnitsPerMicron]
  set keepout_x0 [expr {int(([$die xMin] + [$die xMax]) / 2 - $keepout_width / 2 * $dbu)}]
  set keepout_x1 [expr {$keepout_x0 + int($keepout_width * $dbu)}]
  set keepout_y1 [expr {[$die yMin] + int($keepout_height * $dbu)}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1 && [$box yMin] < $keepout_y1} {
      lappend inside [$inst getName]
    }
  }
  report [expr {![llength $inside]}] keepout/cells "[llength $inside] instances in the south keep-out [lrange $inside 0 4]"
  set wires_inside 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      if {max($x0, $x1) > $keepout_x0 && min($x0, $x1) < $keepout_x1 && min($y0, $y1) < $keepout_y1} {
        incr wires_inside
      }
    }
  }
  report [expr {$wires_inside == 0}] keepout/wires "$wires_inside signal wire segments in the south keep-out"

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfc_slice"} {
      lappend slices $inst
    }
  }
  report [expr {[llength $slices] == 8}] slices "[llength $slices] rfc_slice instances"
  set widest 0.0
  foreach a $slices {
    foreach b $slices {
      if {$a eq $b} continue
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
      set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
      if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
        set gap [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
      } elseif {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
        set gap [microns [expr {[$box_b yMin] - [$box_a yMax]}]]
      } else {
        continue
      }
      set nearest 1
      foreach c $slices {
        if {$c eq $a || $c eq $b} continue
        set box_c [$c getBBox]
        if {[$box_c xMin] >= [$box_a xMax] && [$box_c xMax] <= [$box_b xMin] && $overlap_y > 0} { set nearest 0 }
        if {[$box_c yMin] >= [$box_a yMax] && [$box_c yMax] <= [$box_b yMin] && $overlap_x > 0} { set nearest 0 }
      }
      if {$nearest && $gap > $widest} {
        set widest $gap
      }
    }
  }
  report [expr {[llength $slices] && $widest <= $channel_limit}] channels \
    [format "widest channel between slices %.2f um, limit %.1f" $widest $channel_limit]
}

finish
