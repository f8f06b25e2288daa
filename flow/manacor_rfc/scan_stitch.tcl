# ============================================================================
# scan_stitch.tcl  Top scan chains through the slices, by placement
# ============================================================================

# Chain i enters slice i/16 at the slice's chain i%16. The top's own scan
# flops are shared out by location: clk flops on the way from scan_in to the
# slice and from the slice on to scan_out, aclk flops last. A lockup latch
# follows every flop or pin where a chain enters or leaves a slice or moves
# from clk to aclk. SDFH has QN only, so every chain inverts at each flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Extra wire for a point taken into a leg from one point to another
proc detour {point from to} {
  return [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}]
}

# Flops in their order along a leg
proc walk {flops location from to} {
  set keyed {}
  foreach flop $flops {
    set point [dict get $location $flop]
    lappend keyed [list [expr {[distance $from $point] - [distance $point $to]}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Index of a point on a Hilbert curve of 1024 x 1024 cells over the die
proc hilbert {point cell} {
  lassign $point x y
  set x [expr {int($x / $cell)}]
  set y [expr {int($y / $cell)}]
  set index 0
  for {set step 512} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Flops in their order along the curve, so that a run of them lies in one
# place and a chain makes one trip to it
proc curve_order {flops location cell} {
  set keyed [lmap flop $flops {list [hilbert [dict get $location $flop] $cell] $flop}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# ============================================================================
# Ports and slices
# ============================================================================

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan_stitch.tcl: no port scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  error "scan_stitch.tcl: $chain_count scan_in ports, scan_out ports do not match"
}

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfc_slice"} continue
  if {![regexp {^u_slice_(\d+)$} [$inst getName] -> number]} {
    error "scan_stitch.tcl: slice [$inst getName] is not numbered"
  }
  dict set slices $number $inst
}
set slice_count [dict size $slices]
if {$slice_count == 0 || $chain_count % $slice_count} {
  error "scan_stitch.tcl: $chain_count chains do not divide over $slice_count slices"
}
set slice_chains [expr {$chain_count / $slice_count}]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  if {![dict exists $slices $slice]} {
    error "scan_stitch.tcl: no u_slice_$slice"
  }
  set inst [dict get $slices $slice]
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {[$inst findITerm $pin] eq "NULL"} {
        error "scan_stitch.tcl: no pin [$inst getName]/$pin"
      }
    }
  }
  if {[$inst findITerm "scan_in\[$slice_chains\]"] ne "NULL"} {
    error "scan_stitch.tcl: [$inst getName] has more than $slice_chains chains"
  }
  if {[[$inst findITerm clk] getNet] eq "NULL"} {
    error "scan_stitch.tcl: [$inst getName]/clk is unconnected"
  }
}

# ============================================================================
# Slice chain lengths
# ============================================================================

# Scan successors of a net: SI of a scan flop, D of a lockup latch, a
# scan_out port, or the same behind single-input cells that repair added
proc scan_successors {net depth} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend found [list port $port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
      continue
    }
    if {[string match DLL* $master_name]} {
      if {$pin eq "D"} {
        lappend found [list latch $inst]
      }
      continue
    }
    set inputs 0
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      } elseif {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {$inputs == 1 && $output ne "NULL" && $depth < 32} {
      lappend found {*}[scan_successors $output [expr {$depth + 1}]]
    }
  }
  return $found
}

proc slice_chain_length {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  while {$net ne "NULL"} {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      error "scan_stitch.tcl: slice chain $chain has [llength $next] successors after $flops flops"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan_stitch.tcl: slice chain $chain ends at [$object getName]"
      }
      return $flops
    }
    incr flops
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  error "scan_stitch.tcl: slice chain $chain stops after $flops flops"
}

