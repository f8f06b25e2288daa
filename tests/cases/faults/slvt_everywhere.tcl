# ============================================================================
# slvt_everywhere.tcl  Bad input: slice database swapped to SLVT
# ============================================================================

# Deliberate test bug for slvt_share.tcl: every cell of the final slice
# that has an SLVT twin in the database's libraries becomes that twin. It
# overwrites the database, so it is run only in signoff's copy.
read_db build/signoff-views/rfc_slice/layout/final.odb
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "slvt_everywhere: $swapped cells swapped"
write_db build/signoff-views/rfc_slice/layout/final.odb
