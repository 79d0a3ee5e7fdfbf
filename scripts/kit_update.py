#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from decimal import Decimal

BANNED_CELLS = (
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_16",
    "sg13g2_inv_16",
)
FACTOR = Decimal("1.12")
SCALED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SCALED_LEVELS = (1, 2, 3, 4, 5)
MAIN_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
DROPPED_LIB = os.path.join("lib", "dropped_cells_{corner}.lib")
CELL_LEF = os.path.join("lef", "sg13g2_stdcell.lef")
TECH_LEF = os.path.join("lef", "sg13g2_tech.lef")
RC_SCRIPT = "setRC.tcl"
RULES_FILES = ("rcx_patterns.rules", "IHP_rcx_patterns.rules")


class KitError(Exception):
    pass


# FILE ACCESS
# Latin-1 without newline translation reads and writes every byte unchanged.
def read_text(path):
    if not os.path.isfile(path):
        raise KitError(f"missing file {path}")
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)


def liberty_files(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lib", "sg13g2_stdcell_*.lib")))
    names = [os.path.relpath(path, platform) for path in paths]
    for corner in MAIN_CORNERS:
        name = os.path.join("lib", f"sg13g2_stdcell_{corner}.lib")
        if name not in names:
            raise KitError(f"the kit has no {name}")
    return names


def whole_lines(text, start, end, what):
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip():
        raise KitError(f"{what} does not begin its own line")
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[end:line_end].strip():
        raise KitError(f"{what} does not end its own line")
    return line_start, line_end


# LIBERTY GROUPS
# Braces are counted outside comments and quoted strings only.
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{};]|[^\s{};"/]+|/\*|"|/', re.S)


def liberty_cells(text):
    cells = []
    depth = 0
    token_start = None
    header = None
    for token in LIBERTY_TOKEN.finditer(text):
        value = token.group(0)
        if value == "/*" or value == '"':
            raise KitError("unterminated comment or string in Liberty")
        if value.startswith("/*"):
            continue
        if value == "{":
            if depth == 1:
                header = (token_start, token.start())
            depth += 1
            token_start = None
        elif value == "}":
            depth -= 1
            if depth < 0:
                raise KitError("unbalanced braces in Liberty")
            if depth == 1 and header is not None and header[0] is not None:
                words = re.sub(r"/\*.*?\*/", " ", text[header[0]:header[1]], flags=re.S)
                match = re.fullmatch(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*', words)
                if match:
                    start, end = whole_lines(text, header[0], token.end(), f"cell {match.group(1)}")
                    cells.append((match.group(1), start, end))
            if depth == 1:
                header = None
            token_start = None
        elif value == ";":
            token_start = None
        elif token_start is None:
            token_start = token.start()
    if depth != 0:
        raise KitError("unbalanced braces in Liberty")
    return cells


# LEF MACROS
def lef_macros(text):
    macros = []
    for match in re.finditer(r"^MACRO[ \t]+(\S+)[ \t]*$", text, re.M):
        name = match.group(1)
        end = re.compile(r"^END[ \t]+" + re.escape(name) + r"[ \t]*$", re.M).search(text, match.end())
        if end is None:
            raise KitError(f"MACRO {name} has no END")
        start, stop = whole_lines(text, match.start(), end.end(), f"MACRO {name}")
        # The blank line after a macro goes with it.
        if text.startswith("\n", stop):
            stop += 1
        macros.append((name, start, stop))
    return macros


def cut_blocks(text, blocks):
    kept = []
    removed = []
    position = 0
    for name, start, end in blocks:
        if name in BANNED_CELLS:
            kept.append(text[position:start])
            removed.append(name)
            position = end
    kept.append(text[position:])
    return "".join(kept), removed


def block_texts(text, blocks):
    return {name: text[start:end] for name, start, end in blocks}


# DROPPED CELLS
# A Liberty of the dropped cells alone, taken from the kit for each main
# corner, lets the signed-off start be read beside the updated kit. Its
# library is renamed, so that it never stands in for the kit's.
LIBRARY_LINE = re.compile(r"^library\s*\(\s*(\S+?)\s*\)\s*\{", re.M)


def dropped_library(text, corner):
    blocks = liberty_cells(text)
    kept = []
    position = 0
    for name, start, end in blocks:
        if name not in BANNED_CELLS:
            kept.append(text[position:start])
            position = end
    kept.append(text[position:])
    new_text = "".join(kept)
    match = LIBRARY_LINE.search(new_text)
    if match is None:
        raise KitError(f"no library line at {corner}")
    return new_text[:match.start(1)] + f"sg13g2_dropped_cells_{corner}" + new_text[match.end(1):]


def check_dropped(platform, out):
    problems = []
    for corner in MAIN_CORNERS:
        kit_text = read_text(os.path.join(platform, "lib", f"sg13g2_stdcell_{corner}.lib"))
        name = DROPPED_LIB.format(corner=corner)
        new_text = read_text(os.path.join(out, name))
        kit_cells = block_texts(kit_text, liberty_cells(kit_text))
        new_cells = block_texts(new_text, liberty_cells(new_text))
        if sorted(new_cells) != sorted(BANNED_CELLS):
            problems.append(f"{name}: holds {', '.join(sorted(new_cells))}, not the dropped cells alone")
        for cell in sorted(set(new_cells) & set(BANNED_CELLS)):
            if new_cells[cell] != kit_cells.get(cell):
                problems.append(f"{name}: {cell} differs from the kit")
        match = LIBRARY_LINE.search(new_text)
        if match is None or match.group(1) != f"sg13g2_dropped_cells_{corner}":
            problems.append(f"{name}: library is not named sg13g2_dropped_cells_{corner}")
        print(f"  {name}: {len(new_cells)} cells")
    return problems


# NUMBERS
# Products are exact decimals, so the copy holds 1.12 times the kit's value
# with no rounding, in the notation of the original token.
def scale_token(token):
    value = (Decimal(token) * FACTOR).normalize()
    exponent_letter = "E" if "E" in token else "e" if "e" in token else None
    if exponent_letter is None:
        return format(value, "f")
    mantissa, exponent = format(value, "e").split("e")
    if "." not in mantissa:
        mantissa += ".0"
    sign = "-" if exponent.startswith("-") else "+"
    return f"{mantissa}{exponent_letter}{sign}{abs(int(exponent)):02d}"


TOLERANCE = 1e-6


def scaled_close(kit_value, new_value):
    expected = kit_value * float(FACTOR)
    if expected == 0.0:
        return new_value == 0.0
    return abs(new_value - expected) <= TOLERANCE * abs(expected)


# ROUTER RC
RC_LINE = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)|set_wire_rc\s+(-signal|-clock))\b.*$", re.M)
CAPACITANCE = re.compile(r"(-capacitance\s+)(\S+)")
RESISTANCE = re.compile(r"-resistance\s+(\S+)")
WIRE_RC_NOTE = ("# set_wire_rc values are averages over the Metal layers, "
                "so they take the same 12% as Metal1 to Metal5\n")


