#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"

MAX_CHAIN = 400
BALANCE = 0.95
SHIFT_PERIOD_NS = 10

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", re.M)

# Kit cells besides the clock gate, whose model tb/scan_cells.v holds
KIT_LIBRARIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd or ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{pathlib.Path(command[0]).name}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{pathlib.Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result.stdout


# ============================================================================
# Netlist
# ============================================================================

def netlist_from_database(database, work, index, timeout):
    netlist = work / f"netlist_{index}_{database.stem}.v"
    script = work / f"netlist_{index}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], work / f"netlist_{index}.log", timeout)
    return netlist


def parse_modules(paths):
    modules = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            ports = [(kind, name_, int(high) - int(low) + 1 if high else 1)
                     for kind, high, low, name_ in PORT.findall(body)]
            instances = []
            for found in INSTANCE.finditer(body):
                master = found.group(1)
                if master in KEYWORDS:
                    continue
                empty = re.match(r"\s*\)\s*;", body[found.end():found.end() + 40]) is not None
                instances.append((master, found.group(2), empty))
            modules[name] = {"ports": ports, "instances": instances}
    return modules


def count_scan_flops(modules, name, memo):
    if name not in memo:
        total = 0
        for master, _, _ in modules[name]["instances"]:
            if SCAN_FLOP.match(master):
                total += 1
            elif master in modules:
                total += count_scan_flops(modules, master, memo)
        memo[name] = total
    return memo[name]


def leaf_masters(modules, name, found):
    for master, _, empty in modules[name]["instances"]:
        if master in modules:
            leaf_masters(modules, master, found)
        else:
            found.setdefault(master, True)
            found[master] = found[master] and empty
    return found


# ============================================================================
# Cell models
# ============================================================================

def cell_models(masters, work, timeout):
    libraries = []
    for flavour in FLAVOURS:
        for kind in KIT_LIBRARIES:
            matches = sorted(LIBERTY.glob(f"asap7sc7p5t_{kind}_{flavour}_SS_nldm_2*.lib*"))
            if not matches:
                fail(f"no {kind} {flavour} Liberty under {LIBERTY}")
            libraries.append(matches[0])
    kit_models = work / "kit_cells.v"
    script = "; ".join([f"read_liberty -ignore_miss_func {library}" for library in libraries]
                       + [f"write_verilog -noattr {kit_models}"])
    run(["yosys", "-q", "-p", script], work / "yosys.log", timeout)

    models = [kit_models, ROOT / "tb/scan_cells.v",
              ROOT / "tb/models/fakeram_256x64.sv", ROOT / "tb/models/fakeram7_256x32.sv"]
    defined = set()
    for path in models:
        defined.update(re.findall(r"^module\s+([A-Za-z_][\w$]*)", path.read_text(), re.M))

    # Taps, fillers and decaps stand in the netlist without pins
    physical = work / "physical_cells.v"
    lines = []
    for master, empty in sorted(masters.items()):
        if master in defined:
            continue
        if not empty:
            fail(f"no simulation model for {master}")
        lines.append(f"module {master} ();\nendmodule\n")
    physical.write_text("".join(lines))
    return models + [physical]


# ============================================================================
# Bench
# ============================================================================

def write_bench(work, top, ports, arguments, chains, cycles):
    directions = {name: (kind, width) for kind, name, width in ports}
    for name in [arguments.scan_in, arguments.scan_out, arguments.scan_enable] + arguments.clock:
        if name not in directions:
            fail(f"{top} has no port {name}")
    holds = {}
    for entry in arguments.hold:
        name, value = entry.split("=")
        if name not in directions or directions[name][0] != "input":
            fail(f"{top} has no input {name}")
        holds[name] = int(value)

    connections = []
    for kind, name, width in ports:
        if name == arguments.scan_in:
            signal = "scan_in"
        elif name == arguments.scan_out:
            signal = "scan_out"
        elif name == arguments.scan_enable:
            signal = "1'b1"
        elif name in arguments.clock:
            signal = "shift_clk"
        elif name in holds:
            signal = f"{width}'d{holds[name]}"
        elif kind == "input":
            signal = f"{width}'d0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")

    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""// Written by scripts/scan_shift.py for {top}
