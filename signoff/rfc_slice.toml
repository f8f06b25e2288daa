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
# Scan
# ============================================================================

# Scan flops replace the flip-flops after the floorplan, and the chains are
# stitched by location after global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout; the RTL leaves scan_in unread and ties scan_out low"

# ============================================================================
# Unread inputs
# ============================================================================

# Candidate 0 is always enabled, so its enable bit is read by nobody.
[[allow]]
what   = "unread_input"
names  = ["cfg_cand_enable[0]"]
reason = "candidate 0 is always enabled; the bit is kept so that the enable field matches the candidate count"

# test_mode only matters at the top, where it bypasses the reset synchronizers
# and holds the clock gates' test enable; the slice has no synchronizer.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no synchronizer or test-only logic; the port keeps the slice's interface equal to the top's test signals"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

[[fault]]
patch   = "tests/cases/faults/row_buffer_unmirrored.patch"
build   = "make slice-place"
command = "make slice-check"
says    = "FAIL macro/fakeram_256x64/pins"

# A stitch that steps over one flop leaves it off every chain. ORFS does not
# track its hook scripts, so the placement results are removed to run the
# placement again with the patched stitch.
[[fault]]
patch   = "tests/cases/faults/scan_flop_skipped.patch"
build   = "sh -c 'rm -f build/flow/results/asap7/rfc_slice/base/3_* && make slice-place'"
command = "make scan-sim-slice SCAN_STAGE=place"
says    = "scan: FAIL scan flops off the chains"
needs   = ["build/flow/results/asap7/rfc_slice/base/3_place.odb"]

[[fault]]
patch   = "tests/cases/faults/slice_valid_unreset.patch"
command = "make reset-sim-slice"
says    = "reset: FAIL out_valid"

# The slice's extra bench checks the pass hand-over from inside the pass
# control; a re-encode that advances on every other cycle must fail it.
[[fault]]
patch   = "tests/cases/faults/back_end_slow.patch"
command = "python3 scripts/slice_bench.py --test handover"
says    = "a pass ended while the back end of the pass before it still ran"

# The hand-over reachability must find the same slow back end: a pass of
# four followed by one of three, searched over every request timing.
[[fault]]
name    = "back_end_slow_reach"
patch   = "tests/cases/faults/back_end_slow.patch"
command = "python3 scripts/handover_reach.py --only p43 --out build/checks/handover-reach-fault"
says    = "handover_reach: FAIL p43"

# Own physical checks. Each build overwrites a built file of the copy with
# a bad input, and the check on it must fail.
[[fault]]
name    = "slvt_everywhere"
build   = "openroad -no_splash -exit tests/cases/faults/slvt_everywhere.tcl"
command = "make slvt-share-slice"
says    = "slvt_share: FAIL rfc_slice"
needs   = ["build/signoff-views/rfc_slice/layout/final.odb"]

[[fault]]
name    = "hot_workload"
build   = "tclsh tests/cases/faults/hot_workload.tcl"
command = "make ir-drop-slice"
says    = "ir_drop: FAIL rfc_slice func"
needs   = ["build/signoff-views/rfc_slice/layout/final.odb", "build/signoff-views/rfc_slice/parasitics/TT.spef",
           "build/signoff-views/rfc_slice/power/instances.tsv"]

[[fault]]
name    = "wire_above_top"
build   = "openroad -no_splash -exit tests/cases/faults/wire_above_top.tcl"
command = "make floorplan-final-slice"
says    = "FAIL layers/wires"
needs   = ["build/flow/results/asap7/rfc_slice/base/6_final.odb"]

# ============================================================================
# Slice bench
# ============================================================================

# The slice at its own ports, checked against the model's codes: the memory
# test port with its own data (a read that expects the wrong value, a clear
# and the same read again), the beat bus at the credit limit, out_req held
# off until every slot is full and then bursts at the 24-cycle request
# limit, passes of four back to back with the bursts placed over the back
# end of the first (the stretch run), and the worst bursts that a directed
# search found (the handover run). Every run checks the pass hand-over from
# inside the pass control. An extra bench counts for the coverage and mutant
# checks, but not at a release.
[[extra_bench]]
top      = "rfc_slice_tb"
files    = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/rfc_slice_tb.sv"]
plusargs = ["+test=bist", "+test=burst +seed=1", "+test=burst +seed=2 +first_only=1", "+test=stretch +seed=4",
            "+test=handover"]