def rc_key(match):
    return match.group(2) or "wire" + match.group(3)


def rc_needed():
    return list(SCALED_LAYERS) + ["wire-signal", "wire-clock"]


def scale_rc(text):
    found = []

    def replace(match):
        key = rc_key(match)
        line = match.group(0)
        if key not in rc_needed():
            return line
        found.append(key)
        line, count = CAPACITANCE.subn(lambda value: value.group(1) + scale_token(value.group(2)), line)
        if count != 1:
            raise KitError(f"{RC_SCRIPT}: no single -capacitance for {key}")
        if key == "wire-signal":
            line = WIRE_RC_NOTE + line
        return line

    text = RC_LINE.sub(replace, text)
    missing = [key for key in rc_needed() if found.count(key) != 1]
    if missing:
        raise KitError(f"{RC_SCRIPT}: missing or repeated lines for {', '.join(missing)}")
    return text, found


def rc_lines(text):
    lines = {}
    other = []
    for line in text.splitlines():
        match = RC_LINE.match(line)
        if match:
            lines[rc_key(match)] = line
        elif line.strip() and not line.lstrip().startswith("#"):
            other.append(line)
    return lines, other


def check_rc(kit_text, new_text):
    problems = []
    kit_lines, kit_other = rc_lines(kit_text)
    new_lines, new_other = rc_lines(new_text)
    if kit_other != new_other:
        problems.append(f"{RC_SCRIPT}: commands other than the RC lines differ")
    if set(kit_lines) != set(new_lines):
        problems.append(f"{RC_SCRIPT}: RC lines differ in the layers they set")
    for key in rc_needed():
        if key not in kit_lines or key not in new_lines:
            problems.append(f"{RC_SCRIPT}: no line for {key}")
    for key in sorted(set(kit_lines) & set(new_lines)):
        kit_line = kit_lines[key]
        new_line = new_lines[key]
        if key not in rc_needed():
            if kit_line != new_line:
                problems.append(f"{RC_SCRIPT}: {key} changed")
            continue
        kit_res = RESISTANCE.search(kit_line)
        new_res = RESISTANCE.search(new_line)
        if (kit_res is None) != (new_res is None) or (kit_res and float(kit_res.group(1)) != float(new_res.group(1))):
            problems.append(f"{RC_SCRIPT}: resistance of {key} changed")
        kit_cap = CAPACITANCE.search(kit_line)
        new_cap = CAPACITANCE.search(new_line)
        if kit_cap is None or new_cap is None:
            problems.append(f"{RC_SCRIPT}: no capacitance for {key}")
        elif not scaled_close(float(kit_cap.group(2)), float(new_cap.group(2))):
            problems.append(f"{RC_SCRIPT}: capacitance of {key} is {new_cap.group(2)}, "
                            f"not 1.12 x {kit_cap.group(2)}")
    return problems


