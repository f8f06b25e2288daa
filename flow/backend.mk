# ============================================================================
# backend.mk  ORFS settings from the clock tree on, shared by slice and top
# ============================================================================

# Kept apart from config.mk, whose changes restart a level from synthesis:
# a change here restarts from the stage that reads it.

# ============================================================================
# Clock tree
# ============================================================================

# The SRAMs' (and at the top the slices') clock pins leave the tree builder's
# macro tree: cts_pre.tcl takes them off, cts_post.tcl hangs each on the
# nearest leaf of the register tree. Clock buffers in LVT, wire estimate on M5.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(RFC_ROOT)/flow/cts_pre.tcl

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built: the SDC is read again after the tree, then timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RFC_ROOT)/flow/cts_post.tcl
export RFC_SDC_FILE           = $(SDC_FILE)

# ============================================================================
# Repair margins and routing
# ============================================================================

export SETUP_SLACK_MARGIN     = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ============================================================================
# GDS
# ============================================================================

# The kit's fakeram macros have a LEF and Liberty but no layout, so their
# cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY        = fakeram.*

# ============================================================================
# Global routing
# ============================================================================

# The top's congestion is reported every five of its extra iterations, for
# the overflow map of the centre channel.
ifeq ($(DESIGN_NAME),manacor_rfc)
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
endif

# ============================================================================
# Top: clock balance and margins against extraction
# ============================================================================

# clk's trunk, the slice spine along the centre channel and one branch
# root for each group of top registers are built before the tree builder,
# which grows trees below the roots only. Each root is then delayed to the
# slices' arrival. aclk's tree (62 registers) is far shorter than clk's, so
# cts_post.tcl delays it at the port. The top's clock trunks run for
# hundreds of um and are routed on M4 to M7, near the M5 wires that the
# tree builder and repair assume. Sign-off's extraction of run r11 gave up
# to 0.46 ns of slew against 0.32 ns, hence the wider slew and capacitance
# margins. Hold margins of 40 and 20 ps put 2,974 and 2,805 hold buffers on
# the new tree (run r16), crowding the centre channel until global routing
# overflowed beside the hub, so hold keeps a 10 ps margin and the post-route
# ECO takes the last few endpoints.
ifeq ($(DESIGN_NAME),manacor_rfc)
export PRE_CTS_TCL            = $(RFC_ROOT)/flow/manacor_rfc/clock_tree.tcl
export RFC_CLOCK_BALANCE      = $(RFC_ROOT)/flow/manacor_rfc/clock_balance.tcl
export RFC_BALANCED_CLOCKS    = aclk clk
export PRE_GLOBAL_ROUTE_TCL   = $(RFC_ROOT)/flow/manacor_rfc/grt_pre.tcl
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20
export HOLD_SLACK_MARGIN      = 10

# Routing left the top's registers 11 to 18 ps ahead of the slices' at SS
# and the row-buffer SRAMs of four slices up to 46.1 ps behind them, over
# the 44.4 ps of the cross-level skew target (run r19). One more delay
# cell at each group root brought them within 8.6 ps (run r20).
export RFC_CLOCK_GROUP_EXTRA  = 1

# Leaves whose registers span more than RFC_LEAF_SPAN um are split by
# cts_post.tcl: at 60 um, run r21 split 22 leaves and brought the widest
# channel leaf from 138.7 to 58.2 um after routing.
export RFC_LEAF_SPAN          = 60
endif
