#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the path group that they delay.

A hold buffer is an instance whose name starts with the hold repair's prefix.
Each one is traced back through buffers to the cell or port that drives its
chain and forward through buffers to the pins that it feeds, and the pair
gives the group. The script fails on a netlist without hold buffers' loads or
drivers, or on a buffer that it cannot place in a group.
"""

import argparse
import collections
import re
import sys

from gate_netlist import Netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SLICE_OUTPUT = re.compile(r"^(out_|scan_out)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")

GROUPS = [
    "message-buffer inputs",
    "loss reports",
    "credit",
    "reset and test inputs",
    "MAC outputs",
    "message-buffer ready",
    "scan links",
    "register to register, top",
    "register to register, top to slice",
    "register to register, slice to top",
    "register to register, slice to slice",
]


def port_group(port):
    if port.startswith(("mb_valid", "mb_data", "mb_desc")):
        return "message-buffer inputs"
    if port.startswith("lr_"):
        return "loss reports"
    if port == "tx_credit":
        return "credit"
    if port in ("rst_n", "scan_en") or port.startswith("scan_in"):
        return "reset and test inputs"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", nargs="+", default=["hold"],
                        help="name prefixes of hold buffers, each followed by digits")
    parser.add_argument("--slice", default="fec_slice")
    parser.add_argument("--table", help="tab-separated counts by group")
    parser.add_argument("--limit", type=int, help="most hold buffers allowed")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if "'" in net:
                continue
            base = pin.split("[")[0]
            if master == arguments.slice:
                output = bool(SLICE_OUTPUT.match(base))
            else:
                output = base in OUTPUT_PINS
            if output:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, (direction, width) in netlist.ports.items():
        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if direction == "input":
                driver[bit] = ("<port>", bit)
            elif direction == "output":
                loads[bit].append(("<port>", bit))

    def is_buffer(name):
        return name != "<port>" and BUFFER.match(netlist.cells[name][0])

    def input_net(name):
        pins = netlist.cells[name][1]
        return pins.get("A")

    def output_net(name):
        pins = netlist.cells[name][1]
        return pins.get("Y")

    def start_of(name):
        net = input_net(name)
        while True:
            if net not in driver:
                raise SystemExit(f"{name}: net {net} has no driver")
            cell, pin = driver[net]
            if cell == "<port>" or not is_buffer(cell):
                return cell, pin
            net = input_net(cell)

    def ends_of(name):
        found = []
        pending = [output_net(name)]
        while pending:
            net = pending.pop()
            if not loads.get(net):
                raise SystemExit(f"{name}: net {net} has no load")
            for cell, pin in loads[net]:
                if cell != "<port>" and is_buffer(cell):
                    pending.append(output_net(cell))
                else:
                    found.append((cell, pin))
        return found

    counts = collections.Counter()
    hold_buffers = [name for name in netlist.cells
                    if any(re.fullmatch(re.escape(prefix) + r"\d+", name) for prefix in arguments.prefix)]
    for name in hold_buffers:
        start_cell, start_pin = start_of(name)
        ends = ends_of(name)
        group = None
        if start_cell == "<port>":
            group = port_group(start_pin.split("[")[0])
        if group is None:
            kinds = set()
            for cell, pin in ends:
                if cell == "<port>":
                    kinds.add("message-buffer ready" if pin == "mb_ready" else
                              "scan links" if pin.startswith("scan_out") else "MAC outputs")
                elif pin.split("[")[0] in ("SI", "scan_in"):
                    kinds.add("scan links")
                elif SCAN_FLOP.match(netlist.cells[cell][0]) or netlist.cells[cell][0] == arguments.slice:
                    from_slice = start_cell != "<port>" and netlist.cells[start_cell][0] == arguments.slice
                    to_slice = netlist.cells[cell][0] == arguments.slice
                    kinds.add("register to register, " + {
                        (False, False): "top", (False, True): "top to slice",
                        (True, False): "slice to top", (True, True): "slice to slice"}[(from_slice, to_slice)])
                else:
                    kinds.add("register to register, top")
            if len(kinds) != 1:
                kinds.discard("register to register, top")
            if len(kinds) != 1:
                raise SystemExit(f"{name}: feeds several groups {sorted(kinds)}")
            group = kinds.pop()
        counts[group] += 1

    if not hold_buffers:
        print(f"no instance named {' or '.join(prefix + 'N' for prefix in arguments.prefix)} in {arguments.netlist}")
    delay_ports = [name for name, (master, pins) in netlist.cells.items()
                   if name not in hold_buffers and master.startswith("HB")
                   and driver.get(pins.get("A"), ("", ""))[0] == "<port>"]
    lines = [f"{group}\t{counts[group]}" for group in GROUPS]
    lines.append(f"all\t{sum(counts.values())}")
    lines.append(f"input port buffers that are delay cells\t{len(delay_ports)}")
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("\n".join(lines) + "\n")
    if arguments.limit is not None:
        total = sum(counts.values())
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        print(f"{verdict} {total} hold buffers, at most {arguments.limit}")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
