#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from def_reader import pin_position, read_def, read_lef

parser = argparse.ArgumentParser(description="List the spare cells and the nets that a metal-only change hooks them to.")
parser.add_argument("--def", dest="def_path", required=True, help="the spare layout")
parser.add_argument("--lef", action="extend", nargs="+", required=True, help="cell and macro LEFs, repeated or listed")
parser.add_argument("--inventory", required=True, help="output: one line per spare and tie")
parser.add_argument("--hookup", required=True, help="output: hookup nets for each cluster and the bank")
parser.add_argument("--nearest", type=int, default=3, help="nets listed per group and kind")
parser.add_argument("--used", help="list of used spares (instance, cell and signal a line)")
parser.add_argument("--target", default="spares-list", help="the make target named in the outputs' header")
parser.add_argument("--reach", type=float, default=50.0, help="um; clusters with no logic cell this near are counted")
args = parser.parse_args()

FANOUT_LIMIT = 8
SPARE = re.compile(r"^spare_(c\d{2,}|bank)_\w+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tie|tap)")


def fail(message):
    sys.exit(f"spare_hookup: {message}")


# READ
try:
    macros = read_lef(args.lef)
    layout = read_def(args.def_path)
except (OSError, ValueError, IndexError) as error:
    fail(error)
if layout.faults:
    fail(f"{len(layout.faults)} unparsed lines in {args.def_path}, first {layout.faults[0]}")
unknown = sorted({component.cell for component in layout.components.values()} - set(macros))
if unknown:
    fail(f"cells missing from the LEFs: {' '.join(unknown[:5])}")


def cell_of(instance):
    return "PORT" if instance == "PIN" else layout.components[instance].cell


def direction(instance, pin):
    if instance == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.ports[pin].direction, "INOUT")
    return macros[layout.components[instance].cell].directions.get(pin, "INOUT")


# DRIVERS AND LOADS
driver = {}
loads = defaultdict(list)
outputs = defaultdict(list)
for net, pins in layout.nets.items():
    for instance, pin in pins:
        if direction(instance, pin) == "OUTPUT":
            driver[net] = (instance, pin)
            outputs[instance].append((pin, net))
        else:
            loads[net].append((instance, pin))


def input_net(instance, pin):
    return layout.net_of.get((instance, pin))


# SPARE GROUPS
groups = defaultdict(list)
for name in layout.components:
    match = SPARE.match(name)
    if match:
        groups[match.group(1)].append(name)
if not groups:
    fail(f"no spare instances in {args.def_path}")


