#!/usr/bin/env python3
"""Cells per unit of a flat netlist, and the table over several LANES values.

A unit is an instance of the top module. The synthesized netlist is flat, and every cell name begins with
the path of the unit that it came from (u_combiner.u_history._12_), so the first part of the name gives the
unit and the count includes everything below it. Cells that the top module holds itself count as "top".
"""

import argparse
import csv
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)^\s*area\s*:\s*([\d.]+)", re.M | re.S)


def library_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in LIB_CELL.finditer(text):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "top"
    return name.split(".", 1)[0]


def count(netlist, areas):
    with open(netlist) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    units = {}
    for match in CELL.finditer(body):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        if master.startswith("RM_IHPSG13_"):
            continue
        entry = units.setdefault(unit_of(name), [0, 0.0])
        entry[0] += 1
        entry[1] += areas.get(master, 0.0)
    return units


def write_units(units, out):
    writer = csv.writer(out)
    writer.writerow(["unit", "cells", "area_um2"])
    for unit in sorted(units):
        writer.writerow([unit, units[unit][0], f"{units[unit][1]:.1f}"])
    writer.writerow(["total", sum(c for c, _ in units.values()), f"{sum(a for _, a in units.values()):.1f}"])


def write_table(columns, out):
    tables = {}
    for column in columns:
        label, path = column.split("=", 1)
        with open(path) as handle:
            tables[label] = {row["unit"]: row["cells"] for row in csv.DictReader(handle)}
    units = sorted({unit for table in tables.values() for unit in table if unit != "total"}) + ["total"]
    writer = csv.writer(out)
    writer.writerow(["unit"] + [f"lanes_{label}" for label in tables])
    for unit in units:
        writer.writerow([unit] + [tables[label].get(unit, "0") for label in tables])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--table", action="store_true", help="join LABEL=units.csv files into one table")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()
    if args.table:
        write_table(args.inputs, sys.stdout)
    else:
        write_units(count(args.inputs[0], library_areas(args.lib)), sys.stdout)


if __name__ == "__main__":
    main()
