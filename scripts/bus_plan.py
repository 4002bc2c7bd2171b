#!/usr/bin/env python3
import argparse
import os
import re
import sys
from dataclasses import dataclass, field

from layout_reader import LayoutError, pin_position, read_def, read_lef

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
SKIPPED_PINS = {"CLK", "SE", "SI"}
SCAN_PORT = re.compile(r"^scan_")
LANES = 4


@dataclass
class Bus:
    name: str
    start: str
    ports: bool = False
    counted: bool = False
    ends: str = None
    rotates: bool = False
    inside: bool = False


# Port registers and the three stages of the slice that takes a lane are no
# stations. The issue registers are, and so is every reset register, the
# slices' own included. The reset comes first, because the other buses pass
# the gates of synchronous resets by its nets.
BUSES = [
    Bus("reset", r"^rst_n$", ports=True, inside=True),
    Bus("mb_data", r"^mb_data\[", ports=True, ends=r"^u_west_port\."),
    Bus("mb_desc", r"^mb_desc\[", ports=True, ends=r"^u_west_port\."),
    Bus("lr_data", r"^lr_data\[", ports=True, ends=r"^u_loss_estimator\."),
    Bus("lanes, north chain", r"^u_issue_stage\.north_lanes\[", counted=True, ends=r"^u_east_port\.", rotates=True),
    Bus("lanes, south chain", r"^u_issue_stage\.south_lanes\[", counted=True, ends=r"^u_east_port\.", rotates=True),
    Bus("control bundle, north chain", r"^u_issue_stage\.north_(valid|bundle\[)", counted=True),
    Bus("control bundle, south chain", r"^u_issue_stage\.south_(valid|bundle\[)", counted=True),
    Bus("coefficients, north chain", r"^u_issue_stage\.(north_bundle\[(1[7-9]|[2-9]\d|\d{3})\]|north_coefficients)", counted=True),
    Bus("coefficients, south chain", r"^u_issue_stage\.(south_bundle\[(1[7-9]|[2-9]\d|\d{3})\]|south_coefficients)", counted=True),
    Bus("descriptor spine", r"^u_issue_stage\.issue_(valid|descriptor\[)", counted=True, ends=r"^u_east_port\."),
    Bus("credits", r"^u_east_port\.credit", ends=r"^u_west_port\."),
    Bus("tx_data", r"^u_east_port\.tx_data\["),
    Bus("tx_desc", r"^u_east_port\.tx_desc\["),
]


@dataclass
class Path:
    registers: int
    nets: list
    length: float
    end: str
    passed: list = field(default_factory=list)


@dataclass
class Level:
    layout: object
    masters: dict
    placed: bool
    net_of: dict = field(default_factory=dict)
    reset: set = field(default_factory=set)

    def __post_init__(self):
        for net in self.layout.nets.values():
            for connection in net.connections:
                self.net_of[connection] = net.name
        for component in self.layout.components.values():
            if component.master not in self.masters:
                raise LayoutError(f"{self.layout.path}: {component.name} is a {component.master}, which no LEF holds")

    def master(self, instance):
        return self.masters[self.layout.components[instance].master]

    def outputs(self, instance):
        master = self.master(instance)
        return [name for name, pin in master.pins.items() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]

    def edge(self, pin):
        x, y = self.layout.pins[pin]["at"]
        die = self.layout.die
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    # Placed layouts have no wires, and a net then counts its half perimeter.
    def length(self, name):
        net = self.layout.nets[name]
        if not self.placed:
            return net.length
        points = []
        for owner, pin in net.connections:
            if owner == "PIN":
                points.append(self.layout.pins[pin]["at"])
            elif self.layout.components[owner].x is not None:
                component = self.layout.components[owner]
                points.append(pin_position(component, self.masters[component.master], pin))
        points = [point for point in points if point]
        if len(points) < 2:
            return 0.0
        xs, ys = zip(*points)
        return max(xs) - min(xs) + max(ys) - min(ys)


def unit(name):
    if "." in name:
        return name.split(".")[0]
    if "$" in name:
        return name.split("$")[0]
    return None


