# ============================================================================
# column_registers.tcl  Broadcast registers moved to their slice pins
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# After global placement, the broadcast registers of each column of slices
# (2c and 2c + 1) and the inverters behind them are moved into the channel
# at the slice pins that they drive, staggered over eight rows, and the
# detailed placer legalizes them there. Left where the global placer put
# them, the far column's set stood over the next column and its bus ran
# beside that column's own, which overflowed the centre channel (run r16).
# Held in place through global placement instead, they made it diverge.
set column_widths {slice_in_data 160 slice_bist_addr 8 slice_cand_enable 2 slice_rst_n 1
                   slice_in_last 1 slice_bist_mode 1 slice_bist_valid 1 slice_bist_write 1
                   slice_bist_data 1 slice_bist_clear 1}
set site [expr {int(0.054 * $dbu)}]
set row [expr {int(0.27 * $dbu)}]
set channel_row [expr {([[[$block findInst u_slice_0] getBBox] yMax] + [[[$block findInst u_slice_1] getBBox] yMin]) / 2}]
set channel_row [expr {[$core yMin] + (($channel_row - [$core yMin]) / $row) * $row}]
set held 0
set free 0
foreach inst [$block getInsts] {
  if {![regexp {^u_channel/(slice_[a-z_]+)\\\[(\d+)\\\]} [$inst getName] -> signal bit]} continue
  if {![dict exists $column_widths $signal]} continue
  set pin_x ""
  set stages {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && $pin_x eq ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set stage [$load getInst]
        if {[[$stage getMaster] getName] eq "rfc_slice"} {
          set pin_x [expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}]
        } elseif {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$stage getMaster] getName]]} {
          lappend next [[$stage findITerm Y] getNet]
          lappend stages $stage
        }
      }
    }
    set nets $next
  }
  if {$pin_x eq ""} {
    incr free
    continue
  }
  set x [expr {[$core xMin] + (($pin_x - [[$inst getMaster] getWidth] / 2 - [$core xMin]) / $site) * $site}]
  set y [expr {$channel_row + ($held % 8 - 4) * $row}]
  foreach cell [concat [list $inst] $stages] {
    $cell setLocation $x $y
  }
  incr held
}
utl::info FLW 904 "column_registers: $held broadcast registers moved to their slice pins, $free left where they were"
