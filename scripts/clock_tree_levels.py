#!/usr/bin/env python3
"""Clock tree of a DEF by level: root to the clock gates, the gates' subtrees,
the free-running leaves and the SRAM branch, with each level's buffers by
master, the leaves' fill against the fanout limit of 8, and each clock gate's
distance to its group of registers. With --power, each level's power from a
sign-off per-instance report. Exits 1 on a DEF it can't read or a clock port
that reaches nothing."""
import argparse
import statistics
import sys
from collections import Counter, defaultdict

from def_reader import read_def

BUFFER_OUT = {"X", "Y"}
GATE_MASTER = "sg13g2_slgcp_1"


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--power", help="power/instances.tsv of a sign-off run of this layout")
    args = parser.parse_args()

    layout = read_def(args.def_path)
    if layout.faults:
        print(f"FAIL: {len(layout.faults)} unread DEF lines, first {layout.faults[0]}")
        return 1

    # CONNECTIVITY
    # Each net's driver and loads, from the pin names of the kit's cells.
    loads = defaultdict(list)
    output_net = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            cell = layout.components[inst].cell if inst in layout.components else ""
            driving = (is_buffer(cell) and pin in BUFFER_OUT) or (cell == GATE_MASTER and pin == "GCLK")
            if driving:
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))
    root_net = None
    for port_name, port in layout.ports.items():
        if port_name == args.clock:
            root_net = port.net
    if root_net is None:
        print(f"FAIL: no port {args.clock}")
        return 1

    # WALK
    # Every buffer and gate reached from the port, with the gates above it.
    level = {}
    gate_of = {}
    sinks_of = defaultdict(list)
    stack = [(root_net, None, None)]
    seen_nets = set()
    while stack:
        net, driver, gate = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for inst, pin in loads[net]:
            cell = layout.components[inst].cell
            if is_buffer(cell) and pin == "A" and inst in output_net:
                gate_of[inst] = gate
                stack.append((output_net[inst], inst, gate))
            elif cell == GATE_MASTER and pin == "CLK":
                gate_of[inst] = gate
                stack.append((output_net[inst], inst, inst))
            else:
                sinks_of[driver].append((inst, pin, gate))
    if not gate_of:
        print(f"FAIL: port {args.clock} reaches no buffer or clock gate")
        return 1

    # Parent of each buffer or gate: the driver of its input net.
    children = defaultdict(list)
    driver_of_net = {net: inst for inst, net in output_net.items()}
    input_net = {}
    for net, pins in loads.items():
        for inst, pin in pins:
            if inst in gate_of and pin in ("A", "CLK"):
                input_net[inst] = net
    for inst, net in input_net.items():
        children[driver_of_net.get(net)].append(inst)

    def subtree_has_gate(inst, memo={}):
        if inst in memo:
            return memo[inst]
        found = any(layout.components[c].cell == GATE_MASTER or subtree_has_gate(c) for c in children[inst])
        memo[inst] = found
        return found

    def feeds_only_srams(inst, memo={}):
        if inst in memo:
            return memo[inst]
        direct = [pin for _, pin, _ in sinks_of[inst]]
        kids = children[inst]
        result = bool(direct or kids) and all(pin == "A_CLK" for pin in direct) and all(feeds_only_srams(c) for c in kids)
        memo[inst] = result
        return result

    for inst, gate in gate_of.items():
        cell = layout.components[inst].cell
        if cell == GATE_MASTER:
            level[inst] = "clock gates"
        elif feeds_only_srams(inst):
            level[inst] = "SRAM branch"
        elif gate is not None:
            level[inst] = "gate subtrees"
        elif subtree_has_gate(inst):
            level[inst] = "root to gates"
        else:
            level[inst] = "free-running"

    power = {}
    if args.power:
        with open(args.power) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                print(f"FAIL: unexpected header in {args.power}")
                return 1
            column = header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[column])
    # The report gives names without the DEF's escapes.
    power = {name: value for name, value in power.items()}
    plain = {inst: inst.replace("\\", "") for inst in level}

    # LEVELS
    print(f"Clock tree of {args.clock} in {args.def_path}")
    print(f"{'level':<16} {'cells':>6} {'sinks':>6} {'mW':>8}  masters")
    order = ["root to gates", "clock gates", "gate subtrees", "free-running", "SRAM branch"]
    registers = 0
    for name in order:
        members = [inst for inst, lv in level.items() if lv == name]
        masters = Counter(layout.components[inst].cell for inst in members)
        sinks = sum(1 for inst in members for _, pin, _ in sinks_of[inst] if pin != "A_CLK")
        registers += sinks
        mw = sum(power.get(plain[inst], 0.0) for inst in members) * 1e3 if power else 0.0
        master_text = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(masters.items()))
        print(f"{name:<16} {len(members):>6} {sinks:>6} {mw:>8.3f}  {master_text}")
    direct = sum(1 for _, pin, _ in sinks_of[None] if pin != "A_CLK")
    buffers = sum(1 for lv in level.values() if lv != "clock gates")
    print(f"Clock buffers: {buffers} for {registers + direct} register clock pins, {buffers / max(1, registers + direct):.3f} a sink")
    if power:
        missing = [inst for inst in level if plain[inst] not in power]
        if missing:
            print(f"FAIL: {len(missing)} tree cells not in {args.power}, first {missing[0]}")
            return 1

    # LEAF FILL
    leaves = [inst for inst in level if level[inst] != "clock gates" and sinks_of[inst]]
    fill = Counter(len(sinks_of[inst]) for inst in leaves)
    print("Leaf fill (sinks: leaves): " + ", ".join(f"{k}: {fill[k]}" for k in sorted(fill)))
    if leaves:
        print(f"Leaves: {len(leaves)}, mean fill {statistics.mean(len(sinks_of[i]) for i in leaves):.2f} of 8")

    # GATE GROUPS
    # A gate's group is every register behind it. Its distance is from the
    # gate to the group's mean place, and the span is the group's half
    # perimeter.
    units = layout.units
    groups = defaultdict(list)
    for inst, lv in level.items():
        for sink, pin, gate in sinks_of[inst]:
            if gate is not None:
                groups[gate].append(sink)
    for sink, pin, gate in sinks_of[None]:
        if gate is not None:
            groups[gate].append(sink)
    rows = []
    for gate in (g for g, lv in level.items() if lv == "clock gates"):
        members = groups.get(gate, [])
        gx, gy = layout.components[gate].x / units, layout.components[gate].y / units
        if not members:
            rows.append((gate, 0, 0.0, 0.0, 0))
            continue
        xs = [layout.components[m].x / units for m in members]
        ys = [layout.components[m].y / units for m in members]
        distance = abs(gx - statistics.mean(xs)) + abs(gy - statistics.mean(ys))
        span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        subtree = sum(1 for inst, lv in level.items() if lv == "gate subtrees" and gate_of[inst] == gate)
        rows.append((gate, len(members), distance, span, subtree))
    if rows:
        sized = [r for r in rows if r[1] > 0]
        print(f"Clock gates: {len(rows)}, {sum(r[1] for r in rows)} registers behind them, "
              f"{sum(r[4] for r in rows)} subtree buffers")
        print(f"Gate to group mean place: median {statistics.median(r[2] for r in sized):.1f} um, "
              f"worst {max(r[2] for r in sized):.1f} um; group half perimeter median "
              f"{statistics.median(r[3] for r in sized):.1f} um, worst {max(r[3] for r in sized):.1f} um")
        print(f"{'gate':<60} {'regs':>5} {'bufs':>5} {'dist':>7} {'span':>7}")
        for gate, count, distance, span, subtree in sorted(rows, key=lambda r: -r[4])[:15]:
            print(f"{gate:<60} {count:>5} {subtree:>5} {distance:>7.1f} {span:>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
