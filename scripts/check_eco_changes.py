#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold an ECO's changed instances to sizing and buffering.")
parser.add_argument("changes", help="the ECO's list: change, instance, master (two for a resize)")
parser.add_argument("--limit", type=float, default=10.0, help="percent of the start's instances that may change")
parser.add_argument("--start-count", type=int, required=True, help="instances of the start, fill aside")
args = parser.parse_args()


# Cells of one function differ only in drive, and the delay gates that the
# kit update drops are buffers.
def function(master):
    name = re.sub(r"_\d+$", "", master)
    if re.fullmatch(r"sg13g2_dlygate4sd[123]", name):
        return "sg13g2_buf"
    return name


ADDED = {"sg13g2_buf", "sg13g2_inv", "sg13g2_antennanp"}

faults = []
counts = {}
try:
    lines = open(args.changes).read().splitlines()
except OSError as error:
    sys.exit(f"check_eco_changes: {error}")
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    kind = fields[0]
    counts[kind] = counts.get(kind, 0) + 1
    if kind == "resized" and len(fields) == 4:
        if function(fields[2]) != function(fields[3]):
            faults.append(f"line {number}: {fields[1]} changes function, {fields[2]} to {fields[3]}")
    elif kind == "added" and len(fields) == 3:
        if function(fields[2]) not in ADDED:
            faults.append(f"line {number}: {fields[1]} is a new {fields[2]}, not a buffer, inverter or diode")
    elif kind == "moved" and len(fields) == 3:
        pass
    elif kind == "removed" and len(fields) == 3:
        faults.append(f"line {number}: {fields[1]} ({fields[2]}) is removed")
    else:
        faults.append(f"line {number}: cannot read '{line}'")

changed = sum(counts.values())
share = 100.0 * changed / args.start_count
if share >= args.limit:
    faults.append(f"{changed} of {args.start_count} instances change ({share:.2f}%), at least {args.limit}%")
for fault in faults:
    print(fault)
summary = ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts))
print(f"ECO changes: {changed} of {args.start_count} ({share:.2f}%): {summary}; {len(faults)} faults")
sys.exit(1 if faults else 0)
