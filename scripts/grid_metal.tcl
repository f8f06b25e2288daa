# ============================================================================
# grid_metal.tcl  Supply metal and cuts of the top's grid, layer by layer
# ============================================================================

# Prints, for each supply net and layer of GRID_METAL_ODB, the strap area in
# um2 and, for each kind of cut array, the arrays and the cuts in them.
if {![info exists ::env(GRID_METAL_ODB)] || ![file readable $::env(GRID_METAL_ODB)]} {
  puts "grid_metal: FAIL GRID_METAL_ODB does not name a readable database"
  exit 1
}
read_db $::env(GRID_METAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set area [dict create]
  set arrays [dict create]
  set cuts [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set kind "[[[$box getTechVia] getBottomLayer] getName]-[[[$box getTechVia] getTopLayer] getName]"
          set count 1
        } else {
          set kind "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          set params [$via getViaParams]
          set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        }
        dict incr arrays $kind
        dict incr cuts $kind $count
      } else {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $area $layer]} {
          dict set area $layer 0.0
        }
        dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      }
    }
  }
  foreach layer {M5 M6 M7 M8 M9} {
    if {[dict exists $area $layer]} {
      puts [format "grid_metal %s %s: %.1f um2" $net_name $layer [dict get $area $layer]]
    }
  }
  foreach kind {M6-M7 M7-M8 M8-M9} {
    if {[dict exists $arrays $kind]} {
      puts [format "grid_metal %s %s: %d arrays, %d cuts" $net_name $kind [dict get $arrays $kind] [dict get $cuts $kind]]
    }
  }
}
