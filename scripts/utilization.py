#!/usr/bin/env python3
import argparse
import re
import sys

from layout_reader import LayoutError, read_def, read_lef


def cell_area(layout, masters):
    area = 0.0
    macros = 0.0
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise LayoutError(f"{layout.path}: {component.name} is a {component.master}, which no LEF holds")
        if master.is_cell:
            area += master.width * master.height
        elif master.is_block:
            macros += master.width * master.height
    return area, macros


# The logic rows are the rows outside the macros' keep-outs, less their parts
# in the macro channels, which a soft blockage keeps free for pin escapes, as
# the floorplan sizes them.
def soft_blockages(path, units):
    with open(path) as file:
        text = file.read()
    boxes = []
    for coordinates in re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        boxes.append(tuple(int(value) / units for value in coordinates))
    return boxes


def logic_rows(layout):
    heights = sorted({round(y, 4) for x, y, length in layout.rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        raise LayoutError(f"{layout.path} has too few rows to tell their height")
    row_height = min(steps)
    channels = soft_blockages(layout.path, layout.units)
    if not channels:
        raise LayoutError(f"{layout.path} has no macro channel")
    area = 0.0
    for x, y, length in layout.rows:
        area += length * row_height
        for left, bottom, right, top in channels:
            if bottom <= y + 1e-6 and y + row_height <= top + 1e-6:
                area -= max(0.0, min(right, x + length) - max(left, x)) * row_height
    return area, len(channels)


def utilization(path, masters):
    layout = read_def(path, wires=False)
    cells, macros = cell_area(layout, masters)
    logic_area, channel_count = logic_rows(layout)
    die = layout.die
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    return {
        "layout": layout,
        "cells": cells,
        "logic_area": logic_area,
        "channels": channel_count,
        "logic": 100.0 * cells / logic_area,
        "core": 100.0 * (cells + macros) / core_area,
    }


def slice_boxes(top, masters, design):
    boxes = {}
    for name, component in top.components.items():
        if component.master != design:
            continue
        if component.x is None:
            raise LayoutError(f"{top.path}: {name} is not placed")
        master = masters[design]
        width, height = master.width, master.height
        if component.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component.x, component.y, component.x + width, component.y + height)
    if len(boxes) < 2:
        raise LayoutError(f"{top.path} places {len(boxes)} {design}, too few for a channel")
    return boxes


def channels(boxes):
    rows = {}
    for name, box in boxes.items():
        rows.setdefault(round(box[1], 3), []).append((box[0], name))
    found = []
    bottoms = sorted(rows)
    for bottom in bottoms:
        ordered = [name for x, name in sorted(rows[bottom])]
        for west, east in zip(ordered, ordered[1:]):
            found.append(("column", west, east, boxes[east][0] - boxes[west][2]))
    for lower_row, upper_row in zip(bottoms, bottoms[1:]):
        for lower in sorted(rows[lower_row]):
            for upper in sorted(rows[upper_row]):
                low, high = boxes[lower[1]], boxes[upper[1]]
                if low[0] < high[2] and high[0] < low[2]:
                    found.append(("spine", lower[1], upper[1], high[1] - low[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description="partition utilization and the top's channels")
    parser.add_argument("--slice-floorplan", required=True, help="DEF of the slice's floorplan stage")
    parser.add_argument("--slice-def", required=True, help="DEF of the slice as it stands")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs and the slice abstract")
    parser.add_argument("--target", type=float, required=True, help="start utilization, in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target, in points")
    parser.add_argument("--channel-limit", type=float, required=True, help="widest channel, in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        start = utilization(arguments.slice_floorplan, masters)
        now = utilization(arguments.slice_def, masters)
        top = read_def(arguments.top_def, wires=False)
        design = now["layout"].design
        if design not in masters:
            raise LayoutError(f"no LEF holds {design}")
        found = channels(slice_boxes(top, masters, design))
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    lines = [f"{design} utilization", ""]
    lines.append("stage      cell area um2   logic rows um2   logic rows   whole core   layout")
    for stage, figures in (("start", start), ("now", now)):
        lines.append(f"{stage:<10} {figures['cells']:>13.1f} {figures['logic_area']:>16.1f} "
                     f"{figures['logic']:>10.1f} % {figures['core']:>10.1f} %   {figures['layout'].path}")
    lines.append("")
    lines.append(f"Cell area counts standard cells other than taps, fillers and decaps. The logic rows are the "
                 f"rows outside the macros' keep-outs and the {start['channels']} macro channels.")
    lines.append(f"start target {arguments.target:g} % +- {arguments.tolerance:g} points over the logic rows")
    if abs(start["logic"] - arguments.target) > arguments.tolerance:
        failures.append(f"start utilization {start['logic']:.1f} %, target {arguments.target:g} +- "
                        f"{arguments.tolerance:g} %")

    lines += ["", f"{top.design} channels between {design} instances", ""]
    lines.append("channel   between                      width um")
    for kind, first, second, width in found:
        lines.append(f"{kind:<9} {first + ' / ' + second:<28} {width:>8.3f}")
        if width > arguments.channel_limit:
            failures.append(f"{kind} channel {first} / {second} {width:.3f} um")
        elif width < 0:
            failures.append(f"{first} overlaps {second} by {-width:.3f} um")
    lines.append("")
    lines.append(f"limit {arguments.channel_limit:g} um, layout {top.path}")
    lines.append("")
    lines.append(f"result FAIL {', '.join(failures)}" if failures else "result PASS")

    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
