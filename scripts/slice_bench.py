#!/usr/bin/env python3
# ============================================================================
# slice_bench.py  The slice's extra bench on the RTL, outside the sign-off run
# ============================================================================
"""Build the slice's extra bench (tb/rfc_slice_tb.sv) on the RTL files that
designs/rfc_slice.json lists and run one test of it.

The sign-off command runs this bench in its function checks. This script
runs it alone, for the fault inputs of the slice's configuration that must
make one of its white-box checks fail. The clock gate cell is taken from
tb/scan_cells.v, the SRAMs from tb/models. It prints the bench's output and
exits with 0 only when the bench printed BENCH PASS, with 1 when it printed
BENCH FAIL, and with 2 when the build or the run could not finish.

    python3 scripts/slice_bench.py --test handover [--plusarg +seed=4]
"""

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run(command, timeout):
    """Run a command from the project's root; None when it could not finish,
    with the reason printed."""
    try:
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"slice_bench: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--test", required=True, help="the bench's +test= value")
    parser.add_argument("--plusarg", action="append", default=[], help="another plusarg for the run")
    parser.add_argument("--out", default="build/slice-bench", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    arguments = parser.parse_args()

    work = ROOT / arguments.out
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs/rfc_slice.json").read_text())
    rtl = [str(ROOT / name) for name in design["files"]]
    if not rtl:
        print("slice_bench: FAIL designs/rfc_slice.json lists no files")
        return 2
    sources = [str(ROOT / "tb/scan_cells.v"), str(ROOT / "tb/models/fakeram_256x64.sv"),
               str(ROOT / "tb/models/fakeram7_256x32.sv"), *rtl, str(ROOT / "tb/rfc_slice_tb.sv")]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "-DFUNCTIONAL", "-I" + str(ROOT / "rtl"), "--top-module", "rfc_slice_tb",
             "--Mdir", str(work / "obj"), *sources]
    result = run(build, arguments.timeout)
    if result is None:
        print("slice_bench: FAIL build did not finish")
        return 2
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"slice_bench: FAIL build exited with {result.returncode}, see {work / 'build.log'}")
        return 2

    result = run([str(work / "obj/Vrfc_slice_tb"), f"+test={arguments.test}", *arguments.plusarg],
                 arguments.timeout)
    if result is None:
        print("slice_bench: FAIL run did not finish")
        return 2
    output = result.stdout + result.stderr
    (work / f"{arguments.test}.log").write_text(output)
    print(output, end="")
    if "BENCH PASS" in output and "BENCH FAIL" not in output and result.returncode == 0:
        print(f"slice_bench: PASS test={arguments.test}")
        return 0
    if "BENCH FAIL" in output:
        print(f"slice_bench: FAIL test={arguments.test}")
        return 1
    print(f"slice_bench: FAIL test={arguments.test} gave no verdict (exit {result.returncode})")
    return 2


if __name__ == "__main__":
    sys.exit(main())
