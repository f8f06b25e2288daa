# ============================================================================
# manacor_rfc.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/manacor_rfc.limits.toml"
design = "designs/manacor_rfc.json"

# clk and aclk are edge-aligned at the pins, aclk divided from clk in the SoC
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/results/asap7/manacor_rfc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/manacor_rfc/base/6_final.odb"
gds   = "build/flow/results/asap7/manacor_rfc/base/6_final.gds"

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
