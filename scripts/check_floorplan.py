#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

import port_cells

ROOT = Path(__file__).resolve().parent.parent

# Targets
UTILIZATION_PCT = {"base": 50.0, "edch": 54.0}
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
DIE_UM = (2628.48, 1324.26)
CHANNEL_UM = 100.0
SCAN_CHAINS = 8
CLOCK_PORTS = ("clk", "axi_aclk")
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Flow settings that the checks read
SETTING_NAMES = {
    "die_width_um": ("die_width", float),
    "die_height_um": ("die_height", float),
    "halo_um": ("macro_halo", float),
    "channel_um": ("min_channel", float),
    "max_routing_layer": ("signal_layers", lambda value: value.split("-")[-1]),
    "strap_layer": ("strap_layer", str),
    "scan_chains": ("scan_chains", int),
}

# Pin sides, first match wins
PIN_SIDES = [
    (r"rx_", "west"),
    (r"cln_", "east"),
    (r"tap_|dec_", "north"),
    (r"s_axi_|irq$|clk$|axi_aclk$|rst_n$|axi_aresetn$|test_mode$|scan_en$|scan_in\[|scan_out\[", "south"),
]

# Port registers: every cell between a functional port's pin and its first register, and the register
PORT_CELL_UM = 150.0

# Spare cells, by master: 30 groups of two NAND2, two NOR2, two inverters, a multiplexer, two tie-low cells
# and a tie-high cell, and a scan flop with a tie-low cell in every fourth group
SPARE_PREFIX = "spare_"
SPARE_COUNTS = {"sg13g2_nand2_1": 60, "sg13g2_nor2_1": 60, "sg13g2_inv_2": 60, "sg13g2_mux2_1": 30,
                "sg13g2_tielo": 68, "sg13g2_tiehi": 30, "sg13g2_sdfrbpq_1": 8}
SPARE_TIES = re.compile(r"sg13g2_tie(lo|hi)$")

# Cells left out of the utilization
NOT_LOGIC = re.compile(r"fill|decap|tap", re.I)

# Pins that pass a clock or a chain straight through a cell
THROUGH = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}

# Cells that a chain may pass through
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")


def kit_lefs():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = pdk / "sg13g2_stdcell" / "lef"
    return [cells / "sg13g2_tech.lef", cells / "sg13g2_stdcell.lef", *sorted((pdk / "sg13g2_sram" / "lef").glob("*.lef"))]


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


class Pin:
    def __init__(self):
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        layer = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE":
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "END":
                site = None
            elif words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = master.pins.setdefault(words[1], Pin())
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in master.pins:
                pin = None
            elif words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin.rects.append((layer, *map(float, words[1:5])))
    return masters, sites


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0.0
        self.orient = "N"
        self.halo = None


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = []
        self.x = self.y = None


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.route_layers = {}
        self.blockages = []


def statements(tokens, start):
    """Statements of a section from tokens[start] on, up to its END; each is a list of tokens without the ';'."""
    found, current, index = [], [], start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return found, index + 2
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    return found, index


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "NOSHIELD", "RECT", "POLYGON", "LAYER"):
            layers.add(words[index + 1])
    return {layer for layer in layers if layer in LAYER_ORDER}


def read_def(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    tokens = re.sub(r";", " ; ", re.sub(r"([()])", r" \1 ", text)).split() + [";", ";", ";"]
    design = Design()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "DESIGN" and tokens[index + 2] == ";":
            design.name = tokens[index + 1]
            index += 3
        elif token == "UNITS":
            design.units = float(tokens[index + 3])
            index += 5
        elif token == "DIEAREA":
            numbers = []
            index += 1
            while tokens[index] != ";":
                if tokens[index] not in "()":
                    numbers.append(float(tokens[index]))
                index += 1
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = tuple(value / design.units for value in (min(xs), min(ys), max(xs), max(ys)))
        elif token == "ROW":
            end = tokens.index(";", index)
            design.rows.append(tokens[index + 1:end])
            index = end + 1
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and tokens[index + 2] == ";":
            found, index = statements(tokens, index + 3)
            reader = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net, "SPECIALNETS": read_net,
                      "BLOCKAGES": read_blockage}[token]
            for words in found:
                if words and words[0] == "-":
                    reader(design, words[1:], special=token == "SPECIALNETS")
        else:
            index += 1
    return design


