#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import threading
from collections import Counter

import numpy as np

from gate_netlist import Netlist

BLOCKS = ("fec_slice",)
BUFFERS = re.compile(r"^(BUF|HB\d)")
WORDS = 64
SEED = 11


class Library:
    """Output functions of the kit's cells, from their Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                self.read(source.read())

    def read(self, text):
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]", body):
                self.sequential.add(cell)
            functions = {}
            pins = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
            for number, (position, pin) in enumerate(pins):
                stop = pins[number + 1][0] if number + 1 < len(pins) else len(body)
                block = body[position:stop]
                if not re.search(r"direction\s*:\s*\"?output", block):
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", block)
                functions[pin] = function.group(1) if function else None
            self.outputs[cell] = functions

    def output_pins(self, master, pins):
        if master in BLOCKS:
            return [pin for pin in pins if pin.startswith("out_") or pin.startswith("scan_out")]
        if master not in self.outputs:
            raise ValueError(f"cell {master} is not in the libraries")
        return [pin for pin in pins if pin in self.outputs[master]]

    def is_leaf_cell(self, master):
        return master in BLOCKS or master in self.sequential


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "ZERO", text)
    return re.sub(r"\b1\b", "ONE", text)


def register_name(cell):
    return re.sub(r"\$_.*$", "", cell)


class Simulation:
    """Values of every net over the same random patterns on registers, ports and block outputs."""

    def __init__(self, netlist, library, leaves, held):
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.held = held
        self.driver = {}
        for cell in netlist.order:
            master, pins = netlist.cells[cell]
            for pin in library.output_pins(master, pins):
                if pins[pin] in self.driver:
                    raise ValueError(f"net {pins[pin]} has two drivers")
                self.driver[pins[pin]] = (cell, pin)
        self.values = {}
        self.compiled = {}

    def is_input(self, net):
        port = net.split("[")[0]
        return port in self.netlist.ports and self.netlist.ports[port][0] == "input"

    def leaf(self, net):
        if "'" in net:
            return ("constant", net[-1])
        if self.is_input(net):
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        master, _ = self.netlist.cells[cell]
        if master in BLOCKS:
            return ("block", cell, pin)
        if self.library.is_leaf_cell(master):
            return ("register", register_name(cell), pin)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                result = np.full(WORDS, np.uint64(0) if leaf[1] == "0" else ~np.uint64(0))
            elif leaf[0] == "port" and net.split("[")[0] in self.held:
                result = np.zeros(WORDS, dtype=np.uint64)
            elif leaf[0] == "undriven":
                raise ValueError(f"undriven net {net}")
            else:
                result = self.leaves.pattern(leaf)
        else:
            cell, pin = self.driver[net]
            master, pins = self.netlist.cells[cell]
            function = self.library.outputs[master][pin]
            if function is None:
                raise ValueError(f"{master} pin {pin} has no function")
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), key[0], "eval")
            names = {name: self.value(pins[name]) for name in pins if name not in self.library.output_pins(master, pins)}
            names["ZERO"] = np.zeros(WORDS, dtype=np.uint64)
            names["ONE"] = ~np.zeros(WORDS, dtype=np.uint64)
            result = eval(self.compiled[key], {}, names)
        self.values[net] = result
        return result

    def endpoints(self):
        found = {}
        for cell in self.netlist.order:
            master, pins = self.netlist.cells[cell]
            if master in BLOCKS:
                for pin, net in pins.items():
                    if pin.startswith("in_") or pin == "rst_n":
                        found[("block", cell, pin)] = self.value(net).tobytes()
            elif self.library.is_leaf_cell(master):
                found[("register", register_name(cell))] = self.value(pins["D"]).tobytes()
        for port, (direction, width) in self.netlist.ports.items():
            if direction != "output" or port in self.held:
                continue
            bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                found[("port", bit)] = self.value(bit).tobytes()
        return found


class Patterns:
    """One random pattern set for each leaf name, with words of several densities of ones."""

    def __init__(self):
        self.known = {}
        self.random = np.random.default_rng(SEED)
        densities = [0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.5]
        self.densities = np.array([densities[word % len(densities)] for word in range(WORDS)])

    def pattern(self, leaf):
        if leaf not in self.known:
            bits = self.random.random((WORDS, 64)) < self.densities[:, None]
            self.known[leaf] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
        return self.known[leaf]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout to be patched")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0, and outputs not compared")
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.lib)
    patterns = Patterns()
    new = Simulation(Netlist(arguments.new), library, patterns, arguments.hold)
    layout = Simulation(Netlist(arguments.layout), library, patterns, arguments.hold)
    new_endpoints = new.endpoints()
    layout_endpoints = layout.endpoints()

    missing = sorted(set(layout_endpoints) - set(new_endpoints))
    if missing:
        sys.exit(f"endpoints of the layout that the patched netlist lacks: {missing[:10]}")
    changed = sorted(key for key, value in new_endpoints.items() if layout_endpoints.get(key) != value)
    if not changed:
        sys.exit("the patched netlist and the layout agree at every endpoint, so there is nothing to patch")

    # layout nets by value; a net of constant value is never taken, since
    # random patterns cannot tell such nets apart
    layout_registers = {register_name(cell): cell for cell, (master, _) in layout.netlist.cells.items()
                        if library.is_leaf_cell(master) and master not in BLOCKS}
    by_value = {}
    for net, (cell, _) in layout.driver.items():
        master, _ = layout.netlist.cells[cell]
        value = layout.value(net)
        if not value.any() or (~value).any() == 0:
            continue
        rank = 1 if BUFFERS.match(master) else 0
        key = value.tobytes()
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, net)

    new_cells = {}
    new_nets = {}
    counts = Counter()

    def net_name(net):
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
        return new_nets[net]

    def reference(net):
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] == "port":
            counts["ports read"] += 1
            return ["port", net]
        if leaf is not None and leaf[0] == "constant":
            raise ValueError(f"constant {net} in a changed cone")
        found = by_value.get(new.value(net).tobytes())
        if found is not None:
            counts["layout nets read"] += 1
            return ["net", found[1]]
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] not in layout_registers:
                return ["net", net_name(net)]
            raise ValueError(f"{leaf} has no net of its value in the layout")
        cell, pin = new.driver[net]
        master, pins = new.netlist.cells[cell]
        if BUFFERS.match(master):
            return reference(pins["A"])
        if cell not in new_cells:
            new_cells[cell] = None
            outputs = library.output_pins(master, pins)
            connections = []
            for name, value in sorted(pins.items()):
                connections.append([name, ["net", net_name(value)] if name in outputs else reference(value)])
            new_cells[cell] = (master, connections)
        return ["net", net_name(net)]

    def register_cell(name):
        return next(cell for cell in new.netlist.order if register_name(cell) == name)

    reconnect = []
    registers = []
    for key in changed:
        if key[0] == "register" and key[1] in layout_registers:
            master, pins = new.netlist.cells[register_cell(key[1])]
            reconnect.append([layout_registers[key[1]], "D", reference(pins["D"])])
        elif key[0] == "register":
            cell = register_cell(key[1])
            master, pins = new.netlist.cells[cell]
            connections = [["D", reference(pins["D"])]]
            connections += [[pin, ["net", net_name(net)]] for pin, net in pins.items()
                            if pin in library.output_pins(master, pins)]
            registers.append([cell, arguments.scan_flop, connections])
        elif key[0] == "block":
            reconnect.append([key[1], key[2], reference(new.netlist.cells[key[1]][1][key[2]])])
        else:
            reconnect.append(["port", key[1], reference(key[1])])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + value + "}"

    with open(arguments.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {arguments.new} and {arguments.layout}, do not edit\n")
        out.write("set eco_cells {\n")
        for cell, (master, connections) in new_cells.items():
            out.write(f"  {tcl([arguments.prefix + cell.strip('_'), master, connections])}\n")
        out.write("}\nset eco_registers {\n")
        for register in registers:
            out.write(f"  {tcl(register)}\n")
        out.write("}\nset eco_reconnect {\n")
        for item in reconnect:
            out.write(f"  {tcl(item)}\n")
        out.write("}\n")

    masters = Counter(new_cells[cell][0] for cell in new_cells)
    with open(arguments.report, "w") as out:
        out.write(f"patterns: {WORDS * 64} on every register output, input port and block output\n")
        out.write(f"endpoints compared: {len(new_endpoints)}, changed: {len(changed)}\n")
        for key in changed:
            new_register = key[0] == "register" and key[1] not in layout_registers
            out.write(f"  {' '.join(key)}{' (new register)' if new_register else ''}\n")
        out.write(f"new registers: {len(registers)}\n")
        out.write(f"new logic cells: {len(new_cells)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
        out.write(f"pins reconnected: {len(reconnect)}\n")
        for name, count in sorted(counts.items()):
            out.write(f"{name}: {count}\n")
    print(open(arguments.report).read())


def run(outcome):
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code)
    except Exception as error:
        outcome.append(f"{type(error).__name__}: {error}")
    else:
        outcome.append(0)


# Cones are walked by recursion, which deep logic takes past the default stack.
if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=run, args=(outcome,))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else "the netlist walk stopped")
