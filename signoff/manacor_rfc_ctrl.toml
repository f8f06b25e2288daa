# ============================================================================
# manacor_rfc_ctrl.toml  Sign-off configuration of the final top
# ============================================================================

# The grid change's routed top (signoff/manacor_rfc_grid.toml) with the
# control interface mended by a functional ECO: the TAP's Test-Logic-Reset
# drops a BIST request, the register slave ignores address bits 1:0, and
# axi_rvalid and axi_bvalid fall with aresetn. The RTL is the frozen RTL with
# the patches of eco/ and eco/ctrl applied to a copy (make ctrl-source), and
# the reference netlist is that RTL through the top's synthesis script
# (make top-resynth-ctrl).
include = ["signoff/manacor_rfc.limits.toml", "signoff/manacor_rfc.common.toml",
           "signoff/manacor_rfc_grid.bumps.toml"]
design  = "designs/manacor_rfc_ctrl.json"

[files]
synth = "build/flow/results/asap7/manacor_rfc/resynth_ctrl/1_2_yosys.v"
odb   = "build/flow/results/asap7/manacor_rfc/ctrl_eco/6_final.odb"
gds   = "build/flow/results/asap7/manacor_rfc/ctrl_eco/6_final.gds"

# ============================================================================
# Start layout
# ============================================================================

# New cells go in free sites and every start cell stays where it is. No
# register is added, so the clock tree keeps its sinks.
[frozen]
start  = "build/flow/results/asap7/manacor_rfc/grid_eco/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# ============================================================================
# Unread inputs
# ============================================================================

# Bits 1:0 of an address are ignored (interface specification, section 4.1).
# The read decode took axi_araddr[1:0] alone, and its gate now reads a tie
# cell; axi_awaddr[1:0] still load the start's address register, whose
# outputs only the scan chain reads.
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]"]
reason = "bits 1:0 of a register address are ignored"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

[[fault]]
patch   = "tests/cases/faults/merger_valid_unreset.patch"
command = "make reset-sim-top"
says    = "reset: FAIL cmp_valid"

# Own checks across the levels. Each build overwrites a built file of the
# copy with a bad input, and the check on it must fail.
[[fault]]
name    = "spef_gap"
build   = "tclsh tests/cases/faults/spef_gap.tcl"
command = "make flat-timing-func-slow"
says    = "drivers without parasitics"
needs   = ["build/signoff-views/manacor_rfc/layout/final.v", "build/signoff-views/rfc_slice/layout/final.v",
           "build/signoff-views/manacor_rfc/parasitics/SS.spef", "build/signoff-views/rfc_slice/parasitics/SS.spef"]

[[fault]]
name    = "heavy_slice_clock"
build   = "tclsh tests/cases/faults/heavy_slice_clock.tcl"
command = "make clock-skew-slow"
says    = "clock_skew: FAIL func/slow"
needs   = ["build/signoff-views/manacor_rfc/layout/final.v", "build/signoff-views/rfc_slice/layout/final.v",
           "build/signoff-views/manacor_rfc/parasitics/SS.spef", "build/signoff-views/rfc_slice/parasitics/SS.spef"]

# The top's views written the old way, one session a corner at sharp input
# edges: the fast view's clock-to-output arcs are then the late arrivals.
[[fault]]
patch   = "tests/cases/faults/top_view_one_session.patch"
build   = "make top-timing-views"
command = "make view-arcs-top-fast"
says    = "view_arcs: FAIL manacor_rfc fast"
needs   = ["build/flow/results/asap7/manacor_rfc/ctrl_eco/6_final.odb", "build/signoff-views/manacor_rfc/layout/final.v",
           "build/flow/views/rfc_slice_slow.lib", "build/flow/views/rfc_slice_fast.lib", "build/flow/views/rfc_slice_typical.lib",
           "build/signoff-views/manacor_rfc/parasitics/SS.spef", "build/signoff-views/manacor_rfc/parasitics/FF.spef",
           "build/signoff-views/manacor_rfc/parasitics/TT.spef", "build/flow/top-timing-views/manacor_rfc_fast.lib"]

# The top's combinational arcs (aresetn to the AXI valids) as
# write_timing_model gives them, without the wire to the pin: the slow
# view's arcs are then 4 ps short of the top's delay.
[[fault]]
patch   = "tests/cases/faults/top_view_through_unanchored.patch"
build   = "make top-timing-views"
command = "make view-arcs-top-slow"
says    = "view_arcs: FAIL manacor_rfc slow setup"
needs   = ["build/flow/results/asap7/manacor_rfc/ctrl_eco/6_final.odb", "build/signoff-views/manacor_rfc/layout/final.v",
           "build/flow/views/rfc_slice_slow.lib", "build/flow/views/rfc_slice_fast.lib", "build/flow/views/rfc_slice_typical.lib",
           "build/signoff-views/manacor_rfc/parasitics/SS.spef", "build/signoff-views/manacor_rfc/parasitics/FF.spef",
           "build/signoff-views/manacor_rfc/parasitics/TT.spef", "build/flow/top-timing-views/manacor_rfc_slow.lib"]

[[fault]]
name    = "channel_overflow"
build   = "openroad -no_splash -exit tests/cases/faults/channel_overflow.tcl"
command = "make congestion-map"
says    = "congestion_map: FAIL"
needs   = ["build/flow/results/asap7/manacor_rfc/base/5_1_grt.odb"]


# The BIST start without its wait, as in release 1.0.1: the bench's race run
# and the gate-level race run must each lose the block taken on the second
# and third clk edge after the request's tck edge.
[[fault]]
patch = "tests/cases/faults/bist_start_unwaited.patch"
build = "make ctrl-source"
fails = "bench:run/test=bist,race,tap_reset_request"

[[fault]]
name    = "bist_start_unwaited_race"
patch   = "tests/cases/faults/bist_start_unwaited.patch"
build   = "make ctrl-source"
command = "make bist-rtl BIST_RTL_RUNS=race"
says    = "not out on cmp_* before rst_n"

# Each control mend taken out of its patch alone: the bench run that
# carries its test must fail.
[[fault]]
patch = "tests/cases/faults/tap_reset_request_kept.patch"
build = "make ctrl-source"
fails = "bench:run/test=bist,race,tap_reset_request"

# The request cleared one tck edge after Test-Logic-Reset is entered, as
# before the mend, so it stays when tck stops on the entering edge.
[[fault]]
patch = "tests/cases/faults/tap_reset_entry_late.patch"
build = "make ctrl-source"
fails = "bench:run/test=reset_core,tap_reset_entry"

[[fault]]
patch = "tests/cases/faults/axi_address_bits_decoded.patch"
build = "make ctrl-source"
fails = "bench:run/test=axi,axi_address_bits"

[[fault]]
patch = "tests/cases/faults/axi_valid_reset_late.patch"
build = "make ctrl-source"
fails = "bench:run/test=reset_axi,axi_reset_valid"

# The bump list for sign-off left as it was before the grid it belongs to:
# the check that regenerates it from the grid must find it differs.
[[fault]]
name    = "grid_bumps_stale"
patch   = "tests/cases/faults/grid_bumps_stale.patch"
command = "make top-grid-sources-check"
says    = "top-grid-sources-check: FAIL"
needs   = ["build/flow/results/asap7/manacor_rfc/grid_eco/6_1_fill.odb"]

# ============================================================================
# Targets of the ECO
# ============================================================================

# The ECO adds cells and moves, resizes and removes none of the start's
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
