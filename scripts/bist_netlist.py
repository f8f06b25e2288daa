#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py  Memory BIST runs on the final netlists
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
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
RTL_CELLS = [ROOT / "tb/scan_cells.v", ROOT / "tb/models/fakeram_256x64.sv", ROOT / "tb/models/fakeram7_256x32.sv"]
MEMORIES = ["row_buffer", "survivor"]
SLICES = 8
RUNS = ["pass", "stuck", "race"]
RACE_EDGES = 4
MAX_JOBS = 4

# The TAP's request passes a two-flop synchronizer, and the sequencer starts
# on the next edge once the request has been seen for CLOSE_CYCLES cycles.
SYNC_CYCLES = 3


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


def sequencer_cycles(sequencer):
    if not sequencer.is_file():
        fail(f"no sequencer {sequencer}")
    text = sequencer.read_text()
    cycles = {}
    for name in ["SETUP_TIME", "DRAIN_TIME"]:
        found = re.search(rf"{name}\s*=\s*\d+'d(\d+)", text)
        if not found:
            fail(f"no {name} in {sequencer}")
        cycles[name] = int(found.group(1)) + 1

    # A sequencer without CLOSE_CYCLES starts on the first edge that sees the
    # request
    close = 0
    if "CLOSE_CYCLES" in text:
        found = re.findall(r"\bCLOSE_CYCLES\s*=\s*(?:\d+'d)?(\d+)\s*;", text)
        if len(found) != 1:
            fail(f"CLOSE_CYCLES in {sequencer} but {len(found)} values of it read")
        close = int(found[0])
    return cycles["SETUP_TIME"], cycles["DRAIN_TIME"], close


def fail_bit(name):
    slice_found = re.search(r"u_slice_(\d+)", name)
    memory = [memory for memory in MEMORIES if memory in name]
    if not slice_found or len(memory) != 1:
        return None
    return 2 * int(slice_found.group(1)) + MEMORIES.index(memory[0])


# ============================================================================
# Build
# ============================================================================

def netlist_sources(arguments, work):
    netlists = []
    for name in [arguments.top_netlist, arguments.slice_netlist]:
        if not name:
            fail("no netlist given, --top-netlist and --slice-netlist are needed without --rtl")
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
    return [configuration, *netlists, *models], ports["scan_in"], []


# The RTL of the design file as it lists it. Its sequencer must be the one
# whose timing the counts follow, so that the run and the counts name one
# design.
def rtl_sources(design_file, sequencer):
    try:
        design = json.loads(design_file.read_text())
    except (OSError, ValueError) as error:
        fail(f"{design_file}: {error}")
    files = [ROOT / name for name in design["files"]]
    own = [path for path in files if path.name == "rfc_bist_sequencer.sv"]
    if len(own) != 1:
        fail(f"{len(own)} sequencers in {design_file.relative_to(ROOT)}")
    if own[0].resolve() != sequencer:
        fail(f"{design_file.relative_to(ROOT)} lists the sequencer {own[0].relative_to(ROOT)}, "
             f"the counts follow {sequencer}")
    for path in files + RTL_CELLS:
        if not path.is_file():
            fail(f"no source {path}")
    package = (ROOT / "rtl/rfc_pkg.sv").read_text()
    found = re.search(r"TOP_SCAN_CHAINS\s*=\s*(\d+)\s*;", package)
    if not found:
        fail("no TOP_SCAN_CHAINS in rtl/rfc_pkg.sv")
    print(f"rtl     {len(files)} files of {design_file.relative_to(ROOT)}, sequencer {own[0].relative_to(ROOT)}")
    return [*files, *RTL_CELLS], int(found.group(1)), ["--assert"]


def build(arguments, work, sequencer):
    if arguments.rtl:
        sources, chains, options = rtl_sources((ROOT / arguments.design).resolve(), sequencer)
    else:
        sources, chains, options = netlist_sources(arguments, work)

    simulator = work / "obj" / "bist_netlist_tb"
    command = ["verilator", "--binary", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-fno-dfg", "-Wno-LATCH", "-Wno-COMBDLY",
               "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique", *options,
               "--top-module", "bist_netlist_tb", f"-GSCAN_CHAINS={chains}",
               "--Mdir", str(work / "obj"), "-o", "bist_netlist_tb",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               *map(str, sources), str(MONITOR), str(BENCH)]

    # The simulator is built again only when a source, model or bench changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [MONITOR, BENCH]:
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

def check_monitors(name, output, problems, say):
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
    return depth


