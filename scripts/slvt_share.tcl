# ============================================================================
# slvt_share.tcl  Share of SLVT cells at each level
# ============================================================================

# Run once for each level. Cells are the standard cells that have a signal
# pin, so taps, fill and decap are left out, as are the SRAMs and slices.
set limit_pct 25.0

proc fail {what} {
  puts "slvt_share: FAIL $what"
  exit 1
}

if {![info exists ::env(SLVT_ODB)] || ![file readable $::env(SLVT_ODB)]} {
  fail "database [expr {[info exists ::env(SLVT_ODB)] ? $::env(SLVT_ODB) : {SLVT_ODB}}] cannot be read"
}
read_db $::env(SLVT_ODB)
set level [[ord::get_db_block] getName]
if {$level ni {rfc_slice manacor_rfc}} {
  fail "$::env(SLVT_ODB) holds $level, no level of Manacor-RFC"
}

# Count by the Vt suffix of the master's name
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "[$inst getName] is a [$master getName], of no known Vt"
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "$level has no standard cells"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share %s: %d of %d cells SLVT, %.1f%% (limit %.0f%%)" $level $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  fail [format "%s at %.1f%%, over %.0f%%" $level $share $limit_pct]
}
puts "slvt_share: PASS"
