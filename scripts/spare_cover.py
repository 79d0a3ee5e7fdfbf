#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import Counter

CLUSTER = {
    "sg13g2_sdfrbpq_1": 2, "sg13g2_slgcp_1": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 4, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1, "sg13g2_antennanp": 2, "sg13g2_tiehi": 1,
    "sg13g2_tielo": 5,
}
BANK = {
    "sg13g2_sdfrbpq_1": 32, "sg13g2_slgcp_1": 2, "sg13g2_buf_8": 2, "sg13g2_buf_2": 8,
    "sg13g2_mux2_1": 16, "sg13g2_a21oi_1": 8, "sg13g2_o21ai_1": 8, "sg13g2_tielo": 29,
}
# Room for more flops than the group holds must lie within the spread as
# well, because the legalizer fills gaps in its own order and seeds the cells
# off the target.
CLUSTER_RESERVE = {"sg13g2_sdfrbpq_1": 1}
BANK_RESERVE = {"sg13g2_sdfrbpq_1": 8}
LEGALIZE_MARGIN = 20.0      # um the legalizer may pull a cluster centre off its target
CLUSTER_SPREAD = 30.0       # um, planned; the check allows 50
BANK_SPREAD = 60.0
CHECK_SPREAD = 50.0
REGISTER_FILE = "u_ring.u_registers."
WIRE_HALF_WIDTH = {"Metal1": 0.08, "Metal2": 0.1}
VIA_HALF_SIZE = 0.15
WIRE_KEEPOUT = 0.24        # um either side in x, as the spare stage blocks it
ROW_HEIGHT = 3.78          # um, CoreSite

FILL = re.compile(r"sg13g2_fill_\d+$")
SPARE_CLUSTER = re.compile(r"spare_c(\d{2,})_(\w+)$")
WIRE = re.compile(r"(?:\+ ROUTED|NEW) (Metal[12]) \( (-?\d+) (-?\d+)(?: -?\d+)? \) ?(.*)$")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (F?[NSEW]) DO (\d+) BY 1 STEP (\d+) 0 ;$")
COMPONENT = re.compile(
    r"- (\S+) (\S+)(?: \+ SOURCE \w+)?"
    r"(?: \+ (PLACED|FIXED|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (F?[NSEW])| \+ UNPLACED)?"
    r"(?: \+ HALO \( -?\d+ -?\d+ -?\d+ -?\d+ \))? ;$")


class LayoutError(Exception):
    pass


class Cell:
    def __init__(self, name, master, status, x, y, width, height):
        self.name, self.master, self.status = name, master, status
        self.x0, self.y0, self.x1, self.y1 = x, y, x + width, y + height
        self.cx, self.cy = x + width / 2, y + height / 2


# LEF AND DEF READING
def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    if not sizes:
        raise LayoutError("no MACRO SIZE found in the LEF files")
    return sizes, blocks


def read_def(path, sizes):
    units, rows, cells, section = None, [], [], None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    break
                match = COMPONENT.match(text)
                if not match:
                    raise LayoutError(f"{path}:{number}: unparsed component: {text[:100]}")
                name, master, status, x, y, orient = match.groups()
                if master not in sizes:
                    raise LayoutError(f"{path}:{number}: master {master} is in no LEF")
                width, height = sizes[master]
                if orient and orient[-1] in "EW":
                    width, height = height, width
                x, y = (int(x) / units, int(y) / units) if status else (0.0, 0.0)
                cells.append(Cell(name.replace("\\", ""), master, status, x, y, width, height))
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("ROW "):
                match = ROW.match(text)
                if not match or units is None:
                    raise LayoutError(f"{path}:{number}: unparsed row: {text[:100]}")
                x, y, count, step = (int(match.group(i)) for i in (3, 4, 6, 7))
                rows.append((x / units, y / units, count, step / units))
            elif text.startswith("COMPONENTS "):
                if units is None:
                    raise LayoutError(f"{path}:{number}: COMPONENTS before UNITS")
                section = "COMPONENTS"
    if section is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if text != "END COMPONENTS":
        raise LayoutError(f"{path}: COMPONENTS section not closed")
    return rows, cells


