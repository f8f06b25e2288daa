#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py  Memory BIST runs on the final netlists
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

BENCH = ROOT / "tb/bist_netlist_tb.sv"
MONITOR = ROOT / "tb/bist_macro_monitor.sv"
SEQUENCER = ROOT / "rtl/rfc_bist_sequencer.sv"
MEMORIES = ["row_buffer", "survivor"]
SLICES = 8

# The TAP's request passes a two-flop synchronizer, and the sequencer starts
# on the next edge.
START_CYCLES = 3


def fail(message):
    print(f"bist_netlist: FAIL {message}")
    sys.exit(1)


# Netlist parsing and cell models come from the scan shift simulation, whose
# errors then carry this check's name.
scan_shift.fail = fail


def run(command, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{pathlib.Path(command[0]).name}: {error}")
    log.write_text(result.stdout)
    return result.returncode, result.stdout, time.time() - started


def sequencer_cycles():
    text = SEQUENCER.read_text()
    cycles = {}
    for name in ["SETUP_TIME", "DRAIN_TIME"]:
        found = re.search(rf"{name}\s*=\s*\d+'d(\d+)", text)
        if not found:
            fail(f"no {name} in {SEQUENCER.relative_to(ROOT)}")
        cycles[name] = int(found.group(1)) + 1
    return cycles["SETUP_TIME"], cycles["DRAIN_TIME"]


def fail_bit(name):
    slice_found = re.search(r"u_slice_(\d+)", name)
    memory = [memory for memory in MEMORIES if memory in name]
    if not slice_found or len(memory) != 1:
        return None
    return 2 * int(slice_found.group(1)) + MEMORIES.index(memory[0])


# ============================================================================
# Build
# ============================================================================

def build(arguments, work):
    netlists = []
    for name in [arguments.top_netlist, arguments.slice_netlist]:
        path = (ROOT / name).resolve()
        if not path.is_file():
            fail(f"no netlist {name}")
        netlists.append(path)
        print(f"netlist {name}")

    modules = scan_shift.parse_modules(netlists)
    for name in ["manacor_rfc", "rfc_slice"]:
        if name not in modules:
            fail(f"no module {name} in the netlists")
    ports = {port: width for _, port, width in modules["manacor_rfc"]["ports"]}
    if "scan_in" not in ports:
        fail("manacor_rfc has no scan_in port")

    models = scan_shift.cell_models(scan_shift.leaf_masters(modules, "manacor_rfc", {}), work, arguments.timeout)
    configuration = work / "no_inline.vlt"
    configuration.write_text("`verilator_config\n" + "".join(
        f'no_inline -module "{name}"\n' for name in modules if name != "manacor_rfc"))

    simulator = work / "obj" / "bist_netlist_tb"
    command = ["verilator", "--binary", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-fno-dfg", "-Wno-LATCH", "-Wno-COMBDLY",
               "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "bist_netlist_tb", f"-GSCAN_CHAINS={ports['scan_in']}",
               "--Mdir", str(work / "obj"), "-o", "bist_netlist_tb",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(configuration), *map(str, netlists), *map(str, models), str(MONITOR), str(BENCH)]

    # The simulator is built again only when a netlist, model or bench changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in netlists + models + [MONITOR, BENCH]:
        digest.update(path.read_bytes())
    stamp = work / "build.stamp"
    if simulator.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print("build   simulator unchanged, reused")
        return simulator
    stamp.unlink(missing_ok=True)
    code, output, seconds = run(command, work / "verilator.log", arguments.timeout)
    if code != 0 or not simulator.is_file():
        print(output[-3000:])
        fail(f"verilator exited with {code}, see {work / 'verilator.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"build   verilator {seconds:.0f} s")
    return simulator


# ============================================================================
# Runs
# ============================================================================

def check_run(name, output, code, want_fail, plant, setup, drain, verbose):
    problems = []
    say = print if verbose else (lambda text: None)
    if code != 0:
        problems.append(f"simulator exited with {code}")
    for line in output.splitlines():
        if "ERROR" in line:
            problems.append(line.split("ERROR", 1)[1].strip())
    if "BENCH PASS" not in output:
        problems.append("no BENCH PASS")

    # Read-out
    results = re.findall(r"result  request (\d)  done (\d)  fail 0x([0-9a-f]{4})", output)
    if len(results) != 1:
        problems.append(f"{len(results)} result lines")
    else:
        request, done, bits = int(results[0][0]), int(results[0][1]), int(results[0][2], 16)
        flagged = [bit for bit in range(2 * SLICES) if bits >> bit & 1]
        named = ", ".join(f"slice {bit // 2} {MEMORIES[bit % 2]}" for bit in flagged) or "none"
        say(f"{name:6s}  read-out done {done}, fail 0x{bits:04x}, macros failing: {named}")
        if done != 1 or request != 0:
            problems.append(f"read-out request {request} done {done}")
        if bits != want_fail:
            problems.append(f"fail bits 0x{bits:04x}, expected 0x{want_fail:04x}")

    # Planted bit
    planted = re.findall(r"^stuck bit (\d+) at (\d) in word (\d+) of (\S+)", output, re.M)
    if plant:
        if len(planted) != 1 or fail_bit(planted[0][3]) is None or 1 << fail_bit(planted[0][3]) != want_fail:
            problems.append(f"{len(planted)} stuck bits planted, expected one in the macro of 0x{want_fail:04x}")
        else:
            say(f"{name:6s}  planted bit {planted[0][0]} stuck at {planted[0][1]} in word {planted[0][2]} "
                f"of {planted[0][3]}")
    elif planted or "stuck bit" in output:
        problems.append("a stuck bit was planted in a run without one")

    # March C- at every macro's pins
    monitors = re.findall(r"^macro (\S+)\.u_bist_monitor  depth (\d+)  operations (\d+)  reads (\d+)  "
                          r"writes (\d+)  first (-?\d+)  last (-?\d+)  errors (\d+)  \((.*)\)$", output, re.M)
    bits_seen = set()
    windows = set()
    off = []
    depth = 0
    for macro, depth_text, operations, reads, writes, first, last, errors, first_error in monitors:
        depth = int(depth_text)
        bit = fail_bit(macro)
        if bit is None:
            problems.append(f"macro {macro} maps to no fail bit")
            continue
        bits_seen.add(bit)
        want = (10 * depth, 5 * depth, 5 * depth, 10 * depth, 0)
        got = (int(operations), int(reads), int(writes), int(last) - int(first) + 1, int(errors))
        if got != want:
            off.append(f"slice {bit // 2} {MEMORIES[bit % 2]} has operations, reads, writes, span and errors "
                       f"{got}, expected {want} (first error: {first_error})")
        windows.add((int(first), int(last)))
    if off:
        problems.append(f"{len(off)} macros off March C- at their pins, {off[0]}")
    if len(monitors) != 2 * SLICES or len(bits_seen) != 2 * SLICES:
        problems.append(f"{len(monitors)} macro monitors for {len(bits_seen)} fail bits, expected {2 * SLICES}")
    if len(windows) != 1:
        problems.append(f"the macros ran March C- in {len(windows)} different windows")
    if monitors and len(windows) == 1:
        first, last = windows.pop()
        say(f"{name:6s}  March C- at all {len(monitors)} macros' pins: clk cycles {first} to {last}, "
            f"{last - first + 1} cycles, 10n with n = {depth}")

    # Request to done
    cycles = re.findall(r"cycles  request (\d+)  done (\d+)  request to done (\d+)", output)
    expected = START_CYCLES + setup + 10 * depth + drain
    if len(cycles) != 1:
        problems.append("no request-to-done count")
    else:
        measured = int(cycles[0][2])
        say(f"{name:6s}  request to done {measured} clk cycles, expected {START_CYCLES} + {setup} + "
            f"{10 * depth} + {drain} = {expected}")
        if measured != expected:
            problems.append(f"request to done {measured} cycles, expected {expected}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--out", default="build/checks/bist")
    parser.add_argument("--runs", default="pass,stuck")
    parser.add_argument("--stuck-slice", type=int, default=5)
    parser.add_argument("--stuck-memory", choices=MEMORIES, default="survivor")
    parser.add_argument("--stuck-word", type=int, default=156)
    parser.add_argument("--stuck-bit", type=int, default=17)
    parser.add_argument("--stuck-value", type=int, choices=[0, 1], default=1)
    parser.add_argument("--no-plant", action="store_true",
                        help="leave the bit out of the stuck-bit run, a bad input that must fail")
    parser.add_argument("--starts", default="1,2,3,ones", help="random seeds of the initial state, or ones")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    runs = arguments.runs.split(",")
    if not runs or any(run_name not in ("pass", "stuck") for run_name in runs):
        fail(f"runs {arguments.runs}, expected pass, stuck or both")
    if not 0 <= arguments.stuck_slice < SLICES:
        fail(f"no slice {arguments.stuck_slice}")
    starts = arguments.starts.split(",")
    if not all(start == "ones" or start.isdigit() for start in starts):
        fail(f"starts {arguments.starts}, expected seeds or ones")
    started = time.time()

    work = (ROOT / arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    setup, drain = sequencer_cycles()
    simulator = build(arguments, work)

    problems = []
    for name in runs:
        plusargs = []
        plant = False
        if name == "pass":
            want_fail = 0
        else:
            want_fail = 1 << (2 * arguments.stuck_slice + MEMORIES.index(arguments.stuck_memory))
            plant = not arguments.no_plant
            if plant:
                plusargs += [f"+stuck_ram=*u_slice_{arguments.stuck_slice}.*{arguments.stuck_memory}*",
                             f"+stuck_addr={arguments.stuck_word}", f"+stuck_bit={arguments.stuck_bit}",
                             f"+stuck_value={arguments.stuck_value}"]
            else:
                print(f"{name:6s}  no bit planted")
        plusargs.append(f"+expect_fail={want_fail:04x}")

        # Every run from several random starts of flops, memories and
        # outputs, and from all ones
        for index, start in enumerate(starts):
            if start == "ones":
                initial = ["+verilator+rand+reset+1"]
            else:
                initial = ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
            label = f"{name}{'_unplanted' if name == 'stuck' and not plant else ''}_{start}"
            log = work / f"{label}.log"
            code, output, seconds = run([str(simulator), *initial, *plusargs], log, arguments.timeout)
            if index == 0:
                for line in output.splitlines():
                    if re.search(r" ns  (tap|axi|result|cycles|time|end) ", line):
                        print(f"{name:6s}  {line.strip()}")
            found = check_run(name, output, code, want_fail, plant, setup, drain, index == 0)
            ended = re.findall(r"^\s*([\d.]+) ns  end ", output, re.M)
            verdict = "FAIL " + "; ".join(found) if found else "PASS"
            print(f"{name:6s}  start {start:4s}  {seconds:3.0f} s for {ended[-1] if ended else 'unknown'} ns "
                  f"simulated  {verdict}")
            problems += [f"{name} from start {start}: {problem}" for problem in found]

    print(f"time    {time.time() - started:.0f} s")
    if problems:
        fail("; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    print("bist_netlist: PASS")


if __name__ == "__main__":
    main()
