#!/usr/bin/env python3
"""Worst input setup and output clock-to-output time of each interface in a block's Liberty view."""

import argparse
import re
import sys

INTERFACES = [
    ("samples in", "input", re.compile(r"rx_")),
    ("taps in", "input", re.compile(r"tap_")),
    ("decided bits in", "input", re.compile(r"dec_")),
    ("cleaned samples out", "output", re.compile(r"cln_")),
    ("bus in", "input", re.compile(r"s_axi_")),
    ("bus out", "output", re.compile(r"s_axi_|irq$")),
]


def blocks(text, keyword):
    """Yield (argument, body) of each group 'keyword(argument) { body }' at any depth."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def first_value(body, table):
    """The first entry of a table (smallest slew and load) in a timing group."""
    match = re.search(table + r'\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"', body)
    return float(match.group(1).split(",")[0]) if match else None


def port_figures(path):
    text = open(path).read()
    figures = {}
    for name, body in blocks(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if direction is None:
            continue
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            if direction.group(1) == "input" and kind == "setup_rising":
                values = [first_value(timing, table) for table in ("rise_constraint", "fall_constraint")]
            elif direction.group(1) == "output" and kind in ("rising_edge", "combinational"):
                values = [first_value(timing, table) for table in ("cell_rise", "cell_fall")]
            else:
                continue
            values = [value for value in values if value is not None]
            if values:
                figures[name] = (direction.group(1), max(values + [figures.get(name, ("", -1e9))[1]]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    arguments = parser.parse_args()
    figures = port_figures(arguments.liberty)
    if not figures:
        print(f"FAIL {arguments.liberty}: no port timing found")
        return 1
    print(f"{'interface':22} {'figure':16} {'worst ns':>9}  port")
    missing = []
    for label, direction, pattern in INTERFACES:
        found = [(value, name) for name, (pin_direction, value) in figures.items()
                 if pin_direction == direction and pattern.match(name)]
        if not found:
            missing.append(label)
            continue
        value, name = max(found)
        figure = "setup" if direction == "input" else "clock-to-output"
        print(f"{label:22} {figure:16} {value:9.3f}  {name}")
    if missing:
        print(f"FAIL no timing for: {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