# CLOCK WIRES
# The spare stage blocks the sites under clock wires on Metal1 and Metal2
# while it legalizes, since a pin under such a wire has no access. The same
# sites are taken here, or targets land where the flops find no gap.
def clock_wires(path, metal1_all=False):
    boxes, net, clock, units = [], [], False, None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                break
        for line in layout:
            text = line.strip()
            if text == "END NETS":
                return boxes
            if text.startswith("- "):
                net, clock = [], False
            clock = clock or "+ USE CLOCK" in text
            net.append(text)
            if text.endswith(";") and clock:
                boxes += wire_boxes(net, units)
            elif text.endswith(";") and metal1_all:
                boxes += wire_boxes(net, units, {"Metal1"})
    raise LayoutError(f"{path}: no complete NETS section")


# Via stacks of the supply grid that land on Metal1 or Metal2, as boxes of
# their arrays' size: a via name via<bottom>_<top>_<width>_<height>_... gives
# the array in nm.
SUPPLY_VIA = re.compile(r"\( (-?\d+) (-?\d+) \) via([12])_\d+_(\d+)_(\d+)_")


def supply_vias(path):
    boxes, units, inside = [], None, False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS "):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                return boxes
            elif inside:
                match = SUPPLY_VIA.search(line)
                if match:
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    half_w, half_h = int(match.group(4)) / 2000, int(match.group(5)) / 2000
                    boxes.append((x - half_w - WIRE_KEEPOUT, y - half_h, x + half_w + WIRE_KEEPOUT, y + half_h))
    raise LayoutError(f"{path}: no complete SPECIALNETS section")


def wire_boxes(lines, units, layers=("Metal1", "Metal2")):
    boxes = []
    for text in lines:
        match = WIRE.search(text)
        if not match or match.group(1) not in layers:
            continue
        layer, x, y, rest = match.groups()
        x, y = int(x) / units, int(y) / units
        words = rest.replace("(", " ").replace(")", " ").split()
        if words[:1] == ["RECT"]:
            left, bottom, right, top = (int(word) / units for word in words[1:5])
            box = (x + left, y + bottom, x + right, y + top)
        elif len(words) >= 2 and not words[0].startswith("Via"):
            end_x = x if words[0] == "*" else int(words[0]) / units
            end_y = y if words[1] == "*" else int(words[1]) / units
            half = WIRE_HALF_WIDTH[layer]
            box = (min(x, end_x) - half, min(y, end_y) - half, max(x, end_x) + half, max(y, end_y) + half)
        else:
            box = (x - VIA_HALF_SIZE, y - VIA_HALF_SIZE, x + VIA_HALF_SIZE, y + VIA_HALF_SIZE)
        boxes.append((box[0] - WIRE_KEEPOUT, box[1], box[2] + WIRE_KEEPOUT, box[3]))
    return boxes


def logic_cells(cells, blocks):
    return [cell for cell in cells
            if cell.status and not FILL.match(cell.master) and cell.master not in blocks
            and not cell.name.startswith("spare_")]


def manhattan(ax, ay, bx, by):
    return abs(ax - bx) + abs(ay - by)