def read_component(design, words, special=False):
    component = Component(words[0], words[1])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x = float(words[index + 2]) / design.units
            component.y = float(words[index + 3]) / design.units
            component.orient = words[index + 5]
        elif word == "HALO":
            offset = index + 2 if words[index + 1] == "SOFT" else index + 1
            component.halo = tuple(float(value) / design.units for value in words[offset:offset + 4])
    design.components[component.name] = component


def read_port(design, words, special=False):
    port = Port(words[0])
    for index, word in enumerate(words[:-1]):
        following = words[index + 1]
        if word == "NET":
            port.net = following
        elif word == "DIRECTION":
            port.direction = following
        elif word == "USE":
            port.use = following
        elif word == "LAYER":
            port.layers.append(following)
        elif word in ("PLACED", "FIXED", "COVER") and following == "(":
            port.x = float(words[index + 2]) / design.units
            port.y = float(words[index + 3]) / design.units
    design.ports[port.name] = port


def read_net(design, words, special=False):
    name, pins, index = words[0], [], 1
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    layers = routed_layers(words[index:])
    if special:
        design.route_layers.setdefault(name, set()).update(layers)
        return
    design.nets[name] = pins
    if layers:
        design.route_layers.setdefault(name, set()).update(layers)


def read_blockage(design, words, special=False):
    if words[0] != "PLACEMENT":
        return
    numbers = [float(word) / design.units for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
    for offset in range(0, len(numbers) - 3, 4):
        x1, y1, x2, y2 = numbers[offset:offset + 4]
        design.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


# Geometry
def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_point(component, master, x, y):
    width, height = master.width, master.height
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[component.orient]
    return component.x + local[0], component.y + local[1]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_box(design, sites):
    boxes = row_boxes(design, sites)
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def contains(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def clipped(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def row_boxes(design, sites):
    boxes = []
    for words in design.rows:
        site, x, y = words[1], float(words[2]) / design.units, float(words[3]) / design.units
        count_x, count_y = int(words[6]), int(words[8])
        step_x = float(words[10]) / design.units if len(words) > 10 else 0.0
        step_y = float(words[11]) / design.units if len(words) > 11 else 0.0
        width, height = sites.get(site, (0.0, 0.0))
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    return boxes


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Checker:
    def __init__(self, design, masters, sites, settings, chain_table=None, port_table=None, used_spares=None):
        self.port_table = port_table
        self.used_spares = used_spares
        self.design = design
        self.masters = masters
        self.sites = sites
        self.settings = settings
        self.chain_table = chain_table
        self.core = core_box(design, sites)
        self.macros = {name: component for name, component in design.components.items()
                       if masters.get(component.master) and masters[component.master].is_block}
        self.cells = {name: component for name, component in design.components.items()
                      if name not in self.macros and component.master in masters}

    def box(self, component):
        return placed_box(component, self.masters[component.master])

    # Utilization
    def utilization(self, revision):
        if self.core is None:
            return False, ["the DEF has no rows, so the core is unknown"]
        # Spare cells serve no function until a fix uses them, so the target holds the logic without them.
        logic = spare = 0.0
        for name, cell in self.cells.items():
            master = self.masters[cell.master]
            if NOT_LOGIC.search(cell.master) or master.kind.split()[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                continue
            if name.replace("\\", "").startswith(SPARE_PREFIX):
                spare += master.width * master.height
            else:
                logic += master.width * master.height
        macro_area = sum(area(self.box(macro)) for macro in self.macros.values())
        free = area(self.core) - macro_area
        percent = 100.0 * logic / free
        target = UTILIZATION_PCT[revision]
        line = (f"{percent:.1f}% ({logic:.0f} um2 of cells over {area(self.core):.0f} um2 of core less "
                f"{macro_area:.0f} um2 of macros), target {target:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f} points; "
                f"{100.0 * (logic + spare) / free:.1f}% with the {spare:.0f} um2 of spare cells")
        return abs(percent - target) <= UTILIZATION_TOLERANCE_PCT, [line]

    # Outline
    def outline(self, revision):
        x1, y1, x2, y2 = self.design.die
        ratio = (x2 - x1) / (y2 - y1)
        line = f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, {ratio:.3f}:1"
        if self.core:
            line += f"; core {self.core[2] - self.core[0]:.2f} x {self.core[3] - self.core[1]:.2f} um"
        frozen = abs(x2 - x1 - DIE_UM[0]) < 0.005 and abs(y2 - y1 - DIE_UM[1]) < 0.005
        if not frozen:
            line += f", not the frozen {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um"
        return frozen and abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE, [line]

    # Keep-outs
    def keepouts(self, revision):
        halo = self.settings.get("halo_um")
        if halo is None:
            return False, ["the flow's settings give no macro halo"]
        problems, intruders = [], 0
        rows = row_boxes(self.design, self.sites)
        for name, macro in sorted(self.macros.items()):
            box = self.box(macro)
            zone = grown(box, halo - 1e-3)
            if macro.halo is not None and min(macro.halo) + 1e-3 >= halo:
                continue
            open_rows = [row for row in rows if overlap(zone, row) and not any(
                contains(blockage, clipped(row, zone)) for blockage in self.design.blockages)]
            if open_rows:
                problems.append(f"{name} has {len(open_rows)} rows within {halo:.1f} um of its edges, with no halo "
                                f"or placement blockage over them")
            intruders += sum(1 for cell in self.cells.values() if cell.status != "UNPLACED"
                             and overlap(zone, self.point_box(cell)))
        if problems:
            return False, problems
        line = f"every macro keeps {halo:.1f} um free of rows, by halo or blockage"
        if intruders:
            line += f"; {intruders} cell centres still lie inside, for legalization to move"
        return True, [line]

    def point_box(self, cell):
        x1, y1, x2, y2 = self.box(cell)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        return (x, y, x, y)

    # Macro orientation and channels
    def facing(self, macro):
        master = self.masters[macro.master]
        points = [placed_point(macro, master, (rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2)
                  for pin in master.pins.values() if pin.use == "SIGNAL" for rect in pin.rects]
        x1, y1, x2, y2 = self.box(macro)
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        gaps = {"south": y - y1, "north": y2 - y, "west": x - x1, "east": x2 - x}
        return min(gaps, key=gaps.get)

    def channel(self, macro, side):
        x1, y1, x2, y2 = self.box(macro)
        core = self.core or self.design.die
        if side == "north":
            ends = [core[3]] + [other[1] for other in self.other_boxes(macro) if other[0] < x2 and x1 < other[2] and other[1] >= y2 - 1e-6]
            return min(ends) - y2
        if side == "south":
            ends = [core[1]] + [other[3] for other in self.other_boxes(macro) if other[0] < x2 and x1 < other[2] and other[3] <= y1 + 1e-6]
            return y1 - max(ends)
        if side == "east":
            ends = [core[2]] + [other[0] for other in self.other_boxes(macro) if other[1] < y2 and y1 < other[3] and other[0] >= x2 - 1e-6]
            return min(ends) - x2
        ends = [core[0]] + [other[2] for other in self.other_boxes(macro) if other[1] < y2 and y1 < other[3] and other[2] <= x1 + 1e-6]
        return x1 - max(ends)

    def other_boxes(self, macro):
        return [self.box(other) for other in self.macros.values() if other is not macro]

    def macro_placement(self, revision):
        problems, lines = [], []
        for name, macro in sorted(self.macros.items()):
            if macro.status not in ("FIXED", "PLACED"):
                problems.append(f"{name} is not placed")
                continue
            if macro.orient not in ("N", "S", "FN", "FS"):
                problems.append(f"{name} is turned ({macro.orient}), so its supply pins no longer run upright")
                continue
            side = self.facing(macro)
            width = self.channel(macro, side)
            line = f"{name} ({macro.master}, {macro.orient}) faces {side} into {width:.1f} um"
            lines.append(line)
            if side in ("east", "west"):
                problems.append(f"{name} faces {side}, away from the channels between the tiers")
            elif width + 1e-3 < CHANNEL_UM:
                problems.append(f"{name} faces {side} into {width:.1f} um, under the {CHANNEL_UM:.0f} um channel")
        if not self.macros:
            problems.append("the DEF holds no macro")
        return not problems, problems or lines

    # Pins
    def pins(self, revision):
        x1, y1, x2, y2 = self.design.die
        problems, counted = [], {}
        for name, port in sorted(self.design.ports.items()):
            if port.use in ("POWER", "GROUND"):
                continue
            wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
            if port.x is None:
                problems.append(f"{name} is not placed")
                continue
            gaps = {"west": port.x - x1, "east": x2 - port.x, "south": port.y - y1, "north": y2 - port.y}
            side = min(gaps, key=gaps.get)
            if wanted is None:
                problems.append(f"{name} has no side in the pin plan")
            elif side != wanted:
                problems.append(f"{name} is on the {side} edge, not the {wanted}")
            counted[side] = counted.get(side, 0) + 1
        summary = ", ".join(f"{count} {side}" for side, count in sorted(counted.items()))
        return not problems, problems or [f"every signal pin on its edge ({summary})"]

    # Layers
    def layers(self, revision):
        top = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
        problems = []
        for name, port in sorted(self.design.ports.items()):
            supply = port.use in ("POWER", "GROUND")
            for layer in port.layers:
                if supply and layer != SUPPLY_PIN_LAYER:
                    problems.append(f"supply pin {name} has a shape on {layer}, not {SUPPLY_PIN_LAYER}")
                elif not supply and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                    problems.append(f"signal pin {name} is on {layer}, above {TOP_SIGNAL_LAYER}")
            if supply and not port.layers:
                problems.append(f"supply pin {name} has no shape")
        supplies = {port.net for port in self.design.ports.values() if port.use in ("POWER", "GROUND")}
        if not supplies:
            problems.append(f"the DEF has no supply pins on {SUPPLY_PIN_LAYER}")
        for net, layers in sorted(self.design.route_layers.items()):
            if CHIP_LAYER in layers:
                problems.append(f"{net} has wires on {CHIP_LAYER}, which is left to the chip")
            if net not in supplies and any(LAYER_ORDER.index(layer) > top for layer in layers):
                problems.append(f"signal net {net} is routed above {TOP_SIGNAL_LAYER}")
        grid = sorted(set().union(*[self.design.route_layers.get(net, set()) for net in supplies]), key=LAYER_ORDER.index)
        return not problems, problems or [f"signals up to {TOP_SIGNAL_LAYER}, supply pins on {SUPPLY_PIN_LAYER}, "
                                          f"grid on {', '.join(grid) or 'nothing yet'}, nothing on {CHIP_LAYER}"]

    # Flow settings
    def flow_settings(self, revision):
        wanted = {
            "die_width_um": (DIE_UM[0], "the frozen outline's width"),
            "die_height_um": (DIE_UM[1], "the frozen outline's height"),
            "max_routing_layer": (TOP_SIGNAL_LAYER, "the top signal layer"),
            "strap_layer": (SUPPLY_PIN_LAYER, "the layer of the supply straps and pins"),
            "scan_chains": (SCAN_CHAINS, "the scan chain count"),
        }
        problems = []
        for key, (value, meaning) in wanted.items():
            name = SETTING_NAMES[key][0]
            if key not in self.settings:
                problems.append(f"{name} ({meaning}) is not set")
            elif self.settings[key] != value:
                problems.append(f"{name} ({meaning}) is {self.settings[key]}, not {value}")
        if self.settings.get("channel_um", 0.0) + 1e-6 < CHANNEL_UM:
            problems.append(f"{SETTING_NAMES['channel_um'][0]} is {self.settings.get('channel_um')}, under {CHANNEL_UM:.0f} um")
        if self.settings.get("halo_um", 0.0) <= 0.0:
            problems.append(f"{SETTING_NAMES['halo_um'][0]} gives no halo around the macros")
        shown = ", ".join(f"{SETTING_NAMES[key][0]} {value}" for key, value in sorted(self.settings.items()))
        return not problems, problems or [shown]

    # Port registers
    def port_registers(self, revision):
        if self.port_table is None:
            return False, ["the flow's table of port cells (reports/port_registers.txt) was not given"]
        problems, removed, count, worst = [], [], 0, (0.0, "", "")
        for port, cells, registers in port_cells.port_cells(self.design, self.masters, CLOCK_PORTS, self.port_table):
            count += 1
            if not registers:
                problems.append(f"{port.name} has no register in the table or in the DEF")
            for cell in cells:
                if cell not in self.design.components:
                    removed.append(cell)
                    continue
                distance = port_cells.distance(self.design, self.masters, port, cell, placed_box)
                worst = max(worst, (distance, port.name, cell))
                if distance > PORT_CELL_UM:
                    problems.append(f"{cell} of {port.name} is {distance:.1f} um from the pin, over {PORT_CELL_UM:.0f} um")
        lines = [f"{count} ports; the farthest cell is {worst[2]} of {worst[1]}, {worst[0]:.1f} um from the pin, "
                 f"within {PORT_CELL_UM:.0f} um"]
        if removed:
            lines.append(f"{len(set(removed))} gates of the table are gone from the DEF (repair removed or merged them): "
                         + ", ".join(sorted(set(removed))[:4]))
        return not problems, problems + lines[1:] if problems else lines

    # Spare cells
    def spares(self, revision):
        spares = {name: component for name, component in self.design.components.items()
                  if name.replace("\\", "").startswith(SPARE_PREFIX)}
        counts = {}
        for component in spares.values():
            counts[component.master] = counts.get(component.master, 0) + 1
        problems = [f"{counts.get(master, 0)} spare {master}, not {wanted}"
                    for master, wanted in SPARE_COUNTS.items() if counts.get(master, 0) != wanted]
        problems += [f"spare {master} is not of the planned mix" for master in counts if master not in SPARE_COUNTS]
        used = self.used_spares or {}
        problems += [f"{name} is listed as used, but the DEF has no spare of that name" for name in used if name not in spares]
        netlist = port_cells.Netlist(self.design, self.masters)
        for name, component in sorted(spares.items()):
            master = self.masters.get(component.master)
            if component.status == "UNPLACED" or master is None:
                problems.append(f"{name} is not placed")
                continue
            if name in used:
                problems += self.used_spare(name, component, master, used[name], netlist)
                continue
            found = []
            for pin, shape in master.pins.items():
                net = netlist.net_of.get((name, pin))
                if shape.use != "SIGNAL":
                    continue
                if shape.direction == "INPUT":
                    driver = netlist.driver(net) if net else None
                    if driver is None or not SPARE_TIES.match(self.design.components[driver].master) \
                            or not driver.replace("\\", "").startswith(SPARE_PREFIX):
                        found.append(f"{name}/{pin} is not tied by a spare tie cell")
                elif net is not None and not SPARE_TIES.match(component.master):
                    found.append(f"{name}/{pin} drives net {net}")
                elif net is not None and any(not load.replace("\\", "").startswith(SPARE_PREFIX)
                                             for load, _ in netlist.loads(net)):
                    found.append(f"{name}/{pin} ties a cell that is not spare")
            if found and self.used_spares is not None:
                found.insert(0, f"{name} is wired in, but the list of used spares does not name it")
            problems += found
        mix = ", ".join(f"{counts.get(master, 0)} {master}" for master in SPARE_COUNTS)
        if problems:
            return False, problems[:20] + [mix]
        if self.used_spares is not None:
            return True, [f"{len(spares)} spare cells: {mix}; {len(used)} used as listed, "
                          f"the other {len(spares) - len(used)} with inputs tied and outputs open"]
        return True, [f"{len(spares)} spare cells: {mix}; inputs tied, outputs open"]

    # Spares that a metal revision wired in
    def used_spare(self, name, component, master, listed_master, netlist):
        problems = []
        if component.master != listed_master:
            problems.append(f"{name} is a {component.master}, but the list of used spares has {listed_master}")
        loaded = False
        for pin, shape in master.pins.items():
            net = netlist.net_of.get((name, pin))
            if shape.use != "SIGNAL":
                continue
            ports = [self.design.ports.get(port) for owner, port in self.design.nets.get(net, []) if owner == "PIN"]
            if shape.direction == "INPUT" and net is None:
                problems.append(f"{name}/{pin} of a used spare is open")
            elif shape.direction == "INPUT":
                if netlist.driver(net) is None and not any(port and port.direction == "INPUT" for port in ports):
                    problems.append(f"{name}/{pin} of a used spare is on net {net}, which nothing drives")
            elif net is not None and (netlist.loads(net) or ports):
                loaded = True
        if not loaded:
            problems.append(f"{name} is listed as used, but its outputs drive nothing")
        return problems

    # Scan chains
    def scan(self, revision):
        drivers, sinks = {}, {}
        for net, pins in self.design.nets.items():
            for owner, pin in pins:
                if owner == "PIN":
                    port = self.design.ports.get(pin)
                    direction = port.direction if port else ""
                    (drivers if direction == "INPUT" else sinks).setdefault(net, []).append((owner, pin))
                    continue
                component = self.design.components.get(owner)
                master = self.masters.get(component.master) if component else None
                lef_pin = master.pins.get(pin) if master else None
                if lef_pin is None:
                    continue
                (drivers if lef_pin.direction == "OUTPUT" else sinks).setdefault(net, []).append((owner, pin))
        net_of = {(owner, pin): net for net, pins in self.design.nets.items() for owner, pin in pins}

        def signal_pins(component, direction):
            master = self.masters.get(component.master)
            return [name for name, pin in (master.pins.items() if master else [])
                    if pin.direction == direction and pin.use not in ("POWER", "GROUND")]

        def is_flop(component):
            master = self.masters.get(component.master)
            return master is not None and "CLK" in master.pins and any(
                pin.direction == "OUTPUT" and name.startswith("Q") for name, pin in master.pins.items())

        def clock_of(owner):
            seen, current = set(), net_of.get((owner, "CLK"))
            while current is not None and current not in seen:
                seen.add(current)
                source = (drivers.get(current) or [None])[0]
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                component = self.design.components[source[0]]
                if component.master in THROUGH:
                    current = net_of.get((source[0], THROUGH[component.master][0]))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", component.master):
                    current = net_of.get((source[0], "A"))
                else:
                    return f"{source[0]} ({component.master})"
            return None

        # Repair may put buffers and inverters anywhere on a chain, so each hop is followed through
        # them and its inverters are counted.
        def trace(net, seen, inverters=0, cells=0):
            """The scan inputs and ports that this net reaches through buffers and inverters."""
            found, ports = [], []
            for owner, pin in sinks.get(net, []):
                if owner == "PIN":
                    ports.append((pin, inverters, cells))
                    continue
                component = self.design.components[owner]
                if pin == "SCD":
                    found.append((owner, inverters, cells))
                    continue
                inverting = INVERTERS.match(component.master) is not None
                if not inverting and not BUFFERS.match(component.master):
                    continue
                outputs = signal_pins(component, "OUTPUT")
                out = net_of.get((owner, outputs[0])) if len(outputs) == 1 else None
                if out and out not in seen:
                    seen.add(out)
                    more, more_ports = trace(out, seen, inverters + inverting, cells + 1)
                    found += more
                    ports += more_ports
            return found, ports

        def inverter_text(count):
            return f"{count} inverter" if count == 1 else f"{count} inverters"

        # Spare cells: every output unconnected and every input but the clock tied or left open
        def is_tie(net):
            source = (drivers.get(net) or [None])[0]
            return source is not None and source[0] != "PIN" and \
                not signal_pins(self.design.components[source[0]], "INPUT")

        def is_spare(name):
            component = self.design.components[name]
            if any(sinks.get(net_of.get((name, pin))) for pin in signal_pins(component, "OUTPUT")):
                return False
            return all(net_of.get((name, pin)) is None or is_tie(net_of[(name, pin)])
                       for pin in signal_pins(component, "INPUT") if pin != "CLK")

        problems, lines, chained = [], [], {}
        inputs = sorted((name for name in self.design.ports if re.fullmatch(r"scan_in\[\d+\]", name)),
                        key=lambda name: int(re.search(r"\d+", name)[0]))
        for port in inputs:
            index = re.search(r"\d+", port)[0]
            net, seen, flops, end = self.design.ports[port].net, set(), [], None
            source, chain_cells, inverter_count = port, 0, 0
            while net is not None:
                seen.add(net)
                found, ports = trace(net, seen)
                outputs = [hop for hop in ports if hop[0].startswith("scan_out")]
                if outputs:
                    end, inverters, cells = outputs[0]
                    chain_cells += cells
                    inverter_count += inverters
                    if inverters % 2:
                        problems.append(f"chain {index} inverts between {source} and {end} ({inverter_text(inverters)})")
                if len(found) > 1:
                    problems.append(f"chain {index} forks at net {net} into {', '.join(hop[0] for hop in found[:3])}")
                    break
                if not found:
                    break
                owner, inverters, cells = found[0]
                if owner in chained:
                    problems.append(f"chain {index} reaches {owner} a second time")
                    break
                if inverters % 2:
                    problems.append(f"chain {index} inverts between {source} and {owner} ({inverter_text(inverters)})")
                chain_cells += cells
                inverter_count += inverters
                flops.append(owner)
                chained[owner] = index
                source, net = owner, net_of.get((owner, "Q"))
                if net is None or net in seen:
                    break
            clocks = sorted({str(clock_of(flop)) for flop in flops})
            if not flops:
                problems.append(f"{port} reaches no scan flop")
            elif end != f"scan_out[{index}]":
                problems.append(f"chain {index} ({len(flops)} flops) ends at {end or 'no scan output'}, not scan_out[{index}]")
            if len(clocks) > 1:
                problems.append(f"chain {index} mixes clocks: {', '.join(clocks)}")
            elif clocks and clocks[0] not in CLOCK_PORTS:
                problems.append(f"chain {index} is clocked from {clocks[0]}, not a clock port")
            if self.chain_table is not None:
                problems += compare_chain(index, flops, self.chain_table.get(int(index), []))
            line = f"chain {index}: {len(flops)} flops on {', '.join(clocks) or 'no clock'}"
            if chain_cells:
                line += f", {chain_cells - inverter_count} buffers and {inverter_text(inverter_count)} on the way"
            lines.append(line)
        if len(inputs) != SCAN_CHAINS:
            problems.append(f"{len(inputs)} scan inputs, not {SCAN_CHAINS}")
        if self.chain_table is not None and sorted(self.chain_table) != list(range(len(inputs))):
            problems.append(f"the stitching table lists chains {', '.join(map(str, sorted(self.chain_table)))}")
        flops = [name for name, component in self.design.components.items() if is_flop(component)]
        spares = [name for name in flops if name not in chained and is_spare(name)]
        flops = [name for name in flops if name not in spares]
        plain = [name for name in flops if "SCD" not in self.masters[self.design.components[name].master].pins]
        loose = [name for name in flops if name not in plain and name not in chained]
        if plain:
            problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
        if loose:
            problems.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
        if self.used_spares is not None:
            joined = sorted(name for name in chained if name.replace("\\", "").startswith(SPARE_PREFIX))
            problems += [f"{name} is a spare on chain {chained[name]}, but the list of used spares does not name it"
                         for name in joined if name not in self.used_spares]
            if joined:
                lines.append(f"{len(joined)} spare flops on chains: "
                             + ", ".join(f"{name} (chain {chained[name]})" for name in joined))
        if spares:
            lines.append(f"{len(spares)} spare flops (outputs open, inputs tied) left out, such as {spares[0]}")
        return not problems, problems + lines if problems else lines


# Flow settings
def read_settings(paths):
    """NAME = VALUE lines of make files and 'set NAME VALUE' lines of Tcl files, by name."""
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(\S+)\s*$", line) or \
                re.match(r"\s*set\s+(?:::env\()?(\w+)\)?\s+\"?([^\s\"]+)\"?\s*$", line)
            if match:
                values[match[1]] = match[2]
    return values


def settings_from(values, names):
    found = {}
    for key, (name, convert) in names.items():
        if name in values:
            found[key] = convert(values[name])
    return found


# Stitching table
def read_chain_table(path):
    chains = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4:
                chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[3]))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def read_used_spares(path):
    """Instance and master of each spare cell that a metal revision used."""
    used = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 2 and fields[0]:
                used[fields[0]] = fields[1]
    return used


def compare_chain(index, flops, listed):
    for position, (found, wanted) in enumerate(zip(flops, listed)):
        if found != wanted:
            return [f"chain {index} holds {found} at position {position}, where the stitching table has {wanted}"]
    if len(flops) != len(listed):
        return [f"chain {index} holds {len(flops)} flops, the stitching table {len(listed)}"]
    return []


def read_pending(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


CHECKS = {
    "utilization": Checker.utilization,
    "outline": Checker.outline,
    "keepouts": Checker.keepouts,
    "macros": Checker.macro_placement,
    "pins": Checker.pins,
    "layers": Checker.layers,
    "scan": Checker.scan,
    "settings": Checker.flow_settings,
    "port_registers": Checker.port_registers,
    "spares": Checker.spares,
}

# Rules that hold the placed netlist rather than the layout. Clock trees and repair add about three
# points of utilization after placement.
PLACED_ONLY = {"utilization": "it holds the placed netlist"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--revision", choices=sorted(UTILIZATION_PCT), default="base")
    parser.add_argument("--only", help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--settings", type=Path, action="append", default=[],
                        help="a flow settings file (make or Tcl); may be repeated")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="more LEF files")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed; the rules that hold the placed netlist do not run")
    parser.add_argument("--chains", type=Path, help="the stitching table, which every chain must follow")
    parser.add_argument("--port-cells", type=Path, help="the flow's table of port cells, for the port register rule")
    parser.add_argument("--used-spares", type=Path,
                        help="the spare cells that a metal revision wired in (instance, master, use), which the spare "
                             "and scan rules accept as used; every other spare must still be tied with open outputs")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending",
                        help="open items; a failing check listed as floorplan/NAME does not fail the run")
    arguments = parser.parse_args()

    chosen = arguments.only.split(",") if arguments.only else list(CHECKS)
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")
    left_out = [name for name in chosen if arguments.routed and name in PLACED_ONLY]
    chosen = [name for name in chosen if name not in left_out]
    stage = "routed" if arguments.routed else "placed"
    print(f"rules run on the {stage} DEF: {', '.join(chosen) or 'none'}")
    for name in left_out:
        print(f"     {name} left out, because {PLACED_ONLY[name]}")
    problem = "no rule left to run" if not chosen else next(
        (f"{path} does not exist" for path in [arguments.def_file, arguments.chains, arguments.port_cells,
                                                arguments.used_spares]
         if path is not None and not path.is_file()), None)
    if problem:
        print(f"FAIL {problem}")
        print("floorplan: 0 passed, 1 failed")
        return 1

    masters, sites = read_lef([*kit_lefs(), *arguments.lef])
    design = read_def(arguments.def_file)
    missing = sorted({component.master for component in design.components.values() if component.master not in masters})
    values = read_settings(arguments.settings)
    settings = settings_from(values, SETTING_NAMES)
    chain_table = read_chain_table(arguments.chains) if arguments.chains else None
    port_table = port_cells.read_table(arguments.port_cells) if arguments.port_cells else None
    used_spares = read_used_spares(arguments.used_spares) if arguments.used_spares else None
    checker = Checker(design, masters, sites, settings, chain_table, port_table, used_spares)
    pending = read_pending(arguments.pending)

    passed = failed = 0
    if missing:
        print(f"FAIL lef: no LEF for {', '.join(missing[:5])}")
        failed += 1
    for name in chosen:
        try:
            good, lines = CHECKS[name](checker, arguments.revision)
        except Exception as error:  # a check that cannot run fails
            good, lines = False, [f"could not run: {error!r}"]
        key = f"floorplan/{name}"
        if good and key in pending:
            good, lines = False, [f"passes but stands in {arguments.pending.name}; remove the row"] + lines
            verdict = "FAIL"
        elif not good and key in pending:
            verdict = "OPEN"
        else:
            verdict = "PASS" if good else "FAIL"
        print(f"{verdict} {name}: {lines[0]}")
        for line in lines[1:]:
            print(f"     {line}")
        if verdict == "FAIL":
            failed += 1
        else:
            passed += 1
    print(f"floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
