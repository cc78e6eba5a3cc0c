#!/usr/bin/env python3
"""Static IR drop of the block, flat, from each level's own analysis"""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CAVEAT = (
    "Note that this adds two static solutions. The partition's own analysis holds all its pins at the ideal "
    "supply, and the top's analysis draws the partition's current as one load on the top's grid. The worst drop "
    "at a copy's pins and the worst drop inside the partition are added even where they lie apart, which is "
    "pessimistic, and the shift of current between pins at different voltages is not modelled. Dynamic drop, "
    "decap, the package and the bumps beyond the source points, and current density are not covered."
)


# Each SRAM's power for IR, in mW, as the specification gives it
SRAM_MW = {"fakeram_256x128": 2.4, "fakeram_256x64": 1.2, "fakeram7_2048x39": 2.0}


class CannotRun(Exception):
    pass


def check_srams(role, folder, figures):
    """Each SRAM of the level as sign-off's power check counted it, against its figure

    Sign-off counts an SRAM at what its Liberty gives, and cannot count it at a figure below that.
    A grid fed from ideal sources drops no less at any node when a load draws more, so the level's
    drop stands as a bound on the drop with every SRAM at its figure only where each SRAM was
    counted at its figure or above. A lower count would understate the drop, and is refused.
    """
    path = folder / "power" / "instances.tsv"
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}") from None
    if not rows or not {"instance", "cell", "total_w"} <= rows[0].keys():
        raise CannotRun(f"{path} has no instance, cell and total_w columns")
    excess = 0.0
    for row in rows:
        if row["cell"] not in figures:
            continue
        try:
            counted = 1e3 * float(row["total_w"])
        except ValueError:
            raise CannotRun(f"{path}: the power of {row['instance']} is not a number") from None
        figure = figures[row["cell"]]
        print(f"flat_ir: {role} {row['instance']} ({row['cell']}): counted {counted:.3f} mW, its figure {figure:g} mW")
        if counted < figure:
            raise CannotRun(f"{row['instance']} was counted at {counted:.3f} mW, below its figure of {figure:g} mW, "
                            "so the drop would be understated")
        excess += counted - figure
    return excess


def check_partition_power(top, partition, master):
    """The top's power check counted each copy of the partition at the power of the partition's own run

    The top's analysis draws a partition's current only as its own run's power. Where that run had
    not ended when the top's power check ran, sign-off counts the partition at what its view gives,
    which is nothing, and the top's drop leaves out the partitions' current.
    """
    reports = {}
    for role, folder in (("top", top), ("partition", partition)):
        path = folder / "report.json"
        try:
            with open(path) as stream:
                reports[role] = json.load(stream)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read {path}: {error}") from None
    notes = reports["top"].get("checks", {}).get("power", {}).get("notes", [])
    counted = None
    for note in notes:
        match = re.search(rf"each {re.escape(master)} counts with the ([0-9.]+) mW of its own run", note)
        if match:
            counted = float(match.group(1))
    if counted is None:
        raise CannotRun(f"the top's power check at {top} did not count {master} at its own run's power, "
                        "so the top's drop leaves out the partitions' current")
    figure = reports["partition"].get("figures", {}).get("power_mw")
    own = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(own, (int, float)):
        raise CannotRun(f"{partition / 'report.json'} gives no power_mw")
    print(f"flat_ir: the top counted each {master} at {counted:g} mW, its own run gives {own:.2f} mW")
    if abs(counted - own) > 0.01 * own:
        raise CannotRun(f"the top counted {master} at {counted:g} mW where its own run gives {own:.2f} mW")


