#!/usr/bin/env python3
# ============================================================================
# reset_sim.py  Four-state reset simulation of one level's RTL
# ============================================================================

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"

# Control outputs that each bench judges, so that a bench which stops early
# or skips one cannot pass
CONTROL_OUTPUTS = {
    "manacor_rfc": ["pix_ready", "cmp_valid", "cmp_last", "axi_awready", "axi_wready",
                    "axi_bvalid", "axi_arready", "axi_rvalid", "tap_tdo", "scan_out"],
    "rfc_slice":   ["in_credit", "out_valid", "out_last", "out_avail", "stat_idle",
                    "bist_fail", "scan_out", "out_data"],
}


def fail(message):
    print(f"reset: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("--out", default="build/checks/reset")
    parser.add_argument("--design", help="design file, by default designs/LEVEL.json")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    source = ROOT
    work = (ROOT / arguments.out / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design_file = source / (arguments.design or f"designs/{arguments.level}.json")
    design = json.loads(design_file.read_text())

    # Icarus cannot elaborate the RTL's selects of multi-dimensional packed
    # arrays, so Yosys elaborates it to word-level Verilog first. Its if/else
    # becomes a ternary, which spreads an unknown select, so the check is no
    # more lenient than the source. Concurrent assertions are left out.
    rtl_files = [str(source / name) for name in design["files"]]
    elaborated = work / f"{arguments.level}.v"
    script = "; ".join([
        f"read_liberty -lib {LIBERTY / 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'}",
        f"read_liberty -lib {LIBERTY / 'fakeram_256x64.lib'}",
        f"read_liberty -lib {LIBERTY / 'fakeram7_256x32.lib'}",
        f"read_slang --ignore-assertions {' '.join(rtl_files)} --top {arguments.level}",
        "simplemap t:$bwmux",
        f"write_verilog -noattr {elaborated}",
    ])
    run(["yosys", "-q", "-p", script], work / "yosys.log", arguments.timeout)

    # Four-state simulation
    bench = f"reset_{arguments.level}_tb"
    image = work / "sim.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", bench,
         str(source / "rtl/rfc_pkg.sv"), str(elaborated),
         str(source / "tb/scan_cells.v"),
         str(source / "tb/models/fakeram_256x64.sv"),
         str(source / "tb/models/fakeram7_256x32.sv"),
         str(source / "tb" / f"{bench}.sv")],
        work / "iverilog.log", arguments.timeout)
    output = run(["vvp", "-n", str(image)], work / "vvp.log", arguments.timeout)

    lines = [line for line in output.splitlines() if not line.startswith(("VCD", "/"))]
    for line in lines:
        if not line.startswith("reset:"):
            print(line)
    verdicts = [line for line in lines if line.startswith("reset:")]
    judged = {line.split()[1] for line in lines if line.startswith("control ")}
    missing = [name for name in CONTROL_OUTPUTS[arguments.level] if name not in judged]
    if missing:
        fail(f"no verdict for {' '.join(missing)}")
    if len(verdicts) != 1:
        fail(f"{len(verdicts)} verdict lines from the bench")
    print(f"{verdicts[0]} ({arguments.level})")
    sys.exit(0 if verdicts[0] == "reset: PASS" else 1)


if __name__ == "__main__":
    main()
