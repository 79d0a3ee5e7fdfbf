#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import pin_position, read_def, read_lef  # noqa: E402
from spare_picture import FILL, block_masters, footprint, with_comment  # noqa: E402

VIA_NAME = re.compile(r"[A-Za-z_][\w]*$")
SHORT_NAME = re.compile(r"^spare_(?:bank_)?")

# LAYERS
# Layer number, fill, frame, dither (0 solid, 1 hollow) and frame width in
# pixels, drawn in this order. The wires keep their drawn widths, and the
# two-pixel frame is what makes a 0.2 um wire visible at this scale.
CELL_STYLE = {
    "logic": (10, 0xdcdcdc, 0xc4c4c4, 0, 1),
    "free spares": (11, 0xb9c9dd, 0x8fa6c4, 0, 1),
    "used spares": (12, 0xf2a900, 0x8a5a00, 0, 1),
    "moved pins": (13, 0xffffff, 0xc2185b, 1, 3),
    "removed": (14, 0x909090, 0x909090, 0, 3),
}
WIRE_STYLE = {
    "Metal1": (21, 0x1e63c8, 0x1e63c8, 0, 2),
    "Metal2": (22, 0xd62728, 0xd62728, 0, 2),
    "Metal3": (23, 0x2e9a3a, 0x2e9a3a, 0, 2),
    "Metal4": (24, 0x7b3fa8, 0x7b3fa8, 0, 2),
    "Metal5": (25, 0x00838f, 0x00838f, 0, 2),
    "TopMetal1": (26, 0x8d6e63, 0x8d6e63, 0, 2),
}
MARK_STYLE = {
    "vias": (30, 0x202020, 0x202020, 0, 1),
    "frame": (31, 0x000000, 0x000000, 1, 1),
    "leaders": (32, 0x000000, 0x000000, 1, 2),
    "backing": (33, 0xffffff, 0xffffff, 0, 1),
    "labels": (34, 0x000000, 0xffffff, 1, 1),
}


class PictureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# CONNECTION LIST AND USED SPARES
def read_connections(path):
    connections = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "signal":
                continue
            if len(words) != 3:
                raise PictureError(f"{path}:{number}: not 'instance pin net': {line.strip()}")
            connections.append(tuple(words))
    if not connections:
        raise PictureError(f"{path}: no connections")
    return connections


def read_used(path):
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3 or not words[0].startswith("spare_"):
                raise PictureError(f"{path}:{number}: not 'instance cell signal': {line.strip()}")
            used.setdefault(words[0], words[1])
    if not used:
        raise PictureError(f"{path}: no used spares")
    return used


# TECHNOLOGY
# Drawn width of each routing layer, the first plain WIDTH statement of the
# layer (the spacing tables also start lines with WIDTH).
def routing_widths(paths):
    widths, layer, routing = {}, None, False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer, routing = words[1], False
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and len(words) == 3 and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                elif layer and words == ["END", layer]:
                    layer = None
    if not widths:
        raise PictureError("no routing layer widths in the LEF files")
    return widths


# ROUTED WIRING
# Every routing statement of a wanted net must be one of the forms that the
# router writes: a run of points on one layer, a single point with a via, or
# a single point with a RECT patch. Anything else is a fault.
def parse_statement(line):
    words = line.rstrip(";").split()
    words = words[2:] if words[0] == "+" else words[1:]
    if not words:
        return None
    layer, words = words[0], words[1:]
    points, via, rect = [], None, None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index) if ")" in words[index:] else -1
            values = words[index + 1:end]
            if end < 0 or len(values) not in (2, 3) or via or rect:
                return None
            if "*" in values[:2] and not points:
                return None
            try:
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
            except ValueError:
                return None
            points.append((x, y))
            index = end + 1
        elif word == "RECT":
            if len(points) != 1 or via or rect or words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                return None
            try:
                rect = tuple(int(value) for value in words[index + 2:index + 6])
            except ValueError:
                return None
            index += 7
        elif VIA_NAME.match(word) and points and not via and not rect and index == len(words) - 1:
            via = word
            index += 1
        else:
            return None
    if not points or (len(points) == 1 and not via and not rect):
        return None
    return layer, points, via, rect


