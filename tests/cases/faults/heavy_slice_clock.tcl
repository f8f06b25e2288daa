# ============================================================================
# heavy_slice_clock.tcl  Bad input: slice capacitance ten times too large
# ============================================================================

# Deliberate test bug for clock_skew.tcl: the capacitance unit of the
# slice's slow-corner SPEF is multiplied by ten, which slows the slices'
# own clock trees against the top's registers. It overwrites the SPEF, so
# it is run only in signoff's copy.
set spef build/signoff-views/rfc_slice/parasitics/SS.spef
set source [open $spef]
set target [open $spef.heavy w]
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([\d.]+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {10.0 * $value}] $unit"
  }
  puts $target $line
}
close $source
close $target
file rename -force $spef.heavy $spef