# EXTRACTION RULES
# Rows of a DIST table are read by OpenRCX as distance, coupling capacitance,
# fringe capacitance and resistance. RESOVER rows hold two distances, an
# unused column and resistance, so they carry no capacitance.
GROUP_HEADER = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)")
TABLE_HEADER = re.compile(r"Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER) \d+( UNDER \d+)?")
PLAIN_LINES = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate .*"
                         r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(r"(\s*)(" + NUMBER + r")(\s+)(" + NUMBER + r")(\s+)(" + NUMBER + r")(\s+)(" + NUMBER + r")(\s*)")


def rules_rows(text):
    layer_count = None
    metal = kind = None
    in_table = False
    rows_left = 0
    for number, line in enumerate(text.splitlines(keepends=True)):
        body = line.strip()
        if in_table:
            if body == "END DIST":
                if rows_left:
                    raise KitError(f"rules line {number + 1}: table is {rows_left} rows short")
                in_table = False
                yield number, None, None, None
                continue
            row = ROW.fullmatch(line.rstrip("\r\n"))
            if row is None or rows_left == 0:
                raise KitError(f"rules line {number + 1}: not a four-column row: {body}")
            rows_left -= 1
            yield number, metal, kind, row
            continue
        group = GROUP_HEADER.fullmatch(body)
        table = TABLE_HEADER.fullmatch(body)
        dist = re.fullmatch(r"DIST count (\d+) width \S+", body)
        if group:
            metal, kind = int(group.group(1)), group.group(2)
        elif table:
            if metal != int(table.group(1)):
                raise KitError(f"rules line {number + 1}: table outside its metal's group")
        elif dist:
            if kind is None:
                raise KitError(f"rules line {number + 1}: DIST table before any metal")
            in_table = True
            rows_left = int(dist.group(1))
        elif body.startswith("LayerCount"):
            layer_count = int(body.split()[1])
        elif body and not PLAIN_LINES.fullmatch(body):
            raise KitError(f"rules line {number + 1}: unknown line: {body}")
        yield number, None, None, None
    if in_table:
        raise KitError("rules end inside a DIST table")
    if layer_count is None:
        raise KitError("rules give no LayerCount")


