#!/usr/bin/env python3
import argparse
import re
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import read_def, read_lef  # noqa: E402

CLUSTER = re.compile(r"spare_c(\d+)_")
BANK_PREFIX = "spare_bank_"
FILL = re.compile(r"sg13g2_fill_\d+$")
DIE_AREA = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
ROW = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
MARGIN = 20.0          # um around the die
LEGEND_HEIGHT = 70.0   # um below the die

# LAYERS
# Each entry is layer number, fill, frame, dither (0 solid, 1 hollow) and
# frame width. The view draws the last entry of its list on top. Text takes
# the view's text colour, and the white frame hides the dot at its origin.
STYLE = {
    "logic": (12, 0xdadada, 0xdadada, 0, 1),
    "macros": (13, 0xd8e6f3, 0x6f8fb0, 0, 1),
    "core": (14, 0x707070, 0x707070, 1, 1),
    "outline": (15, 0x000000, 0x000000, 1, 2),
    "reach": (16, 0xf3b47a, 0xf3b47a, 1, 1),
    "clusters": (17, 0xd7191c, 0xd7191c, 0, 1),
    "bank": (18, 0x1a56c4, 0x1a56c4, 0, 1),
    "centres": (19, 0x000000, 0x000000, 0, 1),
    "labels": (20, 0x000000, 0xffffff, 1, 1),
}


class PictureError(Exception):
    pass


# INPUTS
def read_outline(path):
    die, rows, units = None, [], None
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                match = DIE_AREA.match(line)
                if not match:
                    raise PictureError(f"{path}: unparsed die area: {line[:100]}")
                die = [int(value) for value in match.groups()]
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise PictureError(f"{path}: unparsed row: {line[:100]}")
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or not rows:
        raise PictureError(f"{path}: no units, die area or rows before COMPONENTS")
    return units, die, rows


def block_masters(paths):
    blocks, macro = set(), None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words == ["END", macro]:
                    macro = None
    return blocks


def footprint(component, macro, units):
    width, height = round(macro.width * units), round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component.x, component.y, component.x + width, component.y + height)


# PNG
# The comment goes in a tEXt chunk right after the header chunk.
def with_comment(png, text):
    data = b"Comment\0" + text.encode("latin-1", "replace")
    chunk = len(data).to_bytes(4, "big") + b"tEXt" + data + zlib.crc32(b"tEXt" + data).to_bytes(4, "big")
    header_end = 8 + 8 + int.from_bytes(png[8:12], "big") + 4
    return png[:header_end] + chunk + png[header_end:]


# DRAWING
def diamond(x, y, reach):
    return db.Polygon([db.Point(x - reach, y), db.Point(x, y + reach), db.Point(x + reach, y), db.Point(x, y - reach)])