# FREE SITES
# One byte per site of each row segment, set where a cell other than fill
# stands. A group of cells fits at a point when each cell, widest first, finds
# a free gap within the spread (Manhattan, centre to point), so the flops and
# the gate get their own gaps of 35 and 17 sites.
class FreeSites:
    def __init__(self, rows, cells):
        self.height = ROW_HEIGHT
        self.by_y = {}
        for x, y, count, step in rows:
            self.by_y.setdefault(y, []).append([x, step, count, bytearray(count)])
        self.ys = sorted(self.by_y)
        for cell in cells:
            if cell.status and not FILL.match(cell.master):
                self.mark(cell.x0, cell.y0, cell.x1, cell.y1)

    def mark(self, x0, y0, x1, y1):
        first = bisect.bisect_right(self.ys, y0 - self.height + 1e-3)
        for y in self.ys[first:bisect.bisect_left(self.ys, y1 - 1e-3)]:
            for seg_x, step, count, sites in self.by_y[y]:
                start = max(0, math.floor((x0 - seg_x) / step + 1e-6))
                end = min(count, math.ceil((x1 - seg_x) / step - 1e-6))
                if start < end:
                    sites[start:end] = b"\x01" * (end - start)

    def bounds(self):
        x0 = min(seg[0] for segs in self.by_y.values() for seg in segs)
        x1 = max(seg[0] + seg[1] * seg[2] for segs in self.by_y.values() for seg in segs)
        return x0, self.ys[0], x1, self.ys[-1] + self.height

    def has_rows(self, x0, y0, x1, y1):
        for y in self.ys[bisect.bisect_left(self.ys, y0):bisect.bisect_right(self.ys, y1 - self.height)]:
            if any(seg[0] < x1 and seg[0] + seg[1] * seg[2] > x0 for seg in self.by_y[y]):
                return True
        return False

    def nearest_gap(self, tx, ty, width, spread):
        best = None
        low = bisect.bisect_left(self.ys, ty - spread - self.height / 2)
        high = bisect.bisect_right(self.ys, ty + spread - self.height / 2)
        for y in self.ys[low:high]:
            room = spread - abs(y + self.height / 2 - ty)
            if room < 0:
                continue
            for seg_x, step, count, sites in self.by_y[y]:
                need = round(width / step)
                first = max(0, math.ceil((tx - room - seg_x) / step - need / 2))
                last = min(count - need, math.floor((tx + room - seg_x) / step - need / 2))
                if first > last:
                    continue
                ideal = min(max(round((tx - seg_x) / step - need / 2), first), last)
                pattern = bytes(need)
                for found in (sites.find(pattern, ideal, last + need), sites.rfind(pattern, first, ideal + need)):
                    start = self.no_lone_site(sites, found, need, first, last) if self.whole_sites else found
                    if start < 0:
                        continue
                    cost = abs(seg_x + (start + need / 2) * step - tx) + spread - room
                    if best is None or cost < best[0]:
                        best = (cost, sites, start, need, seg_x + start * step, y)
        return best

    # The legalizer leaves no gap of one site beside a cell, so with
    # whole_sites set a gap is taken only where each side abuts or leaves two
    # sites or more, shifted by up to two sites to get there.
    whole_sites = False

    @staticmethod
    def no_lone_site(sites, found, need, first, last):
        if found < 0:
            return -1
        for start in (found, found - 1, found + 1, found - 2, found + 2):
            if start < max(first, 0) or start > last or sites[start:start + need] != bytes(need):
                continue
            left = 0
            while left < 2 and start - left - 1 >= 0 and sites[start - left - 1] == 0:
                left += 1
            right = 0
            while right < 2 and start + need + right < len(sites) and sites[start + need + right] == 0:
                right += 1
            if left != 1 and right != 1:
                return start
        return -1

    def fit(self, tx, ty, widths, spread):
        taken = []
        for width in sorted(widths, reverse=True):
            gap = self.nearest_gap(tx, ty, width, spread)
            if gap is None:
                self.release(taken)
                return None
            _, sites, start, need, x, y = gap
            sites[start:start + need] = b"\x01" * need
            taken.append((sites, start, need, x, y, width))
        return taken

    def release(self, taken):
        for sites, start, need, *_ in taken:
            sites[start:start + need] = bytes(need)

    def snap(self, x, y, widths, reserve, spread, max_move, step=5.0):
        rings = int(max_move / step)
        for ring in range(rings + 1):
            points = [(x, y)] if ring == 0 else []
            for i in range(ring):
                j = ring - i
                points += [(x + i * step, y + j * step), (x + j * step, y - i * step),
                           (x - i * step, y - j * step), (x - j * step, y + i * step)]
            for px, py in points:
                taken = self.fit(px, py, widths + reserve, spread)
                if taken is not None:
                    self.release(taken)
                    return px, py, self.fit(px, py, widths, spread)
        return None


def group_widths(mix, sizes):
    return [sizes[master][0] for master, count in mix.items() for _ in range(count)]


# REGISTER CHANNELS
# A channel is the gap between two facing macros with no third macro in it.
# A wider gap than the reach is left to the grid.
def channels(macros, free, reach):
    found = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            for axis in (0, 1):
                lo = [max(a.x0, b.x0), max(a.y0, b.y0)]
                hi = [min(a.x1, b.x1), min(a.y1, b.y1)]
                across = 1 - axis
                if hi[across] <= lo[across] or not 0 < lo[axis] - hi[axis] <= reach:
                    continue
                gap = (hi[0], lo[1], lo[0], hi[1]) if axis == 0 else (lo[0], hi[1], hi[0], lo[1])
                between = any(m.x0 < gap[2] and m.x1 > gap[0] and m.y0 < gap[3] and m.y1 > gap[1]
                              for m in macros if m is not a and m is not b)
                if not between and free.has_rows(*gap):
                    found.append((a.name, b.name, (gap[0] + gap[2]) / 2, (gap[1] + gap[3]) / 2))
    return found


