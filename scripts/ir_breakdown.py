#!/usr/bin/env python3
# ============================================================================
# ir_breakdown.py  Where the top's static drop builds up, layer by layer
# ============================================================================

# Run after make ir-drop, whose tables it reads. The drop of one workload is
# solved again by scripts/ir_drop.tcl with the layers on the way from a bump
# to the slices made nearly ideal one after another (their resistance times
# IR_SCALE_FACTOR), starting at the bump: M9, then M9 and V8, and so on down
# to M1. Each layer's share is the drop that making it ideal took away, so
# the shares add up to the whole drop but depend on that order. Each
# layer alone made ideal is solved too, as a second reading. The slice's own
# grid comes from the slice's run of the IR check. The method is solving
# again with scaled resistance, not reading node voltages: the solver writes
# voltages only at cell and macro supply pins.

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PATH = [("M9", ["M9"]), ("V8", ["V8"]), ("M8", ["M8"]), ("V7", ["V7"]), ("M7", ["M7"]), ("V6", ["V6"]),
        ("M6 to M1", ["M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"])]
NETS = ["VDD", "VSS"]


def fail(message):
    print(f"ir_breakdown: FAIL {message}")
    sys.exit(1)


def solve(arguments, name, layers):
    work = (ROOT / arguments.out / name).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for table in ["manacor_rfc.bist.tsv", "rfc_slice.ir"]:
        source = ROOT / arguments.work / table
        if not source.is_file():
            fail(f"{source} is missing: run make ir-drop first")
        shutil.copy(source, work / table)
    environment = dict(os.environ, IR_STEP="drop", IR_LEVEL="manacor_rfc", IR_ODB=str(ROOT / arguments.odb),
                       IR_POWER=str(ROOT / arguments.power), IR_MACROS=str(ROOT / arguments.macros),
                       IR_WORK=str(work), IR_SOURCES=str(ROOT / arguments.sources),
                       IR_SCALE_LAYERS=" ".join(layers), IR_SCALE_FACTOR=str(arguments.factor),
                       IR_WORKLOADS=arguments.workload)
    log = work / "ir_drop.log"
    with open(log, "w") as stream:
        result = subprocess.run([arguments.openroad, "-no_splash", "-exit", "-threads", "1",
                                 str(ROOT / "scripts/ir_drop.tcl")], cwd=ROOT, env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    text = log.read_text()
    if result.returncode != 0 or "ir_drop: no verdict" not in text:
        fail(f"the solve of {name} ended with {result.returncode}, see {log}")
    drops = {}
    for net in NETS:
        found = re.search(rf"^ir_drop manacor_rfc {arguments.workload} {net}: ([\d.]+) mV", text, re.M)
        if not found:
            fail(f"no {arguments.workload} drop on {net} in {log}")
        drops[net] = float(found.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--macros", default="signoff/rfc_slice.limits.toml")
    parser.add_argument("--work", default="build/signoff-checks", help="the IR check's folder")
    parser.add_argument("--out", default="build/signoff-checks/ir_breakdown")
    parser.add_argument("--workload", default="bist", choices=["func", "bist", "bist_access"])
    parser.add_argument("--factor", type=float, default=0.001)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    slice_log = ROOT / arguments.work / "ir_drop-slice.log"
    if not slice_log.is_file():
        fail(f"{slice_log} is missing: run make ir-drop first")
    slice_drop = {}
    for net in NETS:
        found = re.search(rf"^ir_drop rfc_slice {arguments.workload} {net}: ([\d.]+) mV", slice_log.read_text(), re.M)
        if not found:
            fail(f"no {arguments.workload} drop on {net} in {slice_log}")
        slice_drop[net] = float(found.group(1))

    # The whole drop, the path from the bump made ideal step by step, and
    # each layer alone made ideal
    sessions = [("whole", [])]
    layers = []
    for step, (name, more) in enumerate(PATH):
        layers = layers + more
        sessions.append((f"path{step + 1}", list(layers)))
        sessions.append((f"alone{step + 1}", list(more)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(solve, arguments, name, scaled) for name, scaled in sessions}
        drops = {name: future.result() for name, future in futures.items()}

    whole = drops["whole"]
    print(f"ir_breakdown workload {arguments.workload} at 1.25x, resistance of the ideal layers times {arguments.factor}")
    print(f"{'Segment':<16}{'VDD mV':>9}{'VDD %':>8}{'VSS mV':>9}{'VSS %':>8}   alone: {'VDD mV':>8}{'VSS mV':>8}")
    previous = whole
    for step, (name, _) in enumerate(PATH):
        now = drops[f"path{step + 1}"]
        alone = drops[f"alone{step + 1}"]
        shares = {net: previous[net] - now[net] for net in NETS}
        print(f"{name:<16}" + "".join(f"{shares[net]:>9.2f}{100 * shares[net] / whole[net]:>7.1f}%" for net in NETS)
              + "          " + "".join(f"{whole[net] - alone[net]:>8.2f}" for net in NETS))
        previous = now
    print(f"{'rest':<16}" + "".join(f"{previous[net]:>9.2f}{100 * previous[net] / whole[net]:>7.1f}%" for net in NETS))
    print(f"{'top, whole':<16}" + "".join(f"{whole[net]:>9.2f}{100.0:>7.1f}%" for net in NETS))
    print(f"{'slice grid':<16}" + "".join(f"{slice_drop[net]:>9.2f}{'':>8}" for net in NETS))
    for net in NETS:
        total = whole[net] + slice_drop[net]
        print(f"ir_breakdown {net}: top {whole[net]:.2f} mV + slice {slice_drop[net]:.2f} mV = {total:.2f} mV, "
              f"{100 * total / 700.0:.2f}% of 0.70 V")
    print("ir_breakdown: done")


if __name__ == "__main__":
    main()
