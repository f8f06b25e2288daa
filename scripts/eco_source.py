#!/usr/bin/env python3
# ============================================================================
# eco_source.py  Patched copy of the sources for the top's ECO
# ============================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
TREES = ["rtl", "tb"]


def fail(message):
    print(f"eco_source: FAIL {message}")
    sys.exit(1)


def patched_files(patch):
    names = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    if not names:
        fail(f"{patch.relative_to(ROOT)} changes no file")
    for name in names:
        if name.split("/")[0] not in TREES:
            fail(f"{patch.relative_to(ROOT)} changes {name}, outside {', '.join(TREES)}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", nargs="+", default=["eco"])
    parser.add_argument("--out", default="build/eco/source")
    parser.add_argument("--design", default="designs/manacor_rfc_eco.json")
    arguments = parser.parse_args()

    # Each folder's patches apply in name order, after those of the folders before it
    patches = []
    for folder in arguments.patches:
        found = sorted((ROOT / folder).glob("*.patch"))
        if not found:
            fail(f"no patch in {folder}")
        patches += found

    # Patch a fresh copy, then replace only the files whose content changed,
    # so that make and the flow see unchanged files as they were
    out = ROOT / arguments.out
    changed = set()
    with tempfile.TemporaryDirectory() as work:
        work = pathlib.Path(work)
        for tree in TREES:
            shutil.copytree(ROOT / tree, work / tree)
        for patch in patches:
            changed.update(patched_files(patch))
            result = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(patch)],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if result.returncode != 0:
                fail(f"{patch.relative_to(ROOT)} does not apply: {result.stdout.strip()}")
            print(f"eco_source: applied {patch.relative_to(ROOT)}")
        leftovers = [path for path in work.rglob("*") if path.suffix in (".orig", ".rej")]
        if leftovers:
            fail(f"patch left {', '.join(str(path.relative_to(work)) for path in leftovers)}")

        kept = set()
        for path in sorted(work.rglob("*")):
            if not path.is_file():
                continue
            name = path.relative_to(work)
            kept.add(name)
            target = out / name
            if target.is_file() and target.read_bytes() == path.read_bytes():
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, target)
        for path in sorted(out.rglob("*")):
            if path.is_file() and path.relative_to(out) not in kept:
                path.unlink()

    # The ECO's design reads each changed file from the copy and every other
    # file from the project
    design = json.loads((ROOT / arguments.design).read_text())
    listed = design["files"] + design["bench"]["files"]
    prefix = arguments.out.rstrip("/") + "/"
    for name in sorted(changed):
        if prefix + name not in listed:
            fail(f"{arguments.design} does not read the patched {prefix + name}")
        if name in listed:
            fail(f"{arguments.design} reads {name} as well as its patched copy")
    for name in listed:
        if name.startswith(prefix) and name[len(prefix):] not in changed:
            fail(f"{arguments.design} reads {name}, which no patch changes")
    print(f"eco_source: {len(changed)} files changed in {arguments.out}: {' '.join(sorted(changed))}")


if __name__ == "__main__":
    main()
