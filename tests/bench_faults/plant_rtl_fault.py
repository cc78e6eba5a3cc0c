#!/usr/bin/env python3
"""Run a bench test on a copy of the RTL with one line changed.

Each fault in the list names an RTL file, a line number, the line's text
there now, the text that replaces it, the bench test that must catch the
change, and a pattern that one of that test's ERROR lines must match. The
script copies the sources that tb/run.sh reads into a scratch tree, plants
the fault there, runs the test in it with the same simulator and options as
tb/run.sh, and passes only when the test fails with a matching ERROR line.

A fault that cannot be planted (no such file, or the line no longer holds the
old text) fails, as does a run that ends without a verdict.

Usage: plant_rtl_fault.py LIST SCRATCH [NAME ...]
"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIED = ["rtl", "sim", "model", "tb"]
FIELDS = ["name", "file", "line", "old", "new", "test", "expect"]


def read_list(path):
    """Faults of the list, one a block of 'key: value' lines, blocks apart by blank lines."""
    faults = []
    block = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.rstrip()
        if line.startswith("#"):
            continue
        if not line.strip():
            if block:
                faults.append(block)
                block = {}
            continue
        key, sep, value = line.partition(":")
        key = key.strip()
        if not sep or key not in FIELDS or key in block:
            raise SystemExit(f"bench_faults: FAIL cannot run, {path} line {number} not understood: {raw}")
        block[key] = value.strip()
    if block:
        faults.append(block)
    for fault in faults:
        missing = [key for key in FIELDS if key not in fault]
        if missing:
            raise SystemExit(f"bench_faults: FAIL cannot run, fault {fault.get('name', '?')} lacks {', '.join(missing)}")
    return faults


def plant(fault, tree):
    """Copy the sources into the tree and change the named line; return the diff lines."""
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, tree / folder)
    target = tree / fault["file"]
    if not target.is_file():
        return None, f"no file {fault['file']}"
    lines = target.read_text().splitlines(keepends=True)
    index = int(fault["line"]) - 1
    if index < 0 or index >= len(lines) or lines[index].strip() != fault["old"]:
        found = lines[index].strip() if 0 <= index < len(lines) else "(past the end)"
        return None, f"{fault['file']} line {fault['line']} holds '{found}', not '{fault['old']}'"
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fault["new"] + "\n"
    target.write_text("".join(lines))
    return lines[index].rstrip(), None


def run_fault(fault, scratch):
    name = fault["name"]
    tree = scratch / name
    changed, problem = plant(fault, tree)
    if problem:
        print(f"bench_faults: FAIL {name} cannot be planted: {problem}")
        return False
    print(f"bench_faults: {name}: {fault['file']} line {fault['line']} now reads: {changed.strip()}")
    result = subprocess.run(["bash", str(tree / "tb/run.sh"), "--jobs", "1", fault["test"]],
                            cwd=tree, capture_output=True, text=True)
    log = tree / "build/bench/logs/verilator" / f"{fault['test']}.log"
    if not log.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"bench_faults: FAIL {name}: no log of test {fault['test']}, the bench did not run")
        return False
    text = log.read_text().splitlines()
    errors = [line for line in text if line.startswith("ERROR")]
    verdict = [line for line in text if line in ("BENCH PASS", "BENCH FAIL")]
    pattern = re.compile(fault["expect"])
    matched = [line for line in errors if pattern.search(line)]
    for line in matched[:3]:
        print(f"bench_faults: {name}: {line}")
    if result.returncode != 0 and matched:
        print(f"bench_faults: {name} caught by test {fault['test']}, {len(matched)} of {len(errors)} error lines match")
        return True
    if not verdict:
        print(f"bench_faults: FAIL {name}: test {fault['test']} ended without a verdict, see {log}")
    else:
        print(f"bench_faults: FAIL {name}: test {fault['test']} gave {verdict[-1]} with {len(errors)} error lines,"
              f" {len(matched)} matching '{fault['expect']}'")
    return False


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    faults = read_list(sys.argv[1])
    scratch = Path(sys.argv[2]).resolve()
    wanted = sys.argv[3:]
    unknown = [name for name in wanted if name not in [fault["name"] for fault in faults]]
    if unknown:
        raise SystemExit(f"bench_faults: FAIL cannot run, no fault named {', '.join(unknown)}")
    chosen = [fault for fault in faults if not wanted or fault["name"] in wanted]
    if not chosen:
        raise SystemExit("bench_faults: FAIL cannot run, the list holds no fault")
    caught = sum(run_fault(fault, scratch) for fault in chosen)
    print(f"bench_faults: {caught} of {len(chosen)} planted faults caught")
    return 0 if caught == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
