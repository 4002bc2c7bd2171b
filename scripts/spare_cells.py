#!/usr/bin/env python3
"""Write a copy of a placed DEF with the spare cells of one region taken out."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from layout_reader import LayoutError, read_def, read_lef

KIND = re.compile(r"^(SDFH|AOI22|OAI22|NAND2|NOR2|INV|BUF|TIEHI|TIELO)x")
REGISTER = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)x")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
SETTINGS = ("SPARE_PREFIX", "SPARE_KINDS", "SPARE_REACH", "SPARE_SHARE")


def kind_of(master):
    found = KIND.match(master)
    if not found:
        return None
    return "flop" if found[1] == "SDFH" else found[1].lower()


def is_spare(name, prefix):
    return name.startswith(prefix) and not name.endswith("_tie")


def listing(items, count=3):
    items = list(items)
    if not items:
        return ""
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ": " + ", ".join(items[:count]) + more


def centre(component, master):
    width, height = master.width, master.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


def west_minimums(text):
    minimums = []
    for term in text.split():
        kinds, _, least = term.partition(":")
        if not kinds or not least.isdigit():
            raise LayoutError(f"SPARE_WEST term {term} is not kind+kind:count")
        minimums.append((kinds.split("+"), int(least)))
    return minimums


def near_minimums(text):
    minimums = []
    for term in text.split():
        module, _, counts = term.partition(":")
        wanted = []
        for item in counts.split(","):
            kinds, _, least = item.partition(":")
            if not kinds or not least.isdigit():
                raise LayoutError(f"SPARE_NEAR term {term} is not prefix:kind:count,kind:count")
            wanted.append((kinds.split("+"), int(least)))
        if not module or not wanted:
            raise LayoutError(f"SPARE_NEAR term {term} is not prefix:kind:count,kind:count")
        minimums.append((module, wanted))
    return minimums


def group_of(name):
    return name.rsplit("_", 1)[0]


def group_centres(points):
    members = defaultdict(list)
    for name, point in points.items():
        members[group_of(name)].append(point)
    return {group: (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
            for group, found in members.items()}


def module_centroid(registers, module):
    points = [point for name, point in registers if name.startswith(module)]
    if not points:
        return None, 0
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)), len(points)


def groups_near(centres, centroid, reach):
    return {group for group, (x, y) in centres.items() if abs(x - centroid[0]) + abs(y - centroid[1]) <= reach}


def nets_of(layout, masters):
    components = layout.components
    net_of, tie_nets, driven = {}, set(), set()
    for net in layout.nets.values():
        for owner, pin in net.connections:
            net_of[(owner, pin)] = net
            if owner in components:
                master = masters[components[owner].master]
                if pin in master.pins and master.pins[pin].direction == "OUTPUT":
                    driven.add(net.name)
                    if TIE.match(master.name):
                        tie_nets.add(net.name)
            elif layout.pins.get(pin, {}).get("direction") == "INPUT":
                driven.add(net.name)
    return net_of, tie_nets, driven


def loads_of(layout, masters, net_of, net, scan):
    # A spare flop stays on its scan chain, which can pass through repeaters
    # of the flow before the next SI pin or a scan output, so with scan set
    # those are followed and not counted as loads.
    components = layout.components
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net.name in seen:
            continue
        seen.add(net.name)
        for owner, pin in net.connections:
            if owner not in components:
                if not (scan and pin.startswith("scan_out")):
                    found.append(f"{owner}/{pin}")
                continue
            master = masters[components[owner].master]
            if pin in master.pins and master.pins[pin].direction == "OUTPUT":
                continue
            if scan and pin == "SI":
                continue
            if scan and REPEATER.match(master.name) and (owner, "Y") in net_of:
                pending.append(net_of[(owner, "Y")])
            else:
                found.append(f"{owner}/{pin}")
    return found


def usage(layout, masters, nets, name, kind):
    net_of, tie_nets, driven = nets
    uses = []
    for pin, port in masters[layout.components[name].master].pins.items():
        net = net_of.get((name, pin))
        if net is None:
            continue
        if port.direction == "INPUT" and (kind != "flop" or pin == "D"):
            if net.name not in tie_nets and net.name in driven:
                uses.append(f"{pin} on {net.name}")
        elif port.direction == "OUTPUT":
            loads = loads_of(layout, masters, net_of, net, kind == "flop")
            if loads:
                uses.append(f"{pin} drives {loads[0]}" + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
    return uses


def is_output(layout, masters, owner, pin):
    if owner not in layout.components:
        return layout.pins.get(pin, {}).get("direction") == "INPUT"
    master = masters[layout.components[owner].master]
    return pin in master.pins and master.pins[pin].direction == "OUTPUT"


def driver_of(layout, masters, net):
    drivers = [(owner, pin) for owner, pin in net.connections if is_output(layout, masters, owner, pin)]
    return drivers[0] if len(drivers) == 1 else None


def clock_source(layout, masters, net_of, name, clock):
    # back from CLK over buffers and inverters to a port or another cell
    net = net_of.get((name, "CLK"))
    seen = set()
    inverted = False
    while net is not None and net.name not in seen:
        seen.add(net.name)
        driver = driver_of(layout, masters, net)
        if driver is None:
            return f"net {net.name} without one driver"
        owner, pin = driver
        if owner not in layout.components:
            if pin != clock:
                return f"port {pin}"
            return "an odd number of inverters" if inverted else None
        master = layout.components[owner].master
        if CLOCK_GATE.match(master):
            return f"gate {owner}"
        if not REPEATER.match(master):
            return f"{owner} ({master})"
        inverted ^= master.startswith("INV")
        net = net_of.get((owner, "A"))
    return "no clock net" if net is None else f"a loop at {net.name}"


def on_chain(layout, masters, net_of, name):
    # SI from a scan input or a scan flop, QN on to an SI or a scan output
    components = layout.components
    net, seen, fed = net_of.get((name, "SI")), set(), False
    while net is not None and net.name not in seen:
        seen.add(net.name)
        driver = driver_of(layout, masters, net)
        if driver is None:
            break
        owner, pin = driver
        if owner not in components:
            fed = pin.startswith("scan_in")
            break
        master = components[owner].master
        if SCAN_FLOP.match(master):
            fed = True
            break
        if not REPEATER.match(master):
            break
        net = net_of.get((owner, "A"))

    pending, seen, reaches = [net_of.get((name, "QN"))], set(), False
    while pending and not reaches:
        net = pending.pop()
        if net is None or net.name in seen:
            continue
        seen.add(net.name)
        for owner, pin in net.connections:
            if owner not in components:
                reaches = reaches or pin.startswith("scan_out")
            elif pin == "SI" and SCAN_FLOP.match(components[owner].master):
                reaches = True
            elif REPEATER.match(components[owner].master) and pin == "A" and (owner, "Y") in net_of:
                pending.append(net_of[(owner, "Y")])
    return fed, reaches


def check_spares(report, layout, masters, settings, west_edge=None, count_used=False):
    try:
        missing = [key for key in SETTINGS if not settings.get(key)]
        if missing:
            raise LayoutError(f"settings missing: {' '.join(missing)}")
        prefix = settings["SPARE_PREFIX"]
        wanted = settings["SPARE_KINDS"].split()
        reach = float(settings["SPARE_REACH"])
        share = float(settings["SPARE_SHARE"])
        minimums = west_minimums(settings.get("SPARE_WEST", ""))
        near = near_minimums(settings.get("SPARE_NEAR", ""))
        ungated = settings.get("SPARE_UNGATED", "0") not in ("", "0")
        clock = settings.get("SPARE_CLOCK", "clk")

        spares, cells, registers, faults = {}, 0, [], []
        for name, component in layout.components.items():
            master = masters.get(component.master)
            if master is None:
                raise LayoutError(f"{name} is a {component.master}, which no LEF holds")
            if is_spare(name, prefix):
                kind = kind_of(component.master)
                if kind is None:
                    faults.append(f"{name} is a {component.master}")
                elif component.x is None:
                    faults.append(f"{name} not placed")
                else:
                    spares[name] = (kind, centre(component, master))
            elif master.is_cell and component.x is not None:
                cells += 1
                if REGISTER.match(component.master):
                    registers.append((name, centre(component, master)))
        nets = nets_of(layout, masters)
    except (LayoutError, ValueError) as error:
        report.check(False, f"spare cells not checked: {error}")
        return

    # used spares
    # A spare that a change has wired into its logic, with an input on a
    # driven net other than a tie net or an output with a load, becomes an
    # ordinary cell. An input on no net or on an undriven net leaves it a
    # spare, so that the tie item below still catches it. Groups keep the
    # centres that they had before any change.
    centres = group_centres({name: point for name, (_, point) in spares.items()})
    used = {name: usage(layout, masters, nets, name, kind) for name, (kind, _) in spares.items()}
    used = {name: uses for name, uses in used.items() if uses}
    print(f"{len(used)} spare cells used by a change, {'counted as spares' if count_used else 'not counted'}"
          + "".join(f"\n  {name} {spares[name][0]}: {', '.join(uses)}" for name, uses in sorted(used.items())))
    if not count_used:
        for name in used:
            kind, point = spares.pop(name)
            cells += 1
            if kind == "flop":
                registers.append((name, point))

    # count
    percent = 100 * len(spares) / cells if cells else 0.0
    report.check(cells and percent >= share and not faults,
                 f"{len(spares)} spare cells, {percent:.2f} % of the {cells} other placed standard cells, "
                 f"at least {share:g} %{listing(faults)}")

    # kinds
    counts = Counter(kind for kind, _ in spares.values())
    absent = [kind for kind in wanted if not counts[kind]]
    report.check(wanted and not absent, "spare kinds " + ", ".join(f"{kind} {counts[kind]}" for kind in wanted)
                 + f", at least one of each ({len(absent)} absent{listing(absent)})")

    # spread
    places = defaultdict(list)
    for kind, point in spares.values():
        places[kind].append(point)
    worst = (0.0, None, None)
    beyond = 0
    for name, (x, y) in registers:
        far = False
        for kind in wanted:
            gap = min((abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in places[kind]), default=math.inf)
            far = far or gap > reach
            if gap > worst[0] or worst[1] is None:
                worst = (gap, name, kind)
        beyond += far
    distance, register, kind = worst
    if register is None:
        farthest = ", none found"
    elif math.isinf(distance):
        farthest = f", {register} and every other with no {kind} at all"
    else:
        farthest = f", the farthest {register} at {distance:.1f} um from its nearest {kind}"
    report.check(registers and not beyond, f"spare spread: {len(registers)} registers, {beyond} farther than "
                 f"{reach:g} um from a spare of some kind{farthest}")

    # west region of the top
    if minimums and west_edge is None:
        report.check(False, "spares in the west region not counted without the slices placed")
    elif minimums:
        inside = Counter(kind for kind, (x, y) in spares.values() if x < west_edge)
        short = []
        terms = []
        for kinds, least in minimums:
            found = sum(inside[kind] for kind in kinds)
            terms.append(f"{'+'.join(kinds)} {found} of at least {least}")
            if found < least:
                short.append("+".join(kinds))
        report.check(not short, f"spares in the west region, west of {west_edge:.2f} um: {', '.join(terms)} "
                     f"({len(short)} short{listing(short)})")

    # spares near named modules
    # A group counts for a module where its centre lies within the reach of
    # the centroid of the module's registers, so one group can serve two.
    for module, wanted_near in near:
        centroid, found = module_centroid(registers, module)
        if centroid is None:
            report.check(False, f"spares near {module}: no register named {module}*")
            continue
        groups = groups_near(centres, centroid, reach)
        inside = Counter(kind for name, (kind, _) in spares.items() if group_of(name) in groups)
        short, terms = [], []
        for kinds, least in wanted_near:
            count = sum(inside[kind] for kind in kinds)
            terms.append(f"{'+'.join(kinds)} {count} of at least {least}")
            if count < least:
                short.append("+".join(kinds))
        report.check(not short, f"spares near {module}, {len(groups)} groups within {reach:g} um of the centroid "
                     f"({centroid[0]:.2f}, {centroid[1]:.2f}) um of its {found} registers: {', '.join(terms)} "
                     f"({len(short)} short{listing(short)})")

    # spare flops on the ungated clock and on a chain
    if ungated:
        net_of = nets[0]
        flops = sorted(name for name, (kind, _) in spares.items() if kind == "flop")
        sources = {name: clock_source(layout, masters, net_of, name, clock) for name in flops}
        gated = [f"{name} behind {source}" for name, source in sources.items() if source]
        report.check(flops and not gated, f"spare flops clocked from port {clock} over buffers and inverters alone: "
                     f"{len(flops) - len(gated)} of {len(flops)}, {len(gated)} not{listing(gated, len(gated))}")
        chains = {name: on_chain(layout, masters, net_of, name) for name in flops}
        off = [f"{name} ({'no chain into SI' if not fed else 'QN reaches no SI or scan output'})"
               for name, (fed, reaches) in chains.items() if not (fed and reaches)]
        report.check(flops and not off, f"spare flops on a scan chain: {len(flops) - len(off)} of {len(flops)}"
                     f"{listing(off)}")

    # inputs tied, outputs open
    components = layout.components
    net_of, tie_nets, _ = nets
    inputs, loose, loaded = 0, [], []
    for name, (kind, _) in sorted(spares.items()):
        for pin, port in masters[components[name].master].pins.items():
            net = net_of.get((name, pin))
            tied_input = pin == "D" if kind == "flop" else port.direction == "INPUT"
            if tied_input:
                inputs += 1
                if net is None or net.name not in tie_nets:
                    loose.append(f"{name}/{pin}")
            elif kind != "flop" and port.direction == "OUTPUT" and net is not None:
                if any(member != (name, pin) for member in net.connections):
                    loaded.append(f"{name}/{pin}")
    report.check(inputs and not loose and not loaded,
                 f"spare inputs tied: {inputs - len(loose)} of {inputs} gate inputs and flop D pins on a tie cell"
                 f"{listing(loose)}, {len(loaded)} spare gate outputs with a load{listing(loaded)}")


def remove_spares(text, prefix, slice_master=None):
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not (found and die and units):
        raise LayoutError("no COMPONENTS section, die area or units")
    entries = found[2].split(";")
    places = {}
    for entry in entries[:-1]:
        head = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?",
                         entry, re.S)
        if not head:
            raise LayoutError(f"unreadable component {entry.strip()[:60]}")
        places[head[1]] = (head[2], int(head[3]) if head[3] else None)

    # The top's west region ends at its first slice column. The slice loses
    # the groups whose spares lie on average in the west third of the die.
    if slice_master:
        columns = [x for master, x in places.values() if master == slice_master and x is not None]
        if not columns:
            raise LayoutError(f"no placed {slice_master}")
        edge = min(columns)
        removed = {name for name, (master, x) in places.items() if is_spare(name, prefix) and x is not None and x < edge}
    else:
        edge = int(die[1]) + (int(die[3]) - int(die[1])) / 3
        groups = defaultdict(list)
        for name, (master, x) in places.items():
            if is_spare(name, prefix) and x is not None:
                group = re.match(rf"{re.escape(prefix)}(\d+_\d+)_", name)
                groups[group[1] if group else name].append((name, x))
        removed = {name for members in groups.values() if sum(x for _, x in members) / len(members) < edge
                   for name, _ in members}

    return without_components(text, removed), removed, edge / int(units[1])


def without_components(text, removed):
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        raise LayoutError("no COMPONENTS section")
    entries = found[2].split(";")
    kept = [entry for entry in entries[:-1] if re.search(r"-\s+(\S+)", entry)[1] not in removed]
    body = ";".join(kept + entries[-1:])
    text = text[:found.start()] + f"COMPONENTS {len(kept)} ;" + body + text[found.end(2):]

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise LayoutError("no NETS section")
    pins = re.sub(r"\(\s*(\S+)\s+\S+\s*\)\s*", lambda member: "" if member[1] in removed else member[0], nets[1])
    return text[:nets.start(1)] + pins + text[nets.end(1):]


def spares_near(path, lefs, prefix, module, reach):
    # the groups that the check's item counts for the module
    layout = read_def(path, wires=False)
    masters = read_lef(lefs)
    points, registers = {}, []
    for name, component in layout.components.items():
        master = masters.get(component.master)
        if master is None or component.x is None:
            continue
        if is_spare(name, prefix) and kind_of(component.master):
            points[name] = centre(component, master)
        elif master.is_cell and REGISTER.match(component.master):
            registers.append((name, centre(component, master)))
    centroid, _ = module_centroid(registers, module)
    if centroid is None:
        raise LayoutError(f"no register named {module}*")
    groups = groups_near(group_centres(points), centroid, reach)
    return {name for name in points if group_of(name) in groups}, groups, centroid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--output", required=True, help="DEF to write without the spares of the region")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of the spares")
    parser.add_argument("--west-of", metavar="MASTER", help="take out the spares west of the first instance of MASTER, "
                        "in place of the groups of the west third")
    parser.add_argument("--near", metavar="PREFIX", help="take out the spare groups within the reach of the centroid "
                        "of the registers named PREFIX*, in place of a west region")
    parser.add_argument("--reach", type=float, default=30.0, help="reach of --near in um, along x plus y")
    parser.add_argument("--lef", nargs="+", help="technology and cell LEFs, for --near")
    arguments = parser.parse_args()

    if arguments.near:
        if not arguments.lef:
            print("--near needs --lef")
            return 1
        try:
            removed, groups, centroid = spares_near(arguments.layout, arguments.lef, arguments.prefix, arguments.near,
                                                    arguments.reach)
            with open(arguments.layout) as file:
                text = without_components(file.read(), removed)
        except (LayoutError, OSError) as error:
            print(f"cannot take spares out of {arguments.layout}: {error}")
            return 1
        if not removed:
            print(f"{arguments.layout} has no spare within {arguments.reach:g} um of {arguments.near}")
            return 1
        with open(arguments.output, "w") as file:
            file.write(text)
        print(f"{arguments.output}: {len(removed)} spares of {len(groups)} groups within {arguments.reach:g} um of "
              f"({centroid[0]:.2f}, {centroid[1]:.2f}) um, the centroid of {arguments.near}, taken out")
        return 0

    try:
        with open(arguments.layout) as file:
            text = file.read()
        text, removed, edge = remove_spares(text, arguments.prefix, arguments.west_of)
    except (LayoutError, OSError) as error:
        print(f"cannot take spares out of {arguments.layout}: {error}")
        return 1
    if not removed:
        print(f"{arguments.layout} has no spare west of {edge:.2f} um")
        return 1
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"{arguments.output}: {len(removed)} spares west of {edge:.2f} um taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
