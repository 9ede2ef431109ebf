#!/usr/bin/env python3
"""Depth, buffers and slew of each reset net of a final layout, from its DEF and the timer's pin slews."""

import argparse
import collections
import csv
import sys

import added_cells
import check_floorplan

TIE_TREE = "RESET_B ties"
RESET_PIN = added_cells.RESET_PIN


def read_slews(path):
    """Worse of the rising and falling slew at each pin in ns, keyed by instance without escapes, and the
    source of the wires from the file's first line."""
    slews = {}
    with open(path, newline="") as handle:
        wires = handle.readline().lstrip("# ").strip()
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                instance, pin = row["pin"].rsplit("/", 1)
                slews[instance.replace("\\", "")] = max(float(row["slew_rise_ns"]), float(row["slew_fall_ns"]))
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}: unreadable line {row}")
    if not slews:
        raise ValueError(f"{path}: no pin slews")
    return slews, wires


def longest_string(netlist, buffers):
    """Longest run of buffers in which each drives the next alone: (length, cells of the run by master)."""
    run, best, best_end = {}, 0, None
    for cell in sorted(buffers, key=lambda item: buffers[item][0]):
        parent = buffers[cell][1]
        single = parent is not None and len(netlist.loads.get(netlist.output.get(parent), [])) == 1
        run[cell] = run[parent] + 1 if single else 1
        if run[cell] > best:
            best, best_end = run[cell], cell
    masters = collections.Counter()
    cell = best_end
    for _ in range(best):
        masters[netlist.cells[cell]] += 1
        cell = buffers[cell][1]
    return best, masters


class Tree:
    def __init__(self, name, roots):
        self.name = name
        self.roots = roots
        self.buffers = {}
        self.pins = []
        self.other_pins = 0
        self.string = (0, collections.Counter())
        self.deepest = collections.Counter()

    def add(self, netlist, net):
        buffers, leaves = netlist.tree(net)
        self.buffers.update(buffers)
        deepest = None
        for cell, pin, level, parent in leaves:
            if pin == RESET_PIN:
                self.pins.append((cell, level))
                if deepest is None or level > deepest[0]:
                    deepest = (level, parent)
            else:
                self.other_pins += 1
        if deepest and deepest[0] > sum(self.deepest.values()):
            self.deepest = collections.Counter()
            cell = deepest[1]
            while cell is not None:
                self.deepest[netlist.cells[cell]] += 1
                cell = buffers[cell][1]
        string = longest_string(netlist, buffers)
        if string[0] > self.string[0]:
            self.string = string


def reset_trees(netlist, resets):
    trees = []
    for name, instance in resets.items():
        roots = added_cells.reset_roots(netlist, instance)
        tree = Tree(name, [cell for cell, _ in roots])
        for _, net in roots:
            tree.add(netlist, net)
        trees.append(tree)

    ties = Tree(TIE_TREE, [])
    for cell, master in sorted(netlist.cells.items()):
        net = netlist.output.get(cell)
        if not added_cells.TIE.match(master) or net is None or cell.startswith(added_cells.SPARE_PREFIX):
            continue
        _, leaves = netlist.tree(net)
        if any(pin == RESET_PIN for _, pin, _, _ in leaves):
            ties.roots.append(cell)
            ties.add(netlist, net)
    if ties.roots:
        trees.append(ties)
    return trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="final DEF")
    parser.add_argument("slews", help="pin slews of flow/reset_report.tcl (TSV)")
    parser.add_argument("--lef", action="append", help="LEF file (repeat); default the kit's")
    parser.add_argument("--reset", action="append", help="NAME=INSTANCE of a reset synchronizer (repeat)")
    parser.add_argument("--limit", type=float, default=0.3, help="slew limit of a reset pin, ns (default 0.3)")
    parser.add_argument("--title", default="")
    parser.add_argument("--check", action="store_true",
                        help="fail if a reset pin's slew is over the limit or a reset tree has a string of single "
                             "buffers")
    args = parser.parse_args()

    try:
        masters, _ = check_floorplan.read_lef(args.lef or check_floorplan.kit_lefs())
        resets = dict(item.split("=", 1) for item in (args.reset or
                      ["core reset=u_core_reset_sync", "AXI reset=u_axi_reset_sync"]))
        netlist = added_cells.read_netlist(args.final, masters)
        slews, wires = read_slews(args.slews)
        trees = reset_trees(netlist, resets)
    except (OSError, ValueError) as error:
        sys.exit(f"reset_nets: {error}")

    for tree in trees:
        missing = [cell for cell, _ in tree.pins if cell.replace("\\", "") not in slews]
        if missing:
            sys.exit(f"reset_nets: {len(missing)} reset pins of {tree.name} have no slew in {args.slews}, "
                     f"such as {missing[0]}")
        if not tree.pins:
            sys.exit(f"reset_nets: {tree.name} reaches no {RESET_PIN} pin")

    print(f"# Reset nets of {args.title or args.final}, slow corner, slews in ns")
    print(f"# Wires: {wires}")
    print(f"# Pins over {args.limit} ns are counted under 'over'")
    print(f"{'net':<14}{'roots':>6}{'pins':>7}{'other':>7}{'buffers':>9}{'depth':>7}{'string':>8}"
          f"{'worst':>8}{'mean':>8}{'over':>7}")
    misses = []
    for tree in trees:
        values = [slews[cell.replace("\\", "")] for cell, _ in tree.pins]
        depth = max(level for _, level in tree.pins)
        over = sum(1 for value in values if value > args.limit)
        if args.check and tree.name != TIE_TREE and over:
            misses.append(f"{over} reset pins of {tree.name} have a slew over {args.limit} ns, up to {max(values):.3f}")
        if args.check and tree.name != TIE_TREE and tree.string[0] > 1:
            misses.append(f"{tree.name} has a string of {tree.string[0]} single buffers")
        print(f"{tree.name:<14}{len(tree.roots):>6}{len(tree.pins):>7}{tree.other_pins:>7}{len(tree.buffers):>9}"
              f"{depth:>7}{tree.string[0]:>8}{max(values):>8.3f}{sum(values) / len(values):>8.3f}{over:>7}")
    print()
    print("# Reset pins by levels of buffers from the root")
    for tree in trees:
        histogram = collections.Counter(level for _, level in tree.pins)
        print(f"{tree.name:<14}" + "  ".join(f"{level}:{histogram[level]}" for level in sorted(histogram)))
    print()
    print("# Buffers by cell: all, on the path to the deepest pin, and in the longest single-fanout string")
    for tree in trees:
        sizes = collections.Counter(netlist.cells[cell] for cell in tree.buffers)
        for label, counts in ((tree.name, sizes), ("  deepest", tree.deepest), ("  string", tree.string[1])):
            print(f"{label:<14}" + "  ".join(f"{master.replace('sg13g2_', '')}:{count}"
                                            for master, count in sorted(counts.items())))
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
