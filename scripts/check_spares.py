#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from def_reader import read_def, read_lef

parser = argparse.ArgumentParser(description="Check the spare clusters, the spare bank and their ties on a layout.")
parser.add_argument("--def", dest="def_path", required=True, help="the spare layout")
parser.add_argument("--lef", action="extend", nargs="+", required=True, help="cell and macro LEFs, repeated or listed")
parser.add_argument("--used", help="list of used spares (instance, cell and signal a line), checked as design cells")
args = parser.parse_args()

FANOUT_LIMIT = 8
BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_16", "sg13g2_inv_16"]
FLOP = re.compile(r"^sg13g2_s?df")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
SPARE = re.compile(r"^spare_(c\d{2,}|bank)_(\w+)$")
TIE_NET = re.compile(r"^spare_(c\d{2,}|bank)_tie\d+$")

# EXPECTED MIX
CLUSTER = {
    "sdff0": "sg13g2_sdfrbpq_1",
    "sdff1": "sg13g2_sdfrbpq_1",
    "cgate": "sg13g2_slgcp_1",
    "nand0": "sg13g2_nand2_1",
    "nand1": "sg13g2_nand2_1",
    "nor0": "sg13g2_nor2_1",
    "nor1": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4",
    "diode0": "sg13g2_antennanp",
    "diode1": "sg13g2_antennanp",
    "tiehi": "sg13g2_tiehi",
}
CLUSTER.update({f"inv{k}": "sg13g2_inv_1" for k in range(4)})
CLUSTER.update({f"tielo{k}": "sg13g2_tielo" for k in range(5)})
CLUSTER_INPUTS = 39

BANK = {}
BANK_CLOCK = {}  # the net that each bank clock pin must sit on
for group in range(2):
    prefix = f"g{group}_"
    BANK[prefix + "gate"] = "sg13g2_slgcp_1"
    BANK[prefix + "root"] = "sg13g2_buf_8"
    BANK_CLOCK[(prefix + "gate", "GCLK")] = f"spare_bank_g{group}_gclk"
    BANK_CLOCK[(prefix + "root", "A")] = f"spare_bank_g{group}_gclk"
    BANK_CLOCK[(prefix + "root", "X")] = f"spare_bank_g{group}_trunk"
    for leaf in range(4):
        BANK[f"{prefix}leaf{leaf}"] = "sg13g2_buf_2"
        BANK_CLOCK[(f"{prefix}leaf{leaf}", "A")] = f"spare_bank_g{group}_trunk"
        BANK_CLOCK[(f"{prefix}leaf{leaf}", "X")] = f"spare_bank_g{group}_clk{leaf}"
    for flop in range(16):
        BANK[f"{prefix}ff{flop}"] = "sg13g2_sdfrbpq_1"
        BANK_CLOCK[(f"{prefix}ff{flop}", "CLK")] = f"spare_bank_g{group}_clk{flop // 4}"
BANK.update({f"mux{k}": "sg13g2_mux2_1" for k in range(16)})
BANK.update({f"a21oi{k}": "sg13g2_a21oi_1" for k in range(8)})
BANK.update({f"o21ai{k}": "sg13g2_o21ai_1" for k in range(8)})

faults = defaultdict(list)


def report(check, detail):
    found = faults[check]
    if found:
        shown = "; ".join(found[:4]) + (f"; and {len(found) - 4} more" if len(found) > 4 else "")
        print(f"{check}: FAIL ({detail}) {shown}")
    else:
        print(f"{check}: PASS ({detail})")


# READ
try:
    macros = read_lef(args.lef)
    layout = read_def(args.def_path)
    used_lines = Path(args.used).read_text().splitlines() if args.used else []
except (OSError, ValueError, IndexError) as error:
    print(f"Read: FAIL ({error})")
    print("Spare check: FAIL (read)")
    sys.exit(1)
faults["Read"] = list(layout.faults)

spares = {}
for name, component in layout.components.items():
    if name.startswith("spare_"):
        match = SPARE.match(name)
        if not match:
            faults["Read"].append(f"{name} follows no spare naming")
            continue
        spares[name] = (match.group(1), match.group(2))
        if component.cell not in macros:
            faults["Read"].append(f"{name}: cell {component.cell} is in no LEF")