# A race case must meet its edge, lose no block and leave every code as the
# model's. Request to done is the idle count when no block was taken after
# the request, and longer when one was, since the run waits for it.
def check_race(name, output, problems, say, expected, warm):
    found = re.findall(r"race  edge (\d)  request (-?\d+)  planned (-?\d+)  offered (-?\d+)  taken (\S+)  "
                       r"closed (\S+)", output)
    blocks = re.findall(r"blocks  taken (\d+)  out (\d+)  wrong (\d+)  lost (\d+)  warm-up (\d+)  "
                        r"race block (taken|refused)", output)
    cycles = re.findall(r"cycles  request (\d+)  done (\d+)  request to done (\d+)", output)
    if len(found) != 1 or len(blocks) != 1 or len(cycles) != 1:
        problems.append(f"{len(found)} race lines, {len(blocks)} block counts, {len(cycles)} request-to-done counts")
        return
    edge, request, planned, offered, taken, closed = found[0]
    taken_count, out, wrong, lost, warm_seen, race_block = blocks[0]
    edge = int(edge)
    say(f"{name:6s}  edge {edge}: request on clk edge {request} (planned {planned}), first beat offered on edge "
        f"{offered} after it, taken on edge {taken}, input closed at a block boundary from edge {closed}")
    if request != planned or int(offered) != edge:
        problems.append(f"case missed its edge, request {request} planned {planned}, offered on edge {offered}")
    if race_block == "taken" and taken != str(edge):
        problems.append(f"race block taken on edge {taken}, expected {edge}")
    if race_block == "refused" and edge < RACE_EDGES:
        problems.append(f"race block refused on edge {edge}")
    want_taken = warm + (race_block == "taken")
    say(f"{name:6s}  blocks taken {taken_count}, out before rst_n {out}, wrong {wrong}, lost {lost}, "
        f"race block {race_block}")
    if (int(taken_count), int(out), int(wrong), int(lost), int(warm_seen)) != (want_taken, want_taken, 0, 0, warm):
        problems.append(f"blocks taken {taken_count}, out {out}, wrong {wrong}, lost {lost}, "
                        f"expected {want_taken} taken and out")

    measured = int(cycles[0][2])
    if race_block == "refused":
        say(f"{name:6s}  request to done {measured} clk cycles, expected {expected} with no block taken")
        if measured != expected:
            problems.append(f"request to done {measured} cycles, expected {expected}")
    else:
        say(f"{name:6s}  request to done {measured} clk cycles, at least {expected} with a block taken")
        if measured < expected:
            problems.append(f"request to done {measured} cycles, expected at least {expected}")


