# ============================================================================
# eco.tcl  Post-route hold, slew and capacitance repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed database, its constraints and sign-off's parasitics
read_db $::env(ECO_ODB)

# The committed SDC, given as ECO_SDC, takes its port budgets from the
# register nearest the mean clock arrival, so it is read once the
# parasitics are in. The flow's written SDC kept the register chosen at the
# clock tree stage, which put pix_valid's path 7.9 ps off sign-off's (r20).
source $::env(SET_RC_TCL)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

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
utl::info FLW 920 "eco: before, $before"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]
remove_fillers

# Cells and their nets before repair
proc signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [signal_nets $inst]]
}

source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Port registers clocked early
# Sign-off holds every register on a port path within 5% of the period
# (44.4 ps) of the mean register latency, at every corner. The tree builder
# hung merger_rst_n_q, which resets the merger's outputs, on a short leaf:
# 53.6 ps before the mean at SS in run r20 and 67.7 ps in run r21, the only
# register left outside. A port register more than ECO_PORT_EARLY ps before
# the mean at the slow corner gets delay cells on its own clock pin, one at
# a time, until it is within ECO_PORT_TARGET ps of the mean (at most
# ECO_PORT_CELLS cells). The mean is the sign-off helper's, the same figure
# that the SDC's port budgets count from. Port registers are read in the
# functional mode: those that a data input reaches, and those that reach an
# output. A late register is only reported.
set touched_nets {}
proc eco_port_registers {} {
  set_case_analysis 0 [get_ports scan_en]
  set names {}
  foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    set paths [find_timing_paths $option $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [expr {$option eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set name [get_full_name $pin]
      if {![regexp {^(.+)/[^/]+$} $name -> cell_name]} continue
      if {[llength [get_pins -quiet $cell_name/CLK]]} {
        dict set names $cell_name 1
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return [dict keys $names]
}

# Latency of a register's clock pin at the slow corner (ps), rising edge
proc eco_latency {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set values {}
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      lappend values [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return [lindex $values 0]
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
set port_registers [eco_port_registers]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set mean [mean_clock_arrival $clock slow]
  dict for {pin corners} $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ni $port_registers} continue
    set latency [expr {[dict get $corners slow] * 1e12}]
    if {$latency > $mean + $::env(ECO_PORT_EARLY)} {
      utl::info FLW 931 [format "eco: port register %s %.1f ps after the %s mean at SS, left as it is" \
        [get_full_name $cell] [expr {$latency - $mean}] $clock]
    }
    if {$latency >= $mean - $::env(ECO_PORT_EARLY)} continue
    set first_latency $latency
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_name $pin]]
    set added_cells 0
    while {$latency < $mean - $::env(ECO_PORT_TARGET) && $added_cells < $::env(ECO_PORT_CELLS)} {
      incr delayed
      incr added_cells
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $delay_master eco_clock_delay_$delayed]
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block eco_clock_delay_${delayed}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm disconnect
      $iterm connect $output
      lappend touched_nets [$net getName]
      set latency [eco_latency $pin]
    }
    utl::info FLW 930 [format "eco: port register %s %.1f ps before the %s mean %.1f ps at SS, %d delay cells, now %+.1f ps" \
      [get_full_name $cell] [expr {$mean - $first_latency}] $clock $mean $added_cells [expr {$latency - $mean}]]
  }
}
utl::info FLW 932 "eco: $delayed delay cells on early port registers' clocks"

