#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SPREAD_LOADS = 64
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


# LEF PIN DIRECTIONS
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# LIBERTY FUNCTIONS
# Each output's function becomes a Python expression over whole words of
# patterns, one bit a pattern.
def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", text))
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def leaf_pattern(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


# NETLIST
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r")?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions, functions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        self.ports = {}
        for kind, high, low, name in PORT.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = clean(name)
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for {master} ({name})")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if not net:
                    continue
                net = clean(net)
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin} ({name})")
                connections[pin] = net
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (master, connections)
        if not self.cells:
            sys.exit(f"eco_cones: no cells read from {path}")
        self.directions = directions
        self.functions = functions
        self.signatures = {}

    def is_boundary(self, name):
        return name == "port" or SEQUENTIAL.match(self.cells[name][0]) or TIE.match(self.cells[name][0])

    def inputs(self, name):
        master, connections = self.cells[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[master].get(pin) != "OUTPUT")

    # A net's signature is its value over random patterns of the registers,
    # ports and macros that it depends on, so that equal logic compares equal
    # under other cells. Sign-off's equivalence check proves what this finds.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current not in self.driver:
                self.signatures[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "port" or SEQUENTIAL.match(self.cells[name][0]):
                self.signatures[current] = leaf_pattern(f"{name}/{pin}")
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[name][0]
            if pin not in self.functions.get(master, {}):
                sys.exit(f"eco_cones: no function for {master}/{pin}")
            values = {input_pin: self.signatures[input_net] for input_pin, input_net in self.inputs(name)}
            values["MASK"] = MASK
            self.signatures[current] = eval(self.functions[master][pin], {}, values) & MASK
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        points = {}
        for name, (master, connections) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, net in self.inputs(name):
                    points[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                points[("port", port)] = port
        return points



def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist that the placed database was built from")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    start = Netlist(args.start, directions, functions)
    patched = Netlist(args.patched, directions, functions)

    # CHANGED ENDPOINTS
    start_points = start.endpoints()
    patched_points = patched.endpoints()
    removed = sorted(set(start_points) - set(patched_points))
    removed_cells = sorted({name for name, _ in removed if name != "port"} - set(patched.cells))
    if set(start.ports) != set(patched.ports):
        sys.exit("eco_cones: the change alters the ports, which the layout holds")
    if removed_cells:
        sys.exit("eco_cones: the change removes registers or macros: " + " ".join(removed_cells))
    changed = []
    for point, net in sorted(patched_points.items()):
        if point not in start_points or start.signature(start_points[point]) != patched.signature(net):
            changed.append(point)
    new_cells = sorted({name for name, _ in changed if name != "port" and name not in start.cells})
    for name in new_cells:
        if SEQUENTIAL.match(patched.cells[name][0]).group(0) == "RM_":
            sys.exit(f"eco_cones: the change adds a macro ({name})")

    # TAPS
    # A net of the change whose value equals that at an unchanged register,
    # gate or macro pin is taken from that pin's net in the layout, where it
    # is buffered already, in place of a copy of its cone. Values that are
    # almost constant over the patterns are never matched.
    changed_set = set(changed)
    taps = defaultdict(list)
    for point, net in start_points.items():
        if point[0] == "port" or point in changed_set:
            continue
        value = start.signature(net)
        if 64 <= bin(value).count("1") <= PATTERNS - 64:
            taps[value].append(point)

    # A buffered copy of a register's output is read at that register.
    outputs = {}
    for net, (name, pin) in patched.driver.items():
        if name != "port" and name in start.cells and SEQUENTIAL.match(patched.cells[name][0]) \
                and len(patched.loads[net]) <= SPREAD_LOADS:
            outputs.setdefault(patched.signature(net), (name, pin))

    def tap_of(net):
        if net not in patched.driver or patched.is_boundary(patched.driver[net][0]):
            return None
        value = patched.signature(net)
        return taps.get(value)

    # CONES
    cone_cells = []
    cone_set = set()
    tap_nets = {net for name, pin in changed for net in [patched_points[(name, pin)]] if tap_of(net)}
    for name, pin in changed:
        net = patched_points[(name, pin)]
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in patched.driver or tap_of(current):
                continue
            if not patched.is_boundary(patched.driver[current][0]) and patched.signature(current) in outputs:
                continue
            driver, _ = patched.driver[current]
            if driver in cone_set or driver == "port" or patched.is_boundary(driver):
                continue
            cone_set.add(driver)
            cone_cells.append(driver)
            stack.extend(input_net for _, input_net in patched.inputs(driver))
    new_set = set(new_cells)

    # Nets driven inside the cones or by new cells are made anew. Every other
    # net that they read is a leaf, found in the database through the same
    # pin of an existing cell.
    new_nets = {}
    leaves = {}
    tie_cells = []

    def shared_depth(name, other):
        depth = 0
        for a, b in zip(name.split("."), other.split(".")):
            if a != b:
                break
            depth += 1
        return depth

    def nearest_readers(net, load_name, existing):
        best = max(shared_depth(load_name, load) for load, _ in existing)
        readers = leaves.get(net, ("near", []))[1]
        readers += [reader for reader in existing if shared_depth(load_name, reader[0]) == best and reader not in readers]
        leaves[net] = ("near", readers)
        return "leaf:" + net

    def net_reference(net, load_name):
        if net in new_nets:
            return "new:" + new_nets[net]
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} read by {load_name} has no driver")
        name, pin = driver
        if name in cone_set or name in new_set:
            new_nets[net] = f"{args.prefix}net{len(new_nets)}"
            return "new:" + new_nets[net]
        if name != "port" and TIE.match(patched.cells[name][0]):
            tie = f"{args.prefix}tie{len(tie_cells)}"
            tie_cells.append((tie, patched.cells[name][0], pin))
            new_nets[f"{tie}/{pin}"] = f"{args.prefix}net{len(new_nets)}"
            return "new:" + new_nets[f"{tie}/{pin}"]
        if not patched.is_boundary(name) and patched.signature(net) in outputs:
            leaves[net] = ("pin", [outputs[patched.signature(net)]])
            return "leaf:" + net
        if tap_of(net):
            return nearest_readers(net, load_name, tap_of(net))
        if name != "port" and patched.is_boundary(name) and len(patched.loads[net]) <= SPREAD_LOADS:
            leaves[net] = ("pin", [(name, pin)])
            return "leaf:" + net

        # A port or a wide net is taken from the nearest existing reader in
        # the same unit, where the layout has buffered it.
        existing = [(load, load_pin) for load, load_pin in patched.loads[net]
                    if load != "port" and load in start.cells and load not in new_set
                    and SEQUENTIAL.match(patched.cells[load][0])]
        if not existing:
            sys.exit(f"eco_cones: no existing register reads {net}, so it cannot be found in the layout")
        return nearest_readers(net, load_name, existing)

    names = {}
    for cell in cone_cells:
        hierarchy, _, leaf = cell.rpartition(".")
        names[cell] = (hierarchy + "." if hierarchy else "") + args.prefix + leaf.strip("_")
    for cell in new_cells:
        names[cell] = cell

    connections = []
    for cell in new_cells + cone_cells:
        master, pins = patched.cells[cell]
        for pin, net in sorted(pins.items()):
            connections.append((names[cell], pin, net_reference(net, cell)))
    for tie, master, pin in tie_cells:
        connections.append((tie, pin, "new:" + new_nets[f"{tie}/{pin}"]))
    rewires = []
    for name, pin in changed:
        if name in new_set:
            continue
        net = patched_points[(name, pin)]
        rewires.append((name, pin, net_reference(net, name)))

    # TCL
    quote = lambda text: "{" + text + "}"
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the changed RTL's netlist.\n")
        out.write("set eco_cells " + tcl_list([(quote(names[cell]), patched.cells[cell][0])
                                               for cell in new_cells + cone_cells]
                                              + [(quote(tie), master) for tie, master, _ in tie_cells]) + "\n")
        flat = lambda names: "{" + " ".join(quote(name) for name in names) + "}"
        gate = lambda cell: re.match(r"sg13g2_s?lgcp", patched.cells[cell][0])
        out.write("set eco_registers " + flat([cell for cell in new_cells if not gate(cell)]) + "\n")
        out.write("set eco_gates " + flat([cell for cell in new_cells if gate(cell)]) + "\n")
        out.write("set eco_nets " + flat(list(new_nets.values())) + "\n")
        out.write("set eco_connections " + tcl_list([(quote(inst), pin, quote(ref))
                                                     for inst, pin, ref in connections]) + "\n")
        out.write("set eco_rewires " + tcl_list([(quote(inst), pin, quote(ref)) for inst, pin, ref in rewires]) + "\n")
        out.write("set eco_leaves " + tcl_list([(quote(net), kind, "{" + " ".join(
            "{" + quote(inst) + " " + pin + "}" for inst, pin in pins) + "}")
            for net, (kind, pins) in sorted(leaves.items())]) + "\n")

    with open(args.report, "w") as report:
        report.write("# Generated by scripts/eco_cones.py\n")
        report.write(f"Changed endpoints: {len(changed)}\n")
        for name, pin in changed:
            state = "new" if name in new_set else "changed"
            report.write(f"  {state} {name} {pin}\n")
        report.write(f"New registers and clock gates: {len(new_cells)}\n")
        report.write(f"Cone cells: {len(cone_cells)}\n")
        report.write(f"Taps on existing pins: {len(tap_nets)} endpoints, {sum(kind == 'near' for kind, _ in leaves.values())} leaves\n")
        report.write(f"Tie cells: {len(tie_cells)}\n")
        report.write(f"Leaf nets: {len(leaves)} ({sum(kind == 'near' for kind, _ in leaves.values())} by the nearest reader)\n")
    print(f"Changed endpoints: {len(changed)}, new registers and gates: {len(new_cells)}, "
          f"cone cells: {len(cone_cells)}, leaves: {len(leaves)}")


if __name__ == "__main__":
    main()
