# ============================================================================
# clock_tree.tcl  Trunk, slice spine and register branches of clk
# ============================================================================

# The slices' and SRAMs' clock pins come off the clock nets first
source $::env(RFC_ROOT)/flow/cts_pre.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer at a point, driving a new net of its own
proc clock_buffer {name location input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  lassign $location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# A run of buffers from one net to a point, one every 80 um or less
proc clock_run {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / 80.0)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set point [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    set net [clock_buffer ${name}_$stage $point $net]
  }
  return $net
}

# ============================================================================
# Geometry from the placed slices
# ============================================================================

set ::slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_slice"} {
    regexp {(\d+)$} [$inst getName] -> number
    dict set ::slices $number $inst
  }
}
set slices $::slices
if {[dict size $slices] != 8} {
  error "clock_tree.tcl: [dict size $slices] slices, eight expected"
}
proc slice_box {number} {
  return [[dict get $::slices $number] getBBox]
}

# The hub sits where the vertical channel between the second and third
# columns crosses the centre channel. The strips' roots sit at the centre
# channel's two ends, at the middle of each strip's height.
set channel_y   [um [expr {([[slice_box 0] yMax] + [[slice_box 1] yMin]) / 2}]]
set hub_x       [um [expr {([[slice_box 2] xMax] + [[slice_box 4] xMin]) / 2}]]
set west_x      [um [expr {([$core xMin] + [[slice_box 0] xMin]) / 2}]]
set east_x      [um [expr {([[slice_box 6] xMax] + [$core xMax]) / 2}]]
set array_north [um [[slice_box 1] yMax]]
set array_south [um [[slice_box 0] yMin]]
set array_west  [um [[slice_box 0] xMin]]
set array_east  [um [[slice_box 6] xMax]]

set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMin]]

# ============================================================================
# Register groups
# ============================================================================

# Registers and latches on clk, grouped by the strip they stand in. Cells in
# the vertical channels and the south band join the nearest root.
set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  if {$x < $array_west} {
    set group west
  } elseif {$x > $array_east} {
    set group east
  } elseif {$y > $array_north} {
    set group north
  } elseif {abs($y - $channel_y) < 6.5} {
    set group channel
  } else {
    set best ""
    foreach {candidate cx cy} [list north $hub_x $array_north channel $hub_x $channel_y \
                                    west $west_x $channel_y east $east_x $channel_y] {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set group $best
  }
  dict lappend sinks $group $iterm
}

# ============================================================================
# Trunk and runs along the centre channel
# ============================================================================

# Port to hub straight down the vertical channel, then west and east along
# the centre channel to the strips' roots
set entry_net [clock_buffer clk_entry [list $port_x [expr {$port_y - 2.0}]] $port_net]
set hub   [clock_run clk_trunk [list $port_x [expr {$port_y - 2.0}]] [list $hub_x $channel_y] $entry_net]
set west  [clock_run clk_west_run [list $hub_x $channel_y] [list $west_x $channel_y] $hub]
set east  [clock_run clk_east_run [list $hub_x $channel_y] [list $east_x $channel_y] $hub]

# ============================================================================
# Slice spine
# ============================================================================

# An H from the hub: one tap between each pair of columns, then one at each
# column, which drives the column's two clock pins across the channel. Every
# slice sees the same cells and wire lengths.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set pin [[dict get $slices [expr {2 * $column}]] findITerm clk]
  set box [$pin getBBox]
  lappend column_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set spine [clock_buffer clk_spine [list $hub_x $channel_y] $hub]
foreach side {0 1} {
  set near [lindex $column_x [expr {2 * $side}]]
  set far  [lindex $column_x [expr {2 * $side + 1}]]
  set pair_x [expr {($near + $far) / 2}]
  set pair [clock_run clk_spine_$side [list $hub_x $channel_y] [list $pair_x $channel_y] $spine]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set tap [clock_run clk_column_$column [list $pair_x $channel_y] [list [lindex $column_x $column] $channel_y] $pair]
    foreach number [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
      [[dict get $slices $number] findITerm clk] connect $tap
    }
  }
}

# The slices hang on the spine, so cts_post.tcl has no macro left to hang
set hung {}
foreach entry $::rfc_macro_clock_pins {
  if {[[[$block findInst [lindex $entry 0]] getMaster] getName] ne "rfc_slice"} {
    lappend hung $entry
  }
}
set ::rfc_macro_clock_pins $hung

# ============================================================================
# Register branches
# ============================================================================

# Each group's root buffer; the tree builder grows each group's tree below
# it, and cts_post.tcl delays each root to the slices' arrival.
set roots [dict create \
  north   [list [list $port_x [expr {$port_y - 4.0}]] $entry_net] \
  channel [list [list $hub_x $channel_y] $hub] \
  west    [list [list $west_x $channel_y] $west] \
  east    [list [list $east_x $channel_y] $east]]
set ::rfc_clock_branches {}
set branch_nets {}
dict for {group root} $roots {
  lassign $root location input
  if {![dict exists $sinks $group]} continue
  set net [clock_buffer clk_${group}_root $location $input]
  foreach iterm [dict get $sinks $group] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend branch_nets [$net getName]
  lappend ::rfc_clock_branches [list $group clk_${group}_root]
  utl::info FLW 920 [format "clock_tree: %-7s %4d sinks, root at %.1f %.1f" \
    $group [llength [dict get $sinks $group]] {*}$location]
}

if {[llength [$port_net getITerms]] != 1} {
  error "clock_tree.tcl: clk still drives [expr {[llength [$port_net getITerms]] - 1}] sinks beside the trunk"
}

# The tree builder grows trees below the branch roots and on the other
# clocks only, so the trunk and the spine stay as built here. Its automatic
# clustering left two long leaves of the channel's tree at 102 ps of clock
# slew at TT against 60 ps (run r17), so leaves are held to 16 registers
# within 40 um.
set other_roots {}
foreach clock {aclk tck} {
  lappend other_roots [[[$block findBTerm $clock] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [concat $branch_nets $other_roots]]
utl::info FLW 921 "clock_tree: trees below [join [concat $branch_nets $other_roots] {, }]"
