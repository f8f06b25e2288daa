# ============================================================================
# keepout.tcl  Process monitor keep-out on the south edge
# ============================================================================

# 30 x 45 um centred on the south edge, free of cells and signal routing.
# Its edges are widened to whole sites and rows, so that cut rows end on
# the site grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {int(15.0 * $dbu)}]
set x0 [expr {($centre - $half_width) / $site * $site}]
set x1 [expr {(($centre + $half_width) + $site - 1) / $site * $site}]
set y0 [$die yMin]
set y1 [expr {(int(45.0 * $dbu) + $row - 1) / $row * $row}]

# Rows are split around it, so that no tap lands inside
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set west_sites [expr {($x0 - [$box xMin]) / $site}]
  set east_sites [expr {([$box xMax] - $x1) / $site}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site [$box xMin] $y $orient HORIZONTAL $west_sites $site
  odb::dbRow_create $block ${name}_east $row_site $x1 $y $orient HORIZONTAL $east_sites $site
}

odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Routing obstructions at the keep-out's own size: on the widened edge they
# would cut the supply rail of the row above, which then floats (PSM-0069).
set wire_x0 [expr {$centre - $half_width}]
set wire_x1 [expr {$centre + $half_width}]
set wire_y1 [expr {[$die yMin] + int(45.0 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $wire_x0 $y0 $wire_x1 $wire_y1
}
