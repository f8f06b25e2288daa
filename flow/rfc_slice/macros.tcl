# ============================================================================
# macros.tcl  Row buffer south-west, survivor memory south-east
# ============================================================================

proc instance_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] instances of $master, one expected"
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

# Row buffer flush with the core's south-west corner, mirrored about the y
# axis so that its pins, on the macro's west edge, face the trellis
set row_buffer [instance_of_master fakeram_256x64]
set x [expr {[$core xMin] / double($dbu)}]
set y [expr {[$core yMin] / double($dbu)}]
place_macro -macro_name [$row_buffer getName] -location [list $x $y] -orientation MY
$row_buffer setPlacementStatus FIRM

# Survivor memory flush with the south-east corner, pins facing west
set survivor [instance_of_master fakeram7_256x32]
set width [expr {[[$survivor getMaster] getWidth] / double($dbu)}]
set x [expr {floor(([$core xMax] / double($dbu) - $width) / $site_width) * $site_width}]
place_macro -macro_name [$survivor getName] -location [list $x $y] -orientation R0
$survivor setPlacementStatus FIRM
