#!/usr/bin/env python3
"""Count the cells that layout added to the scan-inserted netlist, by cause."""

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

import check_floorplan

PASS = re.compile(r"sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
DELAY = re.compile(r"sg13g2_dlygate")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
NOT_CELLS = re.compile(r"sg13g2_(fill|decap)")
ANTENNA = re.compile(r"sg13g2_antenna")

FANOUT_LIMIT = 8
RESET_PIN = "RESET_B"
SCAN_AND_DATA_PINS = {"D", "SCD"}

# Names that the layout tool gives new cells, first match wins
SPARE_PREFIX = check_floorplan.SPARE_PREFIX
PREFIXES = [SPARE_PREFIX, "clkbuf_leaf", "clkbuf", "axi_clock_delay", "sram_clock", "rebuffer", "fanout", "load_slew",
            "max_cap", "wire", "hold", "remap", "input", "output", "scan_in", "scan_out", "ANTENNA", "sram_input_buffer"]

CAUSES = ["clock trees", "scan enable", "test mode", "core reset", "AXI reset", "ties", "port buffers",
          "slew and capacitance", "fanout", "long wires", "setup", "hold", "spares", "antenna diodes"]
TREE_CAUSES = {"clock trees", "scan enable", "test mode", "core reset", "AXI reset", "ties", "port buffers",
               "spares", "antenna diodes"}


class Netlist:
    """Connections of a DEF with the pin directions of the cells' LEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.cells = {name: component.master for name, component in design.components.items()
                      if not NOT_CELLS.match(component.master)}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output = {}
        self.input = {}
        self.ports = {}
        for port in design.ports.values():
            self.ports[port.name] = port
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    port = self.ports.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in self.cells:
                    continue
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.output.setdefault(instance, net)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
                    if self.is_pass(instance):
                        self.input[instance] = net

    def direction(self, instance, pin):
        master = self.masters.get(self.cells[instance])
        if master is None or pin not in master.pins:
            raise ValueError(f"no pin {pin} on {self.cells[instance]} in the LEF files")
        return master.pins[pin].direction

    def is_pass(self, instance):
        return PASS.match(self.cells.get(instance, "")) is not None

    def root(self, instance):
        """The first driver ahead of a buffer, delay cell or inverter that is none of these: (cell or 'PIN', name)."""
        seen = set()
        while self.is_pass(instance) and instance not in seen:
            seen.add(instance)
            net = self.input.get(instance)
            if net is None or net not in self.driver:
                return ("open", instance)
            instance, pin = self.driver[net]
            if instance == "PIN":
                return ("PIN", pin)
        return (instance, self.cells.get(instance, ""))

    def tree(self, net):
        """Buffers and leaf pins behind a net: ({buffer: (level, parent)}, [(instance, pin, level, buffer)])."""
        buffers, leaves = {}, []
        current = [(net, 0, None)]
        while current:
            following = []
            for name, level, parent in current:
                for instance, pin in self.loads.get(name, []):
                    if self.is_pass(instance):
                        if instance in buffers:
                            continue
                        buffers[instance] = (level + 1, parent)
                        if instance in self.output:
                            following.append((self.output[instance], level + 1, instance))
                    else:
                        leaves.append((instance, pin, level, parent))
            current = following
        return buffers, leaves


def read_netlist(path, masters):
    design = check_floorplan.read_def(path)
    check_complete(path, design)
    return Netlist(design, masters)


def check_complete(path, design):
    """Fail on a DEF that was cut short, whose sections hold fewer statements than they declare."""
    head = Path(path).read_text(errors="replace")
    if not re.search(r"^END DESIGN", head, re.M):
        raise ValueError(f"{path}: no END DESIGN, so the file is incomplete")
    for section, found in (("COMPONENTS", len(design.components)), ("NETS", len(design.nets)),
                           ("PINS", len(design.ports))):
        declared = re.search(rf"^{section} (\d+) ;", head, re.M)
        if declared is None or int(declared[1]) != found:
            raise ValueError(f"{path}: {section} declares {declared[1] if declared else 'nothing'}, read {found}")


def read_names(path):
    """Component names of a stage DEF, without reading its nets."""
    names, declared, inside = set(), None, False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    names.add(match[1])
    if declared is None or len(names) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, read {len(names)}")
    return names


def prefix(name):
    plain = name.replace("\\", "")
    for item in PREFIXES:
        if plain.startswith(item):
            return item
    if re.search(r"_clock_buffer\d*$", plain):
        return "clock_buffer"
    if re.search(r"u_macro_\d+$", plain):
        return "macro_tie"
    return "(netlist)"


def fewest_buffers(loads, limit=FANOUT_LIMIT):
    """Fewest buffers that drive loads pins with no net over limit, the root driving the top level."""
    total, count = 0, loads
    while count > limit:
        count = math.ceil(count / limit)
        total += count
    return total


def reset_roots(netlist, instance):
    """Where a synchronizer's reset starts: the cells behind its flops' outputs that are not flops (the test
    bypass multiplexer) with their output nets, or the flop's own output where it reaches reset pins itself."""
    inside = {cell for cell in netlist.cells if cell.replace("\\", "").startswith(instance + ".")}
    found = []
    for flop in sorted(inside):
        net = netlist.output.get(flop)
        if net is None or TIE.match(netlist.cells[flop]):
            continue
        _, leaves = netlist.tree(net)
        for cell, pin, level, parent in leaves:
            if cell in inside or pin in SCAN_AND_DATA_PINS:
                continue
            if pin == RESET_PIN:
                found.append((flop, net))
            elif cell in netlist.output:
                found.append((cell, netlist.output[cell]))
    if not found:
        raise ValueError(f"no reset leaves the synchronizer {instance}")
    return list(dict.fromkeys(found))


class Classifier:
    def __init__(self, netlist, clock_ports, scan_enable_port, test_port, resets):
        self.netlist = netlist
        self.clock_ports = set(clock_ports)
        self.scan_enable_port = scan_enable_port
        self.test_port = test_port
        self.reset_roots = {name: reset_roots(netlist, instance) for name, instance in resets.items()}
        self.reset_cells = {cell: name for name, roots in self.reset_roots.items() for cell, _ in roots}
        self.clock_cells = self.clock_network()

    def clock_network(self):
        """Every buffer and inverter behind a clock port or a clock gate."""
        found = set()
        netlist = self.netlist
        roots = [netlist.ports[port].net for port in self.clock_ports if port in netlist.ports]
        roots += [netlist.output[cell] for cell, master in netlist.cells.items()
                  if CLOCK_GATE.match(master) and cell in netlist.output]
        for net in roots:
            buffers, _ = netlist.tree(net)
            found.update(buffers)
        return found

    def tree_cause(self, cell):
        """Cause of a buffer, delay cell or inverter from what drives it, or None on a data net."""
        if cell in self.clock_cells:
            return "clock trees"
        kind, name = self.netlist.root(cell)
        if kind == "PIN":
            if name in self.clock_ports:
                return "clock trees"
            if name == self.scan_enable_port:
                return "scan enable"
            if name == self.test_port:
                return "test mode"
            return "port buffers"
        if kind == "open":
            return None
        if kind in self.reset_cells:
            return self.reset_cells[kind]
        if TIE.match(name):
            return "ties"
        return None

    def cause(self, cell, master, first_stage, before):
        name_prefix = prefix(cell)
        if name_prefix == SPARE_PREFIX:
            return "spares"
        if ANTENNA.match(master):
            return "antenna diodes"
        if TIE.match(master):
            return "ties"
        if name_prefix in ("input", "output", "scan_in", "scan_out"):
            return "port buffers"
        if self.netlist.is_pass(cell):
            cause = self.tree_cause(cell)
            if cause:
                return cause
        if name_prefix in ("clkbuf_leaf", "clkbuf", "axi_clock_delay", "sram_clock", "clock_buffer"):
            return "clock trees"
        if name_prefix == "hold" or DELAY.match(master):
            return "hold"
        if name_prefix in ("load_slew", "max_cap", "sram_input_buffer"):
            return "slew and capacitance"
        if name_prefix == "fanout":
            return "fanout"
        if name_prefix == "wire":
            return "long wires"
        if name_prefix == "remap":
            return "setup"
        if name_prefix == "rebuffer" and first_stage.startswith("2_"):
            return self.placement_repair(cell, before)
        if name_prefix == "rebuffer":
            return "setup"
        raise ValueError(f"no cause for {cell} ({master}), first in {first_stage}")

    def placement_repair(self, cell, before):
        """Global placement repairs slew, capacitance and fanout and names every buffer alike. A buffer whose
        root drove more pins than the limit before layout is counted as fanout repair, any other as slew."""
        kind, _ = self.netlist.root(cell)
        if kind in ("PIN", "open") or kind not in before.output:
            return "slew and capacitance"
        _, leaves = before.tree(before.output[kind])
        return "fanout" if len(leaves) > FANOUT_LIMIT else "slew and capacitance"


def cell_kind(master):
    if INVERTER.match(master):
        return "inverters"
    if DELAY.match(master):
        return "delay cells"
    if PASS.match(master):
        return "buffers"
    return "other"


def stage_name(path):
    return Path(path).stem


def tree_roots(netlist, classifier):
    """Nets at the root of the scan enable, test mode and reset trees."""
    for port in (classifier.scan_enable_port, classifier.test_port):
        if port in netlist.ports:
            yield port, netlist.ports[port].net
    for name, roots in classifier.reset_roots.items():
        for cell, net in roots:
            yield name, net
    for cell, master in sorted(netlist.cells.items()):
        net = netlist.output.get(cell)
        if cell.startswith(SPARE_PREFIX) or not TIE.match(master) or net is None:
            continue
        if any(netlist.is_pass(load) for load, _ in netlist.loads.get(net, [])):
            yield "tie", net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="final DEF")
    parser.add_argument("--before", required=True, help="DEF of the scan-inserted netlist before global placement")
    parser.add_argument("--stage", action="append", default=[], help="stage DEF, in flow order (repeat)")
    parser.add_argument("--lef", action="append", help="LEF file (repeat); default the kit's")
    parser.add_argument("--clock-port", action="append", help="clock port (repeat); default clk and axi_aclk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--reset", action="append", help="NAME=INSTANCE of a reset synchronizer (repeat)")
    parser.add_argument("--cells", help="write every added cell with its stage, prefix and cause to this TSV")
    parser.add_argument("--title", default="")
    parser.add_argument("--max-data-buffers", type=int,
                        help="fail if more buffers and inverters than this are added on data nets")
    parser.add_argument("--max-tree-ratio", type=float,
                        help="fail if a scan-enable or reset tree has more than this times the fewest buffers")
    args = parser.parse_args()

    try:
        masters, _ = check_floorplan.read_lef(args.lef or check_floorplan.kit_lefs())
        resets = dict(item.split("=", 1) for item in (args.reset or
                      ["core reset=u_core_reset_sync", "AXI reset=u_axi_reset_sync"]))
        final = read_netlist(args.final, masters)
        before = read_netlist(args.before, masters)
        stages = [(stage_name(path), read_names(path)) for path in args.stage]
        clock_ports = args.clock_port or ["clk", "axi_aclk"]
        classifier = Classifier(final, clock_ports, args.scan_enable, args.test_mode, resets)
        before_classifier = Classifier(before, clock_ports, args.scan_enable, args.test_mode, resets)
    except (OSError, ValueError) as error:
        sys.exit(f"added_cells: {error}")
    added = [cell for cell in final.cells if cell not in before.cells]
    removed = [cell for cell in before.cells if cell not in final.cells]
    resized = [cell for cell in final.cells if cell in before.cells and before.cells[cell] != final.cells[cell]]
    if not added:
        sys.exit(f"added_cells: {args.final} adds no cell to {args.before}, so one of them is the wrong file")

    rows = []
    for cell in sorted(added):
        master = final.cells[cell]
        first = next((name for name, names in stages if cell in names), stage_name(args.final))
        try:
            cause = classifier.cause(cell, master, first, before)
        except ValueError as error:
            sys.exit(f"added_cells: {error}")
        root_kind, root_name = final.root(cell) if final.is_pass(cell) else ("", "")
        root = root_name if root_kind == "PIN" else root_kind
        rows.append((cell, master, first, prefix(cell), cause, root))

    if args.cells:
        with open(args.cells, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["instance", "cell", "first_stage", "prefix", "cause", "root"])
            writer.writerows(rows)

    removed_data = [cell for cell in removed if before.is_pass(cell) and before_classifier.tree_cause(cell) is None]
    misses = report(args, final, classifier, rows, removed, removed_data, resized, before)
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)


