# ============================================================================
# manacor_rfc.sdc  Top-level constraints for every mode (ps, fF)
# ============================================================================

# The flow runs the mode "flow": functional clocks with scan_en and test_mode
# left free, so that placement and repair see the shift paths at speed as
# well. Sign-off names one of func, shift, capture and bist.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture bist}} {
  error "manacor_rfc.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

# In shift mode the SoC delivers clk and aclk undivided at 100 MHz
if {$mode eq "shift"} {
  set clk_period  10000.0
  set aclk_period 10000.0
} else {
  set clk_period  888.8
  set aclk_period 1777.6
}
set tck_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]

# The SoC divides aclk from clk and delivers it edge-aligned at its own port,
# so the two are timed together as related clocks, without synchronizers.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 25 [get_clocks {clk aclk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk tck}]

# The integration notes allow 20 ps of skew between the clk and aclk pins,
# added to the uncertainty of every crossing between them.
set_clock_uncertainty -setup 45 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 45 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]

# ============================================================================
# Mode settings
# ============================================================================

switch $mode {
  func -
  bist {
    # Functional and memory BIST modes: no scan, reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift at 100 MHz through every chain. scan_en changes only on the
    # shift clock and is timed as data here, with its port budget.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # At-speed capture: the tester drives the resets past their synchronizers
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# In the flow's own mode scan_en stays free as well, so that repair sees its
# paths. The flow's clocks run at speed, so scan_en gets the shift period as
# 11 clk cycles (9.78 ns), with its hold check kept at the launch edge. Both
# counts are in clk cycles (-start), since scan_en also reaches the aclk
# registers, where a setup count in aclk cycles put the hold edge 8.9 ns late.
if {$mode eq "flow"} {
  set_multicycle_path -setup -start 11 -from [get_ports scan_en]
  set_multicycle_path -hold -start 10 -from [get_ports scan_en]
}

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Pixel stream on clk, west edge
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 355 [get_ports {pix_data[*] pix_valid pix_last}]
set_input_delay {*}$outside -min 0 [get_ports {pix_data[*] pix_valid pix_last}]
set_output_delay {*}$outside -max 355 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# Compressed stream on clk, east edge
set_input_delay {*}$outside -max 445 [get_ports cmp_ready]
set_input_delay {*}$outside -min 0 [get_ports cmp_ready]
set_output_delay {*}$outside -max 445 [get_ports {cmp_data[*] cmp_valid cmp_last}]
set_output_delay {*}$outside -min 0 [get_ports {cmp_data[*] cmp_valid cmp_last}]

# Test controls and chains on clk, 40% of the period outside
set test_share [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $test_share [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# With scan_en at 0 every flop that scan_in reaches takes its D input, so
# scan_in is sampled only in shift mode, at 100 MHz. Its setup is dropped
# in the other modes and its hold kept; make scan-in-exception proves the
# endpoints on the final netlists. The chains exist once the layout
# stitches them, and the synthesized netlist leaves scan_in unread. The
# flow's own mode gives it the shift period, as it does scan_en.
if {$mode in {func capture bist} && [llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
if {$mode eq "flow"} {
  set_multicycle_path -setup -start 11 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold -start 10 -from [get_ports {scan_in[*]}]
}

# AXI4-Lite on aclk
set outside [at_mean_arrival aclk]
set axi_inputs [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
                           axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                            axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$outside -max 800 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 800 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# TAP on tck, 40% of the period each way; tap_tdo leaves on the falling edge
set outside [at_mean_arrival tck]
set tap_share [expr {0.4 * $tck_period}]
set_input_delay {*}$outside -max $tap_share [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max $tap_share [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and aresetn reach the first stage of their reset synchronizers (and,
# in test mode, the reset register behind them), and aresetn also gates
# axi_rvalid and axi_bvalid. Their arrival is bounded to two periods of the
# domain; hold is meaningless for an asynchronous pin.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $aclk_period}] -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# Valid outputs that aresetn gates
set reset_valids {}
foreach pin [get_fanout -from [get_ports aresetn] -endpoints_only -flat] {
  if {[get_full_name $pin] in {axi_rvalid axi_bvalid}} {
    lappend reset_valids [get_full_name $pin]
  }
}

# The valids fall with aresetn while the master is in reset as well (AMBA
# AXI and ACE Protocol Specification, section A3.1.2), so no running logic
# samples the fall. It is bounded to one aclk period less their 800 ps
# output budget (977.6 ps at speed), so that they are low at the master's
# registers from the first aclk edge a period after aresetn falls. A netlist
# without the path gets no bound, since an exception must match a path.
if {[llength $reset_valids]} {
  set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn] -to [get_ports $reset_valids]
}

# trst_n clears the TAP controller, its instruction register and the tck
# side of the BIST handshake asynchronously; its release is bounded to the
# TAP's pin budget, and removal is not timed because tck may be stopped.
set_max_delay -ignore_clock_latency $tap_share -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Crossings between tck and clk
# ============================================================================

# The BIST request and done cross through two-flop synchronizers, and the
# fail bits are loaded only after the synchronized done. Each crossing is
# bounded to one clk period, so that a synchronizer's first stage sees a
# settled value within a cycle; hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
