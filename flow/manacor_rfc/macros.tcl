# ============================================================================
# macros.tcl  Eight slices in two rows facing the centre channel
# ============================================================================

# Slice n stands in column n/2, the even slices in the south row and the odd
# ones mirrored about the x axis in the north row, so that the order along
# the channel runs west to east in alternating rows and every slice's pins
# face the channel.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_slice"} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
if {[llength $slices] != 8} {
  error "macros.tcl: [llength $slices] rfc_slice instances, eight expected"
}

# Sites of 0.054 um and rows of 0.27 um: 185 sites of west strip, channels
# of 222 sites (11.988 um), a south band of 167 rows (45.09 um) that holds
# the keep-out, and a centre channel of 44 rows (11.88 um).
set site_width 0.054
set row_height 0.27
set west       [expr {185 * $site_width}]
set channel_x  [expr {222 * $site_width}]
set south      [expr {167 * $row_height}]
set channel_y  [expr {44 * $row_height}]

foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry number inst
  set width [expr {[[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
  set height [expr {[[$inst getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
  set column [expr {$number / 2}]
  set x [expr {$west + $column * ($width + $channel_x)}]
  if {$number % 2 == 0} {
    set y $south
    set orientation R0
  } else {
    set y [expr {$south + $height + $channel_y}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
