# ============================================================================
# channel_overflow.tcl  Bad input: top global route over capacity on M4
# ============================================================================

# Deliberate test bug for congestion_map.py: every gcell of M4 in the top's
# global route is given two tracks more than its capacity. It overwrites
# the database, so it is run only in signoff's copy.
read_db build/flow/results/asap7/manacor_rfc/base/5_1_grt.odb
set grid [[ord::get_db_block] getGCellGrid]
set layer [[ord::get_db_tech] findLayer M4]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    $grid setUsage $layer $i $j [expr {[$grid getCapacity $layer $i $j] + 2}]
  }
}
write_db build/flow/results/asap7/manacor_rfc/base/5_1_grt.odb
