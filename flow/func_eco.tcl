# ============================================================================
# func_eco.tcl  Functional ECO on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Start database, its constraints and its sign-off parasitics
read_db $::env(FUNC_ECO_ODB)
source $::env(SET_RC_TCL)
read_spef -corner slow $::env(FUNC_ECO_SPEF)
read_spef -corner fast $::env(FUNC_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Worst slack of each corner (ps) and the counts over a limit
proc eco_figures {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "%s setup %.1f hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  lappend figures "[sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
  lappend figures "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins"
  return [join $figures ", "]
}

set before [eco_figures]
utl::info FLW 940 "func_eco: before, $before"

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# The incremental global router takes in the nets that change from here on
source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# ============================================================================
# Netlist edits
# ============================================================================

# Every edit is logged and its nets are rerouted. The change script names
# nets of the start database by what drives them and checks each one.
set touched_nets {}
set added_cells {}
set changed_pins {}

proc eco_fail {message} {
  utl::error FLW 941 "func_eco: $message"
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the start database"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "no net on $name/$pin"
  }
  return [$iterm getNet]
}

# Net that a register output reaches through buffers alone, checked
proc eco_buffered_net {net_name register pin} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    eco_fail "no net $net_name"
  }
  set path $net_name
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      eco_fail "$path has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq $register && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq $pin} {
      break
    }
    if {![string match BUF* $master]} {
      eco_fail "$path reaches [$inst getName] ($master), not $register/$pin"
    }
    set net [[$inst findITerm A] getNet]
    append path " <- [$inst getName]"
  }
  utl::info FLW 942 "func_eco: net $net_name is $register/$pin through $path"
  return [[ord::get_db_block] findNet $net_name]
}

# Registers that the outputs of the given cells reach through logic alone
# must all match the pattern
proc eco_cone_within {names pattern} {
  set nets {}
  foreach name $names {
    foreach iterm [[eco_inst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  set registers {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength [$net getBTerms]]} {
      eco_fail "[join $names {, }] reach the port of net [$net getName]"
    }
  }
  foreach name [dict keys $registers] {
    if {![string match $pattern $name]} {
      eco_fail "[join $names {, }] reach $name, outside $pattern"
    }
  }
  utl::info FLW 951 "func_eco: [join $names {, }] reach [dict size $registers] registers, all $pattern"
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    utl::info FLW 943 "func_eco: net $name added"
  }
  dict set ::touched_nets $name 1
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

# New cell near an existing one, connected pin by pin
proc eco_add_cell {name master near connections} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    eco_fail "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  if {$inst eq "NULL"} {
    eco_fail "cannot add $name, the name is taken"
  }
  $inst setLocation {*}[[eco_inst $near] getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    eco_connect $inst $pin $net
  }
  lappend ::added_cells $name
  return $inst
}

# Existing pin moved to another net
proc eco_move_pin {name pin net} {
  set inst [eco_inst $name]
  set old [[$inst findITerm $pin] getNet]
  eco_connect $inst $pin $net
  lappend ::changed_pins "$name/$pin"
  utl::info FLW 944 "func_eco: $name/$pin moved from [$old getName] to [$net getName]"
}

# New scan flops join the chain of the nearest scan flop of the same clock,
# after it and in the order given. That flop's scan output must feed one
# scan input, of a flop on the same leaf clock, so that no lockup is needed.
proc eco_stitch {flops} {
  set block [ord::get_db_block]
  set x0 [[[eco_inst [lindex $flops 0]] getBBox] xMin]
  set y0 [[[eco_inst [lindex $flops 0]] getBBox] yMin]
  set clock [[[eco_inst [lindex $flops 0]] findITerm CLK] getNet]
  set best {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $flops [$inst getName]] >= 0} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set successors {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend successors [$iterm getInst]
      }
    }
    if {[llength $successors] != 1} continue
    set successor [lindex $successors 0]
    if {![string match SDF* [[$successor getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock || [[$successor findITerm CLK] getNet] ne $clock} continue
    set distance [expr {abs([[$inst getBBox] xMin] - $x0) + abs([[$inst getBBox] yMin] - $y0)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst $successor]
    }
  }
  if {$best eq {}} {
    eco_fail "no scan flop on [$clock getName] to stitch after"
  }
  lassign $best distance previous successor
  set scan_enable [[$previous findITerm SE] getNet]
  set chain [[$previous findITerm QN] getNet]
  set order [$previous getName]
  foreach name $flops {
    set inst [eco_inst $name]
    eco_connect $inst SE $scan_enable
    eco_connect $inst SI $chain
    set chain [[$inst findITerm QN] getNet]
    lappend order $name
  }
  eco_move_pin [$successor getName] SI $chain
  lappend order [$successor getName]
  utl::info FLW 945 [format "func_eco: scan chain %s, %.2f um from the first new flop" \
    [join $order " -> "] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

source $::env(FUNC_ECO_CHANGE)

# ============================================================================
# Placement of the new cells
# ============================================================================

# Every start cell is locked, so legalizing moves the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells [$inst getName]] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name $added_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  utl::info FLW 946 [format "func_eco: cell %s %s at (%.3f, %.3f) um" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach name [lsort [dict keys $touched_nets]] {
  utl::info FLW 947 "func_eco: net $name rerouted"
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_func_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set routing_violations [drt::detailed_route_num_drvs]
set open_nets [expr {![design_is_routed -verbose]}]
check_antennas -report_file $::env(REPORTS_DIR)/6_0_func_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set clean [expr {$routing_violations == 0 && !$open_nets}]
if {$clean} {
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  write_db $::env(RESULTS_DIR)/6_0_func_eco-failed.odb
}

# ============================================================================
# Timing after extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_func_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_func_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_func_eco.spef

set after [eco_figures]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
foreach name $added_cells {
  if {[llength [get_pins -quiet $name/D]]} {
    report_checks -path_delay min -scenes fast -to [get_pins $name/D]
    report_checks -path_delay max -scenes slow -to [get_pins $name/D]
  }
}
report_check_types -max_slew -max_capacitance -violators

set summary "[llength $added_cells] cells added, [llength $changed_pins] pins moved, [dict size $touched_nets] nets rerouted"
utl::info FLW 948 "func_eco: before, $before"
utl::info FLW 948 "func_eco: after, $after"
utl::info FLW 948 "func_eco: $summary, $routing_violations routing violations"
if {$open_nets} {
  utl::error FLW 949 "func_eco: detailed routing left open nets"
}
if {!$clean} {
  utl::error FLW 950 "func_eco: detailed routing left $routing_violations violations, see $::env(REPORTS_DIR)/6_0_func_eco_drc.rpt"
}
