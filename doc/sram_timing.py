#!/usr/bin/env python3
"""Prints the SRAM timing table of doc/specification.rst from the PDK's Liberty files."""

import os
import pathlib
import re
import sys

MACROS = [
    ("Sample ring", "RM_IHPSG13_1P_2048x64_c2_bm_bist", ("A",)),
    ("Interference bank", "RM_IHPSG13_2P_1024x32_c2_bm_bist", ("A", "B")),
    ("Tap table", "RM_IHPSG13_2P_256x32_c2_bm_bist", ("A", "B")),
    ("Tap table above four lanes", "RM_IHPSG13_2P_512x32_c2_bm_bist", ("A", "B")),
    ("User table", "RM_IHPSG13_1P_256x64_c2_bm_bist", ("A",)),
]
CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m55C")]

# Table point: 0.1072 ns on clock and signal slews, 10 fF on the read data
SLEW_INDEX = 3
LOAD_INDEX = 3

GROUPS = {
    "address": ("ADDR",),
    "data and mask": ("DIN", "BM"),
    "enables": ("MEN", "WEN", "REN"),
}


def blocks(text):
    """Yields (pin name, timing group text) for every timing group inside a pin group."""
    pin_pattern = re.compile(r"\b(?:pin|bus)\s*\(\s*([A-Za-z_]+)")
    stack = []
    position = 0
    header_start = 0
    while position < len(text):
        character = text[position]
        if character == "{":
            header = text[header_start:position]
            stack.append((header.strip().split("\n")[-1].strip(), position))
            header_start = position + 1
        elif character == "}":
            header, start = stack.pop()
            if header.startswith("timing"):
                pins = [pin_pattern.search(name) for name, _ in stack]
                pins = [match.group(1) for match in pins if match]
                if pins:
                    yield pins[-1], text[start:position]
            header_start = position + 1
        elif character in ";":
            header_start = position + 1
        position += 1


def table_rows(group, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", group, re.S)
    if not match:
        return None
    values = re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S).group(1)
    rows = [row.strip().strip('"').strip() for row in values.replace("\\", "").split('",')]
    return [[float(value) for value in row.strip('"').split(",")] for row in rows]


def corner_figures(path, ports):
    text = path.read_text()
    access = 0.0
    worst_hold = float("-inf")
    setup = {key: float("-inf") for key in GROUPS}
    hold = {key: float("-inf") for key in GROUPS}
    for pin, group in blocks(text):
        if not pin.startswith(tuple(port + "_" for port in ports)) or "BIST" in pin:
            continue
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if kind is None:
            continue
        kind = kind.group(1)
        if kind == "rising_edge" and pin.endswith("DOUT"):
            for name in ("cell_rise", "cell_fall"):
                rows = table_rows(group, name)
                access = max(access, rows[SLEW_INDEX][LOAD_INDEX])
            continue
        for key, suffixes in GROUPS.items():
            if not pin.endswith(suffixes):
                continue
            for name in ("rise_constraint", "fall_constraint"):
                rows = table_rows(group, name)
                if rows is None:
                    continue
                value = rows[SLEW_INDEX][SLEW_INDEX]
                if kind == "setup_rising":
                    setup[key] = max(setup[key], value)
                elif kind == "hold_rising":
                    hold[key] = max(hold[key], value)
                    worst_hold = max(worst_hold, max(max(row) for row in rows))
    return access, setup, hold, worst_hold


def main():
    root = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    lines = []
    header = ("Macro", "Corner", "Access", "Setup addr.", "Setup data", "Setup enables",
              "Hold addr.", "Hold data", "Hold enables", "Hold, any slew")
    rows = []
    for role, macro, port in MACROS:
        for corner, suffix in CORNERS:
            path = root / ("%s_%s.lib" % (macro, suffix))
            if not path.exists():
                print("missing Liberty file: %s" % path, file=sys.stderr)
                return 1
            access, setup, hold, worst_hold = corner_figures(path, port)
            rows.append((role, corner, "%.2f" % access,
                         "%.2f" % setup["address"], "%.2f" % setup["data and mask"], "%.2f" % setup["enables"],
                         "%.2f" % hold["address"], "%.2f" % hold["data and mask"], "%.2f" % hold["enables"],
                         "%.2f" % worst_hold))
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
