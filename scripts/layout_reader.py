import re
from dataclasses import dataclass, field

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    width: float
    height: float
    kind: str
    pins: dict = field(default_factory=dict)

    @property
    def is_cell(self):
        return self.kind.startswith("CORE") and not self.kind.startswith(PHYSICAL_CLASSES)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


@dataclass
class Pin:
    direction: str
    use: str
    at: tuple = None


@dataclass
class Component:
    name: str
    master: str
    x: float = None
    y: float = None
    orientation: str = None


@dataclass
class Net:
    name: str
    connections: list
    wires: dict = field(default_factory=dict)

    @property
    def length(self):
        return sum(self.wires.values())


@dataclass
class Layout:
    path: str
    design: str
    units: float
    die: tuple
    rows: list
    components: dict
    pins: dict
    nets: dict

    @property
    def routed(self):
        return any(net.wires for net in self.nets.values())


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            if not size:
                raise LayoutError(f"macro {name} in {path} has no size")
            master = Master(name, float(size[1]), float(size[2]), kind[1] if kind else "CORE")
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                shape = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)
                at = None
                if shape:
                    x1, y1, x2, y2 = map(float, shape.groups())
                    at = ((x1 + x2) / 2, (y1 + y2) / 2)
                master.pins[plain(pin)] = Pin(direction[1] if direction else "INPUT", use[1] if use else "SIGNAL", at)
            masters[name] = master
    if not masters:
        raise LayoutError(f"no macro in {' '.join(paths)}")
    return masters


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        return None, ""
    return int(found[1]), found[2]


def statements(body):
    for entry in body.split(";"):
        entry = entry.strip()
        if entry.startswith("-"):
            yield entry


def wire_lengths(routing, units):
    lengths = {}
    for path in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER|NOSHIELD)\b", routing)[1:]:
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        virtual = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) == 4:
                    index = close + 1
                    continue
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and not virtual:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
                virtual = False
                index = close + 1
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                index += 1
    return {layer: length for layer, length in lengths.items() if length > 0}


def read_def(path, wires=True):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not (design and units and die):
        raise LayoutError(f"{path} has no design name, units or die area")
    units = float(units[1])
    die = tuple(int(value) / units for value in die.groups())

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    count, body = section(text, "COMPONENTS")
    if count is None:
        raise LayoutError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in statements(body):
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        name = plain(head[1])
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place:
            components[name] = Component(name, head[2], int(place[1]) / units, int(place[2]) / units, place[3])
        else:
            components[name] = Component(name, head[2])
    if len(components) != count:
        raise LayoutError(f"{path} declares {count} components, {len(components)} read")

    count, body = section(text, "PINS")
    pins = {}
    for entry in statements(body):
        name = plain(re.match(r"-\s+(\S+)", entry)[1])
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = {
            "direction": direction[1] if direction else "INPUT",
            "layer": shape[1] if shape else None,
            "at": (int(place[1]) / units, int(place[2]) / units) if place else None,
            "special": "USE POWER" in entry or "USE GROUND" in entry,
        }

    count, body = section(text, "NETS")
    if count is None:
        raise LayoutError(f"{path} has no NETS section")
    nets = {}
    for entry in statements(body):
        name = plain(re.match(r"-\s+(\S+)", entry)[1])
        head, _, rest = entry.partition("+")
        connections = [(plain(owner), plain(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net = Net(name, connections)
        if wires and rest:
            net.wires = wire_lengths(rest, units)
        nets[name] = net
    if len(nets) != count:
        raise LayoutError(f"{path} declares {count} nets, {len(nets)} read")
    return Layout(path, design[1], units, die, rows, components, pins, nets)


def pin_position(component, master, pin):
    at = master.pins[pin].at if pin in master.pins else None
    if at is None:
        return component.x, component.y
    x, y = at
    width, height = master.width, master.height
    if component.orientation in ("S", "FN"):
        x = width - x
    if component.orientation in ("S", "FS"):
        y = height - y
    return component.x + x, component.y + y


def flavour(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return found[1] if found else None
