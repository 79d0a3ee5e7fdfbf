#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Price the SRAM accesses counted on the workload over the power window, and write the level's "
                "macro_mw as what sign-off's power leaves out.")
parser.add_argument("--config", required=True, help="the level's sign-off configuration, read with its includes")
parser.add_argument("--plusargs", action="store_true", help="print the window as the monitor's plusargs and stop")
parser.add_argument("--counts", help="log of the workload run with the access monitor bound to every macro")
parser.add_argument("--signoff", help="the --out folder of the level's sign-off power run over the same window")
parser.add_argument("--liberty", default="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                    "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", help="the macro's typical Liberty")
parser.add_argument("--master", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
parser.add_argument("--scope", default="prach_detector_tb.dut", help="the design's instance in the bench")
parser.add_argument("--output", help="generated configuration part")
parser.add_argument("--table", help="generated table of counts and powers")
args = parser.parse_args()

MONITOR = "access_monitor"
PINS = ("A_MEN", "A_WEN", "A_REN")
CLOCK = "A_CLK"
WINDOW_TOLERANCE_NS = 0.001


def fail(text):
    sys.exit(f"sram_access: {text}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


# CONFIGURATION
# Included files add up as sign-off merges them, with paths from the
# project's root, which is where the script runs.
def merge(into, part):
    for key, value in part.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_config(path, seen=()):
    if path in seen:
        fail(f"{path} includes itself")
    try:
        data = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    included = data.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        merge(merged, read_config(os.path.expandvars(name), seen + (path,)))
    merge(merged, data)
    return merged


config = read_config(args.config)
power = config.get("power", {})
if "from_ns" not in power or "to_ns" not in power:
    fail(f"{args.config} sets no [power] from_ns and to_ns")
if not all(isinstance(power[key], (int, float)) for key in ("from_ns", "to_ns")):
    fail(f"{args.config}: the window must be given in ns, not by a figure's name")
from_ns = float(power["from_ns"])
to_ns = float(power["to_ns"])
if to_ns <= from_ns:
    fail(f"{args.config}: the window {from_ns} to {to_ns} ns is empty")
configured_mw = float(power.get("macro_mw", {}).get(args.master, 0.0))

if args.plusargs:
    print(f"+power_from_ns={from_ns:.3f} +power_to_ns={to_ns:.3f}")
    sys.exit(0)
for option in ("counts", "signoff", "output", "table"):
    if getattr(args, option) is None:
        fail(f"--{option} is required")
window_s = (to_ns - from_ns) * 1e-9


# LIBERTY
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    # A simple attribute ends at its semicolon or, where the kit's file leaves
    # that out, at the end of its line.
    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            if token in (";", "\n"):
                position += 1
                continue
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = []
                position += 1
                while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                    value.append(tokens[position])
                    position += 1
                items.append(("attribute", name, " ".join(value).strip('"')))
                continue
            if position >= len(tokens) or tokens[position] != "(":
                fail(f"Liberty: unexpected '{name}'")
            position += 1
            arguments = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                items.append(("group", name, arguments, group()))
            else:
                items.append(("complex", name, arguments))
        return items

    return group()


def children(items, kind, name):
    return [item for item in items if item[0] == kind and item[1] == name]


def attribute(items, name):
    found = children(items, "attribute", name)
    return found[0][2] if found else None


def scalar(table, what):
    values = children(table, "complex", "values")
    numbers = [float(number) for value in values for text in value[2] for number in text.split(",")]
    if len(numbers) != 1:
        fail(f"Liberty: {what} is not a scalar energy")
    return numbers[0]


liberty_path = os.path.expandvars(args.liberty)
library = liberty_groups(read_text(liberty_path))
if not library or library[0][1] != "library":
    fail(f"{liberty_path} holds no library group")
library = library[0][3]
unit = children(library, "complex", "capacitive_load_unit")
voltage = re.fullmatch(r"([\d.]+)\s*(m?)V", attribute(library, "voltage_unit") or "")
if not unit or not voltage:
    fail("Liberty: no capacitive_load_unit or voltage_unit")
farads = float(unit[0][2][0]) * {"ff": 1e-15, "pf": 1e-12}[unit[0][2][1].lower()]
volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
energy_unit = farads * volts * volts

cells = [item for item in children(library, "group", "cell") if item[2] == [args.master]]
if not cells:
    fail(f"Liberty: no cell {args.master}")
clock_pins = [item for item in children(cells[0][3], "group", "pin") if item[2] == [CLOCK]]
if not clock_pins:
    fail(f"Liberty: {args.master} has no pin {CLOCK}")
energies = []
for _, _, _, body in children(clock_pins[0][3], "group", "internal_power"):
    when = attribute(body, "when")
    if when is None:
        fail(f"Liberty: an internal_power group of {CLOCK} has no when")
    rise = children(body, "group", "rise_power")
    fall = children(body, "group", "fall_power")
    rise_j = scalar(rise[0][3], f"rise_power when {when}") * energy_unit if rise else 0.0
    fall_j = scalar(fall[0][3], f"fall_power when {when}") * energy_unit if fall else 0.0
    energies.append((when, rise_j, fall_j))
if not energies:
    fail(f"Liberty: {CLOCK} of {args.master} has no internal_power")


# WHEN CONDITIONS
# An expression is evaluated once with each pin's state, for the energy of a
# counted cycle, and once with each pin's duty under the product rule, which
# is how sign-off's power books it.
def parse_when(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|^()'*+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else fail(f"when '{text}' ends early")
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"when '{text}' has an open parenthesis")
        elif re.match(r"[A-Za-z_]", token):
            if token not in PINS:
                fail(f"when '{text}' names {token}, which is not counted")
            node = ("pin", token)
        else:
            fail(f"when '{text}' has '{token}' out of place")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("&", "*") or (peek() and (peek() in ("!", "(") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def expression():
        node = term()
        while peek() in ("|", "+", "^"):
            operator = {"|": "or", "+": "or", "^": "xor"}[take()]
            node = (operator, node, term())
        return node

    tree = expression()
    if peek() is not None:
        fail(f"when '{text}' has '{peek()}' left over")
    return tree


def probability(node, duty):
    kind = node[0]
    if kind == "pin":
        return duty[node[1]]
    if kind == "not":
        return 1.0 - probability(node[1], duty)
    left, right = probability(node[1], duty), probability(node[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1.0 - right) + right * (1.0 - left)


conditions = [(when, parse_when(when), rise_j, fall_j) for when, rise_j, fall_j in energies]
STATES = {
    "reads": {"A_MEN": 1, "A_WEN": 0, "A_REN": 1},
    "writes": {"A_MEN": 1, "A_WEN": 1, "A_REN": 0},
    "read_writes": {"A_MEN": 1, "A_WEN": 1, "A_REN": 1},
    "idle": {"A_MEN": 1, "A_WEN": 0, "A_REN": 0},
    "disabled": {"A_MEN": 0, "A_WEN": 0, "A_REN": 0},
}
cycle_energy = {}
for state, levels in STATES.items():
    matching = [rise_j + fall_j for _, tree, rise_j, fall_j in conditions if probability(tree, levels) == 1.0]
    if len(matching) != 1:
        fail(f"Liberty: {len(matching)} internal_power groups of {CLOCK} hold for {state} cycles, not one")
    cycle_energy[state] = matching[0]


# ACCESS COUNTS
COUNT_LINE = re.compile(
    r"SRAM_ACCESS (\S+) from_ns (\S+) to_ns (\S+) cycles (\d+) reads (\d+) writes (\d+) read_writes (\d+) "
    r"idle (\d+) flagged (\d+)")
log = read_text(args.counts).splitlines()
if "BENCH PASS" not in log or any("BENCH FAIL" in line for line in log):
    fail(f"{args.counts}: the workload run did not pass")
counts = {}
for number, line in enumerate(log, 1):
    if not line.startswith("SRAM_ACCESS"):
        continue
    match = COUNT_LINE.fullmatch(line.strip())
    if not match:
        fail(f"{args.counts} line {number}: cannot parse '{line}'")
    path = re.sub(r"^TOP\.", "", match.group(1))
    if not path.startswith(args.scope + ".") or not path.endswith("." + MONITOR):
        fail(f"{args.counts} line {number}: {path} is not a monitor inside {args.scope}")
    instance = path[len(args.scope) + 1:-len(MONITOR) - 1]
    if instance in counts:
        fail(f"{args.counts} line {number}: {instance} is counted twice")
    if abs(float(match.group(2)) - from_ns) > WINDOW_TOLERANCE_NS or abs(float(match.group(3)) - to_ns) > WINDOW_TOLERANCE_NS:
        fail(f"{args.counts} line {number}: window {match.group(2)} to {match.group(3)} ns, "
             f"the configuration's is {from_ns} to {to_ns} ns")
    cycles, reads, writes, read_writes, idle, flagged = (int(match.group(i)) for i in range(4, 10))
    if flagged:
        fail(f"{args.counts} line {number}: {instance} has {flagged} disabled cycles with a read or write flag, "
             "which are not priced")
    enabled = reads + writes + read_writes + idle
    if enabled > cycles:
        fail(f"{args.counts} line {number}: {instance} has more accesses than cycles")
    counts[instance] = {"cycles": cycles, "reads": reads, "writes": writes, "read_writes": read_writes,
                        "idle": idle, "disabled": cycles - enabled}
if not counts:
    fail(f"{args.counts} has no SRAM_ACCESS line")


# SIGN-OFF POWER
report_path = Path(args.signoff) / "report.json"
try:
    figures = json.loads(read_text(report_path))["figures"]
    run_ns = float(figures["workload_ns"])
    signoff_mw = float(figures["power_mw"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path}: no power figures ({error})")
if abs(run_ns - (to_ns - from_ns)) > WINDOW_TOLERANCE_NS:
    fail(f"sign-off's power covers {run_ns} ns of the workload, the window {to_ns - from_ns:.3f} ns")

instances_path = Path(args.signoff) / "power" / "instances.tsv"
activity_path = Path(args.signoff) / "activity" / "activity.tcl"
macros = {}
instances_mw = 0.0
rows = read_text(instances_path).splitlines()
if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{instances_path}: unexpected header")
for number, row in enumerate(rows[1:], 2):
    fields = row.split("\t")
    try:
        values = [float(value) for value in fields[2:]]
    except ValueError:
        values = []
    if len(fields) != 6 or len(values) != 4:
        fail(f"{instances_path} line {number}: cannot parse '{row}'")
    instances_mw += values[3] * 1e3
    if fields[1] == args.master:
        macros[fields[0]] = values
if not macros:
    fail(f"{instances_path} has no instance of {args.master}")

# A configured macro_mw is added to power_mw but not to the instance table,
# so the table serves with or without it. What the run added must be what
# the configuration gives, or the run was made with another configuration.
applied_mw = signoff_mw - instances_mw
if abs(applied_mw - configured_mw * len(macros)) > 0.001 + 1e-5 * signoff_mw:
    fail(f"sign-off's power_mw is {applied_mw:.4f} mW above its instances, while {args.config} gives "
         f"{len(macros)} x {configured_mw} mW")
missing = sorted(set(macros) - set(counts))
extra = sorted(set(counts) - set(macros))
if missing:
    fail(f"no count for {', '.join(missing)}")
if extra:
    fail(f"counted {', '.join(extra)}, which sign-off's power does not hold")

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
wanted = {f"{instance}.{pin}": instance for instance in macros for pin in [CLOCK, *PINS]}
activity = {}
for number, line in enumerate(read_text(activity_path).splitlines(), 1):
    if not line.startswith('set "::so::activity('):
        continue
    match = ACTIVITY_LINE.fullmatch(line)
    if not match:
        fail(f"{activity_path} line {number}: cannot parse '{line}'")
    name = re.sub(r"\\(.)", r"\1", match.group(1))
    if name in wanted:
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{activity_path} line {number}: cannot parse '{line}'")
absent = sorted(set(wanted) - set(activity))
if absent:
    fail(f"{activity_path} has no activity for {', '.join(absent)}")


# PER MACRO
results = []
for instance in sorted(macros):
    count = counts[instance]
    density, _ = activity[f"{instance}.{CLOCK}"]
    duty = {pin: activity[f"{instance}.{pin}"][1] for pin in PINS}
    # The activity file gives six digits.
    expected_cycles = density * window_s / 2.0
    if abs(count["cycles"] - expected_cycles) > 1.0 + 1e-5 * expected_cycles:
        fail(f"{instance}: {count['cycles']} cycles counted, sign-off's clock gives {expected_cycles:.1f}")
    counted_mw = sum(count[state] * cycle_energy[state] for state in STATES) / window_s * 1e3
    booked_mw = sum((rise_j + fall_j) / 2.0 * probability(tree, duty) * density
                    for _, tree, rise_j, fall_j in conditions) * 1e3
    internal_mw = macros[instance][0] * 1e3
    if booked_mw > internal_mw * (1.0 + 1e-6):
        fail(f"{instance}: booked {CLOCK} power {booked_mw:.6f} mW exceeds the internal power {internal_mw:.6f} mW")
    results.append({"instance": instance, **count, "read_duty": count["reads"] / count["cycles"],
                    "duty": duty["A_REN"], "counted": counted_mw, "booked": booked_mw,
                    "internal": internal_mw, "shortfall": counted_mw - booked_mw})

counted_total = sum(result["counted"] for result in results)
booked_total = sum(result["booked"] for result in results)
shortfall_total = counted_total - booked_total
macro_mw = shortfall_total / len(results)


# OUTPUT
level = Path(args.config).stem
window = f"{from_ns:.3f} to {to_ns:.3f} ns"
header = (f"Generated by scripts/sram_access.py for {level} from the workload's SRAM access counts and "
          f"sign-off's power over the window {window}. Do not edit.")
columns = ["instance", "cycles", "reads", "writes", "read_writes", "idle", "read duty", "A_REN duty",
           "counted mW", "booked mW", "internal mW", "shortfall mW"]
table = [[result["instance"], str(result["cycles"]), str(result["reads"]), str(result["writes"]),
          str(result["read_writes"]), str(result["idle"]), f"{result['read_duty']:.6f}", f"{result['duty']:.6f}",
          f"{result['counted']:.4f}", f"{result['booked']:.4f}", f"{result['internal']:.4f}",
          f"{result['shortfall']:.4f}"] for result in results]
table.append(["total", "", "", "", "", "", "", "", f"{counted_total:.4f}", f"{booked_total:.4f}",
              f"{sum(result['internal'] for result in results):.4f}", f"{shortfall_total:.4f}"])
widths = [max(len(row[i]) for row in table + [columns]) for i in range(len(columns))]


def line_of(row):
    return "  ".join(cell.ljust(widths[0]) if i == 0 else cell.rjust(widths[i]) for i, cell in enumerate(row))


uncorrected_mw = signoff_mw - applied_mw
corrected_mw = uncorrected_mw + macro_mw * len(results)
summary = [f"{CLOCK} energy a cycle: " + ", ".join(f"{state} {cycle_energy[state] * 1e12:.4f} pJ" for state in STATES),
           f"{len(results)} instances of {args.master}, macro_mw {macro_mw:.4f} mW each",
           f"power_mw over the window {uncorrected_mw:.3f} mW as sign-off books it, {corrected_mw:.3f} mW with macro_mw"]
text = [header, "", *summary, "", line_of(columns), *(line_of(row) for row in table)]
part = [f"# {header}", "", "[power]",
        f"# SRAM accesses counted over {window} (instance, cycles, reads, writes, read-writes, enabled idle)"]
part += [f"#   {result['instance']} {result['cycles']} {result['reads']} {result['writes']} "
         f"{result['read_writes']} {result['idle']}" for result in results]
part += [f"# {CLOCK} power counted {counted_total:.4f} mW, booked by sign-off {booked_total:.4f} mW, "
         f"shortfall {shortfall_total:.4f} mW over {len(results)} instances",
         f"# power_mw {uncorrected_mw:.3f} mW without macro_mw, {corrected_mw:.3f} mW with it",
         f"macro_mw.{args.master} = {macro_mw:.4f}"]
try:
    Path(args.table).write_text("\n".join(text) + "\n")
    Path(args.output).write_text("\n".join(part) + "\n")
except OSError as error:
    fail(str(error))
print(f"{level}: counted {counted_total:.3f} mW, booked {booked_total:.3f} mW, shortfall {shortfall_total:.3f} mW, "
      f"macro_mw {macro_mw:.4f} over {len(results)} instances, power_mw {uncorrected_mw:.3f} without and "
      f"{corrected_mw:.3f} with it")