def pins_label(level, pin):
    bus = pin.split("[")[0]
    return f"{bus} pins ({level.edge(pin)})"


class Tracer:
    def __init__(self, top, partition, bus):
        self.top = top
        self.partition = partition
        self.bus = bus
        self.inner = {}

    def consumer(self, level, instance):
        if level is not self.top:
            return "inside"
        reached = [instance]
        for _ in range(8):
            named = sorted({unit(name) for name in reached if unit(name)})
            if named:
                return ", ".join(named)
            following = []
            for name in reached:
                for pin in level.outputs(name):
                    net = level.net_of.get((name, pin))
                    if net:
                        following += [owner for owner, _ in level.layout.nets[net].connections
                                      if owner not in ("PIN", name)]
            reached = sorted(set(following))
        return "top logic"

    def reset_gate(self, level, instance, pin):
        master = level.master(instance)
        inputs = [name for name, found in master.pins.items() if found.direction == "INPUT" and found.use == "SIGNAL"]
        if len(inputs) != 2 or pin not in inputs:
            return False
        other = inputs[1] if inputs[0] == pin else inputs[0]
        if level.net_of.get((instance, other)) not in level.reset:
            return False
        driver = instance
        while True:
            outputs = level.outputs(driver)
            net = level.net_of.get((driver, outputs[0])) if outputs else None
            loads = [(owner, name) for owner, name in level.layout.nets[net].connections if owner != driver] if net else []
            if len(loads) != 1 or loads[0][0] == "PIN":
                return False
            owner, name = loads[0]
            master = level.master(owner).name
            if FLOP.match(master):
                return name == "D"
            if not BUFFER.match(master):
                return False
            driver = owner

    # Every path from a net to the ends of the bus. A bit passes buffers,
    # registers and the gate of a register's synchronous reset, and ends at
    # any other cell, at an end register of the bus or at a port.
    def follow(self, level, net, registers, nets, length, seen):
        if net in seen:
            return []
        seen = seen | {net}
        nets = nets + [(level is self.top, net)]
        length += level.length(net)
        found = []
        for owner, pin in level.layout.nets[net].connections:
            if pin in SKIPPED_PINS:
                continue
            if owner == "PIN":
                if level.layout.pins[pin]["direction"] == "OUTPUT" and not SCAN_PORT.match(pin):
                    found.append(Path(registers, nets, length, ("port", pin)))
                continue
            master = level.master(owner)
            if pin not in master.pins or master.pins[pin].direction != "INPUT":
                continue
            if level is self.top and master.name == self.partition.layout.design:
                found += self.through_slice(owner, pin, registers, nets, length, seen)
            elif self.bus.ends and level is self.top and re.match(self.bus.ends, owner):
                found.append(Path(registers, nets, length, ("unit", unit(owner))))
            elif BUFFER.match(master.name) or (FLOP.match(master.name) and pin == "D") \
                    or (pin != "D" and self.reset_gate(level, owner, pin)):
                step = 1 if FLOP.match(master.name) else 0
                for output in level.outputs(owner):
                    if (owner, output) not in level.net_of:
                        continue
                    for path in self.follow(level, level.net_of[(owner, output)], registers + step, nets, length, seen):
                        if step and level is self.top and unit(owner):
                            path.passed.insert(0, unit(owner))
                        found.append(path)
            else:
                found.append(Path(registers, nets, length, ("unit", self.consumer(level, owner))))
        return found

    # A bit that leaves the slice goes on at the top. A lane bit that the
    # slice takes goes on as the same bit of the lane that the slice appends.
    def through_slice(self, instance, pin, registers, nets, length, seen):
        if pin not in self.inner:
            inner_net = self.partition.net_of.get(("PIN", pin))
            self.inner[pin] = self.follow(self.partition, inner_net, 0, [], 0.0, set()) if inner_net else []
        found = []
        for path in self.inner[pin]:
            outer = self.top.net_of.get((instance, path.end[1])) if path.end[0] == "port" else None
            if outer is not None:
                found += self.follow(self.top, outer, registers + path.registers, nets + path.nets,
                                     length + path.length, seen)
        if not found and self.bus.rotates and pin.startswith("in_lanes["):
            bit = int(pin[len("in_lanes["):-1])
            width = sum(1 for name in self.partition.layout.pins if name.startswith("in_lanes[")) // LANES
            outer = self.top.net_of.get((instance, f"out_lanes[{(LANES - 1) * width + bit}]"))
            if bit < width and outer is not None:
                found = self.follow(self.top, outer, registers, nets, length, seen)
        if not found:
            consumed = [path for path in self.inner[pin] if path.end[0] != "port"]
            if self.bus.inside and consumed:
                deepest = max(consumed, key=lambda path: path.registers)
                found = [Path(registers + deepest.registers, nets + deepest.nets, length + deepest.length,
                              ("unit", instance))]
            else:
                found = [Path(registers, nets, length, ("unit", instance))]
            return found
        for path in found:
            path.passed.insert(0, instance)
        return found


