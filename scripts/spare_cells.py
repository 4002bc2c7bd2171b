#!/usr/bin/env python3
"""Write a copy of a placed DEF with the spare cells of one region taken out."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from layout_reader import LayoutError

KIND = re.compile(r"^(SDFH|AOI22|OAI22|NAND2|NOR2|INV|BUF|TIEHI|TIELO)x")
REGISTER = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)x")
REPEATER = re.compile(r"^(BUF|INV|HB)")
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
    # spare, so that the tie item below still catches it.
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

    kept = [entry for entry in entries[:-1] if re.search(r"-\s+(\S+)", entry)[1] not in removed]
    body = ";".join(kept + entries[-1:])
    text = text[:found.start()] + f"COMPONENTS {len(kept)} ;" + body + text[found.end(2):]

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise LayoutError("no NETS section")
    pins = re.sub(r"\(\s*(\S+)\s+\S+\s*\)\s*", lambda member: "" if member[1] in removed else member[0], nets[1])
    return text[:nets.start(1)] + pins + text[nets.end(1):], removed, edge / int(units[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--output", required=True, help="DEF to write without the spares of the region")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of the spares")
    parser.add_argument("--west-of", metavar="MASTER", help="take out the spares west of the first instance of MASTER, "
                        "in place of the groups of the west third")
    arguments = parser.parse_args()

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
