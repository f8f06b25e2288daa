# ============================================================================
# fence_release.tcl  Fences released before legalization
# ============================================================================

# The fences hold each unit to its strip in global placement only. The
# detailed placer leaves other cells inside a fence (DPL-0033, region
# check), so the fences are removed first and legalization keeps the
# cells near where global placement put them.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 903 "fence_release: $released fences released"
