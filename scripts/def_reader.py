import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    directions: dict = field(default_factory=dict)
    centres: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    cell: str
    x: int
    y: int
    orient: str
    status: str


@dataclass
class Port:
    net: str
    direction: str
    x: float = 0.0
    y: float = 0.0


@dataclass
class Layout:
    units: int = 1000
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_of: dict = field(default_factory=dict)
    faults: list = field(default_factory=list)


# LEF
# Only the pin directions and the centre of each pin's shapes are kept.
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        box = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif keyword == "SIZE" and pin is None:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif keyword == "PIN":
                    pin = words[1]
                    box = None
                elif keyword == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif keyword == "RECT" and pin is not None:
                    x1, y1, x2, y2 = (float(word) for word in words[-5:-1])
                    if box is None:
                        box = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                    else:
                        box = [min(box[0], x1, x2), min(box[1], y1, y2), max(box[2], x1, x2), max(box[3], y1, y2)]
                    macro.centres[pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                elif keyword == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def pin_position(layout, macros, instance, pin):
    # A port sits at its own place, and a cell pin at the centre of its LEF
    # shapes, turned with the instance (the cell centre when the LEF has none).
    if instance == "PIN":
        return layout.ports[pin].x, layout.ports[pin].y
    component = layout.components[instance]
    x, y = component.x / layout.units, component.y / layout.units
    macro = macros.get(component.cell)
    if macro is None:
        return x, y
    width, height = macro.width, macro.height
    px, py = macro.centres.get(pin, (width / 2, height / 2))
    local = {
        "N": (px, py),
        "S": (width - px, height - py),
        "FN": (width - px, py),
        "FS": (px, height - py),
        "W": (height - py, px),
        "E": (py, width - px),
        "FW": (py, px),
        "FE": (height - py, width - px),
    }[component.orient]
    return x + local[0], y + local[1]


# DEF
# The reader takes COMPONENTS, PINS and NETS. A line of those sections that
# matches none of the known forms is kept as a fault, never skipped.
COMPONENT = re.compile(
    r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)(?: \+ SOURCE \w+)? ;$"
)
PORT_START = re.compile(r"^- (\S+) \+ NET (\S+)((?: \+ (?:SPECIAL|DIRECTION \w+|USE \w+))*)( ;)?$")
PORT_SHAPE = re.compile(r"^\+ (PORT|LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))$")
PORT_PLACE = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \w+( ;)?$")
NET_PIN = re.compile(r"\( (\S+) (\S+) \)")
NET_OPTIONS = re.compile(r"(\s*\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE) \S+)+\s*;?")


def read_def(path):
    layout = Layout()
    section = None
    port = None
    placed = False
    net = None
    routed = False
    seen = set()
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fault = f"line {number}: {line[:120]}"

            # SECTION BOUNDARIES
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS) \d+ ;$", line)
                if match:
                    section = match.group(1)
                    seen.add(section)
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                continue
            if line == f"END {section}":
                section = None
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    layout.faults.append(fault)
                    continue
                name, cell, status, x, y, orient = match.groups()
                if name in layout.components:
                    layout.faults.append(f"line {number}: {name} placed twice")
                layout.components[name] = Component(name, cell, int(x), int(y), orient, status)

            # PINS
            elif section == "PINS":
                start = PORT_START.match(line)
                place = PORT_PLACE.match(line)
                if start:
                    direction = re.search(r"DIRECTION (\w+)", start.group(3))
                    port = Port(start.group(2), direction.group(1) if direction else "INOUT")
                    layout.ports[start.group(1)] = port
                    placed = False
                elif place and port is not None:
                    if not placed:
                        port.x = int(place.group(2)) / layout.units
                        port.y = int(place.group(3)) / layout.units
                        placed = True
                elif not (PORT_SHAPE.match(line) and port is not None):
                    layout.faults.append(fault)
                if line.endswith(";"):
                    port = None

            # NETS
            elif section == "NETS":
                if line.startswith("- "):
                    name, _, rest = line[2:].partition(" ")
                    if name in layout.nets:
                        layout.faults.append(f"line {number}: net {name} given twice")
                    net = layout.nets.setdefault(name, [])
                    routed = False
                elif net is not None and routed and line.startswith("NEW "):
                    rest = None
                elif net is not None and line.startswith(("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")):
                    routed = True
                    rest = None
                elif net is not None and not routed:
                    rest = line
                else:
                    layout.faults.append(fault)
                    continue
                if rest is not None:
                    pins, plus, options = rest.partition("+")
                    if NET_PIN.sub("", pins).strip() not in ("", ";") or (plus and not NET_OPTIONS.fullmatch(plus + options)):
                        layout.faults.append(fault)
                        continue
                    for pin in NET_PIN.findall(pins):
                        if pin in layout.net_of:
                            layout.faults.append(f"line {number}: {' '.join(pin)} is on {layout.net_of[pin]} and {name}")
                        net.append(pin)
                        layout.net_of[pin] = name
                if line.endswith(";"):
                    net = None

    if section is not None:
        layout.faults.append(f"end of file inside {section}")
    for missing in sorted({"COMPONENTS", "PINS", "NETS"} - seen):
        layout.faults.append(f"no {missing} section")
    return layout
