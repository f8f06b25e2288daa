# ============================================================================
# scan_replace.tcl  Flip-flops swapped for their scan twins
# ============================================================================

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQNxN becomes SDFHxN
# here, right after the floorplan, and placement times the scan flops. Both
# have QN only. SE joins scan_en; SI stays open until the chains are
# stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace.tcl: scan_en drives no net"
}

# Flops that stay off the chains, as instance name patterns
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_${vt}]
}

# New instance in the old one's module, pins moved over, then the old
# instance removed and its name taken back
foreach entry $flops {
  lassign $entry inst master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_replace.tcl: no master $master_name"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set scan_flop [odb::dbInst_create $block $master ${name}_scan 0 $module]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}

utl::info FLW 900 "scan_replace: [llength $flops] flops swapped for scan flops, $kept kept off the chains"