def is_capacitance_table(metal, kind):
    return metal in SCALED_LEVELS and kind != "RESOVER"


def scale_rules(text):
    lines = text.splitlines(keepends=True)
    counts = {}
    for number, metal, kind, row in rules_rows(text):
        if row is None or not is_capacitance_table(metal, kind):
            continue
        tally = counts.setdefault((metal, kind), [0, 0, 0])
        fields = list(row.groups())
        for column, field in ((0, 3), (1, 5)):
            if Decimal(fields[field]) == 0:
                tally[2] += 1
            else:
                fields[field] = scale_token(fields[field])
                tally[column] += 1
        ending = lines[number][len(lines[number].rstrip("\r\n")):]
        lines[number] = "".join(fields) + ending
    return "".join(lines), counts


def check_rules(name, kit_text, new_text):
    problems = []
    kit_rows = list(rules_rows(kit_text))
    new_rows = list(rules_rows(new_text))
    kit_lines = kit_text.splitlines()
    new_lines = new_text.splitlines()
    if len(kit_rows) != len(new_rows):
        return [f"{name}: {len(new_rows)} lines against the kit's {len(kit_rows)}"]
    for (number, metal, kind, kit_row), (_, new_metal, new_kind, new_row) in zip(kit_rows, new_rows):
        where = f"{name} line {number + 1}"
        if (kit_row is None) != (new_row is None) or (metal, kind) != (new_metal, new_kind):
            problems.append(f"{where}: structure differs from the kit")
            continue
        if kit_row is None:
            if kit_lines[number].strip() != new_lines[number].strip():
                problems.append(f"{where}: differs from the kit")
            continue
        kit_values = [float(kit_row.group(field)) for field in (2, 4, 6, 8)]
        new_values = [float(new_row.group(field)) for field in (2, 4, 6, 8)]
        if new_values[0] != kit_values[0]:
            problems.append(f"{where}: distance changed")
        if new_values[3] != kit_values[3]:
            problems.append(f"{where}: resistance changed")
        if is_capacitance_table(metal, kind):
            for column, label in ((1, "coupling"), (2, "fringe")):
                if not scaled_close(kit_values[column], new_values[column]):
                    problems.append(f"{where}: Metal {metal} {kind} {label} {new_values[column]:g} "
                                    f"is not 1.12 x {kit_values[column]:g}")
        elif new_values[1:3] != kit_values[1:3]:
            problems.append(f"{where}: Metal {metal} {kind} values changed")
    return problems


def routing_layers(platform):
    text = read_text(os.path.join(platform, TECH_LEF))
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\b", text, re.M)


def check_levels(platform, rules_text):
    layers = routing_layers(platform)
    found = re.search(r"^LayerCount (\d+)", rules_text, re.M)
    if found is None:
        raise KitError("rules give no LayerCount")
    count = int(found.group(1))
    if count != len(layers):
        raise KitError(f"rules have {count} layers, the technology LEF {len(layers)}")
    for level in SCALED_LEVELS:
        if layers[level - 1] != SCALED_LAYERS[level - 1]:
            raise KitError(f"routing level {level} is {layers[level - 1]}, not {SCALED_LAYERS[level - 1]}")


