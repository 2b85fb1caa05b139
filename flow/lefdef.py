import gzip
import re
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


def _open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}") from error


# LEF

@dataclass
class Master:
    name: str
    width: float
    height: float
    cls: str = ""
    pins: dict = field(default_factory=dict)        # pin name -> list of (layer, x1, y1, x2, y2)
    directions: dict = field(default_factory=dict)  # pin name -> INPUT, OUTPUT or INOUT
    uses: dict = field(default_factory=dict)        # pin name -> SIGNAL, CLOCK, POWER or GROUND


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        with _open_text(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise ReadError(f"{path}: macro {name} has no SIZE")
            cls = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            master = Master(name, float(size.group(1)), float(size.group(2)), cls.group(1) if cls else "")
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if len(words) >= 2 and words[0] == "LAYER":
                        layer = words[1]
                    elif len(words) >= 5 and words[0] == "RECT" and layer:
                        shapes.append((layer, *map(float, words[1:5])))
                master.pins[pin.group(1)] = shapes
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                master.directions[pin.group(1)] = direction.group(1) if direction else ""
                master.uses[pin.group(1)] = use.group(1) if use else "SIGNAL"
            masters[name] = master
    if not masters:
        raise ReadError("no MACRO found in " + " ".join(map(str, paths)))
    return masters


def is_block(master):
    return master.cls.startswith("BLOCK")


def is_physical_only(master):
    """Taps, end caps, fillers and decaps carry no logic."""
    return (master.cls.startswith("CORE WELLTAP") or master.cls.startswith("CORE SPACER")
            or master.cls.startswith("ENDCAP") or master.name.startswith(("TAPCELL", "FILLER", "DECAP")))


# NETLIST

_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}


def read_netlist_cells(path, top):
    """Instance name -> master for the top module of a flat gate netlist."""
    with _open_text(path) as netlist:
        text = netlist.read()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ReadError(f"{path}: no module {top}")
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.M):
        master, name = match.groups()
        if master in _KEYWORDS:
            continue
        cells[name.lstrip("\\")] = master
    if not cells:
        raise ReadError(f"{path}: module {top} has no instances")
    return cells


def read_netlist_ports(path, top):
    """Port name -> (direction, width) of the top module."""
    with _open_text(path) as netlist:
        text = netlist.read()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ReadError(f"{path}: no module {top}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(1), re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports[name.strip().lstrip("\\")] = (match.group(1), width)
    return ports


# DEF

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = ""
    layer: str = ""
    box: tuple = ()          # shape relative to the pin's origin
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"

    def shape(self):
        """Absolute shape of the pin; only N orientation is drawn by our flow."""
        if not self.box:
            return (self.x, self.y, self.x, self.y)
        x1, y1, x2, y2 = self.box
        if self.orient in ("N", "FN"):
            return (self.x + min(x1, x2), self.y + min(y1, y2), self.x + max(x1, x2), self.y + max(y1, y2))
        if self.orient in ("S", "FS"):
            return (self.x - max(x1, x2), self.y - max(y1, y2), self.x - min(x1, x2), self.y - min(y1, y2))
        if self.orient in ("E", "FE"):
            return (self.x + min(y1, y2), self.y - max(x1, x2), self.x + max(y1, y2), self.y - min(x1, x2))
        return (self.x - max(y1, y2), self.y + min(x1, x2), self.x - min(y1, y2), self.y + max(x1, x2))


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = ()
    rows: list = field(default_factory=list)            # (x1, y1, x2, y2)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)            # net -> list of (component or PIN, pin)
    special_layers: dict = field(default_factory=dict)  # special net -> set of layers
    wire_layers: set = field(default_factory=set)       # layers of routed signal wires
    placement_blockages: list = field(default_factory=list)
    routing_blockages: list = field(default_factory=list)   # (layer, x1, y1, x2, y2)


def _sections(text, name):
    match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name + r"\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, sites=None):
    """Read the parts of a DEF that the checks need; sites maps a site name to its width and height."""
    with _open_text(path) as stream:
        text = stream.read()
    design = Design()
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (name and units and die):
        raise ReadError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    design.name = name.group(1)
    design.units = int(units.group(1))
    scale = 1.0 / design.units
    design.die = tuple(int(value) * scale for value in die.groups())

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        x, y = int(x) * scale, int(y) * scale
        width, height = (sites or {}).get(site, (int(step_x) * scale, 0.27))
        design.rows.append((x, y, x + int(count_x) * width, y + int(count_y) * height))

    for entry in _sections(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = Component(words[1].replace("\\", ""), words[2])
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) * scale
            component.y = int(placed.group(3)) * scale
            component.orient = placed.group(4)
        else:
            component.status = "UNPLACED"
        design.components[component.name] = component

    for entry in _sections(text, "PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        pin = Pin(words[1].replace("\\", ""), net.group(1).replace("\\", "") if net else "")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        pin.direction = direction.group(1) if direction else ""
        pin.use = use.group(1) if use else ""
        if layer:
            pin.layer = layer.group(1)
            pin.box = tuple(int(value) * scale for value in layer.groups()[1:])
        if placed:
            pin.status = placed.group(1)
            pin.x = int(placed.group(2)) * scale
            pin.y = int(placed.group(3)) * scale
            pin.orient = placed.group(4)
        design.pins[pin.name] = pin

    for entry in _sections(text, "NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        design.nets[net] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)", entry):
            design.wire_layers.add(layer)

    for entry in _sections(text, "SPECIALNETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|Pad)", entry))
        layers |= set(re.findall(r"\+\s+RECT\s+(M\d+)", entry))
        design.special_layers[words[1]] = layers

    for entry in _sections(text, "BLOCKAGES").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        boxes = [tuple(int(value) * scale for value in box)
                 for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        if words[1] == "PLACEMENT":
            partial = re.search(r"\+\s+(PARTIAL|SOFT)", entry)
            if not partial:
                design.placement_blockages.extend(boxes)
        elif words[1] == "LAYER":
            design.routing_blockages.extend((words[2], *box) for box in boxes)
    return design


def oriented_box(master, x, y, orient):
    """Footprint of a placed master; DEF gives the lower-left corner of the turned cell."""
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + master.width, y + master.height)
    return (x, y, x + master.height, y + master.width)


def union_area(boxes):
    """Area covered by a set of rectangles, by sweeping over x."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    x1, y1, x2, y2 = max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])
    return (x1, y1, x2, y2) if x2 > x1 and y2 > y1 else None