if not spares:
    faults["Read"].append("no spare instances")
report("Read", f"{len(layout.components)} components, {len(layout.nets)} nets, {len(spares)} spares, {len(layout.faults)} unparsed lines")

# USED SPARES
# A used spare keeps its name, master and place, so only the list tells it
# from a free one. Its pins are checked as a design cell's further below.
used = {}
for number, line in enumerate(used_lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) < 3:
        faults["Used list"].append(f"line {number} unparsed: {line.strip()}")
        continue
    name, cell, signal = fields[0], fields[1], " ".join(fields[2:])
    if name in used:
        faults["Used list"].append(f"{name} listed twice")
    elif name not in spares:
        faults["Used list"].append(f"{name} is no spare of the layout")
    elif layout.components[name].cell != cell:
        faults["Used list"].append(f"{name} is {layout.components[name].cell}, not {cell}")
    else:
        used[name] = signal
if args.used:
    report("Used list", f"{len(used)} used spares in {args.used}")


def cell_of(name):
    return layout.components[name].cell


def pins_of(name, kind):
    macro = macros.get(cell_of(name))
    return [pin for pin, direction in macro.directions.items() if direction == kind] if macro else []


# CLUSTER AND BANK MIX
members = defaultdict(dict)
for name, (group, role) in spares.items():
    members[group][role] = cell_of(name)
clusters = sorted((group for group in members if group != "bank"), key=lambda group: int(group[1:]))
for group in clusters:
    found = members[group]
    for role in sorted(set(CLUSTER) | set(found)):
        if role not in found:
            faults["Cluster mix"].append(f"spare_{group}_{role} missing")
        elif role not in CLUSTER:
            faults["Cluster mix"].append(f"spare_{group}_{role} is not a cluster member")
        elif found[role] != CLUSTER[role]:
            faults["Cluster mix"].append(f"spare_{group}_{role} is {found[role]}, not {CLUSTER[role]}")
    inputs = sum(len(pins_of(f"spare_{group}_{role}", "INPUT")) for role in found if not role.startswith("tie"))
    if inputs != CLUSTER_INPUTS:
        faults["Cluster mix"].append(f"{group} has {inputs} spare inputs, not {CLUSTER_INPUTS}")
if not clusters:
    faults["Cluster mix"].append("no clusters")
report("Cluster mix", f"{len(clusters)} clusters of {len(CLUSTER)} cells each")

bank = members.get("bank", {})
for role in sorted(set(BANK) | set(bank)):
    if role not in bank:
        faults["Bank mix"].append(f"spare_bank_{role} missing")
    elif re.fullmatch(r"tielo\d+", role):
        if bank[role] != "sg13g2_tielo":
            faults["Bank mix"].append(f"spare_bank_{role} is {bank[role]}, not sg13g2_tielo")
    elif role not in BANK:
        faults["Bank mix"].append(f"spare_bank_{role} is not a bank member")
    elif bank[role] != BANK[role]:
        faults["Bank mix"].append(f"spare_bank_{role} is {bank[role]}, not {BANK[role]}")
bank_counts = Counter(cell.removeprefix("sg13g2_") for cell in bank.values())
report("Bank mix", ", ".join(f"{count} {cell}" for cell, count in sorted(bank_counts.items())) or "no bank")


# TIES
# A tie net must be driven by one tielo of its own group and carry only
# that group's spare inputs, at most 8 of them.
tie_nets = {}
for net, pins in layout.nets.items():
    match = TIE_NET.match(net)
    drivers = [(name, pin) for name, pin in pins if name in spares and spares[name][1].startswith("tielo")]
    if not match:
        if drivers:
            faults["Tie nets"].append(f"{net} is driven by {drivers[0][0]} but is not named as a tie")
        continue
    group = match.group(1)
    tie_nets[net] = group
    if len(drivers) != 1 or spares[drivers[0][0]][0] != group:
        faults["Tie nets"].append(f"{net} has drivers {[name for name, _ in drivers]}, not one tielo of {group}")
    sinks = [(name, pin) for name, pin in pins if (name, pin) not in drivers]
    if not (0 if used else 1) <= len(sinks) <= FANOUT_LIMIT:
        faults["Tie nets"].append(f"{net} has {len(sinks)} loads")
    for name, pin in sinks:
        if name not in spares or spares[name][0] != group or pin not in pins_of(name, "INPUT"):
            faults["Tie nets"].append(f"{net} holds {name} {pin}, not an input of a spare of {group}")
