# ============================================================================
# scan_stitch.tcl  Slice scan chains ordered by placement
# ============================================================================

# The scan flops are walked in a serpentine over bands of ten rows, west to
# east and back, and the walk is cut into one run of equal length for each
# scan_in port. SDFH has QN only, so every chain inverts at each flop, which
# the test protocol allows for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch.tcl: no scan_in port"
}

# Serpentine order
set band [expr {int(2.7 * $dbu)}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set flops {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend flops [lindex $entry 2]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: $flop_count scan flops for $chain_count chains"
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

utl::info FLW 901 "scan_stitch: $flop_count scan flops on $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