# USED SPARES
used = {}
if args.used:
    try:
        with open(args.used) as listing:
            used_lines = listing.read().splitlines()
    except OSError as error:
        fail(error)
    for number, line in enumerate(used_lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3:
            fail(f"{args.used} line {number} unparsed: {line.strip()}")
        name, cell, signal = fields[0], fields[1], " ".join(fields[2:])
        if not SPARE.match(name) or name not in layout.components:
            fail(f"{args.used}: {name} is no spare of the layout")
        if layout.components[name].cell != cell:
            fail(f"{args.used}: {name} is {layout.components[name].cell}, not {cell}")
        used[name] = signal


def group_order(group):
    return (1, 0) if group == "bank" else (0, int(group[1:]))


def cell_centre(name):
    component = layout.components[name]
    macro = macros[component.cell]
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / layout.units + width / 2, component.y / layout.units + height / 2


centres = {}
for group, members in groups.items():
    points = [cell_centre(name) for name in members]
    centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# CLOCK AND SCAN ENABLE TREES
# Walk from the port through buffers and clock gates, keeping the nearest
# gate above each net and the phase. An inverted branch would clock a spare
# on the other edge, so only nets of the port's own phase are listed.
def fanout_tree(port):
    tree = {}
    pending = [(port, None, 0)]
    while pending:
        net, gate, phase = pending.pop()
        if net in tree:
            continue
        tree[net] = (gate, phase)
        for instance, pin in loads[net]:
            if instance == "PIN":
                continue
            cell = cell_of(instance)
            if BUFFER.match(cell):
                for _, out in outputs[instance]:
                    pending.append((out, gate, phase ^ cell.startswith("sg13g2_inv")))
            elif cell == CLOCK_GATE and pin == "CLK":
                for _, out in outputs[instance]:
                    pending.append((out, instance, phase))
    return tree


def clock_leaves(port):
    if port not in layout.nets:
        fail(f"no net on port {port}")
    free, gated = [], []
    tree = fanout_tree(port)
    for net, (gate, phase) in tree.items():
        flops = [instance for instance, pin in loads[net] if pin == "CLK" and instance != "PIN" and FLOP.match(cell_of(instance))]
        source = driver.get(net, ("PIN", ""))[0]
        if not flops or phase or source == "PIN":
            continue
        if BUFFER.match(cell_of(source)) or cell_of(source) == CLOCK_GATE:
            (gated if gate else free).append(net)
    return tree, free, gated


# RESET NETS
# Every net that drives a RESET_B pin is traced back through buffers to its
# root, and the root's cone (back to registers and ports) names its kind.
def reset_root(net):
    while net in driver and driver[net][0] != "PIN" and BUFFER.match(cell_of(driver[net][0])):
        instance = driver[net][0]
        inputs = [pin for pin, kind in macros[cell_of(instance)].directions.items() if kind == "INPUT"]
        net = input_net(instance, inputs[0])
    return net


def cone(root, limit=500):
    registers, ports = set(), set()
    pending, seen = [root], set()
    while pending:
        if len(seen) > limit:
            return None, None
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        instance, _ = driver.get(net, (None, None))
        if instance is None:
            continue
        if instance == "PIN":
            ports.add(driver[net][1])
            continue
        cell = cell_of(instance)
        if FLOP.match(cell) or cell.startswith("RM_"):
            registers.add(instance)
            continue
        for pin, kind in macros[cell].directions.items():
            if kind == "INPUT":
                pending.append(input_net(instance, pin))
    return registers, ports


def reset_kind(registers, ports):
    if registers is None:
        return "other"
    if any(name.startswith("core_reset_q") for name in registers):
        return "core_rst_n"
    if any(name.startswith("u_rst_clk.") for name in registers):
        return "rst_n_clk"
    if any(name.startswith("u_rst_ring.") for name in registers):
        return "rst_n_ring"
    if ports and ports <= {"rst_n", "test_mode"}:
        return "rst_n_port"
    if not registers and not ports:
        return "constant"
    return "other"


reset_nets = defaultdict(list)
roots = defaultdict(dict)
for net, sinks in loads.items():
    if net.startswith("spare_"):
        continue
    if any(pin == "RESET_B" and instance != "PIN" and FLOP.match(cell_of(instance)) for instance, pin in sinks):
        root = reset_root(net)
        registers, ports = cone(root)
        kind = reset_kind(registers, ports)
        reset_nets[kind].append(net)
        roots[kind][root] = sorted(registers or []) + sorted(ports or [])


# SCAN ENABLE TREE
if "scan_en" not in layout.nets:
    fail("no net on port scan_en")
scan_tree = fanout_tree("scan_en")
scan_nets = [net for net, (_, phase) in scan_tree.items() if not phase and any(pin == "SCE" for _, pin in loads[net])]


# HOOKUP LENGTHS
positions = {}


def net_points(net):
    if net not in positions:
        positions[net] = [pin_position(layout, macros, instance, pin) for instance, pin in layout.nets[net]]
    return positions[net]


def length(group, net):
    x, y = centres[group]
    return min(abs(px - x) + abs(py - y) for px, py in net_points(net))


def nearest(group, nets, count):
    roomy = [net for net in nets if len(loads[net]) < FANOUT_LIMIT] or nets
    return sorted(roomy, key=lambda net: (length(group, net), net))[:count]


def gate_enable(net, tree):
    gate = tree[net][0]
    return gate, input_net(gate, "GATE") or "unconnected"


clk_tree, clk_free, clk_gated = clock_leaves("clk")
ring_tree, ring_free, ring_gated = clock_leaves("ring_clk")
kinds = [
    ("clk_free", clk_free, args.nearest, None),
    ("clk_gated", clk_gated, args.nearest, clk_tree),
    ("ring_clk_free", ring_free, args.nearest, None),
    ("ring_clk_gated", ring_gated, args.nearest, ring_tree),
    ("rst_n_clk", reset_nets["rst_n_clk"], args.nearest, None),
    ("rst_n_ring", reset_nets["rst_n_ring"], args.nearest, None),
    ("core_rst_n", reset_nets["core_rst_n"], args.nearest, None),
    ("scan_en", scan_nets, args.nearest, None),
]
missing = [kind for kind, nets, _, _ in kinds if not nets]
if missing:
    fail(f"no net found for {' '.join(missing)}")
# A kind whose nets are all at the fanout limit, as a tree with full leaves
# has them, lists its nearest nets with no room: a change there splits the
# net's loads with a spare buffer of the group.
full = {kind: len(nets) for kind, nets, _, _ in kinds if not [net for net in nets if len(loads[net]) < FANOUT_LIMIT]}


# NEAREST LOGIC CELL
# Manhattan distance from each group's centre to the centre of the nearest
# placed logic cell (no spare, tie, fill, tap, decap or macro).
logic = [cell_centre(name) + (name,) for name, component in layout.components.items()
         if component.cell.startswith("sg13g2_") and not NOT_LOGIC.match(component.cell) and not SPARE.match(name)]
if not logic:
    fail(f"no logic cells in {args.def_path}")
nearest_logic = {}
for group, (x, y) in centres.items():
    distance, name = min((abs(cx - x) + abs(cy - y), name) for cx, cy, name in logic)
    nearest_logic[group] = (distance, name)


# INVENTORY
header = f"# Generated by make {args.target} with scripts/spare_hookup.py from {args.def_path}.\n"
lines = [header, "# group instance cell x_lower_left_um y_lower_left_um orientation used\n"]
for group in sorted(groups, key=group_order):
    for name in sorted(groups[group]):
        component = layout.components[name]
        x, y = component.x / layout.units, component.y / layout.units
        lines.append(f"{group} {name} {component.cell} {x:.3f} {y:.3f} {component.orient} {used.get(name, '-')}\n")

# Group summary
# The ties are left out of the free counts, and the tiehi is counted, since
# its output is meant for a change that needs a 1.
lines.append("#\n# GROUPS\n")
lines.append("# group centre_x_um centre_y_um nearest_logic_um nearest_logic_cell used free_cells\n")
for group in sorted(groups, key=group_order):
    x, y = centres[group]
    distance, cell = nearest_logic[group]
    free = defaultdict(int)
    for name in groups[group]:
        kind = layout.components[name].cell.removeprefix("sg13g2_")
        if name not in used and kind != "tielo":
            free[kind] += 1
    free_text = " ".join(f"{kind}:{count}" for kind, count in sorted(free.items()))
    in_use = sum(1 for name in groups[group] if name in used)
    lines.append(f"# {group} {x:.1f} {y:.1f} {distance:.1f} {cell} {in_use} {free_text}\n")
clusters = [group for group in groups if group != "bank"]
remote = sorted((group for group in clusters if nearest_logic[group][0] > args.reach), key=group_order)
remote_line = f"Clusters with no logic cell within {args.reach:g} um: {len(remote)} of {len(clusters)}"
lines.append(f"# {remote_line}\n")
lines.append(f"# Used spares: {len(used)}\n")
try:
    with open(args.inventory, "w") as inventory:
        inventory.writelines(lines)
except OSError as error:
    fail(error)


# HOOKUP LIST
lines = [header, "# group centre_x_um centre_y_um kind rank net loads room length_um gate enable\n"]
for kind, count in full.items():
    lines.append(f"# {kind}: all {count} nets at the fanout limit of {FANOUT_LIMIT}; a change splits the loads "
                 f"of the nearest one with a spare buffer of the group\n")
for group in sorted(groups, key=group_order):
    x, y = centres[group]
    for kind, nets, count, tree in kinds:
        for rank, net in enumerate(nearest(group, nets, count), 1):
            gate, enable = gate_enable(net, tree) if tree else ("-", "-")
            load = len(loads[net])
            lines.append(f"{group} {x:.1f} {y:.1f} {kind} {rank} {net} {load} {FANOUT_LIMIT - load} {length(group, net):.1f} {gate} {enable}\n")
try:
    with open(args.hookup, "w") as hookup:
        hookup.writelines(lines)
except OSError as error:
    fail(error)


# SUMMARY
def room(nets):
    return sum(1 for net in nets if len(loads[net]) < FANOUT_LIMIT)


print(f"groups: {len(groups) - ('bank' in groups)} clusters{' and the bank' if 'bank' in groups else ''}")
for port, free, gated, tree in (("clk", clk_free, clk_gated, clk_tree), ("ring_clk", ring_free, ring_gated, ring_tree)):
    gates = {tree[net][0] for net in gated}
    print(f"{port}: {len(tree)} tree nets, {len(free)} free-running leaves ({room(free)} with room), "
          f"{len(gated)} gated leaves under {len(gates)} gates ({room(gated)} with room)")
for kind in ("rst_n_clk", "rst_n_ring", "core_rst_n", "rst_n_port", "constant", "other"):
    nets = reset_nets.get(kind, [])
    print(f"{kind}: {len(nets)} nets driving RESET_B ({room(nets)} with room) from {len(roots[kind])} roots")
    if kind not in ("constant", "other"):
        for root, sources in sorted(roots[kind].items()):
            print(f"  root {root} driven by {cell_of(driver[root][0])}, cone {' '.join(sources)}")
print(f"scan_en: {len(scan_tree)} tree nets, {len(scan_nets)} driving SCE ({room(scan_nets)} with room)")
print(f"used spares: {len(used)}")
print(f"{remote_line} ({' '.join(remote)})")