def trace(bus, top, partition):
    tracer = Tracer(top, partition, bus)
    layout = top.layout
    if bus.ports:
        starts = sorted(name for name in layout.pins if re.match(bus.start, name) and not layout.pins[name]["special"])
        nets = [top.net_of.get(("PIN", name)) for name in starts]
    else:
        starts = sorted(name for name, component in layout.components.items()
                        if re.match(bus.start, name) and FLOP.match(component.master))
        nets = [top.net_of.get((name, top.outputs(name)[0])) for name in starts]
    if not starts:
        raise LayoutError(f"bus {bus.name}: nothing in {layout.path} matches {bus.start}")
    bits = []
    for net in nets:
        paths = tracer.follow(top, net, 1 if bus.counted else 0, [], 0.0, set()) if net else []
        bits.append([path for path in paths if path.end[1]])
    return tracer, starts, bits


def compress(names):
    groups = []
    for name in names:
        found = re.match(r"^(.*?)(\d+)$", name)
        if groups and found and groups[-1][0] == found[1] and groups[-1][2] is not None \
                and int(found[2]) == groups[-1][2] + 1:
            groups[-1][2] = int(found[2])
        elif found:
            groups.append([found[1], int(found[2]), int(found[2])])
        else:
            groups.append([name, None, None])
    words = []
    for prefix, first, last in groups:
        if first is None:
            words.append(prefix)
        elif first == last:
            words.append(f"{prefix}{first}")
        else:
            words.append(f"{prefix}{first} to {prefix}{last}")
    return ", ".join(words)


def read_slack(paths):
    runs = []
    for path in paths:
        try:
            with open(path) as file:
                rows = [line.rstrip("\n").split("\t") for line in file]
        except OSError as error:
            raise LayoutError(f"cannot read flat slack {path}: {error.strerror}")
        if not rows or rows[0] != ["net", "setup_ns", "hold_ns"]:
            raise LayoutError(f"{path} is no table of net slack")
        table = {}
        for row in rows[1:]:
            try:
                table[row[0].replace("\\", "")] = [None if value == "-" else float(value) for value in row[1:3]]
            except (IndexError, ValueError):
                raise LayoutError(f"{path}: line {' '.join(row)} not understood")
        runs.append((path, table))
    return runs


# Setup is given at the slow corner and hold at the fast one, for each mode.
def slack_columns(runs):
    columns = []
    for check, column, corner in (("setup", 0, "SS"), ("hold", 1, "FF")):
        for path, table in runs:
            label = os.path.splitext(os.path.basename(path))[0]
            mode, _, run_corner = label.rpartition("_")
            if run_corner == corner:
                columns.append((f"{check} {corner} {mode} (ns)", column, [(path, table)]))
    if not columns:
        raise LayoutError("no flat slack table is named MODE_SS or MODE_FF")
    return columns


def worst(runs, bus, nets, column):
    values = []
    for path, table in runs:
        missing = sorted(net for net in nets if net not in table)
        if missing:
            raise LayoutError(f"{path} has no slack for {len(missing)} nets of bus {bus} ({', '.join(missing[:3])})")
        values += [table[net][column] for net in nets if table[net][column] is not None]
    if not values:
        raise LayoutError(f"bus {bus}: no timed path through its nets")
    return min(values)


