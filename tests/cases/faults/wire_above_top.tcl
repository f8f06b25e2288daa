# ============================================================================
# wire_above_top.tcl  Bad input: a slice signal wire on M7
# ============================================================================

# Deliberate test bug for check_floorplan.tcl on a final database: one
# signal net of the routed slice gains a 2 um segment on M7, above the
# slice's top routing layer. It overwrites the database, so it is run only
# in signoff's copy.
read_db build/flow/results/asap7/rfc_slice/base/6_final.odb
set block [ord::get_db_block]
set net [$block findNet rst_n]
set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 4000}]
set encoder [odb::new_dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
odb::delete_dbWireEncoder $encoder
write_db build/flow/results/asap7/rfc_slice/base/6_final.odb