# PLACE
def place(args):
    sizes, blocks = read_lefs(args.lef)
    rows, cells = read_def(args.def_file, sizes)
    free = FreeSites(rows, cells)
    # With planned gaps, Metal1 wires of every net and the supply grid's via
    # stacks down to Metal1 and Metal2 block their sites too, as the
    # legalizer on a routed layout keeps cells from under them.
    for box in clock_wires(args.def_file, metal1_all=bool(args.cells)):
        free.mark(*box)
    if args.cells:
        for box in supply_vias(args.def_file):
            free.mark(*box)
        free.whole_sites = True
    logic = logic_cells(cells, blocks)
    macros = [cell for cell in cells if cell.master in blocks]
    if not logic or not rows:
        raise LayoutError("no logic cells or no rows found")
    plan_reach = args.reach - LEGALIZE_MARGIN
    cluster = group_widths(CLUSTER, sizes)
    cluster_reserve = group_widths(CLUSTER_RESERVE, sizes)
    bank_reserve = group_widths(BANK_RESERVE, sizes)
    targets = []

    # Bank beside the register file
    registers = [cell for cell in logic if cell.name.startswith(REGISTER_FILE)]
    if not registers:
        raise LayoutError(f"no instances named {REGISTER_FILE}*")
    rx = sum(cell.cx for cell in registers) / len(registers)
    ry = sum(cell.cy for cell in registers) / len(registers)
    bank = free.snap(rx, ry, group_widths(BANK, sizes), bank_reserve, BANK_SPREAD, 400.0)
    if bank is None:
        raise LayoutError(f"no room for the bank within 400 um of ({rx:.1f}, {ry:.1f})")

    # Channel clusters
    for first, second, x, y in channels(macros, free, args.reach):
        spot = free.snap(x, y, cluster, cluster_reserve, CLUSTER_SPREAD, args.pitch / 2)
        if spot is None:
            raise LayoutError(f"no room in the channel between {first} and {second}")
        targets.append(("channel", spot[0], spot[1], spot[2]))
        print(f"channel {first} / {second}: middle ({x:.1f}, {y:.1f}), target ({spot[0]:.1f}, {spot[1]:.1f})")

    # Grid over the core
    # A point inside a macro or its halo moves to the nearest free area, and
    # is dropped when the cells around it are already in reach of another target.
    x0, y0, x1, y1 = free.bounds()
    columns, lines = math.ceil((x1 - x0) / args.pitch), math.ceil((y1 - y0) / args.pitch)
    step_x, step_y = (x1 - x0) / columns, (y1 - y0) / lines
    grid = [(x0 + (i + 0.5) * step_x, y0 + (j + 0.5) * step_y) for j in range(lines) for i in range(columns)]
    halo_x, halo_y = args.halo
    blocked = [any(m.x0 - halo_x <= x <= m.x1 + halo_x and m.y0 - halo_y <= y <= m.y1 + halo_y for m in macros)
               for x, y in grid]
    beside_channel = no_room = 0
    for (x, y), in_macro in zip(grid, blocked):
        if in_macro:
            continue
        spot = free.snap(x, y, cluster, cluster_reserve, CLUSTER_SPREAD, args.pitch / 2)
        if spot is None:
            no_room += 1
        elif any(manhattan(spot[0], spot[1], tx, ty) < args.pitch / 2 for _, tx, ty, _ in targets):
            free.release(spot[2])
            beside_channel += 1
        else:
            targets.append(("grid", spot[0], spot[1], spot[2]))
    distance = [min(manhattan(c.cx, c.cy, tx, ty) for _, tx, ty, _ in targets) for c in logic]
    moved = 0
    for (x, y), in_macro in zip(grid, blocked):
        if not in_macro:
            continue
        spot = free.snap(x, y, cluster, cluster_reserve, CLUSTER_SPREAD, args.pitch / 2)
        if spot and not any(d > plan_reach and manhattan(c.cx, c.cy, spot[0], spot[1]) <= plan_reach
                            for c, d in zip(logic, distance)):
            free.release(spot[2])
            spot = None
        if spot is None:
            continue
        moved += 1
        targets.append(("grid", spot[0], spot[1], spot[2]))
        distance = [min(d, manhattan(c.cx, c.cy, spot[0], spot[1])) for c, d in zip(logic, distance)]
    print(f"grid: {columns} x {lines} points at {step_x:.1f} x {step_y:.1f} um, "
          f"{len(grid) - sum(blocked)} in free area ({beside_channel} dropped beside a channel cluster, "
          f"{no_room} without room within {args.pitch / 2:g} um), "
          f"{sum(blocked)} in a macro or halo ({moved} moved out, the rest dropped)")

    # Cover every logic cell
    while True:
        misses = [i for i, d in enumerate(distance) if d > plan_reach]
        if not misses:
            break
        worst = logic[max(misses, key=lambda i: distance[i])]
        spot = cover_spot(free, worst, [logic[i] for i in misses], cluster, cluster_reserve, plan_reach)
        if spot is None:
            raise LayoutError(f"{worst.name} at ({worst.cx:.1f}, {worst.cy:.1f}) has no free area "
                              f"for a cluster within {plan_reach:.0f} um")
        targets.append(("cover", spot[0], spot[1], spot[2]))
        distance = [min(d, manhattan(c.cx, c.cy, spot[0], spot[1])) for c, d in zip(logic, distance)]

    # Report and CSV
    kinds = Counter(kind for kind, *_ in targets)
    worst = max(range(len(logic)), key=lambda i: distance[i])
    print(f"clusters: {len(targets)} ({', '.join(f'{kinds[k]} {k}' for k in ('channel', 'grid', 'cover'))})")
    print(f"logic cells: {len(logic)}, worst distance {distance[worst]:.1f} um "
          f"(plan {plan_reach:.0f} um) at {logic[worst].name}")
    print(f"bank: register file centroid ({rx:.1f}, {ry:.1f}) of {len(registers)} cells, "
          f"target ({bank[0]:.1f}, {bank[1]:.1f}), {manhattan(rx, ry, bank[0], bank[1]):.1f} um away")
    with open(args.out, "w") as csv:
        csv.write("name,kind,x,y\n")
        for index, (kind, x, y, _) in enumerate(targets):
            csv.write(f"c{index:02d},{kind},{x:.3f},{y:.3f}\n")
        csv.write(f"bank,bank,{bank[0]:.3f},{bank[1]:.3f}\n")

    # The free gap planned for each cell of a group, widest first, so that
    # the spare stage can start every cell in a gap of its own.
    if args.cells:
        with open(args.cells, "w") as csv:
            csv.write("name,width,x,y\n")
            groups = [(f"c{index:02d}", taken) for index, (_, _, _, taken) in enumerate(targets)]
            for name, taken in groups + [("bank", bank[2])]:
                for *_, x, y, width in taken:
                    csv.write(f"{name},{width:.3f},{x:.3f},{y:.3f}\n")
    return 0