def read_routes(path, wanted):
    routes, faults = {}, []
    section = False
    current = None
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.strip()
            if not section:
                section = line.startswith("NETS ") and line.endswith(";")
                continue
            if line == "END NETS":
                break
            if line.startswith("- "):
                name = plain(line.split()[1])
                current = routes.setdefault(name, []) if name in wanted else None
            elif current is not None and line.startswith(("+ ROUTED ", "NEW ")):
                statement = parse_statement(line)
                if statement is None:
                    faults.append(f"{path}:{number}: unparsed wiring of {name}: {line[:100]}")
                else:
                    current.append(statement)
            elif current is not None and current and line not in (";", ""):
                faults.append(f"{path}:{number}: unexpected line in the wiring of {name}: {line[:100]}")
            if current is not None and line.endswith(";"):
                current = None
    if faults:
        raise PictureError(f"{len(faults)} unparsed wiring lines, first {faults[0]}")
    return routes


def wire_regions(statements, widths, units, window):
    regions, vias = {}, []
    for layer, points, via, rect in statements:
        if layer not in widths:
            raise PictureError(f"wiring on {layer}, which is no routing layer of the LEF files")
        width = round(widths[layer] * units)
        region = regions.setdefault(layer, db.Region())
        if len(points) > 1:
            region.insert(db.Path([db.Point(x, y) for x, y in points], width, width // 2, width // 2))
        if rect:
            x, y = points[0]
            region.insert(db.Box(x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        if via:
            vias.append(points[-1])
    clipped = {layer: region.merged() & db.Region(window) for layer, region in regions.items()}
    return {layer: region for layer, region in clipped.items() if not region.is_empty()}, vias


# DRAWING
def text_box(x, y, text, size):
    return db.Box(x, y, x + round(len(text) * size * 0.85), y + size)


def place_label(anchor, text, size, scale, taken, wiring, window):
    # Candidates lie on a grid around the cell. The label takes the nearest
    # one that overlaps no other label and no used cell, with covered wiring
    # counted as extra distance, so that labels in the packed bank stay off
    # the wires they should explain.
    width = text_box(0, 0, text, size).width()
    gap = size // 2
    centre = anchor.center()
    best = None
    for row in range(-8, 9):
        for column in range(-6, 7):
            x = centre.x - width // 2 + column * (width // 3)
            y = centre.y - size // 2 + row * (size + gap)
            box = text_box(x, y, text, size).enlarged(gap // 2, gap // 2)
            if box.overlaps(anchor) or not window.contains(box.p1) or not window.contains(box.p2):
                continue
            if any(box.overlaps(other) for other in taken):
                continue
            dx = max(box.left - centre.x, centre.x - box.right, 0)
            dy = max(box.bottom - centre.y, centre.y - box.top, 0)
            covered = (wiring & db.Region(box)).area() / scale
            cost = dx + dy + 0.5 * covered
            if best is None or cost < best[0]:
                best = (cost, x, y, box)
    if best is None:
        raise PictureError(f"no room for the label {text}")
    taken.append(best[3])
    return best[1:]


def draw(args):
    design = read_def(args.def_file)
    if design.faults:
        raise PictureError(f"{args.def_file}: {len(design.faults)} unparsed lines, first {design.faults[0]}")
    units = design.units
    macros = read_lef(args.lef)
    blocks = block_masters(args.lef)
    widths = routing_widths(args.lef)
    components = {plain(name): component for name, component in design.components.items()}
    net_names = {plain(name): name for name in design.nets}
    net_of = {(plain(instance), pin): plain(net) for (instance, pin), net in design.net_of.items()}

    # Listed instances, nets and used spares
    connections = read_connections(args.connections)
    used = read_used(args.used)
    faults = []
    instances = sorted({instance for instance, _, _ in connections})
    nets = sorted({net for _, _, net in connections})
    faults += [f"instance {name} is not in {args.def_file}" for name in instances if name not in components]
    faults += [f"net {name} is not in {args.def_file}" for name in nets if name not in net_names]
    for instance, pin, net in connections:
        if instance in components and net in net_names and net_of.get((instance, pin)) != net:
            faults.append(f"{instance} {pin} is on {net_of.get((instance, pin), 'no net')} in the DEF, not {net}")
    for name, cell in sorted(used.items()):
        component = components.get(name)
        if component is None or component.status not in ("PLACED", "FIXED"):
            faults.append(f"used spare {name} is not placed in {args.def_file}")
        elif component.cell != cell:
            faults.append(f"used spare {name} is {component.cell} in the DEF, not {cell}")
    listed_spares = {name for name in instances if name.startswith("spare_")}
    faults += [f"{name} is connected but not in {args.used}" for name in sorted(listed_spares - set(used))]
    faults += [f"{name} is in {args.used} but not connected" for name in sorted(set(used) - listed_spares)]
    missing = sorted({c.cell for c in design.components.values()} - set(macros))
    faults += [f"master {cell} is in no LEF file" for cell in missing[:5]]
    if faults:
        raise PictureError("\n".join(faults))
    moved = [name for name in instances if not name.startswith("spare_")]
    new_nets = [name for name in nets if name.startswith(args.new_prefix)]
    old_nets = [name for name in nets if not name.startswith(args.new_prefix)]

    # Window
    # The listed cells and every pin of the listed nets, plus the margin.
    window = db.Box()
    for name in instances:
        window += footprint(components[name], macros[components[name].cell], units)
    for name in nets:
        for instance, pin in design.nets[net_names[name]]:
            x, y = pin_position(design, macros, instance, pin)
            window += db.Point(round(x * units), round(y * units))
    window = window.enlarged(round(args.margin * units), round(args.margin * units))

    # Wiring, now and in release 1.2
    routes = read_routes(args.def_file, set(nets))
    unrouted = [name for name in nets if not routes.get(name)]
    if unrouted:
        raise PictureError(f"listed nets without wiring in {args.def_file}: {' '.join(unrouted)}")
    wires, vias = {}, []
    for name in nets:
        regions, points = wire_regions(routes[name], widths, units, window)
        for layer, region in regions.items():
            wires.setdefault(layer, db.Region()).insert(region)
        vias += points
    removed = db.Region()
    lost_wiring = []
    if args.start:
        before = read_routes(args.start, set(old_nets))
        absent = [name for name in old_nets if not before.get(name)]
        if absent:
            raise PictureError(f"existing nets without wiring in {args.start}: {' '.join(absent)}")
        for name in old_nets:
            now, _ = wire_regions(routes[name], widths, units, window)
            then, _ = wire_regions(before[name], widths, units, window)
            lost = db.Region()
            for layer, region in then.items():
                lost += region - now.get(layer, db.Region())
            if not lost.is_empty():
                lost_wiring.append(name)
                removed += lost

    # Layout
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco3")
    styles = {**CELL_STYLE, **{layer: WIRE_STYLE[layer] for layer in WIRE_STYLE if layer in wires}, **MARK_STYLE}
    unknown = sorted(set(wires) - set(WIRE_STYLE))
    if unknown:
        raise PictureError(f"no colour for wiring on {' '.join(unknown)}")
    layers = {name: layout.layer(style[0], 0) for name, style in styles.items()}

    def shapes(name):
        return top.shapes(layers[name])

    # Cells in the window
    boxes = {}
    inside = db.Region(window)
    for component in design.components.values():
        name = plain(component.name)
        if FILL.match(component.cell) or component.cell in blocks:
            continue
        box = footprint(component, macros[component.cell], units)
        if not box.overlaps(window):
            continue
        boxes[name] = box
        if name in used:
            group = "used spares"
        elif name.startswith("spare_"):
            group = "free spares"
        else:
            group = "logic"
        shapes(group).insert(db.Region(box) & inside)
    for name in moved:
        shapes("moved pins").insert(boxes[name])
    shapes("removed").insert(removed)
    for layer, region in wires.items():
        shapes(layer).insert(region)
    scale = window.width() / args.width
    via_half = max(round(1.5 * scale), 1)
    for x, y in vias:
        if window.contains(db.Point(x, y)):
            shapes("vias").insert(db.Box(x - via_half, y - via_half, x + via_half, y + via_half))
    shapes("frame").insert(window)

    # Labels
    size = round(args.label_px * scale)
    taken = [boxes[name] for name in sorted(used)]
    wiring = db.Region()
    for region in wires.values():
        wiring += region
    wiring.merge()
    for name in sorted(used) + moved:
        text = SHORT_NAME.sub("", name) if name in used else name.split(".")[-1].split("$")[0]
        x, y, box = place_label(boxes[name], text, size, scale, taken, wiring, window)
        anchor = boxes[name].center()
        near = db.Point(min(max(anchor.x, box.left), box.right), min(max(anchor.y, box.bottom), box.top))
        if not box.enlarged(size // 2, size // 2).overlaps(boxes[name]):
            shapes("leaders").insert(db.Path([anchor, near], 0))
        shapes("backing").insert(box)
        label = db.Text(text, db.Trans(db.Point(x, y)))
        label.size = size
        shapes("labels").insert(label)

    # Title above, legend below
    row = round(2.2 * size)
    title = (f"Release 1.3 metal-only change: used spares {len(used)}, cells with moved pins {len(moved)}, "
             f"nets {len(nets)} ({len(new_nets)} new, {len(old_nets)} existing)")
    heading = db.Text(title, db.Trans(db.Point(window.left, window.top + round(0.8 * size))))
    heading.size = round(1.25 * size)
    shapes("labels").insert(heading)
    legend = [("logic", "logic cell"), ("free spares", "free spare"), ("used spares", "used spare"),
              ("moved pins", "cell with a moved pin")]
    if args.start:
        legend.append(("removed", "release 1.2 wiring removed"))
    legend += [(layer, layer) for layer in WIRE_STYLE if layer in wires] + [("vias", "via")]
    key = size
    key_x, key_y = window.left, window.bottom - row
    for layer_name, text in legend:
        item_width = 3 * key + text_box(0, 0, text, size).width() + 2 * size
        if key_x + item_width > window.right:
            key_x, key_y = window.left, key_y - row
        shapes(layer_name).insert(db.Box(key_x, key_y, key_x + 2 * key, key_y + key))
        label = db.Text(text, db.Trans(db.Point(key_x + 3 * key, key_y)))
        label.size = size
        shapes("labels").insert(label)
        key_x += item_width
    bar = round(args.scale_bar * units)
    if key_x + bar + 8 * size > window.right:
        key_x, key_y = window.left, key_y - row
    shapes("vias").insert(db.Box(key_x, key_y + key // 3, key_x + bar, key_y + 2 * key // 3))
    label = db.Text(f"{args.scale_bar:g} um", db.Trans(db.Point(key_x + bar + size, key_y)))
    label.size = size
    shapes("labels").insert(label)
    target = db.Box(window.left - size, key_y - size, window.right + size, window.top + row + size)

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
    for name, (number, fill, frame, dither, width) in styles.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.line_style = 2 if name == "leaders" else 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = target.to_dtype(layout.dbu)
    height = round(args.width * area.height() / area.width())
    view.zoom_box(area)
    pixels = view.get_pixels_with_options(args.width, height, 0, 1, 0, area)
    note = f"Generated by make eco3-picture with scripts/eco3_picture.py from {args.def_file}"
    with open(args.out, "wb") as png:
        png.write(with_comment(bytes(pixels.to_png_data()), note))

    box = window.to_dtype(layout.dbu)
    if args.start:
        print(f"existing nets with release 1.2 wiring removed: {len(lost_wiring)} of {len(old_nets)}"
              f"{': ' + ' '.join(lost_wiring) if lost_wiring else ''}")
    print(f"picture: {args.width} x {height} px, {area.width() / args.width:.3f} um a pixel")
    print(f"eco3_picture: {args.out}, {len(used)} used spares, {len(nets)} nets, "
          f"window x {box.left:.0f}..{box.right:.0f} y {box.bottom:.0f}..{box.top:.0f} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draw the cells and wiring of the release 1.3 metal-only change.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", help="release 1.2 DEF, to show the wiring that the change removed")
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--new-prefix", default="eco3_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    parser.add_argument("--margin", type=float, default=15.0, help="um around the listed cells and pins")
    parser.add_argument("--label-px", type=int, default=14, help="pixels")
    parser.add_argument("--scale-bar", type=float, default=20.0, help="um")
    parser.add_argument("--font", type=int, default=2, help="text font of the view (0 is its bitmap font)")
    args = parser.parse_args()
    try:
        return draw(args)
    except (PictureError, OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"eco3_picture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
