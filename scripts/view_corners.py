#!/usr/bin/env python3
"""Check that a level's timing views at SS, TT and FF each hold their own corner's delays.

A view written in a session that has several corners' cells loaded can take the slow corner's
clock-to-output at the fast corner too, which hides hold misses where the view is used. This
reads the three Liberty views of one cell and compares every delay arc (cell_rise and cell_fall
of each timing group, keyed by pin, related pin, timing type, edge, condition and place), and
the clocks' minimum period and pulse width, across them. Each table's largest value must fall
strictly from SS to TT to FF, and the FF value must lie at or below --ratio times the SS value.
Every table must be in all three views, and each view's nominal voltage and temperature must be
those of the kit's cells of its corner.

Exit 0 when every arc keeps that order, 1 when any does not, 2 when a view cannot be read.
"""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^\s*values\s*\((.*)$')
INDEX = re.compile(r'^\s*index_[123]\s*\(.*\)\s*;\s*$')
OTHER_COMPLEX = re.compile(r'^\s*[A-Za-z_][A-Za-z0-9_]*\s*\(.*\)\s*;\s*$')
DELAY_TABLES = ("cell_rise", "cell_fall")
# Constraints that follow the corner as delays do: the clock's period and pulse width
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
ORDERED_CONSTRAINTS = ("minimum_period", "min_pulse_width")
CONDITIONS = ("nom_voltage", "nom_temperature")


class Unreadable(Exception):
    pass


def read_conditions(path):
    """Return the library's nominal voltage and temperature, from the head of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    try:
        with opener(path, "rt") as handle:
            for line in handle:
                match = ATTRIBUTE.match(line.split("/*")[0])
                if match and match.group(1) in CONDITIONS and match.group(1) not in found:
                    found[match.group(1)] = float(match.group(2))
                if len(found) == len(CONDITIONS) or re.match(r"\s*cell\s*\(", line):
                    break
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if len(found) != len(CONDITIONS):
        raise Unreadable(f"{path}: no {' or '.join(sorted(set(CONDITIONS) - set(found)))} in the library's head")
    return found


def read_arcs(path):
    """Return (cell name, {arc key: largest delay}) from one Liberty view."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    stack = []
    cells = []
    arcs = {}
    timing = None
    number = 0
    while number < len(lines):
        line = lines[number].split("/*")[0].rstrip()
        number += 1
        if not line.strip():
            continue
        match = GROUP.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip()
            stack.append((kind, name))
            if kind == "cell":
                cells.append(name)
            if kind == "timing":
                timing = {"related_pin": "", "timing_type": "combinational", "sdf_cond": "", "when": "",
                          "tables": {}}
            continue
        if line.strip() == "}":
            if not stack:
                raise Unreadable(f"{path}:{number}: a closing brace without a group")
            kind, _ = stack.pop()
            if kind == "timing":
                pin = next((name for group, name in reversed(stack) if group == "pin"), None)
                if pin is None:
                    raise Unreadable(f"{path}:{number}: a timing group outside a pin")
                # One pin may have several groups of one clock and type (with and without a
                # condition): each keeps its condition and its place among them
                for table, value in timing["tables"].items():
                    key = (pin, timing["related_pin"], timing["timing_type"], table,
                           timing["when"] or timing["sdf_cond"])
                    place = 0
                    while key + (place,) in arcs:
                        place += 1
                    arcs[key + (place,)] = value
                timing = None
            continue
        match = VALUES.match(line)
        if match:
            text = match.group(1)
            while not text.rstrip().endswith(");"):
                if number >= len(lines):
                    raise Unreadable(f"{path}: values that never end")
                text += lines[number]
                number += 1
            table = stack[-1][0] if stack else ""
            wanted = table in DELAY_TABLES or (table in CONSTRAINT_TABLES and timing is not None
                                                and timing["timing_type"] in ORDERED_CONSTRAINTS)
            if timing is not None and wanted and stack[-2][0] == "timing":
                numbers = re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', text.replace("\\", " "))
                if not numbers:
                    raise Unreadable(f"{path}:{number}: a {table} table without numbers")
                timing["tables"][table] = max(float(value) for value in numbers)
            continue
        match = ATTRIBUTE.match(line)
        if match:
            if timing is not None and stack and stack[-1][0] == "timing" \
                    and match.group(1) in ("related_pin", "timing_type", "sdf_cond", "when"):
                timing[match.group(1)] = match.group(2).strip()
            continue
        if INDEX.match(line) or OTHER_COMPLEX.match(line):
            continue
        raise Unreadable(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open at the end")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, where a level's view holds one")
    if not arcs:
        raise Unreadable(f"{path}: no delay arc")
    return cells[0], arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--ss", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--kit-ss", required=True, help="a kit Liberty file of the SS corner, for its conditions")
    parser.add_argument("--kit-tt", required=True)
    parser.add_argument("--kit-ff", required=True)
    parser.add_argument("--ratio", type=float, default=0.9,
                        help="largest FF delay allowed, as a share of the SS delay of the same arc")
    parser.add_argument("--show", type=int, default=5, help="arcs named of each kind of miss")
    options = parser.parse_args()

    views = {}
    conditions = {}
    kit = {}
    try:
        for corner in ("ss", "tt", "ff"):
            views[corner] = read_arcs(getattr(options, corner))
            conditions[corner] = read_conditions(getattr(options, corner))
            kit[corner] = read_conditions(getattr(options, "kit_" + corner))
    except Unreadable as error:
        print(f"views: FAIL cannot run: {error}")
        return 2
    wrong = [corner for corner in conditions if conditions[corner] != kit[corner]]
    for corner in ("ss", "tt", "ff"):
        print(f"views: {corner.upper()} view at {conditions[corner]['nom_voltage']:g} V and "
              f"{conditions[corner]['nom_temperature']:g} C, the kit's {corner.upper()} cells at "
              f"{kit[corner]['nom_voltage']:g} V and {kit[corner]['nom_temperature']:g} C")
    names = {cell for cell, _ in views.values()}
    if len(names) != 1:
        print(f"views: FAIL cannot run: the views hold different cells {sorted(names)}")
        return 2
    cell = names.pop()
    ss, tt, ff = (views[corner][1] for corner in ("ss", "tt", "ff"))
    keys = set(ss)
    missing = (keys ^ set(tt)) | (keys ^ set(ff))
    if missing:
        print(f"views: FAIL {len(missing)} arcs of {cell} are not in all three views, such as {sorted(missing)[0]}")
        return 1

    unordered = []
    too_slow = []
    for key in sorted(keys):
        if not ss[key] > tt[key] > ff[key]:
            unordered.append(key)
        elif ff[key] > options.ratio * ss[key]:
            too_slow.append(key)
    clock_arcs = [key for key in keys if key[2] in ("rising_edge", "falling_edge")]
    worst = max(clock_arcs, key=lambda key: ff[key] / ss[key]) if clock_arcs else None
    print(f"views: {cell}: {len(keys)} delay, period and pulse-width tables at SS, TT and FF, "
          f"{len(clock_arcs)} of them clock to output")
    if worst:
        print(f"views: clock to output with the largest FF/SS ratio: {worst[0]} from {worst[1]} ({worst[3]}): "
              f"SS {ss[worst]:.4g}, TT {tt[worst]:.4g}, FF {ff[worst]:.4g}")
    for label, found in (("not falling from SS to TT to FF", unordered),
                         (f"over {options.ratio} of SS at FF", too_slow)):
        for key in found[:options.show]:
            print(f"views:   {label}: {key[0]} from {key[1]} ({key[2]}, {key[3]}): "
                  f"SS {ss[key]:.4g}, TT {tt[key]:.4g}, FF {ff[key]:.4g}")
    if unordered or too_slow or wrong:
        print(f"views: FAIL {len(unordered)} arcs not falling from SS to TT to FF, "
              f"{len(too_slow)} over {options.ratio} of SS at FF, "
              f"{len(wrong)} views at other conditions than their corner's cells")
        return 1
    print(f"views: PASS every arc of {cell} falls from SS to TT to FF and lies at FF within {options.ratio} of SS, "
          f"and each view is at its corner's conditions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
