# ============================================================================
# cts_balance.tcl  Leaves of a wide clock tree brought to one arrival
# ============================================================================

# Over the top's wide die the tree builder leaves its last branches long in
# the east and west strips, and its repair then puts repeaters on some of
# them, so whole regions of leaves arrive 40 to 100 ps late against the
# rest. Port budgets count from the mean arrival, so every leaf buffer that
# is early against the 99th percentile of the leaves is delayed at its
# input.
set balance_clock $::env(RFC_BALANCE_LEAVES)
set balance_root [[$block findBTerm $balance_clock] getNet]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::balance_count 0

# A buffer driving one load in place of its old net. The net's name differs
# from the buffer's, since SPEF maps nets and instances in one name space.
proc buffer_before {iterm master prefix} {
  set block [ord::get_db_block]
  incr ::balance_count
  set name ${prefix}_$::balance_count
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_net_$::balance_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
}

# Registers on a branch that also feeds clock buffers get a leaf of their
# own, so that they see a leaf's slew
set rehung 0
foreach net [tree_nets $balance_root] {
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        incr buffers
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0} continue
  foreach iterm $registers {
    buffer_before $iterm $leaf_master clock_leaf
    incr rehung
  }
}

# Mean arrival of each leaf net's registers, slow corner
proc leaf_means {clock} {
  set sums {}
  dict for {name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$name ne $clock} continue
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} continue
      dict lappend sums [$net getName] [tcl::mathfunc::max {*}[dict values $corners]]
    }
  }
  set means {}
  dict for {net values} $sums {
    dict set means $net [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Delay buffers at the input of each early leaf buffer, counted at an
# assumed 18 ps a buffer, then topped up where a leaf is still early
set step 18e-12
estimate_parasitics -placement
set means [leaf_means $balance_clock]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
for {set round 0} {$round < 3} {incr round} {
  if {$round > 0} {
    estimate_parasitics -placement
    set means [leaf_means $balance_clock]
  }
  set added 0
  dict for {net_name mean} $means {
    set count [expr {int(floor(($target - $mean) / $step + 0.3))}]
    if {$count <= 0} continue
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set input [[$driver getInst] findITerm A]
    if {[llength [[$input getNet] getBTerms]]} continue
    for {set i 0} {$i < $count} {incr i} {
      buffer_before $input $delay_master clock_delay
      incr added
    }
  }
  utl::info FLW 914 [format "cts_balance: round %d, %d delay buffers toward %.1f ps" $round $added [expr {$target * 1e12}]]
  if {$added == 0} break
}

estimate_parasitics -placement
set means [leaf_means $balance_clock]
set sorted [lsort -real [dict values $means]]
utl::info FLW 915 [format "cts_balance: %d registers given a leaf, %d buffers, leaves from %.1f to %.1f ps" \
  $rehung $::balance_count [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}]]
