# ============================================================================
# spef_gap.tcl  Bad input: slice parasitics missing forty nets
# ============================================================================

# Deliberate test bug for flat_timing.tcl: the first forty nets of the
# slice's slow-corner SPEF lose their parasitics. It overwrites the SPEF,
# so it is run only in signoff's copy.
set spef build/signoff-views/rfc_slice/parasitics/SS.spef
set source [open $spef]
set target [open $spef.gap w]
set dropped 0
set skipping 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line] && $dropped < 40} {
    incr dropped
    set skipping 1
  }
  if {!$skipping} {
    puts $target $line
  }
  if {$skipping && [string match {\*END*} $line]} {
    set skipping 0
  }
}
close $source
close $target
file rename -force $spef.gap $spef
