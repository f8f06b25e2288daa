# ============================================================================
# rfc_slice.toml  Sign-off configuration of the compression slice
# ============================================================================

include = "signoff/rfc_slice.limits.toml"
design = "designs/rfc_slice.json"

[files]
synth = "build/flow/results/asap7/rfc_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rfc_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/rfc_slice/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rfc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfc_slice.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rfc_slice.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rfc_slice.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every pin faces a pipeline register of the top in the centre channel,
# which takes 40% of the period on each side.
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ============================================================================
# Faults of the project's own checks
# ============================================================================

[[fault]]
patch   = "tests/faults/row_buffer_unmirrored.patch"
build   = "make slice-place"
command = "make slice-check"
says    = "FAIL macro/fakeram_256x64/pins"
