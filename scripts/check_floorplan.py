#!/usr/bin/env python3
"""Hold a placed fec_slice and its flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

import layout_reader
from spare_cells import check_spares

START_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL = 9.5
CHANNEL_TOLERANCE = 0.5
CHAINS = 3
CHAIN_FLOPS = 400
CHAIN_SPREAD = 0.02
TOP_LAYER = "M6"
EDGE_LAYERS = {"M4", "M6"}

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_lef(paths):
    layers, macros = [], {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE ROUTING", body):
                layers.append(name)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                pins[pin] = [tuple(map(float, box)) for box in
                             re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body)]
            macros[name] = {"width": float(size[1]), "height": float(size[2]),
                            "class": kind[1] if kind else "CORE", "pins": pins,
                            "cell": bool(kind) and kind[1].startswith("CORE") and kind[1] not in ("CORE WELLTAP", "CORE SPACER")}
    return layers, macros


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found[1] if found else ""


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation)
        else:
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if found:
                components[found[1]] = (found[2], None, None, None)
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and shape and place and "USE POWER" not in entry and "USE GROUND" not in entry:
            x, y = int(place[1]), int(place[2])
            box = [(x + int(shape[2])) / units, (y + int(shape[3])) / units,
                   (x + int(shape[4])) / units, (y + int(shape[5])) / units]
            pins[name[1]] = (shape[1], box)
    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            head = entry.split(" + ")[0]
            nets[name[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    routed = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "NETS")))
    special = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "SPECIALNETS")))
    tracks = {}
    for start, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault(layer, (int(start), int(step)))
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        found = re.search(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if found:
            blockages.append([int(v) / units for v in found.groups()])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed": routed, "special": special, "blockages": blockages, "tracks": tracks, "units": units}


def box_of(component, macros):
    master, x, y, orientation = component
    size = macros[master]
    width, height = size["width"], size["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what):
        print(("PASS " if passed else "FAIL ") + what)
        if not passed:
            self.failures += 1


ROW_HEIGHT = 0.27
DIE_ASPECT_TOLERANCE = 0.01


def covered_area(boxes, die):
    """Area of the union of boxes inside the die, summed row by row."""
    area = 0.0
    y = die[1]
    while y < die[3] - 1e-9:
        top = min(y + ROW_HEIGHT, die[3])
        spans = sorted((max(b[0], die[0]), min(b[2], die[2])) for b in boxes if b[1] < top - 1e-9 and b[3] > y + 1e-9)
        right = die[0]
        for left, end in spans:
            left = max(left, right)
            if end > left:
                area += (end - left) * (top - y)
                right = end
        y = top
    return area


def macro_pairs(layout, macros):
    """Macros by band (north or south), west to east, in consecutive pairs."""
    die = layout["die"]
    middle = (die[1] + die[3]) / 2
    bands = {"north": [], "south": []}
    for name, component in layout["components"].items():
        if macros[component[0]]["class"] == "BLOCK":
            box = box_of(component, macros)
            bands["north" if box[1] > middle else "south"].append((box[0], name, component))
    return {band: [sorted(members)[index:index + 2] for index in range(0, len(members), 2)]
            for band, members in bands.items()}


def keep_out_boxes(layout, macros, halo):
    boxes = []
    for pairs in macro_pairs(layout, macros).values():
        for pair in pairs:
            pair_boxes = [box_of(component, macros) for _, _, component in pair]
            boxes.append([min(b[0] for b in pair_boxes) - halo, min(b[1] for b in pair_boxes) - halo,
                          max(b[2] for b in pair_boxes) + halo, max(b[3] for b in pair_boxes) + halo])
    return boxes


def check_settings(report, settings, kept_outline):
    # A slice that keeps a released outline is sized by it, so its setting
    # may differ from the target as far as its measured utilization may.
    utilization = float(settings["CORE_UTILIZATION"])
    if kept_outline:
        report.check(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"start utilization setting {settings['CORE_UTILIZATION']} % for a kept outline, "
                     f"target {START_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g} %")
    else:
        report.check(utilization == START_UTILIZATION,
                     f"start utilization setting {settings['CORE_UTILIZATION']} %, target {START_UTILIZATION:g} %")
    report.check(abs(float(settings["SRAM_CHANNEL"]) - CHANNEL) <= CHANNEL_TOLERANCE,
                 f"macro channel setting {settings['SRAM_CHANNEL']} um, target about {CHANNEL:g} um")
    report.check(int(settings["SCAN_CHAINS"]) == CHAINS, f"scan chain setting {settings['SCAN_CHAINS']}, target {CHAINS}")
    for key in ("ROUTING_LAYERS", "CLOCK_LAYERS"):
        top = settings[key].split("-")[-1]
        report.check(LAYERS.index(top) <= LAYERS.index(TOP_LAYER), f"{key} {settings[key]}, top layer {TOP_LAYER}")
    report.check(settings["TOP_SUPPLY_LAYER"] == TOP_LAYER, f"supply pins on {settings['TOP_SUPPLY_LAYER']}, target {TOP_LAYER}")
    edge = set(settings["EDGE_PIN_LAYERS"].split())
    report.check(edge == EDGE_LAYERS, f"edge pin layers {' '.join(sorted(edge))}, target {' '.join(sorted(EDGE_LAYERS))}")
    report.check(float(settings["DIE_ASPECT"]) == 3.0, f"die aspect setting {settings['DIE_ASPECT']}, target 3")


def check_utilization(report, floorplan, macros, settings):
    area = 0.0
    for master, *_ in floorplan["components"].values():
        if macros[master]["cell"]:
            area += macros[master]["width"] * macros[master]["height"]
    die = floorplan["die"]
    blocked = covered_area(keep_out_boxes(floorplan, macros, float(settings["SRAM_HALO"])), die)
    free = (die[2] - die[0]) * (die[3] - die[1]) - blocked
    percent = 100 * area / free
    report.check(abs(percent - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"start utilization {percent:.1f} % of {free:.1f} um2 outside the macro pairs and their keep-outs, "
                 f"target {START_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g} %")


def check_macros(report, layout, macros, settings, legal):
    halo = float(settings["SRAM_HALO"])
    die = layout["die"]
    srams = sorted((component[1], name, component) for name, component in layout["components"].items()
                   if macros[component[0]]["class"] == "BLOCK")
    report.check(len(srams) > 0, f"{len(srams)} macros")
    bands = macro_pairs(layout, macros)
    report.check(len(bands["north"]) == (len(bands["north"]) + len(bands["south"]) + 1) // 2,
                 f"{len(bands['north'])} pairs in the north band, {len(bands['south'])} in the south")

    # North macros stand upright, south ones flipped, so all data pins face the middle.
    wanted = {"north": ("FN", "N"), "south": ("S", "FS")}
    for band, pairs in bands.items():
        for pair in pairs:
            if len(pair) < 2:
                report.check(False, f"macro {pair[0][1]} has no mirrored partner")
                continue
            (_, west_name, west), (_, east_name, east) = pair
            west_box, east_box = box_of(west, macros), box_of(east, macros)
            gap = east_box[0] - west_box[2]
            names = [ORIENTATION_NAMES.get(o, o) for o in wanted[band]]
            report.check((west[3], east[3]) == wanted[band],
                         f"{band} pair {west_name} and {east_name} is {names[0]} then {names[1]}, "
                         f"{ORIENTATION_NAMES.get(west[3], west[3])} then {ORIENTATION_NAMES.get(east[3], east[3])}")
            report.check(abs(gap - CHANNEL) <= CHANNEL_TOLERANCE,
                         f"pair {west_name} and {east_name} shares a channel of {gap:.2f} um")
            report.check(abs(west_box[1] - east_box[1]) < 1e-6, f"pair {west_name} and {east_name} stands level")
            for side, (name, component) in (("east", (west_name, west)), ("west", (east_name, east))):
                size = macros[component[0]]
                edges = set()
                for rects in size["pins"].values():
                    for x1, y1, x2, y2 in rects:
                        centre = (x1 + x2) / 2
                        if component[3] in ("FN", "S"):
                            centre = size["width"] - centre
                        edges.add("west" if centre < size["width"] / 2 else "east")
                report.check(edges == {side}, f"macro {name} has its pins on its {side} side, toward the channel")
    m4_pitch = 0.048
    report.check(all(die[3] - box_of(c, macros)[3] < m4_pitch for pair in bands["north"] for _, _, c in pair),
                 "north band along the north edge")
    report.check(all(box_of(c, macros)[1] - die[1] < m4_pitch for pair in bands["south"] for _, _, c in pair),
                 "south pairs along the south edge")
    if bands["south"]:
        west_pair, east_pair = bands["south"][0], bands["south"][-1]
        report.check(box_of(west_pair[0][2], macros)[0] - die[0] < 0.5 and die[2] - box_of(east_pair[-1][2], macros)[2] < 0.5,
                     "south pairs at the west and east ends")
    north = [box_of(c, macros) for pair in bands["north"] for _, _, c in pair]
    if north:
        west_room, east_room = min(b[0] for b in north) - die[0], die[2] - max(b[2] for b in north)
        report.check(west_room > halo and east_room > halo and abs(west_room - east_room) < 2.0,
                     f"north band centred, {west_room:.2f} and {east_room:.2f} um from the side edges")

    # The slice's shape fills a 3:1 die with the top's own regions.
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = (4 * width + float(settings["TOP_FIXED_WIDTH"])) / (2 * height + float(settings["TOP_FIXED_HEIGHT"]))
    report.check(abs(aspect - float(settings["DIE_ASPECT"])) <= DIE_ASPECT_TOLERANCE * float(settings["DIE_ASPECT"]),
                 f"{width:.2f} x {height:.2f} um makes a die of aspect {aspect:.3f} with the top's regions, target "
                 f"{settings['DIE_ASPECT']} +- {100 * DIE_ASPECT_TOLERANCE:g} %")

    # keep-outs
    for _, name, component in srams:
        box = box_of(component, macros)
        wanted = [max(die[0], box[0] - halo), max(die[1], box[1] - halo),
                  min(die[2], box[2] + halo), min(die[3], box[3] + halo)]
        covered = any(b[0] <= wanted[0] + 1e-6 and b[1] <= wanted[1] + 1e-6 and b[2] >= wanted[2] - 1e-6
                      and b[3] >= wanted[3] - 1e-6 for b in layout["blockages"])
        report.check(covered, f"macro {name} has a keep-out of {halo:g} um")
    if not legal:
        print("SKIP cells in keep-outs: global placement is not legal yet")
        return
    intruders = []
    for name, component in layout["components"].items():
        if component[1] is None or macros[component[0]]["class"] == "BLOCK":
            continue
        box = box_of(component, macros)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for _, macro_name, macro in srams:
            macro_box = box_of(macro, macros)
            if (macro_box[0] - halo < centre[0] < macro_box[2] + halo
                    and macro_box[1] - halo < centre[1] < macro_box[3] + halo):
                intruders.append(f"{name} in the keep-out of {macro_name}")
    report.check(not intruders, f"no cell inside a keep-out ({len(intruders)} found{': ' if intruders else ''}"
                 f"{', '.join(intruders[:3])})")


def check_pins(report, layout):
    die = layout["die"]
    pins = layout["pins"]
    for name, (layer, box) in sorted(pins.items()):
        if name.startswith("in_"):
            side, touches = "west", box[0] <= die[0] + 1e-6
        elif name.startswith("out_"):
            side, touches = "east", box[2] >= die[2] - 1e-6
        else:
            side, touches = "south", box[1] <= die[1] + 1e-6
        inside = box[0] >= die[0] - 1e-6 and box[2] <= die[2] + 1e-6 and box[1] >= die[1] - 1e-6 and box[3] <= die[3] + 1e-6
        if not (touches and inside):
            report.check(False, f"pin {name} on the {side} edge, inside the die")
    edge_pins = [name for name in pins if name.startswith(("in_", "out_"))]
    report.check(all((pins[name][1][0] <= die[0] + 1e-6) == name.startswith("in_") for name in edge_pins)
                 and all((pins[name][1][2] >= die[2] - 1e-6) == name.startswith("out_") for name in edge_pins),
                 f"{len(edge_pins)} lane and control pins, in_ on the west edge and out_ on the east edge")
    others = sorted(name for name in pins if not name.startswith(("in_", "out_")))
    buses = sorted({name.split("[")[0] for name in others})
    report.check(all(pins[name][1][1] <= die[1] + 1e-6 for name in others), f"{' '.join(buses)} on the south edge")
    unequal = []
    for name in pins:
        if name.startswith("in_"):
            partner = "out_" + name[3:]
            if partner not in pins:
                continue
            a, b = pins[name], pins[partner]
            if a[0] != b[0] or abs((a[1][1] + a[1][3]) - (b[1][1] + b[1][3])) > 1e-6:
                unequal.append(name[3:])
    report.check(not unequal, f"in_ and out_ pins at equal heights and layers ({len(unequal)} differ"
                 f"{': ' if unequal else ''}{', '.join(unequal[:3])})")
    for prefix in ("in_", "out_"):
        counts = defaultdict(int)
        for name, (layer, box) in pins.items():
            if name.startswith(prefix):
                counts[layer] += 1
        report.check(set(counts) == EDGE_LAYERS and max(counts.values()) - min(counts.values()) <= 1,
                     f"{prefix} pins alternate on {' and '.join(f'{layer} ({count})' for layer, count in sorted(counts.items()))}")


def check_tracks(report, layout):
    # The top places the slice upright and mirrored (MX), and starts its own
    # tracks on the slice's pin heights. A mirrored pin lands on a track only
    # where the slice's top edge sits at twice the layer's offset, modulo its
    # pitch, and one edge must serve both layers.
    units = layout["units"]
    residues = {}
    for layer in sorted(EDGE_LAYERS):
        start, step = layout["tracks"][layer]
        heights = [round((box[1] + box[3]) / 2 * units) for name, (pin_layer, box) in layout["pins"].items()
                   if pin_layer == layer and name.startswith(("in_", "out_"))]
        off = [height for height in heights if (height - start) % step]
        report.check(heights and not off, f"{len(heights)} edge pins on {layer} on its tracks at {start % step} + k x {step} "
                     f"database units ({len(off)} off)")
        residues[layer] = (start % step, step)
    period = math.lcm(*(step for _, step in residues.values()))
    edges = [edge for edge in range(period) if all((edge - 2 * offset) % step == 0 for offset, step in residues.values())]
    report.check(bool(edges), "mirrored slice has its " + " and ".join(sorted(residues)) + " edge pins on track"
                 + (f" with its top edge at {edges[0]} + k x {period} database units" if edges
                    else f": no top edge modulo {period} database units serves both layers"))


def check_chains(report, layout, settings):
    components = layout["components"]
    loads = defaultdict(list)
    pin_net = {}
    for net, members in layout["nets"].items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net
            loads[net].append((owner, pin))

    def reach(net, depth=0):
        found = []
        for owner, pin in loads[net]:
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI" and SCAN_FLOP.match(components[owner][0]):
                found.append((owner, pin))
            elif depth < 6 and pin == "A" and BUFFER.match(components[owner][0]) and (owner, "Y") in pin_net:
                found += reach(pin_net[(owner, "Y")], depth + 1)
        return found

    flops = {name for name, component in components.items() if SCAN_FLOP.match(component[0])}
    plain = [name for name, component in components.items() if OTHER_FLOP.match(component[0])]
    report.check(not plain, f"no flop without scan ({len(plain)} found)")
    starts = sorted(name for name in layout["pins"] if name.startswith("scan_in"))
    report.check(len(starts) == CHAINS, f"{len(starts)} scan chains, target {CHAINS}")
    seen = set()
    lengths = []
    for start in starts:
        index = start[start.index("["):]
        net = pin_net.get(("PIN", start))
        length, ended = 0, False
        while net is not None and not ended:
            following = [item for item in reach(net) if item != ("PIN", start)]
            ends = [pin for owner, pin in following if owner == "PIN"]
            steps = [owner for owner, pin in following if owner != "PIN"]
            if ends:
                ended = ends == [f"scan_out{index}"] and not steps
                break
            if len(steps) != 1 or steps[0] in seen:
                break
            seen.add(steps[0])
            length += 1
            net = pin_net.get((steps[0], "QN"))
        lengths.append(length)
        report.check(ended and length <= CHAIN_FLOPS,
                     f"chain {start} to scan_out{index}: {length} flops"
                     f"{'' if ended else ', does not reach its scan output'}, at most {CHAIN_FLOPS}")
    if lengths:
        mean = sum(lengths) / len(lengths)
        report.check(max(lengths) - min(lengths) <= max(1, math.ceil(CHAIN_SPREAD * mean)),
                     f"chains balanced, {min(lengths)} to {max(lengths)} flops")
    report.check(seen == flops, f"every scan flop on a chain ({len(flops - seen)} of {len(flops)} left out)")

    enabled = set()
    pending = [pin_net.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                continue
            if pin == "A" and BUFFER.match(components[owner][0]) and (owner, "Y") in pin_net:
                pending.append(pin_net[(owner, "Y")])
            elif pin == "SE":
                enabled.add(owner)
    gates = {name for name, component in components.items() if component[0].startswith("ICG")}
    report.check(flops | gates <= enabled,
                 f"scan_en reaches SE of every scan flop and clock gate ({len((flops | gates) - enabled)} left out)")


def check_layers(report, layout):
    used = {layer for layer, box in layout["pins"].values()} | layout["routed"] | layout["special"]
    above = sorted(layer for layer in used if LAYERS.index(layer) > LAYERS.index(TOP_LAYER))
    report.check(not above, f"pins, wires and grid on {TOP_LAYER} and below ({' '.join(above) or 'none above'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, for the start utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--outline-of", help="DEF of a released floorplan whose outline the layout keeps")
    parser.add_argument("settings", nargs="*", help="the flow's settings, as NAME=VALUE")
    arguments = parser.parse_args()

    global LAYERS
    LAYERS, macros = read_lef(arguments.lef)
    settings = dict(item.split("=", 1) for item in arguments.settings)
    settings = {key: value.strip("'\"") for key, value in settings.items()}
    layout = read_def(arguments.layout)
    floorplan = read_def(arguments.floorplan)

    report = Report()
    check_settings(report, settings, arguments.outline_of)
    if arguments.outline_of:
        released = read_def(arguments.outline_of)["die"]
        report.check(layout["die"] == released, f"outline {layout['die']}, released {released}")
    check_utilization(report, floorplan, macros, settings)
    check_macros(report, layout, macros, settings, not arguments.global_placement)
    check_pins(report, layout)
    check_tracks(report, layout)
    check_chains(report, layout, settings)
    check_layers(report, layout)

    # The spare check reads the DEF again with the strict reader, which fails
    # on a missing section or a count that does not match.
    if settings.get("SPARE_PREFIX"):
        try:
            check_spares(report, layout_reader.read_def(arguments.layout, wires=False),
                         layout_reader.read_lef(arguments.lef), settings)
        except layout_reader.LayoutError as error:
            report.check(False, f"spare cells not checked: {error}")
    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
