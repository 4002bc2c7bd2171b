#!/usr/bin/env python3
"""Hold the placed irrawaddy_fec and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

from layout_reader import LayoutError, plain, read_def, read_lef
from spare_cells import check_spares

EPSILON = 1e-6
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MX90": "FW", "MY90": "FE"}
ORIENTATION_NAMES = {value: key for key, value in ORIENTATIONS.items()}
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
EDGES = ("west", "east", "north", "south")
BUFFER = re.compile(r"^(BUF|INV|HB)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what):
        print(("PASS " if passed else "FAIL ") + what)
        if not passed:
            self.failures += 1


def listing(items, count=3):
    items = list(items)
    if not items:
        return ""
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ": " + ", ".join(items[:count]) + more


def read_layers(paths):
    layers = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE ROUTING", body):
                direction = re.search(r"DIRECTION (\w+)", body)
                layers[name] = direction[1] if direction else None
    if not layers:
        raise LayoutError("no routing layer in the LEFs")
    return layers


def read_macro_shapes(paths, macro):
    for path in paths:
        with open(path) as file:
            text = file.read()
        found = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
        if not found:
            continue
        shapes = {}
        for pin, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", found[1], re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", body):
                continue
            rects = []
            for layer, geometry in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
                for box in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", geometry):
                    rects.append((layer, tuple(map(float, box))))
            shapes[plain(pin)] = rects
        return shapes
    raise LayoutError(f"no LEF holds the macro {macro}")


def transform(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
                        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation])
    (a, b), (c, d) = corners
    return [min(a, c), min(b, d), max(a, c), max(b, d)]


def read_def_extras(path, units):
    with open(path) as file:
        text = file.read()
    pins = {}
    found = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not found:
        raise LayoutError(f"{path} has no PINS section")
    for entry in found[2].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not (shape and place):
            pins[plain(name[1])] = None
            continue
        box = transform([int(value) for value in shape.groups()[1:]], place[3])
        x, y = int(place[1]), int(place[2])
        pins[plain(name[1])] = (shape[1], [(x + box[0]) / units, (y + box[1]) / units,
                                           (x + box[2]) / units, (y + box[3]) / units])
    tracks = defaultdict(list)
    for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[(axis, layer)].append((int(start), int(step)))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    supply = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special[1])) if special else set()
    regions = {}
    found = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in (found[1].split(";") if found else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            regions[name[1]] = [[int(value) / units for value in box] for box in
                                re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
    return pins, tracks, supply, regions


def read_ports(path, design):
    with open(path) as file:
        text = file.read()
    found = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise LayoutError(f"{path} has no module {design}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 found[1], re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise LayoutError(f"{path} declares no port of {design}")
    return ports


def box_of(component, master):
    width, height = master.width, master.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component.x, component.y, component.x + width, component.y + height]


def overlap(a, b):
    return a[0] < b[2] - EPSILON and a[2] > b[0] + EPSILON and a[1] < b[3] - EPSILON and a[3] > b[1] + EPSILON


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def bus(name):
    return name.split("[")[0]


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found[1]) if found else 0


def on_track(value, patterns):
    return any((value - start) % step == 0 for start, step in patterns)


def track_patterns(tracks, layers, layer):
    axis = "Y" if layers.get(layer) == "HORIZONTAL" else "X"
    return axis, tracks.get((axis, layer), [])


def pairs(text):
    found = {}
    for item in text.split():
        key, _, value = item.partition(":")
        if not value:
            raise LayoutError(f"setting {item} gives no value after its prefix")
        found[key] = value.split(",")
    return found


class Setup:
    def __init__(self, layout, masters, settings):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.die = layout.die
        self.slice = settings["SLICE"]
        self.north = settings["NORTH_ROW"].split()
        self.south = settings["SOUTH_ROW"].split()
        self.boxes = {}
        for name in self.north + self.south:
            component = layout.components.get(name)
            if component is None or component.x is None:
                continue
            self.boxes[name] = box_of(component, masters[component.master])


def check_outline(report, setup):
    die = setup.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(setup.settings["OUTLINE_ASPECT"])
    heights = sorted({round(y, 4) for x, y, length in setup.layout.rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise LayoutError(f"{setup.layout.path} has too few rows to tell their height")
    row = min(steps)

    # The height is a whole number of rows, so an outline of given width can
    # miss 3:1 by up to one row of height.
    report.check(abs(width / aspect - height) <= row + EPSILON and width > height,
                 f"outline {width:.3f} x {height:.3f} um, {width / height:.4f}:1 with the long side west to east, "
                 f"target {aspect:g}:1 to within one row ({row:.3f} um) of height")
    return row


def check_slices(report, setup):
    components = setup.layout.components
    placed = sorted(name for name, component in components.items() if component.master == setup.slice)
    wanted = sorted(setup.north + setup.south)
    report.check(placed == wanted, f"{len(placed)} {setup.slice} instances, {' '.join(wanted)} wanted"
                 f"{listing(sorted(set(placed) ^ set(wanted)))}")
    missing = [name for name in wanted if name not in setup.boxes]
    if missing:
        report.check(False, f"slices not placed{listing(missing)}")
        return False

    for row, names, key in (("north", setup.north, "NORTH_ORIENTATION"), ("south", setup.south, "SOUTH_ORIENTATION")):
        target = setup.settings[key]
        orientations = [ORIENTATION_NAMES.get(components[name].orientation, components[name].orientation) for name in names]
        report.check(all(orientation == target for orientation in orientations),
                     f"{row} row {' '.join(orientations)}, target {target}")
        bottoms = {round(setup.boxes[name][1], 4) for name in names}
        report.check(len(bottoms) == 1, f"{row} row on one line ({len(bottoms)} heights)")
        wests = [setup.boxes[name][0] for name in names]
        report.check(wests == sorted(wests), f"{row} row in order from west to east")

    boxes = setup.boxes
    report.check(boxes[setup.north[0]][1] > boxes[setup.south[0]][3], "north row above the south row")
    shifts = [abs(boxes[north][0] - boxes[south][0]) for north, south in zip(setup.north, setup.south)]
    report.check(len(setup.north) == len(setup.south) and max(shifts) < EPSILON,
                 f"columns aligned, north and south slices {max(shifts):.3f} um apart at most")
    return True


def check_channels(report, setup):
    limit = float(setup.settings["CHANNEL_LIMIT"])
    boxes = setup.boxes
    channels = []
    for row in (setup.north, setup.south):
        for west, east in zip(row, row[1:]):
            channels.append((f"{west} / {east}", boxes[east][0] - boxes[west][2]))
    for name, width in channels:
        report.check(0 <= width <= limit + EPSILON, f"column channel {name} {width:.3f} um, at most {limit:g} um")
    widths = [width for name, width in channels]
    report.check(max(widths) - min(widths) < EPSILON, f"column channels equal, {min(widths):.3f} to {max(widths):.3f} um")
    for north, south in zip(setup.north, setup.south):
        spine = boxes[north][1] - boxes[south][3]
        report.check(0 < spine <= limit + EPSILON, f"spine {south} / {north} {spine:.3f} um, at most {limit:g} um")

    die = setup.die
    margin = float(setup.settings["LEAST_MARGIN"])
    north_margin = die[3] - max(boxes[name][3] for name in setup.north)
    south_margin = min(boxes[name][1] for name in setup.south) - die[1]
    report.check(min(north_margin, south_margin) >= margin - EPSILON,
                 f"margins north {north_margin:.3f} um and south {south_margin:.3f} um, at least {margin:g} um")
    east = float(setup.settings["EAST_REGION"])
    east_width = die[2] - max(box[2] for box in boxes.values())
    west_width = min(box[0] for box in boxes.values()) - die[0]
    report.check(east_width >= east - EPSILON, f"east region {east_width:.3f} um, at least {east:g} um")
    report.check(west_width > 0, f"west region {west_width:.3f} um")


def check_keepouts(report, setup, row_height, regions):
    halo = float(setup.settings["SLICE_HALO"])
    zones = {name: grown(box, halo) for name, box in setup.boxes.items()}

    rows = []
    for x, y, length in setup.layout.rows:
        row = [x, y, x + length, y + row_height]
        rows += [f"row at {x:.3f} {y:.3f} in {name}" for name, zone in zones.items() if overlap(row, zone)]
    report.check(not rows, f"keep-out of {halo:g} um around every slice free of rows ({len(rows)} found{listing(rows)})")

    intruders = []
    for name, component in setup.layout.components.items():
        if component.x is None or component.master == setup.slice:
            continue
        master = setup.masters.get(component.master)
        if master is None:
            raise LayoutError(f"{setup.layout.path}: {name} is a {component.master}, which no LEF holds")
        box = box_of(component, master)
        intruders += [f"{name} in {slice_name}" for slice_name, zone in zones.items() if overlap(box, zone)]
    report.check(not intruders, f"no cell on a slice or in its keep-out ({len(intruders)} found{listing(intruders)})")

    fences = [f"{name} in {slice_name}" for name, boxes in sorted(regions.items()) for box in boxes
              for slice_name, zone in zones.items() if overlap(box, zone)]
    report.check(regions and not fences, f"{len(regions)} fences clear of the keep-outs ({len(fences)} reach in"
                 f"{listing(fences)})")


class Netlist:
    def __init__(self, layout, masters, ports):
        self.layout = layout
        self.masters = masters
        self.ports = ports
        self.members = {}
        self.net_of = {}
        for net in layout.nets.values():
            self.members[net.name] = net.connections
            for member in net.connections:
                self.net_of[member] = net.name

    def master(self, owner):
        return self.layout.components[owner].master

    def is_buffer(self, owner):
        return owner != "PIN" and BUFFER.match(self.master(owner)) and (owner, "Y") in self.net_of

    def is_driver(self, owner, pin):
        if owner == "PIN":
            return self.ports.get(pin) == "input"
        master = self.masters.get(self.master(owner))
        return master is not None and pin in master.pins and master.pins[pin].direction == "OUTPUT"

    def loads(self, net):
        found = []
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.members.get(net, []):
                if self.is_driver(owner, pin):
                    continue
                if pin == "A" and self.is_buffer(owner):
                    pending.append(self.net_of[(owner, "Y")])
                else:
                    found.append((owner, pin))
        return found


def check_ports(report, setup, pins, ports):
    missing = sorted(name for name in ports if pins.get(name) is None)
    extra = sorted(name for name in pins if name not in ports)
    report.check(not missing and not extra,
                 f"{len(ports)} ports, each with a pin ({len(missing)} without{listing(missing)}; "
                 f"{len(extra)} pins without a port{listing(extra)})")


def check_pins(report, setup, pins, layers, tracks, slice_scan):
    die = setup.die
    edges = {key: value[0] for key, value in pairs(setup.settings["PIN_EDGES"]).items()}
    unknown = sorted(edge for edge in edges.values() if edge not in EDGES)
    if unknown:
        raise LayoutError(f"PIN_EDGES names no edge {' '.join(unknown)}")
    allowed = pairs(setup.settings["PIN_LAYERS"])
    top_layer = setup.settings["TOP_SIGNAL_LAYER"]
    order = list(layers)
    boxes = setup.boxes
    first_west = min(box[0] for box in boxes.values())
    columns = [boxes[name] for name in setup.north]

    groups = defaultdict(list)
    faults = defaultdict(list)
    for name, pin in sorted(pins.items()):
        if pin is None:
            continue
        prefixes = [prefix for prefix in edges if name.startswith(prefix)]
        if not prefixes:
            report.check(False, f"pin {name} belongs to no pin group")
            continue
        group = max(prefixes, key=len)
        groups[group].append(name)
        layer, box = pin
        edge = edges[group]
        touches = {"west": box[0] <= die[0] + EPSILON, "east": box[2] >= die[2] - EPSILON,
                   "south": box[1] <= die[1] + EPSILON, "north": box[3] >= die[3] - EPSILON}[edge]
        inside = box[0] >= die[0] - EPSILON and box[2] <= die[2] + EPSILON and \
            box[1] >= die[1] - EPSILON and box[3] <= die[3] + EPSILON
        if not (touches and inside):
            faults[group].append(f"{name} off the {edge} edge")
        if layer not in allowed.get(group, []):
            faults[group].append(f"{name} on {layer}")
        across = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
        if layers.get(layer) != across:
            faults[group].append(f"{name} on {layer}, not a {across.lower()} layer")
        axis, patterns = track_patterns(tracks, layers, layer)
        centre = (box[1] + box[3]) / 2 if axis == "Y" else (box[0] + box[2]) / 2
        if not on_track(round(centre * setup.layout.units), patterns):
            faults[group].append(f"{name} off the {layer} tracks")

        # slice scan ports lie in the channel west of their column, other north and south pins over the west region
        if edge in ("north", "south"):
            centre = (box[0] + box[2]) / 2
            if name in slice_scan:
                column = slice_scan[name]
                west = columns[column - 1][2] if column else die[0]
                if not west <= centre <= columns[column][0]:
                    faults[group].append(f"{name} outside the channel west of column {column}")
            elif centre > first_west:
                faults[group].append(f"{name} east of the west region")
    for group, edge in edges.items():
        names = groups.get(group, [])
        used = sorted({pins[name][0] for name in names})
        report.check(names and not faults[group],
                     f"{len(names)} {group} pins on the {edge} edge on {' '.join(used) or 'no layer'}, "
                     f"allowed {' '.join(allowed.get(group, [])) or 'none'}{listing(faults[group])}")

    above = sorted(name for name, pin in pins.items()
                   if pin and pin[0] in order and order.index(pin[0]) > order.index(top_layer))
    report.check(not above, f"signal pins on {top_layer} and below ({len(above)} above{listing(above)})")

    north = boxes[setup.north[0]]
    south = boxes[setup.south[0]]
    spine = setup.settings["SPINE_PINS"].split()
    outside = []
    for name, pin in sorted(pins.items()):
        if pin and bus(name) in spine:
            centre = (pin[1][1] + pin[1][3]) / 2
            if not south[3] <= centre <= north[1]:
                outside.append(name)
    report.check(not outside, f"{' '.join(spine)} beside the spine ({len(outside)} outside{listing(outside)})")

    for name in setup.settings["ROW_BUSES"].split():
        bits = sorted((bit(pin), (box[1] + box[3]) / 2) for pin, (layer, box) in
                      ((pin, pins[pin]) for pin in pins if pins[pin] and bus(pin) == name))
        half = len(bits) // 2
        wrong = [f"{name}[{index}]" for index, centre in bits[:half] if not north[1] <= centre <= north[3]]
        wrong += [f"{name}[{index}]" for index, centre in bits[half:] if not south[1] <= centre <= south[3]]
        ordered = all(first[1] > second[1] for first, second in zip(bits, bits[1:]))
        report.check(bits and ordered and not wrong,
                     f"{name} from bit 0 in the north to bit {len(bits) - 1} in the south, lower half beside the "
                     f"north row, upper half beside the south row ({len(wrong)} outside{listing(wrong)}"
                     f"{'' if ordered else ', out of order'})")


def check_slice_tracks(report, setup, layers, tracks, lefs):
    shapes = read_macro_shapes(lefs, setup.slice)
    units = setup.layout.units
    for row in (setup.north, setup.south):
        off = []
        count = 0
        for name in row:
            component = setup.layout.components[name]
            master = setup.masters[component.master]
            outline = transform([0, 0, master.width, master.height], component.orientation)
            for pin, rects in shapes.items():
                for layer, rect in rects:
                    if layer not in layers:
                        continue
                    box = transform(rect, component.orientation)
                    axis, patterns = track_patterns(tracks, layers, layer)
                    if axis == "Y":
                        centre = component.y - outline[1] + (box[1] + box[3]) / 2
                    else:
                        centre = component.x - outline[0] + (box[0] + box[2]) / 2
                    count += 1
                    if not on_track(round(centre * units), patterns):
                        off.append(f"{name}/{pin} on {layer}")
        report.check(count and not off, f"{count} pins of the {len(row)} slices {' '.join(row)} on the top's tracks "
                     f"({len(off)} off{listing(off)})")


def check_scan(report, setup, netlist):
    components = setup.layout.components
    chains = int(setup.settings["SCAN_CHAINS"])
    longest = int(setup.settings["SCAN_CHAIN_FLOPS"])
    column_of = {name: index for row in (setup.north, setup.south) for index, name in enumerate(row)}
    flops = {name for name, component in components.items() if SCAN_FLOP.match(component.master)}
    plain_flops = sorted(name for name, component in components.items() if OTHER_FLOP.match(component.master))
    report.check(not plain_flops, f"no flop without scan ({len(plain_flops)} found{listing(plain_flops)})")

    starts = sorted((name for name in netlist.ports if bus(name) == "scan_in"), key=bit)
    seen = set()
    top_chains = []
    slice_scan = {}
    slice_pins = defaultdict(set)
    for start in starts:
        index = bit(start)
        end = f"scan_out[{index}]"
        following = netlist.loads(netlist.net_of.get(("PIN", start)))
        if len(following) == 1 and following[0][0] in column_of:
            owner, pin = following[0]
            slice_scan[start] = column_of[owner]
            slice_pins[owner].add(pin)
            continue
        length = 0
        while len(following) == 1 and following[0][0] != "PIN" and following[0][0] not in seen:
            owner, pin = following[0]
            if pin != "SI" or owner not in flops:
                break
            seen.add(owner)
            length += 1
            following = [item for item in netlist.loads(netlist.net_of.get((owner, "QN")))
                         if item[1] == "SI" or (item[0] == "PIN" and bus(item[1]) == "scan_out")]
        ended = following == [("PIN", end)]
        top_chains.append(start)
        report.check(ended and length <= longest, f"chain {start} to {end}: {length} flops"
                     f"{'' if ended else ', does not reach its scan output'}, at most {longest}")
    report.check(len(top_chains) == chains, f"{len(top_chains)} chains of the top, target {chains}")
    report.check(seen == flops, f"every scan flop of the top on a chain ({len(flops - seen)} of {len(flops)} left out)")

    unjoined = []
    for name in setup.north + setup.south:
        master = setup.masters[setup.slice]
        for pin in sorted(pin for pin in master.pins if bus(pin) == "scan_out"):
            source = netlist.net_of.get((name, pin))
            ends = [item for item in netlist.loads(source) if item[0] == "PIN"] if source else []
            if len(ends) == 1 and bus(ends[0][1]) == "scan_out":
                slice_scan[ends[0][1]] = column_of[name]
            else:
                unjoined.append(f"{name}/{pin}")
        for pin in sorted(pin for pin in master.pins if bus(pin) == "scan_in"):
            if pin not in slice_pins[name]:
                unjoined.append(f"{name}/{pin}")
    report.check(not unjoined, f"every slice chain joined to its own scan ports ({len(unjoined)} not{listing(unjoined)})")

    enabled = {owner for owner, pin in netlist.loads(netlist.net_of.get(("PIN", "scan_en"))) if pin in ("SE", "scan_en")}
    gates = {name for name, component in components.items() if component.master.startswith("ICG")}
    wanted = flops | gates | set(setup.north + setup.south)
    report.check(wanted <= enabled, f"scan_en reaches every scan flop, clock gate and slice "
                 f"({len(wanted - enabled)} of {len(wanted)} left out{listing(sorted(wanted - enabled))})")
    return slice_scan


def check_layers(report, setup, layers, supply):
    order = list(layers)
    top_layer = setup.settings["TOP_SIGNAL_LAYER"]
    power = setup.settings["POWER_LAYERS"].split()
    routed = [net for net in setup.layout.nets.values() if net.wires]
    above = sorted(net.name for net in routed
                   if any(order.index(layer) > order.index(top_layer) for layer in net.wires if layer in order))
    report.check(not above, f"signal wires on {top_layer} and below ({len(routed)} nets routed, "
                 f"{len(above)} above{listing(above)})")
    report.check(set(power) <= supply, f"supply grid on {' '.join(power)} ({' '.join(sorted(supply & set(order)))} used)")


REQUIRED = ("SLICE", "NORTH_ROW", "SOUTH_ROW", "NORTH_ORIENTATION", "SOUTH_ORIENTATION", "OUTLINE_ASPECT",
            "CHANNEL_LIMIT", "LEAST_MARGIN", "EAST_REGION", "SLICE_HALO", "PIN_EDGES", "PIN_LAYERS", "SPINE_PINS",
            "ROW_BUSES", "TOP_SIGNAL_LAYER", "POWER_LAYERS", "SCAN_CHAINS", "SCAN_CHAIN_FLOPS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="netlist of the top, for its ports")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cell LEFs and the slice abstract")
    parser.add_argument("--count-used-spares", action="store_true",
                        help="count the spares that a change has wired in as spares, as before the change")
    parser.add_argument("settings", nargs="*", help="targets and flow settings, as NAME=VALUE")
    arguments = parser.parse_args()

    settings = dict(item.split("=", 1) for item in arguments.settings)
    settings = {key: value.strip("'\"") for key, value in settings.items()}
    missing = [key for key in REQUIRED if not settings.get(key)]
    if missing:
        print(f"FAIL settings missing: {' '.join(missing)}")
        return 1

    report = Report()
    try:
        layers = read_layers(arguments.lef)
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
        pins, tracks, supply, regions = read_def_extras(arguments.layout, layout.units)
        ports = read_ports(arguments.netlist, layout.design)
        for key in ("NORTH_ORIENTATION", "SOUTH_ORIENTATION"):
            settings[key] = ORIENTATION_NAMES.get(settings[key], settings[key])
            if settings[key] not in ORIENTATIONS:
                raise LayoutError(f"{key} {settings[key]} is no orientation")
        if settings["SLICE"] not in masters:
            raise LayoutError(f"no LEF holds {settings['SLICE']}")
        setup = Setup(layout, masters, settings)

        row_height = check_outline(report, setup)
        check_ports(report, setup, pins, ports)
        check_layers(report, setup, layers, supply)
        west_edge = None
        if check_slices(report, setup):
            west_edge = min(box[0] for box in setup.boxes.values())
            check_channels(report, setup)
            check_keepouts(report, setup, row_height, regions)
            netlist = Netlist(layout, masters, ports)
            slice_scan = check_scan(report, setup, netlist)
            check_pins(report, setup, pins, layers, tracks, slice_scan)
            check_slice_tracks(report, setup, layers, tracks, arguments.lef)
        else:
            report.check(False, "channels, keep-outs, chains and pin places not checked without every slice placed")

        if settings.get("SPARE_PREFIX"):
            check_spares(report, layout, masters, settings, west_edge, arguments.count_used_spares)
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets of the top met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
