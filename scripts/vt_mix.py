#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from layout_reader import LayoutError, flavour, read_def, read_lef

FLAVOURS = ("R", "L", "SL")


def count_cells(layout, masters):
    counts = Counter()
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise LayoutError(f"{layout.path}: {component.name} is a {component.master}, which no LEF holds")
        if not master.is_cell:
            continue
        kind = flavour(component.master)
        if kind is None:
            raise LayoutError(f"{layout.path}: {component.name} is a {component.master}, of no known Vt flavour")
        counts[kind] += 1
    if not sum(counts.values()):
        raise LayoutError(f"{layout.path} holds no standard cell")
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of both levels")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the slice abstract")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share, in percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        top = read_def(arguments.top_def, wires=False)
        partition = read_def(arguments.slice_def, wires=False)
        instances = sorted(name for name, component in top.components.items() if component.master == partition.design)
        if not instances:
            raise LayoutError(f"{top.path} places no {partition.design}")
        levels = [
            (partition.design, len(instances), count_cells(partition, masters)),
            (top.design, 1, count_cells(top, masters)),
        ]
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    lines = ["level            instances   cells each      RVT      LVT     SLVT   SLVT share"]
    failures = []
    overall = Counter()
    for name, copies, counts in levels:
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        lines.append(f"{name:<16} {copies:>9} {total:>12} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {share:>10.1f} %")
        if share > arguments.limit:
            failures.append(f"{name} {share:.1f} %")
        for kind in FLAVOURS:
            overall[kind] += copies * counts[kind]
    total = sum(overall.values())
    share = 100.0 * overall["SL"] / total
    lines.append(f"{'both levels':<16} {'':>9} {total:>12} {overall['R']:>8} {overall['L']:>8} {overall['SL']:>8} {share:>10.1f} %")
    if share > arguments.limit:
        failures.append(f"both levels {share:.1f} %")
    lines.append("")
    lines.append(f"{partition.design} counted {len(instances)} times ({', '.join(instances)})")
    lines.append(f"cells are standard cells other than taps, fillers and decaps; limit {arguments.limit:g} % SLVT")
    lines.append(f"layouts: {partition.path}, {top.path}")
    lines.append("")
    lines.append(f"result FAIL SLVT above {arguments.limit:g} %: {', '.join(failures)}" if failures else "result PASS")

    with open(arguments.report, "w") as file:
        file.write("Vt mix\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