# The slice's chains are traced in its placed database, which must match
# the abstract that the top reads.
set slice_path $::env(SLICE_DATABASE)
if {![file readable $slice_path]} {
  error "scan_stitch.tcl: slice database $slice_path cannot be read"
}
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $slice_path
set slice_block [[$slice_db getChip] getBlock]
set slice_master [[dict get $slices 0] getMaster]
set slice_die [$slice_block getDieArea]
if {[$slice_block getName] ne "rfc_slice" ||
    [$slice_die dx] * $dbu != [$slice_master getWidth] * [$slice_block getDbUnitsPerMicron] ||
    [$slice_die dy] * $dbu != [$slice_master getHeight] * [$slice_block getDbUnitsPerMicron]} {
  error "scan_stitch.tcl: $slice_path does not match the rfc_slice abstract"
}
if {[$slice_block findBTerm "scan_in\[$slice_chains\]"] ne "NULL"} {
  error "scan_stitch.tcl: $slice_path has more than $slice_chains chains"
}
set slice_lengths {}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  if {[$slice_block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    error "scan_stitch.tcl: $slice_path has no scan_in\[$chain\]"
  }
  lappend slice_lengths [slice_chain_length $slice_block $chain]
}
odb::dbDatabase_destroy $slice_db

# ============================================================================
# Top scan flops by clock
# ============================================================================

# Clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}
set domains [dict create clk {} aclk {}]
set location [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      error "scan_stitch.tcl: scan flop $name matches the exclusion $pattern"
    }
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch.tcl: $name/SI is already connected"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch.tcl: scan flop $name is clocked by '$clock', not clk or aclk"
  }
  dict lappend domains $clock $inst
  dict set location $inst [centre [$inst getBBox]]
}
set clk_count [llength [dict get $domains clk]]
set aclk_count [llength [dict get $domains aclk]]
set top_count [expr {$clk_count + $aclk_count}]

# ============================================================================
# Shares of equal chains
# ============================================================================

# Every chain ends at the same length or one more, the extra flops going to
# the chains whose slice part is shortest.
set total $top_count
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr total [lindex $slice_lengths [expr {$chain % $slice_chains}]]
}
set by_slice_length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend by_slice_length [list $chain [lindex $slice_lengths [expr {$chain % $slice_chains}]]]
}
set share [dict create]
set rank 0
foreach entry [lsort -integer -index 1 $by_slice_length] {
  lassign $entry chain slice_length
  set target [expr {$total / $chain_count + ($rank < $total % $chain_count)}]
  if {$target < $slice_length} {
    error "scan_stitch.tcl: chain $chain holds $slice_length flops in its slice, over the target of $target"
  }
  dict set share $chain [expr {$target - $slice_length}]
  incr rank
}

# ============================================================================
# Routes of each slice's chains
# ============================================================================

# A slice's chains run from their scan_in ports on the north edge down to
# the slice's scan_in pins (leg A) and from its scan_out pins back to their
# scan_out ports (leg B). Ports and pins of one slice lie close together, so
# their means stand for all of its chains.
set route [dict create]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set inst [dict get $slices $slice]
  set ports_in {}
  set ports_out {}
  set pins_in {}
  set pins_out {}
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set top_chain [expr {$slice * $slice_chains + $chain}]
    lappend ports_in [centre [[$block findBTerm "scan_in\[$top_chain\]"] getBBox]]
    lappend ports_out [centre [[$block findBTerm "scan_out\[$top_chain\]"] getBBox]]
    lappend pins_in [centre [[$inst findITerm "scan_in\[$chain\]"] getBBox]]
    lappend pins_out [centre [[$inst findITerm "scan_out\[$chain\]"] getBBox]]
  }
  dict set route $slice [list [mean $ports_in] [mean $pins_in] [mean $pins_out] [mean $ports_out]]
}

# ============================================================================
# aclk flops at the chain ends
# ============================================================================

set die [$block getDieArea]
set cell [expr {max([$die dx], [$die dy]) / 1024.0 + 1e-3}]
set members [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set members $chain [dict create clk {} aclk {}]
}

