"""Port registers and the cells between them and their pins, traced in a DEF."""

import re

FLOPS = re.compile(r"sg13g2_s?dfr")
PASS = re.compile(r"sg13g2_(buf|dlygate|inv)_")
IGNORED = re.compile(r"sg13g2_(antenna|fill|decap|tie)")
GATE_DEPTH = 4
TEST_PORTS = re.compile(r"scan_|test_mode$")


def cell_kind(master_name):
    if FLOPS.match(master_name):
        return "flop"
    if PASS.match(master_name):
        return "pass"
    if IGNORED.match(master_name):
        return "ignored"
    return "gate"


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        master = self.masters.get(self.design.components[instance].master)
        if master is None or pin not in master.pins:
            return ""
        return master.pins[pin].direction

    def kind(self, instance):
        return cell_kind(self.design.components[instance].master)

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance
        return None

    def output(self, instance):
        master = self.masters[self.design.components[instance].master]
        for pin, shape in master.pins.items():
            if shape.direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def input_net(self, instance):
        master = self.masters[self.design.components[instance].master]
        for pin, shape in master.pins.items():
            if shape.direction == "INPUT" and shape.use == "SIGNAL" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None


def input_cells(netlist, net):
    """Path cells and registers of an input port whose pin is on net."""
    parent, registers, nets = {}, [], [net]
    for _ in range(GATE_DEPTH + 1):
        following = []
        while nets:
            current = nets.pop()
            for instance, pin in netlist.loads(current):
                if instance in parent:
                    continue
                parent[instance] = current
                kind = netlist.kind(instance)
                if kind == "flop":
                    if pin == "D":
                        registers.append(instance)
                elif kind == "pass":
                    nets.append(netlist.output(instance))
                elif kind == "gate":
                    following.append(netlist.output(instance))
        if registers:
            break
        nets = [item for item in following if item]
    path = []
    for register in registers:
        current = parent[register]
        while current != net:
            driver = netlist.driver(current)
            if driver is None or driver in path or driver not in parent:
                break
            path.append(driver)
            current = parent[driver]
    return path, registers


def output_cells(netlist, net):
    path = []
    for _ in range(16):
        driver = netlist.driver(net)
        if driver is None:
            break
        kind = netlist.kind(driver)
        if kind == "flop":
            return path, [driver]
        if kind != "pass":
            break
        path.append(driver)
        net = netlist.input_net(driver)
    return path, []


def functional_ports(design):
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND") or port.x is None or TEST_PORTS.match(port.name):
            continue
        yield port


def read_table(path):
    """The flow's table of port cells: port, cell, master and the distance at placement, a line each."""
    table = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        table.setdefault(words[0], []).append(words[1].replace("\\", ""))
    return table


def pin_chain(netlist, port):
    """Buffers, delay cells and inverters on a port's own net, from the pin to the first other cell."""
    found, nets = [], [port.net]
    while nets:
        net = nets.pop()
        if port.direction == "OUTPUT":
            driver = netlist.driver(net)
            if driver is not None and netlist.kind(driver) == "pass" and driver not in found:
                found.append(driver)
                nets.append(netlist.input_net(driver))
            continue
        for instance, pin in netlist.loads(net):
            if netlist.kind(instance) == "pass" and instance not in found:
                found.append(instance)
                nets.append(netlist.output(instance))
    return found


def port_cells(design, masters, clock_ports, table):
    """For each functional port with loads or a driver: (port, cells, registers found)."""
    netlist = Netlist(design, masters)
    names = {name.replace("\\", ""): name for name in design.components}
    for port in functional_ports(design):
        if port.name in clock_ports:
            continue
        pins = [item for item in design.nets.get(port.net, []) if item[0] != "PIN"]
        if not pins:
            continue
        listed = [names.get(cell, cell) for cell in table.get(port.name, [])]
        cells = listed + [cell for cell in pin_chain(netlist, port) if cell not in listed]
        registers = [cell for cell in listed if cell in design.components and netlist.kind(cell) == "flop"]
        yield port, cells, registers


def distance(design, masters, port, instance, placed_box):
    component = design.components[instance]
    box = placed_box(component, masters[component.master])
    return abs((box[0] + box[2]) / 2 - port.x) + abs((box[1] + box[3]) / 2 - port.y)
