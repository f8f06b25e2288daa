# ============================================================================
# manacor_rfc.common.toml  Top-level sign-off settings of both layouts
# ============================================================================

# clk and aclk are edge-aligned at the pins, aclk divided from clk in the SoC
related_clocks = [["clk", "aclk"]]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/manacor_rfc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/manacor_rfc.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/manacor_rfc.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/manacor_rfc.sdc"]

# ============================================================================
# Port budgets in shift mode
# ============================================================================

# The stream and register ports keep their at-speed budgets while the
# chains shift at 100 MHz.
[[timing.port]]
name       = "pix_*"
modes      = ["shift"]
input_ns   = [0.0, 0.355]
output_ns  = [0.0, 0.355]

[[timing.port]]
name       = "cmp_*"
modes      = ["shift"]
input_ns   = [0.0, 0.445]
output_ns  = [0.0, 0.445]

[[timing.port]]
name       = "axi_*"
modes      = ["shift"]
input_ns   = [0.0, 0.8]
output_ns  = [0.0, 0.8]

# Scan ports take 40% of the clk period outside in every mode, as the SDC
# gives them.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift", "capture", "bist"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ============================================================================
# Hardened slice
# ============================================================================

# SRAMs inside the slice, simulated by the project's own models
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "rfc_slice"
lef  = "build/flow/views/rfc_slice.lef"
gds  = "build/flow/results/asap7/rfc_slice/base/6_final.gds"
lib  = { slow = "build/flow/views/rfc_slice_slow.lib", typical = "build/flow/views/rfc_slice_typical.lib", fast = "build/flow/views/rfc_slice_fast.lib" }

# ============================================================================
# Scan
# ============================================================================

# Scan flops replace the flip-flops after the floorplan, and the chains are
# stitched through the slices after global placement.
[[inserted]]
hold   = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout; the RTL leaves scan_in unread, ties scan_out low and ties the slices' scan inputs low, which the stitched chains drive; a slice reads scan_in only while scan_en is 1"

# One lockup latch follows each flop or pin where a chain enters or leaves
# a slice or moves from clk to aclk.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while their clock is low"

# ============================================================================
# Structure
# ============================================================================

# The slave grants every access alike and answers OKAY or SLVERR only.
[[allow]]
what   = "unread_input"
names  = ["axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]"]
reason = "AXI4-Lite protection bits: every access is granted alike"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is 0"

# CTRL holds cand_enable[NC-1:1] (bit 1 at two candidates, since candidate 0
# is always enabled) and counters_clear (bit 8), written through strobes 0
# and 1. No register bit stands behind the other write data bits.
[[allow]]
what   = "unread_input"
names  = ["axi_wdata[0]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]",
          "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]",
          "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
          "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]",
          "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
          "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
          "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
          "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "write data bits and byte strobes with no CTRL bit behind them at two candidates"

# ============================================================================
# Crossings
# ============================================================================

# The BIST start and done are levels held until the other side answers, each
# through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_sequencer.done", "u_tap.bist_request"]
reason = "BIST request (tck to clk) and done (clk to tck) are four-phase levels through two-flop synchronizers"

# The fail bits stand still from before done rises until the next start, and
# the TAP loads them on its synchronized copy of done.
[[crossing]]
scheme = "qualified"
from   = ["u_bist_sequencer.fail"]
to     = ["u_tap.status_fail_q"]
reason = "fail bits are held while done is high and loaded by the TAP on the synchronized done"

# In test mode the reset synchronizers are bypassed, so that the tester
# drives the reset registers directly through rst_n and aresetn. Shift mode
# leaves scan_en free, which the check reads as 0, as in capture.
[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift", "capture"]
reason = "test_mode selects the raw reset around its synchronizer; the tester holds rst_n and aresetn high through shift and steady through each capture cycle"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
reason = "each asynchronous reset reaches only the first stage of its two-flop synchronizer"

# IEEE 1149.1 makes TRST* asynchronous. The integration notes release it
# with tap_tms high or tck stopped, and in Test-Logic-Reset with TMS high a
# tck edge near the release leaves the state unchanged.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "asynchronous TAP reset, released with tap_tms high or tck stopped as the integration notes require, so the controller stays in Test-Logic-Reset whichever edge sees the release"

# With scan_en at 0 no flop samples scan_in, so the SDC drops its setup in
# these modes and the check would take it for an asynchronous input.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "capture", "bist"]
reason = "scan_in reaches only the SI pins of scan flops whose SE the mode holds at 0, so no flop samples it; make scan-in-exception proves the endpoints on the final netlists"