# The aclk flops are few and lie together, so they fill whole chains in
# turn, those whose scan_out ports are nearest first. Each such chain keeps
# room for a clk flop after its slice's lockup and one before its own.
set aclk_flops [curve_order [dict get $domains aclk] $location $cell]
if {[llength $aclk_flops]} {
  set middle [mean [lmap flop $aclk_flops {dict get $location $flop}]]
  set nearest {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend nearest [list [distance [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]] $middle] $chain]
  }
  foreach entry [lsort -integer -index 0 $nearest] {
    set chain [lindex $entry 1]
    set count [expr {min([llength $aclk_flops], [dict get $share $chain] - 2)}]
    if {$count <= 0} continue
    dict set members $chain aclk [lrange $aclk_flops 0 [expr {$count - 1}]]
    set aclk_flops [lrange $aclk_flops $count end]
    dict incr share $chain [expr {-$count}]
  }
  if {[llength $aclk_flops]} {
    error "scan_stitch.tcl: no room for [llength $aclk_flops] aclk flops"
  }
}

# ============================================================================
# clk flops beside the lockups and the ports
# ============================================================================

# One flop for each chain, nearest pairs first
proc nearest_flops {targets flops location} {
  set pairs {}
  dict for {chain point} $targets {
    foreach flop $flops {
      lappend pairs [list [distance [dict get $location $flop] $point] $chain $flop]
    }
  }
  set chosen [dict create]
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap chain flop
    if {[dict exists $chosen $chain] || [dict exists $taken $flop]} continue
    dict set chosen $chain $flop
    dict set taken $flop 1
  }
  return $chosen
}

# A lockup passes the data on half a cycle late, so the flop after the
# slice's lockup is the one nearest its scan_out pin, and the last clk flop
# of a chain with aclk flops is the one nearest them. The last flop of any
# other chain is the one nearest its scan_out port, so that long wires run
# between flops and not into the port, whose budget is 40% of the period.
set remaining [dict get $domains clk]
set targets [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[dict get $share $chain] > 1} {
    set pin [[dict get $slices [expr {$chain / $slice_chains}]] findITerm "scan_out\[[expr {$chain % $slice_chains}]\]"]
    dict set targets $chain [centre [$pin getBBox]]
  }
}
set head [nearest_flops $targets $remaining $location]
set picked [dict create]
dict for {chain flop} $head {
  dict set picked $flop $chain
}
set remaining [lmap flop $remaining {if {[dict exists $picked $flop]} continue; set flop}]

set targets [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[dict get $share $chain] > [dict exists $head $chain]} {
    set aclk [dict get $members $chain aclk]
    if {[llength $aclk]} {
      dict set targets $chain [mean [lmap flop $aclk {dict get $location $flop}]]
    } else {
      dict set targets $chain [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
    }
  }
}
set tail [nearest_flops $targets $remaining $location]
dict for {chain flop} $tail {
  dict set picked $flop $chain
}
set remaining [lmap flop $remaining {if {[dict exists $picked $flop]} continue; set flop}]
dict for {flop chain} $picked {
  dict incr share $chain -1
}

# ============================================================================
# Other clk flops to slices
# ============================================================================

# Each flop goes to the slice whose route it lengthens least (ties to the
# nearest pins), nearest pairs first, until each slice holds the shares of
# its chains.
set capacity [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict incr capacity [expr {$chain / $slice_chains}] [dict get $share $chain]
}
set pairs {}
foreach flop $remaining {
  set point [dict get $location $flop]
  dict for {slice legs} $route {
    lassign $legs port_in pin_in pin_out port_out
    set cost [expr {min([detour $point $port_in $pin_in], [detour $point $pin_out $port_out])}]
    lappend pairs [list $cost [distance $point [mean [list $pin_in $pin_out]]] $flop $slice]
  }
}
set owner [dict create]
foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
  lassign $pair cost nearness flop slice
  if {[dict exists $owner $flop] || [dict get $capacity $slice] == 0} continue
  dict set owner $flop $slice
  dict incr capacity $slice -1
}
unset pairs
if {[dict size $owner] != [llength $remaining]} {
  error "scan_stitch.tcl: [dict size $owner] of [llength $remaining] clk flops placed on slices"
}

