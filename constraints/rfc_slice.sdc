# ============================================================================
# rfc_slice.sdc  Slice constraints for every mode (ps, fF)
# ============================================================================

# The flow runs the mode "flow": functional clocks with scan_en left free, so
# that placement and repair see the shift paths at speed as well. Sign-off
# names one of func, shift, capture and bist.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture bist}} {
  error "rfc_slice.sdc: unknown mode $mode"
}

# ============================================================================
# Clock clk
# ============================================================================

if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 888.8
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode settings
# ============================================================================

# test_mode drives nothing inside a slice, and bist_mode is registered at
# its pin, so the functional, capture and BIST modes differ only at the top.
# scan_en is the scan flops' select and the clock gates' test enable. It
# changes only on the shift clock, so shift mode times it as data at 10 ns,
# into every SE pin, with the port budget below.
if {$mode in {func capture bist}} {
  # Scan flops take functional data
  set_case_analysis 0 [get_ports scan_en]
}

# In the flow's own mode scan_en stays free as well, so that repair sees its
# paths. The flow's clk runs at speed, so scan_en gets the shift period as
# 11 clk cycles (9.78 ns), with its hold check kept at the launch edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# ============================================================================
# Port drivers and loads
# ============================================================================

# The slice's timing views are written without a driving cell, which
# write_timing_model would count into every arc; the top's cells drive them.
if {![info exists ::env(RFC_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ============================================================================
# Ports on clk
# ============================================================================

# Every slice port is driven from or read by a pipeline register of the top
# in the centre channel. The broadcast bus and the OR of the output words run
# the length of the channel, so the top takes 40% of the period on each side
# and the slice keeps 60% for a single register or its enable behind each pin.
# rst_n is synchronous here and is timed as data.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.4 * $clk_period}]

set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $top_share $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

set slice_outputs [all_outputs]
set_output_delay {*}$outside -max $top_share $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
