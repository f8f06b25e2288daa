# ============================================================================
# hot_workload.tcl  Bad input: slice workload thirty times too hot
# ============================================================================

# Deliberate test bug for ir_drop.tcl: each instance's power in sign-off's
# table of the slice's workload is multiplied by 30. It overwrites the
# table, so it is run only in signoff's copy.
set table build/signoff-views/rfc_slice/power/instances.tsv
set stream [open $table]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set stream [open $table w]
puts $stream [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  lset fields 5 [expr {30.0 * [lindex $fields 5]}]
  puts $stream [join $fields \t]
}
close $stream