def report(args, final, classifier, rows, removed, removed_data, resized, before):
    title = args.title or args.final
    print(f"# Cells added by layout: {title}")
    print(f"# {len(before.cells)} cells before global placement ({args.before}), {len(final.cells)} in "
          f"{args.final}, fill left out")
    print()

    by_cause = collections.defaultdict(collections.Counter)
    for cell, master, first, name_prefix, cause, root in rows:
        by_cause[cause][cell_kind(master)] += 1
    kinds = ["buffers", "inverters", "delay cells", "other"]
    print(f"{'cause':<24}{'cells':>8}" + "".join(f"{kind:>13}" for kind in kinds))
    for cause in CAUSES:
        counts = by_cause.get(cause, collections.Counter())
        print(f"{cause:<24}{sum(counts.values()):>8}" + "".join(f"{counts[kind]:>13}" for kind in kinds))
    print(f"{'added':<24}{len(rows):>8}")
    data = [row for row in rows if row[4] not in TREE_CAUSES and final.is_pass(row[0])]
    print(f"{'data-net buffers':<24}{len(data):>8}   (buffers, delay cells and inverters outside the trees, "
          "port buffers and spares)")
    removed_pass = sum(1 for cell in removed if before.is_pass(cell))
    print(f"{'removed':<24}{len(removed):>8}   ({removed_pass} buffers and inverters of the netlist, "
          f"{len(removed_data)} of them on data nets)")
    print(f"{'resized':<24}{len(resized):>8}")
    print()
    misses = []
    if args.max_data_buffers is not None and len(data) > args.max_data_buffers:
        misses.append(f"{len(data)} buffers and inverters added on data nets, over the limit of {args.max_data_buffers}")

    print("# Buffer trees against the fewest buffers that a fanout of "
          f"{FANOUT_LIMIT} allows (every level counted, the root driving the top one)")
    print(f"{'tree':<16}{'root':<44}{'loads':>7}{'buffers':>9}{'fewest':>8}{'ratio':>7}")
    for name, net in tree_roots(final, classifier):
        buffers, leaves = final.tree(net)
        fewest = 0 if name == "tie" else fewest_buffers(len(leaves))
        ratio = f"{len(buffers) / fewest:.2f}" if fewest else "-"
        print(f"{name:<16}{net:<44}{len(leaves):>7}{len(buffers):>9}{fewest:>8}{ratio:>7}")
        if args.max_tree_ratio is not None and fewest and len(buffers) > args.max_tree_ratio * fewest:
            misses.append(f"the {name} tree of {net} has {len(buffers)} buffers, over {args.max_tree_ratio} times "
                          f"the fewest ({fewest})")
    print()

    print("# Added cells by name and the stage where each first appears")
    used = {row[2] for row in rows}
    stages = [stage for stage in [stage_name(path) for path in args.stage] + [stage_name(args.final)]
              if stage in used]
    stages = list(dict.fromkeys(stages))
    table = collections.defaultdict(collections.Counter)
    for cell, master, first, name_prefix, cause, root in rows:
        table[name_prefix][first] += 1
    print(f"{'prefix':<18}" + "".join(f"{stage[:16]:>18}" for stage in stages))
    for name_prefix in sorted(table, key=lambda item: -sum(table[item].values())):
        print(f"{name_prefix:<18}" + "".join(f"{table[name_prefix][stage]:>18}" for stage in stages))
    return misses


if __name__ == "__main__":
    main()
