"""DEF and LEF reading"""

import re
from dataclasses import dataclass, field

# Orientation of a placed shape as (xx, xy, yx, yy)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    region: str = ""


@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    layer: str = ""
    box: tuple = ()
    status: str = ""


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    regions: dict = field(default_factory=dict)

    def microns(self, value):
        return value / self.units


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0

    @property
    def physical_only(self):
        """Fill, decap, tap and end cells, which carry no logic."""
        return self.kind.split()[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"], ["ENDCAP"], ["CORE", "ANTENNACELL"])


def unescape(name):
    return name.replace("\\", "")


def transform(box, origin, orient):
    xx, xy, yx, yy = ORIENTATIONS[orient]
    corners = [(origin[0] + xx * x + xy * y, origin[1] + yx * x + yy * y)
               for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(x for x, _ in corners), min(y for _, y in corners),
            max(x for x, _ in corners), max(y for _, y in corners))


def statements(lines):
    """Join the lines of one DEF statement, up to its semicolon."""
    pending = []
    for line in lines:
        text = line.strip()
        if not pending and (text == "END" or text.startswith("END ")):
            yield text
            continue
        pending.append(text)
        if text.endswith(";"):
            yield " ".join(pending)
            pending = []


def read_def(path, sections=("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS")):
    """Read the header, rows and the given sections, and stop before the nets if none is asked for."""
    design = Design()
    wanted = set(sections)
    section = None
    with open(path) as file:
        for statement in statements(file):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = int(words[3])
                elif head == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", statement)]
                    design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif head == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    design.rows.append((words[2], x, y, x + count * step))
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "SPECIALNETS", "NETS", "GROUPS"):
                    section = head
                    wanted.discard(head)
                    if head in ("SPECIALNETS", "NETS") and not wanted:
                        break
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                if not wanted:
                    break
                continue
            if section == "COMPONENTS" and "COMPONENTS" in sections and head == "-":
                component = Component(unescape(words[1]), words[2])
                placement = PLACEMENT.search(statement)
                if placement:
                    component.status = placement.group(1)
                    component.x, component.y = int(placement.group(2)), int(placement.group(3))
                    component.orient = placement.group(4)
                region = re.search(r"\+\s*REGION\s+(\S+)", statement)
                if region:
                    component.region = region.group(1)
                design.components[component.name] = component
            elif section == "PINS" and "PINS" in sections and head == "-":
                pin = Pin(unescape(words[1]))
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
                use = re.search(r"\+\s*USE\s+(\w+)", statement)
                pin.direction = direction.group(1) if direction else pin.direction
                pin.use = use.group(1) if use else pin.use
                layer = PIN_LAYER.search(statement)
                placement = PLACEMENT.search(statement)
                if layer and placement:
                    pin.layer = layer.group(1)
                    pin.status = placement.group(1)
                    shape = tuple(int(layer.group(index)) for index in range(2, 6))
                    pin.box = transform(shape, (int(placement.group(2)), int(placement.group(3))), placement.group(4))
                design.pins[pin.name] = pin
            elif section == "BLOCKAGES" and "BLOCKAGES" in sections and head == "-":
                kind = words[1] + (" SOFT" if "SOFT" in words else "")
                for box in RECT.findall(statement):
                    design.blockages.append((kind, tuple(int(value) for value in box)))
            elif section == "REGIONS" and "REGIONS" in sections and head == "-":
                boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                design.regions[words[1]] = [tuple(int(value) for value in box) for box in boxes]
    return design


def read_lef_masters(paths):
    """Class and size of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master.kind:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "END" and words[1:2] == [master.name]:
                    master = None
    return masters


def component_box(design, component, master):
    """Placed outline of a component in database units."""
    width = round(master.width * design.units)
    height = round(master.height * design.units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
