# ============================================================================
# rename_nets.tcl  Nets named like an instance renamed on the final database
# ============================================================================

# SPEF maps nets and instances in one name space, so a net that shares an
# instance's name gets no parasitics at sign-off. The balancing step of run
# r14 gave its delay buffers and their nets one name; it now names them
# apart, and this step renames such nets on a database built before that.
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    regsub {_([0-9]+)$} $name {_net_\1} new
    $net rename $new
    incr renamed
  }
}
utl::info FLW 921 "rename_nets: $renamed nets renamed"
write_db $::env(RENAME_ODB)
