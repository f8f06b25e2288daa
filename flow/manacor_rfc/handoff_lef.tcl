# ============================================================================
# handoff_lef.tcl  Abstract LEF of the routed top
# ============================================================================

read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bloated $::env(ABSTRACT_OUT).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# ============================================================================
# Keep-out
# ============================================================================

# The bloated abstract covers the process monitor's keep-out on every layer,
# so the layers on which the keep-out holds nothing of the top are opened
# again, and the SoC can place and route its monitor there.
set keepout {}
set closed_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $corners
  } elseif {$keepout ne $corners} {
    error "handoff_lef.tcl: routing obstructions of more than one size, the keep-out is not known"
  }
}
if {$keepout eq ""} {
  error "handoff_lef.tcl: no routing obstruction, the keep-out is not known"
}
lassign $keepout x0 y0 x1 y1

proc overlaps {x0 y0 x1 y1 xmin ymin xmax ymax} {
  return [expr {$xmin < $x1 && $xmax > $x0 && $ymin < $y1 && $ymax > $y0}]
}

# Supply straps and their vias that cross the keep-out close their layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![overlaps $x0 $y0 $x1 $y1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        lappend closed_layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        foreach box [$via getBoxes] {
          lappend closed_layers [[$box getTechLayer] getName]
        }
      } else {
        lappend closed_layers [[$shape getTechLayer] getName]
      }
    }
  }
}

# A cell inside it closes the base layers
set cells_inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells_inside
  }
}
set closed_layers [lsort -unique $closed_layers]
puts [format "handoff_lef: keep-out %.3f %.3f %.3f %.3f um, crossed on %s, %d cells inside" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [join $closed_layers { }] $cells_inside]

# ============================================================================
# Obstructions rewritten
# ============================================================================

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Rectangle less the keep-out, as up to four rectangles
proc cut {xmin ymin xmax ymax} {
  global x0 y0 x1 y1
  if {![overlaps $x0 $y0 $x1 $y1 $xmin $ymin $xmax $ymax]} {
    return [list [list $xmin $ymin $xmax $ymax]]
  }
  set pieces {}
  if {$xmin < $x0} { lappend pieces [list $xmin $ymin $x0 $ymax] }
  if {$xmax > $x1} { lappend pieces [list $x1 $ymin $xmax $ymax] }
  set left [expr {max($xmin, $x0)}]
  set right [expr {min($xmax, $x1)}]
  if {$ymin < $y0} { lappend pieces [list $left $ymin $right $y0] }
  if {$ymax > $y1} { lappend pieces [list $left $y1 $right $ymax] }
  return $pieces
}

set tech [ord::get_db_tech]
set source [open $bloated]
set lines [split [read $source] \n]
close $source
set output [open $::env(ABSTRACT_OUT) w]
set in_obstructions 0
set layer ""
set opened {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions} {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  }
  if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]} {
    set tech_layer [$tech findLayer $layer]
    set base [expr {$tech_layer ne "NULL" && [$tech_layer getType] ni {ROUTING CUT}}]
    if {$layer ni $closed_layers && !($base && $cells_inside)} {
      set box [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}]
      foreach piece [cut {*}$box] {
        puts $output "${indent}RECT  [join [lmap value $piece {microns $value}] { }] ;"
      }
      lappend opened $layer
      continue
    }
  }
  puts $output $line
}
close $output
file delete $bloated

if {![llength $opened]} {
  error "handoff_lef.tcl: the keep-out is closed on every layer"
}
puts "handoff_lef: keep-out opened on [join [lsort -unique $opened] { }]"