def draw(args):
    units, die, rows = read_outline(args.def_file)
    macros = read_lef(args.lef)
    blocks = block_masters(args.lef)
    design = read_def(args.def_file)
    if design.faults:
        raise PictureError(f"{args.def_file}: {len(design.faults)} unparsed lines, first {design.faults[0]}")
    if design.units != units:
        raise PictureError(f"{args.def_file}: units differ between header and reader")
    missing = sorted({c.cell for c in design.components.values()} - set(macros))
    if missing:
        raise PictureError(f"masters in no LEF: {' '.join(missing[:5])}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLE.items()}

    def shapes(name):
        return top.shapes(layers[name])

    # Die, core and cells
    shapes("outline").insert(db.Box(*die))
    core = db.Region([db.Box(x0, y, x1, y + 1) for x0, y, x1 in rows]).bbox()
    row_height = min(y for x0, y, x1 in rows if y > core.bottom) - core.bottom
    core = db.Box(core.left, core.bottom, core.right, core.top + row_height)
    shapes("core").insert(core)
    groups, bank_cells, macro_boxes, counts = {}, 0, [], {"macros": 0, "logic": 0, "other spares": 0}
    for component in design.components.values():
        box = footprint(component, macros[component.cell], units)
        name = component.name.replace("\\", "")
        cluster = CLUSTER.match(name)
        if cluster:
            shapes("clusters").insert(box)
            groups.setdefault(cluster.group(1), []).append(box.center())
        elif name.startswith(BANK_PREFIX):
            shapes("bank").insert(box)
            bank_cells += 1
        elif component.cell in blocks:
            shapes("macros").insert(box)
            macro_boxes.append(box)
            counts["macros"] += 1
        elif name.startswith("spare_"):
            shapes("clusters").insert(box)
            counts["other spares"] += 1
        elif not FILL.match(component.cell):
            shapes("logic").insert(box)
            counts["logic"] += 1
    if not groups and not bank_cells:
        raise PictureError(f"{args.def_file}: no spare cells (spare_cNN_* or {BANK_PREFIX}*)")

    # Cluster centres, labels and reach
    # The diamonds are cut to the core outside the macros, where the cells
    # they cover stand.
    free = db.Region(core) - db.Region(macro_boxes)
    reach = round(args.reach * units)
    mark = round(args.mark * units)
    label_size = round(args.label_size * units)
    for number, points in sorted(groups.items()):
        x = round(sum(p.x for p in points) / len(points))
        y = round(sum(p.y for p in points) / len(points))
        if args.reach > 0:
            shapes("reach").insert(db.Edges(diamond(x, y, reach)) & free)
        shapes("centres").insert(db.Box(x - mark, y - mark, x + mark, y + mark))
        label_y = y + 2 * mark if y + 2 * mark + label_size < core.top else y - 2 * mark - label_size
        label = db.Text(f"c{number}", db.Trans(db.Point(x + 2 * mark, label_y)))
        label.size = label_size
        shapes("labels").insert(label)
    print(f"clusters: {len(groups)}, cluster cells: {sum(len(p) for p in groups.values())}, bank cells: {bank_cells}")
    print(f"macros: {counts['macros']}, logic cells: {counts['logic']}, "
          f"other spare cells (drawn as a cluster's, without a centre): {counts['other spares']}")

    # Legend below the die
    legend = [("logic", "logic cell"), ("macros", "SRAM macro"), ("clusters", "spare cluster"),
              ("bank", "spare register bank"), ("reach", f"{args.reach:g} um reach of a cluster centre")]
    if args.reach <= 0:
        legend.pop()
    key_size = round(14 * units)
    key_x = die[0]
    key_y = die[1] - round((LEGEND_HEIGHT - 15) * units)
    for layer_name, text in legend:
        shapes(layer_name).insert(db.Box(key_x, key_y, key_x + 2 * key_size, key_y + key_size))
        label = db.Text(text, db.Trans(db.Point(key_x + 3 * key_size, key_y)))
        label.size = label_size
        shapes("labels").insert(label)
        key_x += round((len(text) * args.label_size * 0.9 + 100) * units)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(args.font))
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, dither, width) in STYLE.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = MARGIN * units
    target = db.DBox(die[0] - margin, die[1] - LEGEND_HEIGHT * units, die[2] + margin, die[3] + margin) * layout.dbu
    height = round(args.width * target.height() / target.width())
    view.zoom_box(target)
    pixels = view.get_pixels_with_options(args.width, height, 0, 1, 0, target)
    note = f"Generated by scripts/spare_picture.py from {args.def_file}"
    with open(args.out, "wb") as png:
        png.write(with_comment(bytes(pixels.to_png_data()), note))
    print(f"picture: {args.out}, {args.width} x {height} px, {target.width() / args.width:.2f} um a pixel")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draw where the spare clusters and the spare bank are placed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--reach", type=float, default=250.0, help="um, Manhattan; 0 leaves the diamonds out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1800, help="pixels")
    parser.add_argument("--mark", type=float, default=4.0, help="um, half size of a centre mark")
    parser.add_argument("--label-size", type=float, default=16.0, help="um")
    parser.add_argument("--font", type=int, default=2, help="text font of the view (0 is its bitmap font)")
    args = parser.parse_args()
    try:
        return draw(args)
    except (PictureError, OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"spare_picture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
