#!/usr/bin/env python3
"""Power of a signed-off layout at the workload by group, by unit and by cell class."""

import argparse
import collections
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
          ("leakage", "leakage_power_mw"), ("total", "power_mw")]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The instance table must add up to the report's total to this share.
SUM_TOLERANCE = 0.005

FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_IHPSG13_")
FILL = re.compile(r"sg13g2_(fill|decap)")
CLASSES = ["flops", "clock gates", "logic", "macros"]

# Top-level cells by the name that the layout tool gives them
CLOCK_TREE = re.compile(r"(clkbuf|axi_clock_delay|sram_clock)|.*_clock_buffer\d*$")
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|wire|hold|remap)\d")
PORTS = re.compile(r"(input|output)\d|scan_(in|out)")


def cell_class(cell):
    if MACRO.match(cell):
        return "macros"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    return "logic"


def unit_of(instance, cell):
    name = instance.replace("\\", "")
    if FILL.match(cell):
        return "fill"
    head = name.split(".", 1)[0]
    if "." in name and head.startswith("u_"):
        return head
    if CLOCK_TREE.match(name):
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    if PORTS.match(name):
        return "ports"
    return "other top-level"


def read_figures(path):
    report = json.loads(Path(path).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{path}: no figures")
    missing = [key for _, key in GROUPS if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise ValueError(f"{path}: no power figures {', '.join(missing)}")
    return figures


def read_instances(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, not {COLUMNS}")
        rows = []
        for row in reader:
            try:
                rows.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
            except (TypeError, ValueError):
                raise ValueError(f"{path}: unreadable line {row}")
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def read_causes(path):
    with open(path, newline="") as handle:
        return {row["instance"].replace("\\", ""): row["cause"]
                for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder, with report.json and power/instances.tsv")
    parser.add_argument("--added", help="added cells with their causes (scripts/added_cells.py --cells)")
    parser.add_argument("--def", dest="def_file", help="final DEF, which must be the one that was signed off")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    folder = Path(args.signoff)
    try:
        figures = read_figures(folder / "report.json")
        rows = read_instances(folder / "power" / "instances.tsv")
        causes = read_causes(args.added) if args.added else None
        if args.def_file and digest(args.def_file) != digest(folder / "layout" / "final.def"):
            raise ValueError(f"{folder} signed off another layout than {args.def_file}")
    except (OSError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"power_breakdown: {error}")

    total = figures["power_mw"]
    summed = sum(power for _, _, power in rows)
    if abs(summed - total) > SUM_TOLERANCE * total:
        sys.exit(f"power_breakdown: the instances add up to {summed:.3f} mW, the report gives {total:.3f} mW")

    print(f"# Power at the workload of {args.title or folder}, mW")
    print(f"{'group':<16}{'mW':>9}{'share':>8}")
    for name, key in GROUPS:
        print(f"{name:<16}{figures[key]:>9.3f}{figures[key] / total:>8.1%}")
    logic = total - figures["macro_power_mw"]
    print(f"{'logic':<16}{logic:>9.3f}{logic / total:>8.1%}   (total less macro)")
    print()

    units = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    for instance, cell, power in rows:
        unit = unit_of(instance, cell)
        units[unit][cell_class(cell)] += power
        counts[unit] += 1
    print("# By unit and cell class, mW")
    print(f"{'unit':<28}{'cells':>7}" + "".join(f"{name:>13}" for name in CLASSES) + f"{'total':>10}")
    for unit in sorted(units, key=lambda item: -sum(units[item].values())):
        print(f"{unit:<28}{counts[unit]:>7}" + "".join(f"{units[unit][name]:>13.3f}" for name in CLASSES)
              + f"{sum(units[unit].values()):>10.3f}")
    print(f"{'all':<28}{len(rows):>7}" + "".join(f"{sum(units[unit][name] for unit in units):>13.3f}"
                                              for name in CLASSES) + f"{summed:>10.3f}")

    if causes is not None:
        print()
        by_cause = collections.defaultdict(float)
        cells = collections.Counter()
        for instance, cell, power in rows:
            cause = causes.get(instance.replace("\\", ""))
            if cause:
                by_cause[cause] += power
                cells[cause] += 1
        missing = len(causes) - sum(cells.values())
        if missing:
            sys.exit(f"power_breakdown: {missing} of the {len(causes)} cells of {args.added} are not in the power "
                     "table, so the two describe different layouts")
        print("# Cells that layout added, by cause, mW")
        print(f"{'cause':<24}{'cells':>7}{'mW':>9}")
        for cause in sorted(by_cause, key=lambda item: -by_cause[item]):
            print(f"{cause:<24}{cells[cause]:>7}{by_cause[cause]:>9.3f}")
        print(f"{'added':<24}{sum(cells.values()):>7}{sum(by_cause.values()):>9.3f}")


if __name__ == "__main__":
    main()
