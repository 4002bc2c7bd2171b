#!/usr/bin/env python3
"""Power of a routed netlist by unit and pipeline stage, from sign-off's
per-instance power table."""

import argparse
import collections
import csv
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Cells with their master, the nets they drive and the nets they read."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = name.lstrip("\\").strip()
        drives, reads = [], []
        for pin, nets in CONNECTION.findall(connections):
            for net in nets.strip("{} ").split(","):
                net = net.strip().lstrip("\\").strip()
                if net and not net.startswith("1'b"):
                    (drives if pin in OUTPUT_PINS else reads).append(net)
        cells[name] = (master, drives, reads)
    return cells


def read_power(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"].replace("\\", "").replace("/", ".")
            power[name] = tuple(float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
    return power


def group_of(name, groups):
    for label, pattern in groups:
        if pattern.fullmatch(name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=REGEX",
                        help="registers, macros and gates by name, in order; first match wins")
    parser.add_argument("--clock", default="clkbuf*,clock_*,sram_clock*,clknet*",
                        help="clock network cells by name")
    parser.add_argument("--skip", default="FILLER*,DECAP*,TAP*,PHY_*,fec_slice*",
                        help="masters left out")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    groups = []
    for entry in arguments.group:
        label, _, pattern = entry.partition("=")
        groups.append((label, re.compile(pattern)))
    clock = arguments.clock.split(",")
    skip = arguments.skip.split(",")
    cells = read_netlist(arguments.netlist)
    power = read_power(arguments.power)

    readers = collections.defaultdict(list)
    for name, (master, drives, reads) in cells.items():
        for net in reads:
            readers[net].append(name)

    # A named cell is its own group; any other cell belongs to the group of
    # the first named cells that its outputs reach, through unnamed cells.
    named = {}
    for name, (master, _, _) in cells.items():
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in clock):
            named[name] = "clock network"
            continue
        label = group_of(name, groups)
        if label:
            named[name] = label

    def reached(start):
        found = collections.Counter()
        seen = {start}
        queue = list(cells[start][1])
        while queue:
            net = queue.pop()
            for reader in readers.get(net, []):
                if reader in seen:
                    continue
                seen.add(reader)
                if reader in named:
                    found[named[reader]] += 1
                elif reader in cells:
                    queue.extend(cells[reader][1])
        return found

    labels = dict(named)
    unnamed = 0
    for name, (master, _, _) in cells.items():
        if name in named or any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
            continue
        found = reached(name)
        if found:
            labels[name] = "logic into " + found.most_common(1)[0][0]
        else:
            labels[name] = "logic into ports"
            unnamed += 1

    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = 0
    for name, label in labels.items():
        if name not in power:
            missing += 1
            continue
        row = table[label]
        row[0] += 1
        for index, value in enumerate(power[name]):
            row[index + 1] += value
    if missing > len(labels) // 100:
        sys.exit(f"{missing} of {len(labels)} cells have no power in {arguments.power}")

    total = [sum(row[index] for row in table.values()) for index in range(4)]
    with open(arguments.output, "w") as file:
        file.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for label, row in sorted(table.items(), key=lambda item: -sum(item[1][1:])):
            file.write(f"{label}\t{row[0]}\t{row[1]:.3f}\t{row[2]:.3f}\t{row[3]:.3f}\t{sum(row[1:]):.3f}\n")
        file.write(f"all\t{total[0]}\t{total[1]:.3f}\t{total[2]:.3f}\t{total[3]:.3f}\t{sum(total[1:]):.3f}\n")
    print(f"{len(labels)} cells in {len(table)} groups, {missing} without power, {unnamed} reaching only ports")


if __name__ == "__main__":
    main()
