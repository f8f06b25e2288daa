# ============================================================================
# flat_design.tcl  Top and slices read flat, with parasitics
# ============================================================================

# Sourced by flat_timing.tcl and clock_skew.tcl after they define fail.
# One session holds one mode and one corner.
foreach name {FLAT_MODE FLAT_CORNER FLAT_WORK FLAT_LIBS FLAT_SDC FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}

# ============================================================================
# Cells, netlists and parasitics
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The slice's own netlist defines rfc_slice, so the top links to its cells
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design manacor_rfc

# A cell without a timing view would be linked as an empty box
set empty {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend empty [get_full_name $instance]
  }
}
if {[llength $empty]} {
  fail "[llength $empty] instances have no timing view: [lrange $empty 0 2]"
}

set slice_instances [get_cells -filter "ref_name == rfc_slice" *]
if {[llength $slice_instances] != 8} {
  fail "[llength $slice_instances] rfc_slice instances in the top netlist, 8 expected"
}

# Sign-off writes the SPEF of a flat layout, whose names hold slashes, with
# the divider |. This network finds those names only through /, so a copy
# with the divider / is read.
proc divided_copy {spef name} {
  set copy [file join $::env(FLAT_WORK) $name.spef]
  exec sed {1,40s/^\*DIVIDER .*/*DIVIDER \//} $spef > $copy
  return $copy
}

set top_spef [divided_copy $::env(FLAT_TOP_SPEF) manacor_rfc]
read_spef $top_spef
set slice_spef [divided_copy $::env(FLAT_SLICE_SPEF) rfc_slice]
foreach instance $slice_instances {
  read_spef -path [get_full_name $instance] $slice_spef
}
file delete $top_spef $slice_spef

# ============================================================================
# Constraints of the mode
# ============================================================================

# The top's SDC names only ports, so it holds flat as it does at the top.
# The slice's SRAM derate (typical-only views) is a library cell setting
# that its own SDC makes inside the slice, and is repeated here.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