def measure(bus, top, partition, runs):
    tracer, starts, bits = trace(bus, top, partition)
    if bus.name == "reset":
        top.reset = {net for paths in bits for path in paths for own, net in path.nets if own}
        partition.reset = {net for path in tracer.inner.get("rst_n", []) for own, net in path.nets}
        if not partition.reset:
            raise LayoutError(f"the reset reaches no net inside {partition.layout.design}")
    complete = [paths for paths in bits if paths]
    if not complete:
        raise LayoutError(f"bus {bus.name}: no bit reaches an end")

    stations = [max(path.registers for path in paths) for paths in complete]
    top_nets = {net for paths in complete for path in paths for own, net in path.nets if own}
    wire = sum(top.length(net) for net in top_nets)
    longest = max(path.length for paths in complete for path in paths)
    layers = sorted({layer for net in top_nets for layer in top.layout.nets[net].wires},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not top.placed and (wire <= 0 or not layers):
        raise LayoutError(f"bus {bus.name} has no routed wire at the top")

    route = [pins_label(top, starts[0]) if bus.ports else unit(starts[0])]
    ends = []
    for paths in complete:
        for path in paths:
            for name in path.passed:
                if name not in route:
                    route.append(name)
            label = pins_label(top, path.end[1]) if path.end[0] == "port" else path.end[1]
            for name in label.split(", "):
                if name not in ends:
                    ends.append(name)
    route += sorted(name for name in ends if name not in route)

    slacks = [f"{worst(table, bus.name, top_nets, column):.3f}" for head, column, table in slack_columns(runs)]
    low, high = min(stations), max(stations)
    return (bus.name, str(len(starts)), f"{wire:.0f}", f"{longest:.0f}", str(high) if low == high else f"{low} to {high}",
            " ".join(layers) if layers else "not routed", compress(route), *slacks)


def write_table(arguments, rows, runs):
    head = ("bus", "width", "top wire (um)", "longest bit (um)", "stations", "layers", "instances",
            *[head for head, column, table in slack_columns(runs)])
    estimate = " Both are estimated from placement, since the layouts are not routed." if arguments.placed else ""
    lines = [
        "Bus plan",
        "========",
        "",
        "Every bus of the top level is listed with the figures of its layout. Top wire is the length of the bus's "
        "wires at the top, summed over its bits. Longest bit adds the wires inside the slices that a bit passes, for "
        f"the longest bit.{estimate} Stations are the registers that a bit passes between the ends of the bus, other "
        "than the port registers and the three stages of the slice that takes a lane, and the highest count over the "
        "bits is given. The instances are the bus's source, those that it passes and its destinations. Each "
        "slack is the worst over the paths through the bus's wires in the flat timing of both levels, setup at SS and "
        "hold at FF, in each mode.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [head] + list(rows):
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines += ["", f"Layouts: {arguments.top_def}, {arguments.slice_def}. Timing: {', '.join(arguments.slack)}.", ""]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="bus plan table of the top level")
    parser.add_argument("--top-def", required=True, help="routed DEF of the top")
    parser.add_argument("--slice-def", required=True, help="routed DEF of the slice")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs and the slice abstract")
    parser.add_argument("--slack", nargs="+", required=True, help="net slack tables of the flat timing runs")
    parser.add_argument("--placed", action="store_true", help="lengths from placement, for layouts not yet routed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        top = Level(read_def(arguments.top_def), masters, arguments.placed)
        partition = Level(read_def(arguments.slice_def), masters, arguments.placed)
        for level in (top, partition):
            if not arguments.placed and not level.layout.routed:
                raise LayoutError(f"{level.layout.path} has no routed wires")
        runs = read_slack(arguments.slack)
        rows = [measure(bus, top, partition, runs) for bus in BUSES]
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    write_table(arguments, rows, runs)
    for row in rows:
        print(" | ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
