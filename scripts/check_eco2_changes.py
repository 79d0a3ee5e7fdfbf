#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold a functional ECO's changed instances to the change and its repair.")
parser.add_argument("changes", help="the ECO's list: change, instance, master (two for a resize)")
parser.add_argument("--cones", required=True, help="the cells of the change, as scripts/eco_cones.py wrote them")
parser.add_argument("--start-count", type=int, required=True, help="instances of the start, fill aside")
parser.add_argument("--limit", type=float, default=10.0, help="percent of the start's instances that may change")
args = parser.parse_args()

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_)")
REPAIR = {"sg13g2_buf", "sg13g2_inv", "sg13g2_antennanp"}


def function(master):
    return re.sub(r"_\d+$", "", master)


# THE CHANGE
# Each cell of the change must be added, with its master (a register as its
# scan twin), and nothing else may be added but the new gates' clock leaves
# and repair buffers, inverters and diodes.
expected = {}
try:
    text = open(args.cones).read()
    lines = open(args.changes).read().splitlines()
except OSError as error:
    sys.exit(f"check_eco2_changes: {error}")
match = re.search(r"^set eco_cells \{(.*)\}$", text, re.M)
registers = re.search(r"^set eco_registers \{(.*)\}$", text, re.M)
if not match or not registers:
    sys.exit("check_eco2_changes: the cone file has no eco_cells or eco_registers list")
register_names = set(re.findall(r"\{([^{}]*)\}", registers.group(1)))
for name, master in re.findall(r"\{\{([^{}]*)\} (\S+)\}", match.group(1)):
    if name in register_names:
        master = master.replace("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_")
    expected[name] = master
if not expected:
    sys.exit("check_eco2_changes: the cone file lists no cells")

faults = []
counts = {}
added = {}
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    kind = fields[0]
    counts[kind] = counts.get(kind, 0) + 1
    if kind == "resized" and len(fields) == 4:
        if function(fields[2]) != function(fields[3]):
            faults.append(f"line {number}: {fields[1]} changes function, {fields[2]} to {fields[3]}")
        if SEQUENTIAL.match(fields[2]):
            faults.append(f"line {number}: register, gate or macro {fields[1]} is resized")
    elif kind == "added" and len(fields) == 3:
        name, master = fields[1], fields[2]
        added[name] = master
        if name in expected:
            if function(master) != function(expected[name]):
                faults.append(f"line {number}: {name} is a {master}, the change asks for {expected[name]}")
        elif name.startswith("clkbuf_eco2_"):
            if function(master) != "sg13g2_buf":
                faults.append(f"line {number}: clock leaf {name} is a {master}")
        elif function(master) not in REPAIR:
            faults.append(f"line {number}: {name} is a new {master}, neither in the change nor a repair cell")
    elif kind == "moved" and len(fields) == 3:
        if function(fields[2]) not in REPAIR:
            faults.append(f"line {number}: {fields[1]} ({fields[2]}) moves, and only buffers, inverters and diodes may")
    elif kind == "removed" and len(fields) == 3:
        if SEQUENTIAL.match(fields[2]) or fields[1].startswith("clkbuf_"):
            faults.append(f"line {number}: register, gate, macro or clock buffer {fields[1]} is removed")
    else:
        faults.append(f"line {number}: cannot read '{line}'")

missing = sorted(set(expected) - set(added))
for name in missing:
    faults.append(f"{name} ({expected[name]}) of the change was not added")

changed = sum(counts.values())
share = 100.0 * changed / args.start_count
if share >= args.limit:
    faults.append(f"{changed} of {args.start_count} instances change ({share:.2f}%), at least {args.limit}%")
for fault in faults:
    print(fault)
summary = ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts))
print(f"ECO changes: {changed} of {args.start_count} ({share:.2f}%): {summary}; "
      f"{len(expected)} cells of the change, {len(faults)} faults")
sys.exit(1 if faults else 0)