largest = max((len(layout.nets[net]) - 1 for net in tie_nets), default=0)
bank_ties = sum(1 for group in tie_nets.values() if group == "bank")
report("Tie nets", f"{len(tie_nets) - bank_ties} cluster ties, {bank_ties} bank ties, largest {largest} loads")

tied = 0
for name, (group, role) in spares.items():
    if name in used:
        continue
    for pin in pins_of(name, "INPUT"):
        if group == "bank" and (role, pin) in BANK_CLOCK:
            continue
        net = layout.net_of.get((name, pin))
        if net is None:
            faults["Spare inputs tied"].append(f"{name} {pin} is unconnected")
        elif tie_nets.get(net) != group:
            faults["Spare inputs tied"].append(f"{name} {pin} is on {net}, not a tie of {group}")
        else:
            tied += 1
report("Spare inputs tied", f"{tied} inputs of free spares on ties")


# BANK CLOCK WIRING
# Each group runs gate GCLK to the root, the root to four leaves, and each
# leaf to its four flops, with nothing else on those nets. A used bank cell
# may stay on its bank clock net or leave it.
expected_nets = defaultdict(set)
for (role, pin), net in BANK_CLOCK.items():
    expected_nets[net].add((f"spare_bank_{role}", pin))
for net, expected in sorted(expected_nets.items()):
    found = {(name, pin) for name, pin in layout.nets.get(net, []) if name not in used}
    expected = {(name, pin) for name, pin in expected if name not in used}
    if found != expected:
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        faults["Bank clock wiring"].append(f"{net} lacks {missing} and has extra {extra}" if extra else f"{net} lacks {missing}")
for (role, pin), net in BANK_CLOCK.items():
    if f"spare_bank_{role}" in used:
        continue
    actual = layout.net_of.get((f"spare_bank_{role}", pin))
    if actual is not None and actual != net:
        faults["Bank clock wiring"].append(f"spare_bank_{role} {pin} is on {actual}, not {net}")
report("Bank clock wiring", f"{len(expected_nets)} nets, 2 gates to 2 roots to 8 leaves to 32 flops")


# SPARE OUTPUTS FREE
outputs = 0
for name, (group, role) in spares.items():
    if name in used:
        continue
    for pin in pins_of(name, "OUTPUT"):
        outputs += 1
        net = layout.net_of.get((name, pin))
        if net is None:
            continue
        if role.startswith("tielo") and tie_nets.get(net) == group:
            continue
        if group == "bank" and BANK_CLOCK.get((role, pin)) == net:
            continue
        faults["Spare outputs free"].append(f"{name} {pin} drives {net}")
report("Spare outputs free", f"{outputs} outputs of free spares, ties and bank clock excepted")


# NO FREE SPARE IN CHAINS OR TREE
# A net named spare_ that a used spare drives is the change's own net.
def driven_by_used(pins):
    return any(name in used and pin in pins_of(name, "OUTPUT") for name, pin in pins)


spare_nets = 0
for net, pins in layout.nets.items():
    free_pins = [name for name, _ in pins if name in spares and name not in used]
    if net.startswith("spare_") and not driven_by_used(pins):
        spare_nets += 1
        strangers = [f"{name} {pin}" for name, pin in pins if name not in spares]
        if strangers:
            faults["Spares off chains and tree"].append(f"{net} holds {', '.join(strangers[:3])}")
        if net not in tie_nets and net not in expected_nets:
            faults["Spares off chains and tree"].append(f"{net} is neither a tie nor a bank clock net")
    elif free_pins:
        faults["Spares off chains and tree"].append(f"{net} holds free spare {free_pins[0]}")