# Slow edges on the extracted wires
# A buffer that the flow sized on estimated wires can drive a routed wire
# whose extracted slew exceeds its load's limit (BUFx3 driving 26 fF to the
# in_data pins of slices 6 and 7 at 170 ps against the view's 160 ps, run
# r19). A buffer added at the pin fixed the edge but cost that path 68 ps of
# setup (r19 trial). The driver is sized up instead, one step at a time,
# until the pin is below its limit by ECO_SIZE_MARGIN percent, read on
# sign-off's parasitics, which the wire keeps.
set size_steps {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
proc slew_violators {} {
  set file [file join $::env(REPORTS_DIR) 6_0_eco_slew.rpt]
  report_check_types -max_slew -violators -digits 3 > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name limit]} {
      dict set pins $name $limit
    }
  }
  close $channel
  return $pins
}
set sized 0
dict for {name limit} [slew_violators] {
  set pin [get_pins $name]
  set goal [expr {$limit * (1.0 - $::env(ECO_SIZE_MARGIN) / 100.0)}]
  if {[get_property $pin slew_max] <= $goal} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w)$} [get_property $cell ref_name] -> size flavour]} continue
  set index [lsearch $size_steps $size]
  foreach step [lrange $size_steps [expr {$index + 1}] end] {
    replace_cell $cell ${step}_ASAP7_75t_$flavour
    if {[get_property $pin slew_max] <= $goal} break
  }
  incr sized
  utl::info FLW 928 [format "eco: %s sized to %s, %s at %.1f ps against %.1f ps" [get_full_name $cell] \
    [get_property $cell ref_name] $name [get_property $pin slew_max] $limit]
}
utl::info FLW 929 "eco: $sized drivers of slow edges sized up"

# Nets that repair_design touches get placement estimates, the others keep
# sign-off's parasitics. Estimates read low against extraction, hence the
# slew margin.
est::set_parasitics_src placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Setup by sizing and pin swaps only. On a routed database repair_timing
# gives each net that it changes a new global route in place of its wire,
# and its buffer removal stops there on a pin without a route (GRT-0703).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -skip_buffer_removal

# The delay cells serve hold here alone; the flow's list bars every *xp* cell.
unset_dont_use $::env(ECO_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(ECO_HOLD_CELLS)

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of added, removed, resized and moved cells lose their wires
set changed_nets {}
set added {}
set altered {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] old_master location orient
    dict unset cells $name
    if {$old_master eq $master && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    dict incr altered $master
  } else {
    dict incr added $master
  }
  foreach net_name [signal_nets $inst] {
    dict set changed_nets $net_name 1
  }
  utl::info FLW 921 "eco: $name $master at [$inst getLocation]"
}
dict for {name entry} $cells {
  foreach net_name [lindex $entry 3] {
    dict set changed_nets $net_name 1
  }
}
foreach net_name $touched_nets {
  dict set changed_nets $net_name 1
}
foreach net_name [dict keys $changed_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set summary "added {$added}, resized or moved {$altered}, [dict size $cells] removed, [dict size $changed_nets] nets rerouted"
utl::info FLW 922 "eco: $summary"

# The incremental router counts only the demand of the nets it reroutes,
# and can still report an overflowed gcell. Detailed routing judges the
# real space, and its violations fail the stage.
global_route -end_incremental -allow_congestion -verbose

# ============================================================================
# Routing and fill
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a net that repair did not touch, whose pin lost its
# access point next to a moved cell (DRT-1231). That net loses its wire too,
# and routing starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error $message
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  odb::dbWire_destroy [$net getWire]
  utl::warn FLW 923 "eco: DRT-1231 at $pin, net [$net getName] unrouted, routing again"
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set routing_violations [drt::detailed_route_num_drvs]
set open_nets [expr {![design_is_routed -verbose]}]
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A routing with violations or open nets is kept apart, so that make does
# not take it for a finished stage.
set clean [expr {$routing_violations == 0 && !$open_nets}]
if {$clean} {
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  write_db $::env(RESULTS_DIR)/6_0_eco-failed.odb
}

# ============================================================================
# Timing after extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef

set after [eco_figures]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators

utl::info FLW 924 "eco: before, $before"
utl::info FLW 924 "eco: after, $after"
utl::info FLW 924 "eco: $summary, $routing_violations routing violations"
if {$open_nets} {
  utl::error FLW 925 "eco: detailed routing left open nets"
}
if {!$clean} {
  utl::error FLW 926 "eco: detailed routing left $routing_violations violations, see $::env(REPORTS_DIR)/6_0_eco_drc.rpt"
}
