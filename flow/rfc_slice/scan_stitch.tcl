# ============================================================================
# scan_stitch.tcl  Slice scan chains ordered by placement
# ============================================================================

# A link between two branches of the clock tree takes their skew, and the
# derate on their unshared buffers, as a hold miss on SI. The scan flops are
# therefore chained one clock net at a time (a clock gate's output or the
# clock port's net). SDFH has QN only, so every chain inverts at each flop,
# which the test protocol allows for.
set block [ord::get_db_block]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch.tcl: no scan_in port"
}

# Clock net of a flop, traced back through buffers and inverters
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    error "scan_stitch.tcl: [$inst getName] has no clock"
  }
  return $net
}

# Index along a Hilbert curve over a square of side cells
proc curve_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Clock groups, each in curve order
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set side 1024
set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {min($side - 1, max(0, ($x - [$core xMin]) * $side / $span))}]
  set row [expr {min($side - 1, max(0, ($y - [$core yMin]) * $side / $span))}]
  dict lappend groups [[clock_net $inst] getName] [list [curve_index $side $column $row] $x $y $inst]
  incr flop_count
}
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: $flop_count scan flops for $chain_count chains"
}
set groups [dict map {name members} $groups {lsort -integer -index 0 $members}]
set group_count [dict size $groups]

# Groups joined nearest end first, from the curve's start
set flops {}
set x [$core xMin]
set y [$core yMin]
while {[dict size $groups]} {
  set nearest ""
  dict for {name members} $groups {
    foreach end {0 end} {
      lassign [lindex $members $end] index member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
        set nearest_end $end
      }
    }
  }
  set members [dict get $groups $nearest]
  if {$nearest_end eq "end"} {
    set members [lreverse $members]
  }
  foreach member $members {
    lappend flops [lindex $member 3]
  }
  lassign [lindex $members end] index x y
  dict unset groups $nearest
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low; the tie cell goes once its port is moved
proc drive_port {port net} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set iterms [$old getITerms]
    if {![llength [$old getBTerms]] && [llength $iterms] == 1 &&
        [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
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

# Chains of equal length, the first ones one flop longer if needed
set lengths {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  drive_port [$block findBTerm "scan_out\[$chain\]"] [port_buffer $chain $net]
  lappend lengths $length
}

utl::info FLW 901 "scan_stitch: $flop_count scan flops in $group_count clock groups on $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