`timescale 1ns/1ps

module scan_shift_tb;

  logic               shift_clk = 1'b0;
  logic [{chains - 1}:0] pattern [{cycles}];
  logic [{chains - 1}:0] scan_in;
  logic [{chains - 1}:0] scan_out;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  always #{SHIFT_PERIOD_NS / 2} shift_clk = ~shift_clk;

  // Bit t of the pattern enters on rising edge t, and scan_out is read just
  // before it, so a chain of L flops shows bit t - L there
  initial begin
    $readmemh("{work / 'pattern.hex'}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge shift_clk);
      scan_in = pattern[cycle];
      #1;
      $display("out %h", scan_out);
    end
    $display("shift done");
    $finish;
  end

endmodule
""")
    return bench


# ============================================================================
# Chain analysis
# ============================================================================

def measure(sent, received, cycles):
    """Length and polarity at which received[t] == sent[t - length] ^ polarity, or None."""
    for length in range(0, cycles - 64):
        window = cycles - length
        mask = (1 << window) - 1
        difference = bin(((received >> length) ^ sent) & mask).count("1")
        if difference == 0:
            return length, 0
        if difference == window:
            return length, 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="module to simulate (default: the level)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    top = arguments.top or arguments.level
    if not arguments.clock:
        arguments.clock = ["clk"]
    started = time.time()

    work = (ROOT / arguments.out / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Netlists, and scan flops counted through the hierarchy
    netlists = []
    for index, name in enumerate(arguments.netlist):
        path = (ROOT / name).resolve()
        if not path.is_file():
            fail(f"no netlist {name}")
        if path.suffix == ".odb":
            path = netlist_from_database(path, work, index, arguments.timeout)
        netlists.append(path)
        print(f"netlist {name}")
    modules = parse_modules(netlists)
    if top not in modules:
        fail(f"no module {top} in the netlists")
    scan_flops = count_scan_flops(modules, top, {})
    ports = modules[top]["ports"]
    chains = dict((name, width) for _, name, width in ports).get(arguments.scan_in, 0)
    if chains == 0 or scan_flops == 0:
        fail(f"{chains} chains and {scan_flops} scan flops in {top}")

    # A random pattern of several times the longest chain allowed
    cycles = 5 * max(MAX_CHAIN, -(-scan_flops // chains)) + 100
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    width = (chains + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{width}x}\n" for word in pattern))

    holds = " ".join(arguments.hold)
    print(f"shift   {' '.join(arguments.clock)} at {SHIFT_PERIOD_NS} ns, {arguments.scan_enable}=1 {holds}, "
          f"{chains} chains, {scan_flops} scan flops, {cycles} cycles")

    # Verilator build and run
    models = cell_models(leaf_masters(modules, top, {}), work, arguments.timeout)
    bench = write_bench(work, top, ports, arguments, chains, cycles)
    # A hardened block stays one module, so that Verilator converts it once
    # rather than once for each instance
    configuration = work / "no_inline.vlt"
    configuration.write_text("`verilator_config\n" + "".join(
        f'no_inline -module "{name}"\n' for name in modules if name != top))
    simulator = work / "obj"
    run(["verilator", "--binary", "-j", "3", "--build-jobs", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-fno-dfg", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
         "--Mdir", str(simulator), "-o", "scan_shift_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         str(configuration), *[str(path) for path in netlists], *[str(path) for path in models], str(bench)],
        work / "verilator.log", arguments.timeout)
    output = run([str(simulator / "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                 work / "simulation.log", arguments.timeout)

    received_words = [int(line.split()[1], 16) for line in output.splitlines() if line.startswith("out ")]
    if len(received_words) != cycles or "shift done" not in output:
        fail(f"{len(received_words)} of {cycles} shift cycles simulated")

    # Length and polarity of each chain
    def bit_string(words, chain):
        return sum(((words[cycle] >> chain) & 1) << cycle for cycle in range(cycles))

    sent = [bit_string(pattern, chain) for chain in range(chains)]
    lengths = []
    problems = []
    for chain in range(chains):
        received = bit_string(received_words, chain)
        found = measure(sent[chain], received, cycles)
        if found is None:
            crossed = ""
            if len(problems) < 8:
                for other in range(chains):
                    other_found = measure(sent[other], received, cycles) if other != chain else None
                    if other_found is not None:
                        crossed = f", carries the pattern of chain {other} after {other_found[0]} flops"
                        break
            print(f"chain {chain:3d}  broken: its pattern comes through at no length{crossed}")
            problems.append(f"chain {chain} broken")
            continue
        length, polarity = found
        inverting = "inverting" if polarity else "non-inverting"
        note = ""
        if polarity != length % 2:
            note = ", polarity is not the parity of the length"
            problems.append(f"chain {chain} polarity")
        if length > MAX_CHAIN:
            note += f", over {MAX_CHAIN}"
            problems.append(f"chain {chain} over {MAX_CHAIN}")
        print(f"chain {chain:3d}  {length:4d} flops  {inverting}  {cycles - length} bits intact{note}")
        lengths.append(length)

    if lengths:
        total = sum(lengths)
        shortest, longest = min(lengths), max(lengths)
        print(f"chains  {len(lengths)} of {chains} intact, {shortest} to {longest} flops, "
              f"{total} on chains of {scan_flops} scan flops in the netlist")
        if shortest < BALANCE * longest:
            problems.append(f"lengths {shortest} to {longest} not within 5%")
        if len(lengths) == chains and total != scan_flops:
            problems.append(f"scan flops off the chains, {total} of {scan_flops} on them")
    print(f"time    {time.time() - started:.0f} s, {cycles} shift cycles, seed {arguments.seed}")
    if problems:
        fail(", ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    print("scan: PASS")


if __name__ == "__main__":
    main()
