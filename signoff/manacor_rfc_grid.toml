# ============================================================================
# manacor_rfc_grid.toml  Sign-off configuration of the top with its new grid
# ============================================================================

# The final top since release 1.2: release 1.1's routed top (the functional
# ECO, signoff/manacor_rfc_eco.toml) with its M8 and M9 bump straps drawn
# again wider by a metal-only change (make top-grid-eco, flow/grid_eco.tcl).
# The RTL and the reference netlist are the functional ECO's, and the bump
# feed points are generated from the new grid.
include = ["signoff/manacor_rfc.limits.toml", "signoff/manacor_rfc.common.toml",
           "signoff/manacor_rfc_grid.bumps.toml"]
design  = "designs/manacor_rfc_eco.json"

[files]
synth = "build/flow/results/asap7/manacor_rfc/resynth/1_2_yosys.v"
odb   = "build/flow/results/asap7/manacor_rfc/grid_eco/6_final.odb"
gds   = "build/flow/results/asap7/manacor_rfc/grid_eco/6_final.gds"

# ============================================================================
# Start layout
# ============================================================================

# Every cell, signal wire and clock buffer of release 1.1 stays, and so do
# M1 to M7 with the cuts between them. The change draws M8, M9, the cuts
# between them (V8) and the cuts from M7 onto M8 (V7). Each new V7 cut
# array has its enclosure on M7, which the check counts as a change of the
# supply nets on M7: the exception names them. Below M7 they are unchanged
# without it, and flow/grid_eco.tcl stops if any supply shape that it keeps
# differs from the start's.
[frozen]
start  = "build/flow/results/asap7/manacor_rfc/func_eco/6_final.odb"
keep   = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["VDD", "VSS"]
reason = "the new V7 cut arrays onto the unchanged M7 straps of VDD and VSS bring their M7 enclosures; no M7 strap and no signal wire changes"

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
needs   = ["build/flow/results/asap7/manacor_rfc/grid_eco/6_final.odb", "build/signoff-views/manacor_rfc/layout/final.v",
           "build/flow/views/rfc_slice_slow.lib", "build/flow/views/rfc_slice_fast.lib", "build/flow/views/rfc_slice_typical.lib",
           "build/signoff-views/manacor_rfc/parasitics/SS.spef", "build/signoff-views/manacor_rfc/parasitics/FF.spef",
           "build/signoff-views/manacor_rfc/parasitics/TT.spef", "build/flow/top-timing-views/manacor_rfc_fast.lib"]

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
build = "make eco-source"
fails = "bench:run/test=bist,race"

[[fault]]
name    = "bist_start_unwaited_race"
patch   = "tests/cases/faults/bist_start_unwaited.patch"
build   = "make eco-source"
command = "make bist-rtl BIST_RTL_RUNS=race"
says    = "not out on cmp_* before rst_n"

# The bump list for sign-off left as it was before the grid it belongs to:
# the check that regenerates it from the grid must find it differs.
[[fault]]
name    = "grid_bumps_stale"
patch   = "tests/cases/faults/grid_bumps_stale.patch"
command = "make top-grid-sources-check"
says    = "top-grid-sources-check: FAIL"
needs   = ["build/flow/results/asap7/manacor_rfc/grid_eco/6_1_fill.odb"]

# ============================================================================
# Targets of the grid change
# ============================================================================

# A metal-only change: no cell is added, moved, resized or removed, and no
# net but the two supply nets, whose straps are drawn again, is routed anew
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2
