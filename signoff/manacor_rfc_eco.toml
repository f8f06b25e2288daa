# ============================================================================
# manacor_rfc_eco.toml  Sign-off configuration of the ECO'd top
# ============================================================================

# The BIST start wait, made as a functional ECO on release 1.0.1's routed
# top. The RTL is the frozen RTL with the patches of eco/ applied to a copy
# (make eco-source), and the reference netlist is that RTL resynthesized by
# the top's own synthesis script (make top-resynth). Release 1.1 signed it
# off whole; since release 1.2 the grid change (signoff/manacor_rfc_grid.toml)
# is the final top, and make signoff runs this file's frozen and equiv checks
# alone, with the faults in the grid change's file. Its goals below are
# judged only in a whole run (release 1.1's r29); the frozen run prints the
# figures that they bound.
include = ["signoff/manacor_rfc.limits.toml", "signoff/manacor_rfc.common.toml",
           "signoff/manacor_rfc.bumps.toml"]
design  = "designs/manacor_rfc_eco.json"

[files]
synth = "build/flow/results/asap7/manacor_rfc/resynth/1_2_yosys.v"
odb   = "build/flow/results/asap7/manacor_rfc/func_eco/6_final.odb"
gds   = "build/flow/results/asap7/manacor_rfc/func_eco/6_final.gds"

# ============================================================================
# Start layout
# ============================================================================

[frozen]
start  = "build/flow/results/asap7/manacor_rfc/eco/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_bist_sequencer.closed_q*"]
reason = "the four flops of the BIST start wait are new sinks of the sequencer's existing leaf clock net clknet_4_15__leaf_clk_north_root_net; no clock cell is added, moved or resized"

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
