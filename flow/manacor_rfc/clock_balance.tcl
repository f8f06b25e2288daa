# ============================================================================
# clock_balance.tcl  Branch roots of clk delayed to the slices' arrival
# ============================================================================

# clock_tree.tcl built the trunk, the slice spine and one root per group of
# top registers, and the tree builder grew a tree below each root. A slice's
# registers see the arrival at its clock pin plus its own insertion delay
# (from its abstract), and they come last. Each group is brought to them by
# a chain of delay cells ahead of its root, so that the whole group shares
# it, and each slice by delay cells at its own pin.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set step 18e-12

set slice_latency ""
foreach {master file} $::env(MACRO_CLOCK_LATENCY) {
  if {$master eq "rfc_slice"} {
    set channel [open $file]
    set slice_latency [string trim [read $channel]]
    close $channel
  }
}
if {![string is double -strict $slice_latency]} {
  error "clock_balance.tcl: no insertion delay of rfc_slice in MACRO_CLOCK_LATENCY"
}

# Delay cells ahead of one input pin, placed at its cell
proc delay_before {iterm count prefix} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::clock_delay_count
    set name ${prefix}_delay_$::clock_delay_count
    set buffer [odb::dbInst_create $block $::delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
  }
}
set ::delay_master $delay_master
set ::clock_delay_count 0

# Mean arrival of each group's registers, slow corner
proc group_means {} {
  set block [ord::get_db_block]
  set group_of {}
  foreach branch $::rfc_clock_branches {
    lassign $branch group root
    set net [[[$block findInst $root] findITerm Y] getNet]
    foreach tree_net [tree_nets $net] {
      dict set group_of [$tree_net getName] $group
    }
  }
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || ![dict exists $group_of [$net getName]]} {
        error "clock_balance.tcl: [get_full_name $pin] is on no branch"
      }
      dict lappend sums [dict get $group_of [$net getName]] [tcl::mathfunc::max {*}[dict values $corners]]
    }
  }
  set means {}
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Arrival of each slice's registers: its pin's arrival and its own delay
proc slice_arrivals {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rfc_slice"} continue
    set latency [driver_latency [$inst findITerm clk]]
    dict set arrivals [$inst getName] [expr {$latency + $::slice_latency}]
  }
  return $arrivals
}
set ::slice_latency $slice_latency

# ============================================================================
# Balance
# ============================================================================

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set means [group_means]
  set slices [slice_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $means] {*}[dict values $slices]]
  set added 0

  dict for {group mean} $means {
    set count [expr {int(floor(($target - $mean) / $step + 0.3))}]
    if {$count <= 0} continue
    set root [$block findInst clk_${group}_root]
    delay_before [$root findITerm A] $count clk_$group
    incr added $count
  }
  dict for {name arrival} $slices {
    set count [expr {int(floor(($target - $arrival) / $step + 0.3))}]
    if {$count <= 0} continue
    delay_before [[$block findInst $name] findITerm clk] $count clk_$name
    incr added $count
  }

  set summary {}
  dict for {group mean} $means {
    lappend summary [format "%s %.1f" $group [expr {$mean * 1e12}]]
  }
  dict for {name arrival} $slices {
    lappend summary [format "%s %.1f" $name [expr {$arrival * 1e12}]]
  }
  utl::info FLW 922 [format "clock_balance: round %d, target %.1f ps, %d delay cells (%s)" \
    $round [expr {$target * 1e12}] $added [join $summary {, }]]
  if {$added == 0} break
}
# After routing, the top's registers came out about 11 ps ahead of the
# slices' mean at SS, since the estimate reads their long trees slower than
# the routed wires (run r17). RFC_CLOCK_GROUP_EXTRA more delay cells at each
# root move the groups behind the slices by the rest of the step.
set extra [expr {[info exists ::env(RFC_CLOCK_GROUP_EXTRA)] ? $::env(RFC_CLOCK_GROUP_EXTRA) : 0}]
if {$extra > 0} {
  foreach branch $::rfc_clock_branches {
    lassign $branch group root
    delay_before [[$block findInst $root] findITerm A] $extra clk_$group
  }
  estimate_parasitics -placement
  set summary {}
  dict for {group mean} [group_means] {
    lappend summary [format "%s %.1f" $group [expr {$mean * 1e12}]]
  }
  utl::info FLW 924 "clock_balance: $extra more delay cells at each root ([join $summary {, }])"
}
utl::info FLW 923 "clock_balance: $::clock_delay_count delay cells at the branch roots and slice pins"
