#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="Break sign-off's instance power down by cell group and by unit.")
parser.add_argument("--signoff", required=True, help="the --out folder of a sign-off power run")
parser.add_argument("--access", required=True, help="the level's table from scripts/sram_access.py for the same run")
parser.add_argument("--master", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
parser.add_argument("--title", default="Power by group and unit")
parser.add_argument("--output", help="reStructuredText file, else standard output")
args = parser.parse_args()

FLOP = re.compile(r"^sg13g2_(s?df|s?dl[hl]|s?dllr)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OTHER = re.compile(r"^sg13g2_(fill|decap|antenna|tiehi|tielo|sighold)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|sram_clock|register_tree_delay)")
REPAIR_NAME = re.compile(r"^(rebuffer|max_cap|fanout|load_slew|hold|split|wire|input|output|reset_tree)_?\d")
GROUPS = ["SRAMs", "flip-flops", "clock buffers", "clock gates", "logic", "repair buffers and inverters", "others"]


def fail(text):
    sys.exit(f"power_breakdown: {text}")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))


# SRAM CORRECTION
# Each macro gets its own shortfall from the access table, so the map
# macros are not charged the buffer macros' reads.
shortfall = {}
header = None
access = read_lines(args.access)
window = re.search(r"over the window ([\d.]+) to ([\d.]+) ns", access[0] if access else "")
try:
    run_ns = float(json.loads("\n".join(read_lines(Path(args.signoff) / "report.json")))["figures"]["workload_ns"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{args.signoff}/report.json: no workload_ns ({error})")
if not window:
    fail(f"{args.access} names no window on its first line")
if abs(float(window.group(2)) - float(window.group(1)) - run_ns) > 0.001:
    fail(f"{args.access} is for a window of {float(window.group(2)) - float(window.group(1)):.3f} ns, "
         f"the sign-off run covers {run_ns} ns")
for number, line in enumerate(access, 1):
    fields = line.split()
    if fields[:1] == ["instance"]:
        header = number
        continue
    if header is None or not fields or fields[0] == "total":
        continue
    try:
        shortfall[fields[0]] = float(fields[-1])
    except ValueError:
        fail(f"{args.access} line {number}: cannot parse '{line}'")
if not shortfall:
    fail(f"{args.access} has no instance rows")


def group_of(name, cell):
    leaf = name.rsplit(".", 1)[-1]
    top = "." not in name
    if cell == args.master:
        return "SRAMs"
    if FLOP.match(cell):
        return "flip-flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if OTHER.match(cell):
        return "others"
    if REPEATER.match(cell) and top and CLOCK_NAME.match(leaf):
        return "clock buffers"
    if REPEATER.match(cell) and top and REPAIR_NAME.match(leaf):
        return "repair buffers and inverters"
    return "logic"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    prefix = re.match(r"[A-Za-z_]*", name).group(0).strip("_")
    for family in ("clkbuf", "sram_clock", "spare"):
        if prefix.startswith(family):
            prefix = family
    return f"{prefix}_* (top)" if prefix else "synthesized cells (top)"


# INSTANCES
path = Path(args.signoff) / "power" / "instances.tsv"
rows = read_lines(path)
if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{path}: unexpected header")
by_group = defaultdict(lambda: [0, 0.0, 0.0])
by_unit = defaultdict(lambda: [0, 0.0, 0.0])
seen = set()
for number, row in enumerate(rows[1:], 2):
    fields = row.split("\t")
    if len(fields) != 6:
        fail(f"{path} line {number}: cannot parse '{row}'")
    name, cell = fields[0], fields[1]
    try:
        measured = float(fields[5]) * 1e3
    except ValueError:
        fail(f"{path} line {number}: cannot parse '{row}'")
    added = 0.0
    if cell == args.master:
        if name not in shortfall:
            fail(f"{name} is not in {args.access}")
        seen.add(name)
        added = shortfall[name]
    for table, key in ((by_group, group_of(name, cell)), (by_unit, unit_of(name))):
        table[key][0] += 1
        table[key][1] += measured
        table[key][2] += measured + added
missing = sorted(set(shortfall) - seen)
if missing:
    fail(f"{', '.join(missing)} of {args.access} are not in {path}")


# TABLES
def rst_table(title, first, entries):
    total = [sum(entry[1][i] for entry in entries) for i in range(3)]
    body = [[key, f"{count:,}", f"{measured:.3f}", f"{corrected:.3f}"] for key, (count, measured, corrected) in entries]
    body.append(["total", f"{total[0]:,}", f"{total[1]:.3f}", f"{total[2]:.3f}"])
    head = [first, "cells", "sign-off mW", "with SRAM accesses mW"]
    widths = [max(len(row[i]) for row in body + [head]) for i in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return "   " + "  ".join(cell.ljust(widths[0]) if i == 0 else cell.rjust(widths[i])
                                 for i, cell in enumerate(row)).rstrip()

    return [f".. table:: {title}", "", rule, line(head), rule, *(line(row) for row in body), rule]


groups = [(group, by_group[group]) for group in GROUPS if group in by_group]
units = sorted(by_unit.items(), key=lambda item: -item[1][2])
text = rst_table(f"{args.title}, by group", "group", groups) + [""] + rst_table(f"{args.title}, by unit", "unit", units)
if args.output:
    Path(args.output).write_text("\n".join(text) + "\n")
else:
    print("\n".join(text))