def check_run(name, output, code, want_fail, plant, cycles, verbose, warm):
    start, setup, drain = cycles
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
    depth = check_monitors(name, output, problems, say)

    # Request to done
    expected = start + setup + 10 * depth + drain
    if name.startswith("race"):
        check_race(name, output, problems, say, expected, warm)
        return problems
    cycles_found = re.findall(r"cycles  request (\d+)  done (\d+)  request to done (\d+)", output)
    if len(cycles_found) != 1:
        problems.append("no request-to-done count")
    else:
        measured = int(cycles_found[0][2])
        say(f"{name:6s}  request to done {measured} clk cycles, expected {start} + {setup} + "
            f"{10 * depth} + {drain} = {expected}")
        if measured != expected:
            problems.append(f"request to done {measured} cycles, expected {expected}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--rtl", action="store_true",
                        help="simulate the RTL of the design file with the SRAM models, not the netlists")
    parser.add_argument("--design", default="designs/manacor_rfc.json",
                        help="design file whose RTL --rtl simulates, as it lists it")
    parser.add_argument("--sequencer", default="rtl/rfc_bist_sequencer.sv",
                        help="sequencer source whose timing the counts follow; with --rtl, the design file's own")
    parser.add_argument("--out", default="build/checks/bist")
    parser.add_argument("--runs", default="pass,stuck")
    parser.add_argument("--stuck-slice", type=int, default=5)
    parser.add_argument("--stuck-memory", choices=MEMORIES, default="survivor")
    parser.add_argument("--stuck-word", type=int, default=156)
    parser.add_argument("--stuck-bit", type=int, default=17)
    parser.add_argument("--stuck-value", type=int, choices=[0, 1], default=1)
    parser.add_argument("--no-plant", action="store_true",
                        help="leave the bit out of the stuck-bit run, a bad input that must fail")
    parser.add_argument("--race-edges", default="1,2,3,4",
                        help="clk edges after the request's tck edge that take a race block's first beat")
    parser.add_argument("--warm-blocks", type=int, default=8, help="blocks compressed before a race case")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--starts", default="1,2,3,ones", help="random seeds of the initial state, or ones")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulations at once, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    runs = arguments.runs.split(",")
    if not runs or any(run_name not in RUNS for run_name in runs):
        fail(f"runs {arguments.runs}, expected some of {', '.join(RUNS)}")
    if not 0 <= arguments.stuck_slice < SLICES:
        fail(f"no slice {arguments.stuck_slice}")
    starts = arguments.starts.split(",")
    if not all(start == "ones" or start.isdigit() for start in starts):
        fail(f"starts {arguments.starts}, expected seeds or ones")
    edges = arguments.race_edges.split(",")
    if not all(edge.isdigit() and 1 <= int(edge) <= RACE_EDGES for edge in edges):
        fail(f"race edges {arguments.race_edges}, expected 1 to {RACE_EDGES}")
    if not 1 <= arguments.jobs <= MAX_JOBS:
        fail(f"{arguments.jobs} jobs, expected 1 to {MAX_JOBS}")
    if arguments.warm_blocks < 1:
        fail(f"{arguments.warm_blocks} warm-up blocks, expected at least 1")
    cases = (ROOT / arguments.cases).resolve()
    if "race" in runs and not all((cases / name).is_file() for name in ["blocks.hex", "codes_all.hex"]):
        fail(f"no blocks.hex and codes_all.hex in {arguments.cases}")
    started = time.time()

    work = (ROOT / arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sequencer = (ROOT / arguments.sequencer).resolve()
    setup, drain, close = sequencer_cycles(sequencer)
    start = SYNC_CYCLES + close
    print(f"sequencer {arguments.sequencer}: request {SYNC_CYCLES} + {close} cycles, setup {setup}, drain {drain}")
    simulator = build(arguments, work, sequencer)

    # Every run, and every race case, from several random starts of flops,
    # memories and outputs, and from all ones
    jobs = []
    for name in runs:
        plusargs = []
        plant = False
        want_fail = 0
        variants = [(name, [])]
        if name == "stuck":
            want_fail = 1 << (2 * arguments.stuck_slice + MEMORIES.index(arguments.stuck_memory))
            plant = not arguments.no_plant
            if plant:
                plusargs += [f"+stuck_ram=*u_slice_{arguments.stuck_slice}.*{arguments.stuck_memory}*",
                             f"+stuck_addr={arguments.stuck_word}", f"+stuck_bit={arguments.stuck_bit}",
                             f"+stuck_value={arguments.stuck_value}"]
            else:
                print(f"{name:6s}  no bit planted")
        # Each race case takes its blocks from its own part of the test content
        if name == "race":
            variants = [(f"race{edge}", [f"+race_edge={edge}", f"+cases={cases}",
                                         f"+warm_blocks={arguments.warm_blocks}",
                                         f"+first_vector={70 * (int(edge) - 1)}"])
                        for edge in edges]
        plusargs.append(f"+expect_fail={want_fail:04x}")
        for label, extra in variants:
            for index, start_name in enumerate(starts):
                if start_name == "ones":
                    initial = ["+verilator+rand+reset+1"]
                else:
                    initial = ["+verilator+rand+reset+2", f"+verilator+seed+{start_name}"]
                log_name = f"{label}{'_unplanted' if name == 'stuck' and not plant else ''}_{start_name}"
                jobs.append((label, start_name, index == 0, want_fail, plant, work / f"{log_name}.log",
                             [str(simulator), *initial, *plusargs, *extra]))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(job[6], job[5], arguments.timeout), jobs))

    problems = []
    for (label, start_name, first, want_fail, plant, log, command), (code, output, seconds) in zip(jobs, outcomes):
        if first:
            for line in output.splitlines():
                if re.search(r" ns  (tap|axi|result|cycles|time|end|race|blocks|block|stream) ", line):
                    print(f"{label:6s}  {line.strip()}")
        found = check_run(label, output, code, want_fail, plant, (start, setup, drain), first, arguments.warm_blocks)
        ended = re.findall(r"^\s*([\d.]+) ns  end ", output, re.M)
        verdict = "FAIL " + "; ".join(found) if found else "PASS"
        print(f"{label:6s}  start {start_name:4s}  {seconds:3.0f} s for {ended[-1] if ended else 'unknown'} ns "
              f"simulated  {verdict}")
        problems += [f"{label} from start {start_name}: {problem}" for problem in found]

    print(f"time    {time.time() - started:.0f} s")
    if problems:
        fail("; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    print("bist_netlist: PASS")


if __name__ == "__main__":
    main()
