# ============================================================================
# fences.tcl  Distributor west, merger east, control north
# ============================================================================

# Each unit is found by its instance names, since registers keep their
# module's name. Gates without names join the unit whose registers alone
# they feed. The fences hold global placement only and are released
# before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc fence_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ASYNC|DLL|DHL|ICG)} [$master getName]]}]
}

# Slice array, from the placed slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_slice"} {
    lappend slices [$inst getBBox]
  }
}
if {[llength $slices] != 8} {
  error "fences.tcl: [llength $slices] slices placed, eight expected"
}
set array_west [tcl::mathfunc::min {*}[lmap box $slices {$box xMin}]]
set array_east [tcl::mathfunc::max {*}[lmap box $slices {$box xMax}]]
set array_north [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
set halo [expr {int(1.08 * $dbu)}]

# Strips: west and east beside the array down to the south edge, north
# over the whole width. The global placer takes a region's bounding box as
# its area, so each fence is one rectangle.
set strips [dict create \
  west  [list [list [$core xMin] [$core yMin] [expr {$array_west - $halo}] [expr {$array_north + $halo}]]] \
  east  [list [list [expr {$array_east + $halo}] [$core yMin] [$core xMax] [expr {$array_north + $halo}]]] \
  north [list [list [$core xMin] [expr {$array_north + $halo}] [$core xMax] [$core yMax]]]]

# Members by name. The east strip holds the whole merger, its FIFO too.
set units [dict create \
  west  {u_distributor.*} \
  east  {u_merger/*} \
  north {u_axi_regs.* u_axi_reset_sync.* u_tap.* u_bist_sequencer.*}]

# The core reset register gates pix_ready in the west and cmp_valid in the
# east, and the status unit gathers the idle flags of the slices, the
# distributor and the merger, so both are left free to sit between them.

dict for {strip boxes} $strips {
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  odb::dbGroup_create $region $strip
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set strip {}
  dict for {candidate patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set strip $candidate
      }
    }
  }
  if {$strip ne "" && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    [$block findGroup $strip] addInst $inst
  }
}

# Gates feeding one fence only join it, until no more do
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[fence_of $inst] ne "" || ![is_logic $inst]} continue
    set fences {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend fences [fence_of [$load getInst]]
        }
      }
    }
    set fences [lsort -unique $fences]
    if {[llength $fences] == 1 && [lindex $fences 0] ne ""} {
      [$block findGroup [lindex $fences 0]] addInst $inst
      set grown 1
    }
  }
}

# Report of each fence's fill
dict for {strip boxes} $strips {
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  }
  set area 0.0
  set count 0
  foreach inst [[$block findGroup $strip] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  utl::info FLW 902 [format "fence %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" \
    $strip $count $area $box_area [expr {100.0 * $area / $box_area}]]
}
