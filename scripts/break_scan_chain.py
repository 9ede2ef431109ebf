#!/usr/bin/env python3
"""Copy a layout netlist with one scan chain broken, for the scan shift bench's failing run."""

import argparse
import re
import sys


def read_chain(table_path, chain):
    names = []
    with open(table_path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and int(fields[0]) == chain:
                names.append(fields[3])
    return names


# The chain table keeps the layout database's names, which escape brackets with a backslash. The
# netlist writes any name that is not a plain identifier as an escaped identifier.
def netlist_name(table_name):
    name = re.sub(r"\\(.)", r"\1", table_name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Span of the net on an instance's SCD pin
def scan_input_span(text, table_name):
    name = netlist_name(table_name)
    starts = [match.end() for match in re.finditer(r"\bsg13g2_s\w+\s+" + re.escape(name) + r"\s*\(", text)]
    if len(starts) != 1:
        sys.exit(f"break_scan_chain: {len(starts)} scan flops named {table_name} in the netlist")
    end = text.index(");", starts[0])
    pin = re.compile(r"\.SCD\(\s*(\\\S+ |[^()\s]+)\s*\)").search(text, starts[0], end)
    if pin is None:
        sys.exit(f"break_scan_chain: {table_name} has no SCD connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = read_chain(arguments.table, arguments.chain)
    if len(names) < 3:
        sys.exit(f"break_scan_chain: chain {arguments.chain} has {len(names)} flops, too few to break")

    # Swapping the scan inputs of positions first and second closes the flops from first to second - 1
    # into a loop, so the chain from scan_in to scan_out loses second - first flops.
    first = len(names) // 3
    second = 2 * len(names) // 3
    text = open(arguments.netlist).read()
    first_span = scan_input_span(text, names[first])
    second_span = scan_input_span(text, names[second])
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]
    (low, low_net), (high, high_net) = sorted([(first_span, second_net), (second_span, first_net)])
    text = text[:low[0]] + low_net + text[low[1]:high[0]] + high_net + text[high[1]:]
    with open(arguments.output, "w") as output:
        output.write(text)

    print(f"chain {arguments.chain}: shifts through {len(names) - (second - first)} flops, "
          f"the table lists {len(names)}")


if __name__ == "__main__":
    main()