report("Spares off chains and tree", f"{spare_nets} spare nets")


# HOOKED SPARES LISTED
# A free spare with a pin on a net of the design is hooked without being
# listed, which the rules above also catch, each from its own side.
hooked = set()
for name in spares:
    if name in used:
        continue
    for pin in pins_of(name, "INPUT") + pins_of(name, "OUTPUT"):
        net = layout.net_of.get((name, pin))
        if net is not None and not net.startswith("spare_"):
            hooked.add(name)
            faults["Hooked spares listed"].append(f"{name} {pin} is on {net} but {name} is not in the used list")
            break
report("Hooked spares listed", f"{len(hooked)} hooked spares outside the list")


# USED SPARES CONNECTED
# Every used spare takes at least one input off its ties and drives a net
# with a load, and a used flop is clocked, scan-enabled and on a chain: its
# SCD comes from a scan input or a flop's Q, and its Q reaches a scan output
# or an SCD, through repeaters.
driver = {}
for net, pins in layout.nets.items():
    for name, pin in pins:
        if name == "PIN" and pin in layout.ports and layout.ports[pin].direction == "INPUT":
            driver[net] = (name, pin)
        elif name in layout.components and pin in pins_of(name, "OUTPUT"):
            driver[net] = (name, pin)


def scan_source(net):
    for _ in range(20):
        name, pin = driver.get(net, (None, None))
        if name == "PIN":
            return pin.startswith("scan_in")
        if name not in layout.components or name in spares and name not in used:
            return False
        if FLOP.match(cell_of(name)):
            return pin == "Q"
        if not REPEATER.match(cell_of(name)):
            return False
        net = layout.net_of.get((name, pins_of(name, "INPUT")[0]))
    return False


def scan_sink(net, depth=0):
    for name, pin in layout.nets.get(net, []):
        if name == "PIN" and pin.startswith("scan_out"):
            return True
        if name not in layout.components or name in spares and name not in used:
            continue
        if pin == "SCD" and FLOP.match(cell_of(name)):
            return True
        if depth < 20 and REPEATER.match(cell_of(name)) and pin in pins_of(name, "INPUT"):
            if any(scan_sink(layout.net_of.get((name, out)), depth + 1) for out in pins_of(name, "OUTPUT")):
                return True
    return False


for name in sorted(used):
    inputs = pins_of(name, "INPUT")
    input_nets = {pin: layout.net_of.get((name, pin)) for pin in inputs}
    off_ties = [pin for pin, net in input_nets.items() if net is not None and net not in tie_nets]
    if inputs and not off_ties:
        faults["Used spares connected"].append(f"{name} is still tied (every input on a tie or open)")
    for pin in pins_of(name, "OUTPUT"):
        net = layout.net_of.get((name, pin))
        if net is None or len(layout.nets[net]) < 2:
            faults["Used spares connected"].append(f"{name} {pin} drives no load")
    if FLOP.match(cell_of(name)):
        for pin in ("CLK", "SCE", "SCD"):
            if pin not in off_ties:
                faults["Used spares connected"].append(f"{name} {pin} is on a tie or open")
        if not scan_source(layout.net_of.get((name, "SCD"))) or not scan_sink(layout.net_of.get((name, "Q"))):
            faults["Used spares connected"].append(f"{name} is on no scan chain")
if args.used:
    report("Used spares connected", f"{len(used)} used spares, {sum(1 for name in used if FLOP.match(cell_of(name)))} of them flops")


# KIT UPDATE CELLS
cells = Counter(component.cell for component in layout.components.values())
for cell in BANNED:
    if cells[cell]:
        faults["Kit update cells"].append(f"{cells[cell]} {cell}")
report("Kit update cells", ", ".join(f"{cell} {cells[cell]}" for cell in BANNED))


# RESULT
failed = [check for check, found in faults.items() if found]
if failed:
    print(f"Spare check: FAIL ({', '.join(failed)})")
    sys.exit(1)
print("Spare check: PASS")