# WRITE
def write_update(platform, out):
    problems = []

    print("Cells removed")
    for name in liberty_files(platform) + [CELL_LEF]:
        text = read_text(os.path.join(platform, name))
        blocks = lef_macros(text) if name == CELL_LEF else liberty_cells(text)
        new_text, removed = cut_blocks(text, blocks)
        missing = [cell for cell in BANNED_CELLS if cell not in removed]
        if missing:
            problems.append(f"{name}: not found: {', '.join(missing)}")
        write_text(os.path.join(out, name), new_text)
        print(f"  {name}: {len(removed)} of {len(blocks)} removed, {len(blocks) - len(removed)} kept")

    print("Dropped cells")
    for corner in MAIN_CORNERS:
        text = read_text(os.path.join(platform, "lib", f"sg13g2_stdcell_{corner}.lib"))
        name = DROPPED_LIB.format(corner=corner)
        write_text(os.path.join(out, name), dropped_library(text, corner))
        print(f"  {name}: {len(BANNED_CELLS)} cells from the kit")

    print("Router RC")
    text = read_text(os.path.join(platform, RC_SCRIPT))
    new_text, scaled = scale_rc(text)
    write_text(os.path.join(out, RC_SCRIPT), new_text)
    print(f"  {RC_SCRIPT}: capacitance x 1.12 on {', '.join(scaled)}")

    print("Extraction rules")
    for name in RULES_FILES:
        text = read_text(os.path.join(platform, name))
        check_levels(platform, text)
        new_text, counts = scale_rules(text)
        write_text(os.path.join(out, name), new_text)
        total = sum(tally[0] + tally[1] for tally in counts.values())
        if total == 0:
            problems.append(f"{name}: no Metal 1 to 5 capacitance scaled")
        print(f"  {name}: {total} capacitance values x 1.12 on Metal 1 to 5")
        print(f"    {'metal':>5}  {'table':<10}{'coupling':>9}{'fringe':>8}{'zero':>6}")
        for (metal, kind), (coupling, fringe, zero) in sorted(counts.items()):
            print(f"    {metal:>5}  {kind:<10}{coupling:>9}{fringe:>8}{zero:>6}")
    return problems


# CHECK
def check_update(platform, out):
    problems = []
    for name in liberty_files(platform) + [CELL_LEF]:
        kit_text = read_text(os.path.join(platform, name))
        new_text = read_text(os.path.join(out, name))
        find = lef_macros if name == CELL_LEF else liberty_cells
        kit_cells = block_texts(kit_text, find(kit_text))
        new_cells = block_texts(new_text, find(new_text))
        banned = sorted(set(new_cells) & set(BANNED_CELLS))
        if banned:
            problems.append(f"{name}: still holds {', '.join(banned)}")
        for cell in sorted(set(kit_cells) - set(BANNED_CELLS)):
            if cell not in new_cells:
                problems.append(f"{name}: lost {cell}")
            elif new_cells[cell] != kit_cells[cell]:
                problems.append(f"{name}: {cell} differs from the kit")
        print(f"  {name}: {len(new_cells)} cells, {len(kit_cells) - len(new_cells)} fewer than the kit")

    problems += check_dropped(platform, out)

    problems += check_rc(read_text(os.path.join(platform, RC_SCRIPT)),
                         read_text(os.path.join(out, RC_SCRIPT)))
    print(f"  {RC_SCRIPT}: compared")

    for name in RULES_FILES:
        kit_text = read_text(os.path.join(platform, name))
        check_levels(platform, kit_text)
        problems += check_rules(name, kit_text, read_text(os.path.join(out, name)))
        print(f"  {name}: compared")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write or check the late kit update as a copy of the installed kit.")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="folder to write the changed files into")
    action.add_argument("--check", help="folder written before, to compare with the kit")
    args = parser.parse_args()

    platform = os.path.realpath(args.platform)
    folder = os.path.realpath(args.out or args.check)
    if folder == platform or folder.startswith(platform + os.sep):
        sys.exit(f"kit_update: {folder} lies inside the kit")

    try:
        if args.out:
            problems = write_update(platform, folder)
        else:
            print(f"Checking {folder} against {platform}")
            problems = check_update(platform, folder)
    except (KitError, OSError, ValueError) as error:
        problems = [str(error)]

    for problem in problems:
        print(f"kit_update: {problem}", file=sys.stderr)
    if problems:
        print(f"kit_update: FAIL, {len(problems)} problem(s)", file=sys.stderr)
        sys.exit(1)
    print("kit_update: PASS")


if __name__ == "__main__":
    main()