def read_voltages(path):
    """Rows of a voltage file as (instance, voltage)"""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != COLUMNS:
            raise CannotRun(f"{path}: the header is {header}, not {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(COLUMNS):
                raise CannotRun(f"{path}, line {number}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                voltage = float(row[5])
            except ValueError:
                voltage = math.nan
            if not math.isfinite(voltage):
                raise CannotRun(f"{path}, line {number}: voltage '{row[5]}' is not a number")
            rows.append((row[0].replace("\\", "").strip(), voltage))
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return rows


def supply_volts(level_dir):
    """The supply of the level's analysis, from the drop that sign-off gives in mV and in percent"""
    path = level_dir / "report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}") from None
    check = report.get("checks", {}).get("ir", {})
    # A check's own figures come as {"value": ...}, the report's as plain numbers
    figures = dict(report.get("figures", {}))
    for name, figure in check.get("figures", {}).items():
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    if not {"ir_drop_mv", "ir_drop_pct"} <= figures.keys() or not figures["ir_drop_pct"]:
        raise CannotRun(f"{path} gives no ir_drop_mv and ir_drop_pct; the ir check has not run on this level")
    return 0.1 * figures["ir_drop_mv"] / figures["ir_drop_pct"], check.get("status", "unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder, with ir/ and report.json")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's sign-off folder")
    parser.add_argument("--instances", required=True, help="the partition's copies in the top, comma separated")
    parser.add_argument("--scale", type=float, required=True, help="factor on the workload's power")
    parser.add_argument("--limit", type=float, required=True, help="flat limit in percent of the supply, at that power")
    parser.add_argument("--top-share", type=float, required=True, help="the top's share in percent, at that power")
    parser.add_argument("--partition-share", type=float, required=True, help="the partition's share in percent")
    parser.add_argument("--sram", action="append", default=[], metavar="MASTER=MW",
                        help="an SRAM's power for IR, in place of the specification's")
    arguments = parser.parse_args()
    arguments.figures = dict(SRAM_MW)
    for entry in arguments.sram:
        master, _, milliwatts = entry.partition("=")
        arguments.figures[master] = float(milliwatts)
    instances = arguments.instances.split(",")

    try:
        return judge(arguments, instances)
    except (CannotRun, OSError) as error:
        print(f"flat_ir: FAIL cannot run: {error}")
        return 1


def judge(arguments, instances):
    # Read both levels' supplies and voltage files
    levels = {"top": arguments.top, "partition": arguments.partition}
    supplies = {}
    for role, folder in levels.items():
        if not (folder / "ir").is_dir():
            raise CannotRun(f"no IR reports at {folder / 'ir'}; run the sign-off command's ir check on that level first")
        supplies[role], status = supply_volts(folder)
        print(f"flat_ir: {role} {folder}: supply {supplies[role]:.3f} V, its own ir check {status}")
        excess = check_srams(role, folder, arguments.figures)
        print(f"flat_ir: {role}: its SRAMs were counted {excess:.2f} mW above their figures, so its drop is a bound")
    check_partition_power(arguments.top, arguments.partition, arguments.partition.name)
    supply = supplies["top"]
    if abs(supplies["partition"] - supply) > 0.01 * supply:
        raise CannotRun(f"the levels were analysed at different supplies ({supplies['top']:.3f} and {supplies['partition']:.3f} V)")
    nets = sorted(path.name.split(".")[0] for path in (arguments.top / "ir").glob("*.voltage.csv"))
    if not nets:
        raise CannotRun(f"no voltage files in {arguments.top / 'ir'}")

    failures = []
    print(f"flat_ir: drops at {arguments.scale:g} times the workload's power, limit {arguments.limit:g}% of {supply:.3f} V flat")
    for net in nets:
        top_file = arguments.top / "ir" / f"{net}.voltage.csv"
        partition_file = arguments.partition / "ir" / f"{net}.voltage.csv"
        if not partition_file.is_file():
            raise CannotRun(f"the partition has no voltage file for {net} at {partition_file}")
        print(f"flat_ir: {net}: reading {top_file} and {partition_file}")
        top_rows = read_voltages(top_file)
        partition_rows = read_voltages(partition_file)

        # Tell a ground, whose drop is its rise, by its voltages near 0 V
        ground = sorted(voltage for _, voltage in top_rows)[len(top_rows) // 2] < supply / 2

        def drop(voltage):
            return voltage if ground else supply - voltage

        def percent(volts):
            return 100.0 * arguments.scale * volts / supply

        # Take each level's own worst drop, which sign-off judges
        top_worst = max(drop(voltage) for _, voltage in top_rows)
        partition_worst = max(drop(voltage) for _, voltage in partition_rows)
        print(f"flat_ir: {net}: top, bumps to its cells and partition pins: {1e3 * top_worst:.2f} mV, "
              f"{percent(top_worst):.2f}% at {arguments.scale:g}x (its share {arguments.top_share:g}%)")
        print(f"flat_ir: {net}: partition, pins to cells: {1e3 * partition_worst:.2f} mV, "
              f"{percent(partition_worst):.2f}% at {arguments.scale:g}x (its share {arguments.partition_share:g}%)")

        # Add the partition's own drop to the drop at each copy's pins
        for instance in instances:
            at_pins = [drop(voltage) for name, voltage in top_rows if name == instance]
            if not at_pins:
                raise CannotRun(f"{top_file} has no row of {instance}")
            total = max(at_pins) + partition_worst
            verdict = "pass" if percent(total) <= arguments.limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{net} {instance}")
            print(f"flat_ir: {net} {instance:<8} at its pins {1e3 * max(at_pins):6.2f} mV + inside {1e3 * partition_worst:6.2f} mV"
                  f" = {1e3 * total:6.2f} mV, {percent(total):5.2f}% at {arguments.scale:g}x  {verdict}")

    print(f"flat_ir: {CAVEAT}")
    if failures:
        print(f"flat_ir: FAIL over {arguments.limit:g}% flat: {', '.join(failures)}")
        return 1
    print(f"flat_ir: pass, every rail of every partition copy within {arguments.limit:g}% flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
