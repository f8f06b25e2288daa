# ============================================================================
# cts_post.tcl  Macro clock pins on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# Nets of the tree below a root net, through buffers and inverters only;
# clock gates start branches that a macro must not share.
proc tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set next [$out getNet]
        if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
          lappend nets $next
          lappend todo $next
        }
      }
    }
  }
  return $nets
}

# A leaf net is one of the tree's nets that clocks flip-flops
proc leaf_nets {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFH|DFFL|SDFL)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      lassign [[$driver getInst] getLocation] x y
    }
    lappend leaves [list $net $x $y]
  }
  return $leaves
}

# Constraints again with the tree built, so that the port budgets count from
# the mean clock arrival and the arrivals below can be read
set ::clock_tree_built 1
source $::env(RFC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of a rising clock at a driver pin, slow corner, in seconds
proc driver_latency {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set latest ""
  dict for {clock corners} $times {
    dict for {corner time} $corners {
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

# Mean latency of the registers on each clock, slow corner, in seconds
proc register_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      set sum [expr {$sum + [tcl::mathfunc::max {*}[dict values $corners]]}]
      incr count
    }
    dict set means $clock [expr {$sum / $count}]
  }
  return $means
}

# Long leaves split in two
# The tree builder can give a leaf registers far apart along a channel (up
# to 139 um at the top, run r20, whatever the diameter it was given), whose
# clock edge then reaches 128 ps at TT against 60 ps. A leaf whose
# registers span more than RFC_LEAF_SPAN um (width plus height) is split
# across its longer side: a copy of its buffer, on the same input net, takes
# the far half, and each buffer moves to the middle of its registers.
if {[info exists ::env(RFC_LEAF_SPAN)]} {
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {$::env(RFC_LEAF_SPAN) * $dbu}]
  set split 0
  for {set round 0} {$round < 3} {incr round} {
    set long {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
      if {[llength $sinks] < 2} continue
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$width + $height > $span_limit} {
        lappend long [list $net $driver $sinks [expr {$width >= $height ? 1 : 2}]]
      }
    }
    if {![llength $long]} break
    foreach entry $long {
      lassign $entry net driver sinks axis
      set sinks [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sinks] / 2}]
      set near [lrange $sinks 0 [expr {$half - 1}]]
      set far [lrange $sinks $half end]
      incr split
      set leaf [$driver getInst]
      set name [$leaf getName]_split_$split
      set copy [odb::dbInst_create $block [$leaf getMaster] $name]
      set output [odb::dbNet_create $block clknet_leaf_split_$split]
      $output setSigType CLOCK
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      foreach {inst group} [list $leaf $near $copy $far] {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          incr sum_x [lindex $sink 1]
          incr sum_y [lindex $sink 2]
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  utl::info FLW 913 "cts_post: $split long leaves split"
}

# Branches of a tree built by the level's own script brought to one
# arrival, before the blocks are hung on it
if {[info exists ::env(RFC_CLOCK_BALANCE)]} {
  source $::env(RFC_CLOCK_BALANCE)
}

# A hardened block's own insertion delay comes from the file that its
# abstract step wrote. Its clock pin goes on the tree net, within reach of
# the pin, whose latency plus the block's own comes nearest the mean of the
# top's registers. An SRAM, with no tree inside, goes on the nearest leaf.
set block_latency {}
if {[info exists ::env(MACRO_CLOCK_LATENCY)]} {
  foreach {master file} $::env(MACRO_CLOCK_LATENCY) {
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    if {![string is double -strict $value]} {
      error "cts_post.tcl: no latency in $file"
    }
    dict set block_latency $master $value
  }
}
set reach [expr {80 * [$block getDbUnitsPerMicron]}]

set hung 0
foreach entry $::rfc_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts_post.tcl: clock net $net_name is gone"
  }
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set master [[$inst getMaster] getName]

  set best ""
  set best_cost 0
  if {[dict exists $block_latency $master]} {
    set target [expr {[dict get [register_means] $net_name] - [dict get $block_latency $master]}]
    foreach net [lrange [tree_nets $root] 1 end] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance > $reach} continue
      set latency [driver_latency $driver]
      if {$latency eq ""} continue
      set cost [expr {abs($latency - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_latency $latency
      }
    }
    if {$best eq ""} {
      error "cts_post.tcl: no tree net within reach of $inst_name/$pin_name"
    }
    puts [format "cts_post: %s/%s on %s, driver at %.1f ps for a target of %.1f ps" \
      $inst_name $pin_name [$best getName] [expr {$best_latency * 1e12}] [expr {$target * 1e12}]]
  } else {
    foreach leaf [leaf_nets $root] {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_cost} {
        set best $net
        set best_cost $distance
      }
    }
    if {$best eq ""} {
      error "cts_post.tcl: no register leaf below $net_name"
    }
    puts "cts_post: $inst_name/$pin_name on [$best getName], [expr {$best_cost / double([$block getDbUnitsPerMicron])}] um from its driver"
  }
  $iterm connect $best
  incr hung
}
utl::info FLW 911 "cts_post: $hung macro clock pins hung on the register tree"

# A related clock with a small tree (aclk at the top) is delayed at its port
# until its registers' mean arrival meets that of the main clock, so that
# the half-cycle lockup paths and the crossings between the two see no skew
# of the trees. One buffer at a time, each placed beside the port.
if {[info exists ::env(RFC_BALANCED_CLOCKS)]} {
  foreach {clock main} $::env(RFC_BALANCED_CLOCKS) {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set pin_box [$port getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set py [expr {[$pin_box yMin] / double([$block getDbUnitsPerMicron]) - 3.0}]
    set added 0
    estimate_parasitics -placement
    while {1} {
      set means [register_means]
      set gap [expr {[dict get $means $main] - [dict get $means $clock]}]
      if {$gap < 10e-12 || $added >= 40} break
      incr added
      insert_buffer -net [$port_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list $px $py] -buffer_name ${clock}_delay_$added -net_name ${clock}_delay_$added
      estimate_parasitics -placement
    }
    utl::info FLW 912 [format "cts_post: %d buffers at the %s port, mean arrival %.1f ps against %.1f ps of %s" \
      $added $clock [expr {[dict get $means $clock] * 1e12}] [expr {[dict get $means $main] * 1e12}] $main]
  }

  # Port budgets again from the new arrivals
  source $::env(RFC_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
