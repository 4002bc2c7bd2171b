#!/usr/bin/env python3
import argparse
import math
import sys

from layout_reader import LayoutError, read_def, read_lef


class ReportError(Exception):
    pass


def read_usage(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path} is empty")

    header = {}
    gcells = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields and fields[0] in ("units", "adjustment") and len(fields) == 2:
                header[fields[0]] = float(fields[1])
            elif fields and fields[0] in ("grid_x", "grid_y") and len(fields) > 2:
                header[fields[0]] = [int(value) for value in fields[1:]]
            elif fields and fields[0] == "gcell" and len(fields) == 8:
                layer, direction = fields[1], fields[2]
                column, row, capacity, usage, fixed = (int(value) for value in fields[3:])
                if direction not in ("horizontal", "vertical") or min(capacity, usage, fixed) < 0:
                    raise ValueError
                gcells.setdefault(layer, {})[column, row] = (capacity, usage, fixed)
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse: {line[:80]}")

    missing = [key for key in ("units", "adjustment", "grid_x", "grid_y") if key not in header]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    cells = len(header["grid_x"]) * len(header["grid_y"])
    for layer, values in gcells.items():
        if len(values) != cells:
            raise ReportError(f"{path} has {len(values)} gcells of {layer}, the grid has {cells}")
    return header, gcells


def band_boxes(layout, masters):
    # every macro is a box of the south or the north band, by the side of the
    # die's middle on which it stands
    middle = (layout.die[1] + layout.die[3]) / 2
    bands = {"north": [], "south": []}
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or not master.is_block or component.x is None:
            continue
        width, height = master.width, master.height
        if component.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component.x, component.y, component.x + width, component.y + height)
        bands["north" if box[1] + height / 2 > middle else "south"].append(box)
    for name, boxes in bands.items():
        if not boxes:
            raise ReportError(f"{layout.path} has no macro in the {name} band")
    return bands


def peak(header, values, boxes, limit):
    # Use is the wires alone: the router's usage less what it holds with no
    # net routed (straps, obstructions and the reserve). Capacity is the
    # layer's tracks less the reserve, as in release 4.1's map, so a gcell
    # under a strap reads only its wires. A gcell whose wires exceed the
    # tracks that the straps leave free is counted as overflow.
    units = header["units"]
    grid_x, grid_y = header["grid_x"], header["grid_y"]
    step_x = grid_x[1] - grid_x[0] if len(grid_x) > 1 else 0
    step_y = grid_y[1] - grid_y[0] if len(grid_y) > 1 else 0
    worst = None
    over = 0
    overflow = 0
    counted = 0
    for (column, row), (capacity, usage, fixed) in values.items():
        x = (grid_x[column] + step_x / 2) / units
        y = (grid_y[row] + step_y / 2) / units
        if not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes):
            continue
        wires = usage - fixed
        tracks = math.floor(capacity * (1.0 - header["adjustment"]) + 1e-9)
        if tracks <= 0:
            continue
        share = 100.0 * wires / tracks
        counted += 1
        if worst is None or share > worst[0]:
            worst = (share, wires, tracks, grid_x[column] / units, grid_y[row] / units)
        over += share > limit
        overflow += usage > capacity
    if worst is None:
        raise ReportError("no gcell with tracks over the band's macros")
    return worst, over, overflow, counted


def main():
    parser = argparse.ArgumentParser(description="M6 and M5 use of the global routes over the macro bands")
    parser.add_argument("--usage", required=True, help="gcell usage report of the global route")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the same database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros")
    parser.add_argument("--limit", type=float, default=85.0, help="highest M6 use over the north band, percent")
    arguments = parser.parse_args()

    try:
        header, gcells = read_usage(arguments.usage)
        missing = [layer for layer in ("M5", "M6") if layer not in gcells]
        if missing:
            raise ReportError(f"{arguments.usage} has no rows for {' and '.join(missing)}")
        bands = band_boxes(read_def(arguments.layout, wires=False), read_lef(arguments.lef))
        results = {}
        for band in ("north", "south"):
            for layer in ("M6", "M5"):
                results[band, layer] = peak(header, gcells[layer], bands[band], arguments.limit)
    except (ReportError, LayoutError) as error:
        print(f"band congestion: {error}", file=sys.stderr)
        return 2

    print(f"reserve {header['adjustment']:.0%} of each layer, limit {arguments.limit:g} % on M6 over the north band")
    print(f"{'band':6} {'layer':5} {'peak':>7} {'wires':>9}  {'gcell at (um)':14} {'gcells':>6} {'over limit':>10} {'overflow':>8}")
    for (band, layer), ((share, wires, tracks, x, y), over, overflow, counted) in results.items():
        print(f"{band:6} {layer:5} {share:6.1f}% {wires:3d} of {tracks:<3d}  {x:6.2f} {y:6.2f}  {counted:6d} {over:10d} {overflow:8d}")
    share = results["north", "M6"][0][0]
    if share > arguments.limit:
        print(f"FAIL north band M6 peak {share:.1f} % is above {arguments.limit:g} %")
        return 1
    print(f"PASS north band M6 peak {share:.1f} % is within {arguments.limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