# Within a slice, in runs along the curve, one run a chain
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set own [lmap flop $remaining {if {[dict get $owner $flop] != $slice} continue; set flop}]
  set own [curve_order $own $location $cell]
  set start 0
  for {set chain [expr {$slice * $slice_chains}]} {$chain < ($slice + 1) * $slice_chains} {incr chain} {
    set count [dict get $share $chain]
    dict set members $chain clk [lrange $own $start [expr {$start + $count - 1}]]
    incr start $count
  }
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the slices' scan_in pins and the top's scan_out ports low:
# a tie cell left with nothing to drive goes with its net.
proc connect_scan {terminal net} {
  set old [$terminal getNet]
  if {$old ne "NULL"} {
    $terminal disconnect
    set iterms [$old getITerms]
    if {![llength [$old getBTerms]] && [llength $iterms] == 1 &&
        [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $old
      incr ::scan_ties_removed
    }
  }
  $terminal connect $net
}

# A scan input enters through a buffer of its own, placed at its pin, as
# every other port does
proc input_buffer {chain net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $out
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

# A scan output leaves through a buffer of its own, placed at its pin, as
# every other port does
proc port_buffer {chain net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $out
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

# Lockup latch, transparent while the launching clock is low, so that the
# next element captures one edge later whatever the skew between them
proc lockup {name data clock location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set latch [odb::dbInst_create $block $master $name]
  if {$latch eq "NULL"} {
    error "scan_stitch.tcl: lockup $name cannot be created"
  }
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

proc beside {inst} {
  set box [$inst getBBox]
  return [list [$box xMax] [$box yMin]]
}

set ::scan_ties_removed 0
set halo [expr {int(1.08 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_map {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [expr {$chain / $slice_chains}]
  set slice_chain [expr {$chain % $slice_chains}]
  set inst [dict get $slices $slice]
  lassign [dict get $route $slice] port_in pin_in pin_out port_out

  # Each clk flop goes on the leg that it lengthens least, ties to the
  # nearer port
  set before {}
  set after {}
  foreach flop [dict get $members $chain clk] {
    set point [dict get $location $flop]
    set leg_a [detour $point $port_in $pin_in]
    set leg_b [detour $point $pin_out $port_out]
    if {$leg_a < $leg_b || ($leg_a == $leg_b && [distance $point $port_in] < [distance $point $port_out])} {
      lappend before $flop
    } else {
      lappend after $flop
    }
  }
  set aclk [dict get $members $chain aclk]

  # The lockup into a slice passes the data on half a cycle late, and the
  # slice's clock tree and setup take about 290 ps of the rest at speed, so
  # the flop before it stands within 100 um of the pin. A chain whose flops
  # lie further off enters its slice from the port.
  set before [walk $before $location $port_in $pin_in]
  if {[llength $before] && [distance [dict get $location [lindex $before end]] $pin_in] > 100 * $dbu} {
    set after [concat $before $after]
    set before {}
  }

  set after [walk $after $location $pin_out $port_out]
  if {[dict exists $head $chain]} {
    set after [linsert $after 0 [dict get $head $chain]]
  }
  if {[dict exists $tail $chain]} {
    lappend after [dict get $tail $chain]
  }
  set from $pin_out
  if {[llength $after]} {
    set from [dict get $location [lindex $after end]]
  }
  set aclk [walk $aclk $location $from $port_out]

  set lockups 0

  # Port to the slice
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set net [input_buffer $chain $net]
  foreach flop $before {
    connect_scan [$flop findITerm SI] $net
    set net [output_net $flop QN]
  }
  if {[llength $before]} {
    set last [lindex $before end]
    set net [lockup scan_lockup_in_$chain $net [[$last findITerm CLK] getNet] [beside $last]]
    incr lockups
  }
  connect_scan [$inst findITerm "scan_in\[$slice_chain\]"] $net
  set first "[$inst getName]/scan_in\[$slice_chain\]"
  if {[llength $before]} {
    set first [[lindex $before 0] getName]
  }

  # Slice to the port, the latch just outside the slice's pin edge
  set pin [$inst findITerm "scan_out\[$slice_chain\]"]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out_$slice_chain"]
    $pin connect $net
  }
  set pin_x [lindex [centre [$pin getBBox]] 0]
  set slice_box [$inst getBBox]
  if {[lindex [centre [$pin getBBox]] 1] > [lindex [centre $slice_box] 1]} {
    set pin_y [expr {[$slice_box yMax] + $halo}]
  } else {
    set pin_y [expr {[$slice_box yMin] - $halo - $row_height}]
  }
  set net [lockup scan_lockup_out_$chain $net [[$inst findITerm clk] getNet] [list $pin_x $pin_y]]
  set last_name scan_lockup_out_$chain
  incr lockups
  foreach flop $after {
    connect_scan [$flop findITerm SI] $net
    set net [output_net $flop QN]
    set last_name [$flop getName]
  }

  # Into aclk; the slice's own lockup serves where no clk flop follows it
  if {[llength $aclk] && [llength $after]} {
    set last [lindex $after end]
    set net [lockup scan_lockup_aclk_$chain $net [[$last findITerm CLK] getNet] [beside $last]]
    incr lockups
  }
  foreach flop $aclk {
    connect_scan [$flop findITerm SI] $net
    set net [output_net $flop QN]
    set last_name [$flop getName]
  }
  connect_scan [$block findBTerm "scan_out\[$chain\]"] [port_buffer $chain $net]

  set top_flops [expr {[llength $before] + [llength $after] + [llength $aclk]}]
  set length [expr {[lindex $slice_lengths $slice_chain] + $top_flops}]
  lappend chain_map [list $chain $length $lockups $first $last_name \
                       [llength $before] [llength $after] [llength $aclk]]
}

# Every top scan flop is on exactly one chain
set on_chains {}
dict for {chain chain_members} $members {
  lappend on_chains {*}[dict get $chain_members clk] {*}[dict get $chain_members aclk]
}
lappend on_chains {*}[dict keys $picked]
set open 0
foreach flop [concat {*}[dict values $domains]] {
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open || [llength $on_chains] != $top_count || [llength [lsort -unique $on_chains]] != $top_count} {
  error "scan_stitch.tcl: [llength [lsort -unique $on_chains]] of $top_count top scan flops on the chains, $open left off"
}

# The checker reads each slice's chain lengths back from the database
dict for {slice inst} $slices {
  odb::dbStringProperty_create $inst scan_chain_flops $slice_lengths
}

# ============================================================================
# Chain map
# ============================================================================

set lengths [lmap entry $chain_map {lindex $entry 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set lockup_count [tcl::mathop::+ {*}[lmap entry $chain_map {lindex $entry 2}]]
set before_count [tcl::mathop::+ {*}[lmap entry $chain_map {lindex $entry 5}]]
set after_count [tcl::mathop::+ {*}[lmap entry $chain_map {lindex $entry 6}]]

set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel "# scan_chains.txt  Top scan chains, written by scan_stitch.tcl"
puts $channel "# Top scan flops: $top_count ($clk_count clk, $before_count ahead of the slices and $after_count after; $aclk_count aclk)"
puts $channel "# Slice chains: $slice_lengths, from $slice_path"
puts $channel "# Chains of $shortest to $longest flops, $lockup_count lockup latches, $::scan_ties_removed tie cells removed"
puts $channel [format "# %-5s %5s %7s  %-40s %s" chain flops lockups first last]
foreach entry $chain_map {
  lassign $entry chain length lockups first last
  puts $channel [format "%-7d %5d %7d  %-40s %s" $chain $length $lockups $first $last]
}
close $channel

utl::info FLW 904 "scan_stitch: $top_count top scan flops ($clk_count clk, $aclk_count aclk) on $chain_count chains of $shortest to $longest flops, $lockup_count lockups, $::scan_ties_removed ties removed"
if {$longest > 400} {
  error "scan_stitch.tcl: longest chain $longest flops, over 400"
}
if {$shortest < 0.95 * $longest} {
  error "scan_stitch.tcl: chains of $shortest to $longest flops, beyond 5%"
}