# The new target goes where it covers the most missed cells among points
# within reach of the worst one, on a 10 um lattice.
def cover_spot(free, worst, misses, cluster, cluster_reserve, reach, step=10.0):
    bins = Counter((round(c.cx / step), round(c.cy / step)) for c in misses)
    candidates = []
    span = int(reach / step)
    for i in range(-span, span + 1):
        for j in range(-span + abs(i), span - abs(i) + 1):
            x, y = worst.cx + i * step, worst.cy + j * step
            count = sum(n for (bx, by), n in bins.items() if manhattan(bx * step, by * step, x, y) <= reach)
            candidates.append((-count, abs(i) + abs(j), x, y))
    candidates.sort()
    for _, _, x, y in candidates[:40]:
        spot = free.snap(x, y, cluster, cluster_reserve, CLUSTER_SPREAD, 2 * step)
        if spot and manhattan(spot[0], spot[1], worst.cx, worst.cy) <= reach:
            return spot
        if spot:
            free.release(spot[2])
    return free.snap(worst.cx, worst.cy, cluster, cluster_reserve, CLUSTER_SPREAD, reach)


# CHECK
def check(args):
    sizes, blocks = read_lefs(args.lef)
    _, cells = read_def(args.def_file, sizes)
    logic = logic_cells(cells, blocks)
    faults = []

    # Clusters by name
    members = {}
    for cell in cells:
        match = SPARE_CLUSTER.match(cell.name)
        if match:
            members.setdefault(match.group(1), []).append(cell)
    whole = {}
    for number, group in sorted(members.items(), key=lambda item: int(item[0])):
        name = f"c{number}"
        mix = Counter(cell.master for cell in group)
        if mix != Counter(CLUSTER):
            extra = mix - Counter(CLUSTER)
            short = Counter(CLUSTER) - mix
            faults.append(f"cluster {name}: mix differs, missing {dict(short)}, extra {dict(extra)}")
            continue
        unplaced = [cell.name for cell in group if cell.status not in ("PLACED", "FIXED", "LOCKED")]
        if unplaced:
            faults.append(f"cluster {name}: not placed: {' '.join(unplaced)}")
            continue
        cx = sum(cell.cx for cell in group) / len(group)
        cy = sum(cell.cy for cell in group) / len(group)
        far = [cell for cell in group if manhattan(cell.cx, cell.cy, cx, cy) > CHECK_SPREAD]
        if far:
            faults.append(f"cluster {name}: {len(far)} cells over {CHECK_SPREAD:.0f} um from its centre, "
                          f"worst {max(manhattan(c.cx, c.cy, cx, cy) for c in far):.1f} um")
            continue
        whole[name] = (cx, cy)
    if not logic:
        faults.append("no placed logic cells found")
    if not whole:
        faults.append("no whole cluster found")

    # Reach of every logic cell
    alone = Counter({name: 0 for name in whole})
    missed, worst = [], (-1.0, None, None)
    for cell in logic:
        reaching = []
        nearest = (math.inf, None)
        for name, (x, y) in whole.items():
            d = manhattan(cell.cx, cell.cy, x, y)
            if d <= args.reach:
                reaching.append(name)
            nearest = min(nearest, (d, name))
        if len(reaching) == 1:
            alone[reaching[0]] += 1
        if not reaching:
            missed.append((nearest[0], cell.name, nearest[1]))
        if nearest[1] and nearest[0] > worst[0]:
            worst = (nearest[0], cell.name, nearest[1])

    # Report
    print("logic cells covered by one cluster alone:")
    for name, count in sorted(alone.items(), key=lambda item: int(item[0][1:])):
        print(f"  {name} {count}")
    for d, cell, cluster in sorted(missed, reverse=True)[:20]:
        print(f"MISS {cell}: {d:.1f} um to the nearest whole cluster {cluster}")
    if missed:
        faults.append(f"{len(missed)} logic cells beyond {args.reach:g} um of a whole cluster")
    print(f"clusters found: {len(members)}, whole: {len(whole)}")
    print(f"logic cells checked: {len(logic)}")
    if worst[1]:
        print(f"worst distance: {worst[0]:.1f} um, {worst[1]} to {worst[2]}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"Spare cover check: FAIL ({'; '.join(faults)})")
        return 1
    print("Spare cover check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Place spare clusters to cover the logic, or check that they do.")
    modes = parser.add_subparsers(dest="mode", required=True)
    for mode in ("place", "check"):
        sub = modes.add_parser(mode)
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--lef", action="append", required=True, help="repeat for each LEF file")
        sub.add_argument("--reach", type=float, default=250.0, help="um, Manhattan, cell to cluster centre")
    place_mode = modes.choices["place"]
    place_mode.add_argument("--pitch", type=float, default=200.0, help="um, grid pitch upper bound")
    place_mode.add_argument("--halo", type=float, nargs=2, default=(15.36, 7.56), help="um, macro halo in x and y")
    place_mode.add_argument("--out", required=True, help="CSV of cluster and bank targets")
    place_mode.add_argument("--cells", help="CSV of the free gap planned for each cell of each group")
    args = parser.parse_args()
    try:
        return place(args) if args.mode == "place" else check(args)
    except (LayoutError, OSError, ValueError) as error:
        print(f"spare_cover: {error}")
        print(f"Spare cover {'check' if args.mode == 'check' else 'placement'}: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
