# ============================================================================
# grid_eco.tcl  Metal-only change of the top's bump straps on M8 and M9
# ============================================================================

# The routed top of release 1.1 is read, its M8 and M9 straps, the cuts that
# join them to each other and to M7, and the M9 supply pins are taken off,
# and pdngen draws them again at the width below. M1 to M7 and their cuts,
# every cell and every signal wire stay as they are: the new cuts from M7
# join the M7 straps that the start holds.
foreach name {GRID_ECO_ODB GRID_ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grid_eco.tcl: $name is not set"
  }
}
read_db $::env(GRID_ECO_ODB)
set block [ord::get_db_block]

# Bump straps, power only, in pairs of a VDD and a VSS strap every 8 um at
# the offset of the floorplan's grid, as before, each 2.0 um wide in place
# of 1.6: the widest that the technology LEF allows on M8 and M9, which ask
# 1.0 um between wires wider than 1 um (2.0 um here).
set strap_width   2.0
set strap_spacing 2.0
set strap_pitch   8.0
set strap_offset  2.0

# ============================================================================
# Take off the old straps, their cuts and the M9 pins
# ============================================================================

# Kind of a supply shape: its layer, or for a cut its two layers
proc shape_kind {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
  }
  return [[$box getTechLayer] getName]
}

proc count_shapes {net_name} {
  set counts [dict create]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      dict incr counts [shape_kind $box]
    }
  }
  return $counts
}

# Every supply shape that the change keeps, with its place, sorted
set redrawn {M8 M9 M7-M8 M8-M9}
proc kept_shapes {net_name} {
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set kind [shape_kind $box]
      if {$kind ni $::redrawn} {
        lappend shapes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set kept [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "grid_eco.tcl: no net $net_name"
  }
  dict set kept $net_name [kept_shapes $net_name]
  set removed [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set kind [shape_kind $box]
      if {$kind ni $redrawn} continue
      dict incr removed $kind
      odb::dbSBox_destroy $box
    }
  }
  set pins 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
      incr pins
    }
  }
  puts "grid_eco: $net_name removed [join [lmap {kind count} $removed {list $kind $count}] {, }], $pins pins"
  puts "grid_eco: $net_name keeps [join [lmap {kind count} [count_shapes $net_name] {list $kind $count}] {, }]"
}

# ============================================================================
# New straps and cuts
# ============================================================================

# The existing grid holds the M7 straps and all below them. The new grid
# adds M8 and M9, the cuts between them and the cuts onto M7, and makes the
# M9 straps the supply pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
define_pdn_grid -name bump_straps -voltage_domains CORE -pins M9
add_pdn_stripe -grid bump_straps -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid bump_straps -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid bump_straps -layers {M7 M8}
add_pdn_connect -grid bump_straps -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# The change stops if any supply shape that it keeps moved, went or came
foreach net_name {VDD VSS} {
  puts "grid_eco: $net_name now [join [lmap {kind count} [count_shapes $net_name] {list $kind $count}] {, }]"
  if {[kept_shapes $net_name] ne [dict get $kept $net_name]} {
    error "grid_eco.tcl: $net_name's shapes below the new cuts differ from the start's"
  }
  puts "grid_eco: $net_name keeps [llength [dict get $kept $net_name]] shapes below the new cuts as they were"
}
write_db $::env(GRID_ECO_OUT)
