# ============================================================================
# manacor_rfc_grid.toml  Sign-off configuration of the top with its new grid
# ============================================================================

# Release 1.2's top: release 1.1's routed top (the functional ECO,
# signoff/manacor_rfc_eco.toml) with its M8 and M9 bump straps drawn again
# wider by a metal-only change (make top-grid-eco, flow/grid_eco.tcl). The
# RTL and the reference netlist are the functional ECO's, and the bump feed
# points are generated from the new grid. Release 1.2 signed it off whole;
# since then the control interface ECO (signoff/manacor_rfc_ctrl.toml) is
# the final top, and make signoff runs this file's frozen and equiv checks
# alone, with the faults in the final top's file. Its goals below are
# judged only in a whole run (release 1.2's r32); the frozen run prints the
# figures that they bound.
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
