#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["rfc_slice", "manacor_rfc"]
CORNERS = [("SS", "slow"), ("FF", "fast"), ("TT", "typical")]
MODES = ["func", "shift", "capture", "bist"]


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)}: {error}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Expected files
# ============================================================================

def expected(flow, signoff_views, top_variant):
    rows = [("pins.rst", "pin order and scan chains", "both", "",
             "written from both final databases by scripts/pin_table.py")]
    for level in LEVELS:
        results = flow / "results/asap7" / level / (top_variant if level == "manacor_rfc" else "base")
        database = results / "6_final.odb"
        rows.append((f"{level}/{level}.gds", "GDS", level, "", results / "6_final.gds"))
        rows.append((f"{level}/{level}.v", "netlist", level, "",
                     f"written from {database} by scripts/handoff_netlist.tcl"))
        if level == "rfc_slice":
            rows.append((f"{level}/{level}.lef", "LEF abstract", level, "", flow / "views/rfc_slice.lef"))
        else:
            rows.append((f"{level}/{level}.lef", "LEF abstract", level, "",
                         f"written from {database} by flow/manacor_rfc/handoff_lef.tcl"))
        for extraction, corner in CORNERS:
            if level == "rfc_slice":
                rows.append((f"{level}/{level}_{corner}.lib", "Liberty", level, extraction,
                             flow / f"views/rfc_slice_{corner}.lib"))
                rows.append((f"{level}/{level}_{corner}.latency", "clock insertion", level, extraction,
                             flow / f"views/rfc_slice_{corner}.latency"))
            else:
                written = f"written from {database} and {extraction}.spef by scripts/handoff_liberty.tcl"
                rows.append((f"{level}/{level}_{corner}.lib", "Liberty", level, extraction, written))
                rows.append((f"{level}/{level}_{corner}.latency", "clock insertion", level, extraction, written))
        for extraction, _ in CORNERS:
            rows.append((f"{level}/{level}_{extraction}.spef", "SPEF", level, extraction,
                         signoff_views / level / "parasitics" / f"{extraction}.spef"))
        for mode in MODES:
            rows.append((f"{level}/{level}_{mode}.sdc", "SDC", level, mode,
                         f"constraints/{level}.sdc in mode {mode}, written on {database} by scripts/handoff_sdc.tcl"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--flow", type=pathlib.Path, required=True)
    parser.add_argument("--signoff-views", type=pathlib.Path, required=True)
    parser.add_argument("--top-variant", required=True)
    parser.add_argument("--previous", type=pathlib.Path,
                        help="an earlier release's manifest: each view is marked unchanged or changed against it")
    arguments = parser.parse_args()

    # Hashes of the earlier release's views, by path
    previous = {}
    previous_name = ""
    if arguments.previous:
        try:
            with open(arguments.previous) as stream:
                for line in stream:
                    if line.startswith("# Manacor-RFC hand-off views of run "):
                        previous_name = line.split("of run ", 1)[1].split(" ", 1)[0]
                    if line.startswith("#") or line.startswith("path\t"):
                        continue
                    # Eight columns, and a ninth (new, unchanged or changed)
                    # where that manifest was itself marked against another
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) not in (8, 9) or (len(fields) == 9 and fields[8] not in ("new", "unchanged", "changed")):
                        fail(f"line not understood in {arguments.previous}: {line.strip()}")
                    previous[fields[0]] = fields[6]
        except OSError as error:
            fail(f"{arguments.previous}: {error}")
        if not previous or not previous_name:
            fail(f"{arguments.previous} names no run or lists no view")

    if not arguments.run.strip() or not arguments.slice_run.strip():
        fail("no run name; give RUN, for example RUN=r14, and SLICE_RUN where the slice came from another run")
    runs = {"rfc_slice": arguments.slice_run, "manacor_rfc": arguments.run,
            "both": f"{arguments.run}, slice {arguments.slice_run}"}
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "dirty" if changed else "clean"

    rows = expected(arguments.flow.resolve(), arguments.signoff_views.resolve(), arguments.top_variant)
    problems = []
    lines = []
    for path, kind, level, view, source in rows:
        file = arguments.handoff / path
        if not file.is_file():
            problems.append(f"{path} is missing")
            continue
        if file.stat().st_size == 0:
            problems.append(f"{path} is empty")
            continue
        digest = sha256(file)

        # A copied view must still equal its source
        if isinstance(source, pathlib.Path):
            if not source.is_file() or sha256(source) != digest:
                problems.append(f"{path} differs from its source {source}")
        columns = [path, kind, level, view, runs[level], str(file.stat().st_size), digest, str(source)]
        if previous:
            columns.append("new" if path not in previous else "unchanged" if previous[path] == digest else "changed")
        lines.append("\t".join(columns))

    named = {row[0] for row in rows} | {"manifest.tsv"}
    for file in sorted(arguments.handoff.rglob("*")):
        if file.is_file() and file.relative_to(arguments.handoff).as_posix() not in named:
            problems.append(f"{file.relative_to(arguments.handoff)} is not a hand-off view")

    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        fail(f"{len(problems)} of {len(rows)} views missing, empty or unexpected")

    manifest = arguments.handoff / "manifest.tsv"
    with open(manifest, "w") as stream:
        stream.write(f"# Manacor-RFC hand-off views of run {arguments.run} (top) and run {arguments.slice_run} (slice)\n")
        stream.write("# Generated by scripts/handoff_manifest.py (make handoff)\n")
        stream.write(f"# repository commit {commit}, tree {state} (tracked files)\n")
        stream.write("# corner: SS slow, FF fast, TT typical\n")
        if previous:
            stream.write(f"# against_{previous_name}: the view's SHA-256 against the manifest of run {previous_name} "
                         f"({arguments.previous.name})\n")
            stream.write(f"path\tkind\tlevel\tcorner_or_mode\trun\tbytes\tsha256\tsource\tagainst_{previous_name}\n")
        else:
            stream.write("path\tkind\tlevel\tcorner_or_mode\trun\tbytes\tsha256\tsource\n")
        for line in lines:
            stream.write(line + "\n")
    print(f"handoff: {len(lines)} views of run {arguments.run} (slice {arguments.slice_run}) "
          f"at commit {commit[:12]} ({state}) in {manifest}")


if __name__ == "__main__":
    main()
