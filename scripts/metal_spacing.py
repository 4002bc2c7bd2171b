#!/usr/bin/env python3
"""Measure every gap between the shapes of each metal layer of a GDS.

Each layer is flattened, merged and measured with the Euclidean metric at the
minimum spacing of the technology LEF (its plain SPACING or the first entry of
its SPACINGTABLE, whichever is smaller). Every pair of
edges closer than that is a gap, whatever the edges' lengths, so line ends and
other short edges count as well as long ones. Gaps inside one polygon
(notches) count too. A layer that the layer map or the LEF does not name, or
that has no shapes, fails the check, as does any unread file.
"""

import argparse
import sys

import klayout.db as db

from kit_layers import KitError, layer_numbers, read_text


class CheckError(KitError):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="metal layers, by their LEF names")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--places", type=int, default=20, help="places listed a layer")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def lef_spacings(lef_file):
    # a layer's minimum spacing: its plain SPACING, or the first entry of its
    # SPACINGTABLE (width 0, parallel run 0), whichever is smaller
    spacings = {}
    layer = None
    table = False
    for line in read_text(lef_file).splitlines():
        words = line.split()
        value = None
        if words[:1] == ["LAYER"] and len(words) >= 2:
            layer, table = words[1], False
        elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
            layer = None
        elif not layer:
            continue
        elif words[:1] == ["SPACINGTABLE"]:
            table = True
        elif len(words) >= 3 and words[0] == "SPACING" and words[2] == ";":
            value = words[1]
        elif table and len(words) >= 3 and words[0] == "WIDTH":
            value, table = words[2], False
        if value is not None:
            try:
                spacing = float(value)
            except ValueError:
                raise CheckError(f"{lef_file}: spacing of {layer} not read: {line.strip()}")
            spacings[layer] = min(spacing, spacings.get(layer, spacing))
    return spacings


def sources(layout, top, layer_index, box):
    # cells whose shapes meet the place: the top's own wiring or a cell's layout
    names = set()
    iterator = top.begin_shapes_rec_touching(layer_index, box)
    while not iterator.at_end():
        cell = layout.cell(iterator.cell_index())
        names.add("top wiring" if cell.cell_index() == top.cell_index() else cell.name)
        iterator.next()
    return sorted(names)


def main():
    args = arguments()
    numbers = layer_numbers(args.tech)
    spacings = lef_spacings(args.tech_lef)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds} has no cell {args.top}")
    dbu = layout.dbu

    store = db.DeepShapeStore()
    store.threads = args.threads
    lines = [f"# metal gaps of {args.gds}, cell {args.top}, Euclidean, every edge length, "
             f"made by scripts/metal_spacing.py"]
    failed = 0
    for name in args.layers:
        if name not in numbers:
            raise CheckError(f"the layer map has no layer {name}")
        if name not in spacings:
            raise CheckError(f"{args.tech_lef} gives no spacing for {name}")
        number, datatype = numbers[name]
        layer_index = layout.find_layer(number, datatype)
        if layer_index is None:
            raise CheckError(f"{args.gds} has no layer {name} ({number}/{datatype})")
        region = db.Region(top.begin_shapes_rec(layer_index), store)
        if region.is_empty():
            raise CheckError(f"{args.gds} has no shapes on {name} ({number}/{datatype}) under {args.top}")
        spacing = round(spacings[name] / dbu)
        gaps = region.merged().space_check(spacing, False, db.Metrics.Euclidian)
        pairs = list(gaps.each())
        # the edge pairs of one place, such as the two pairs of a corner, are one gap
        places = db.Region([pair.polygon(1) for pair in pairs]).merged()
        places = sorted(places.each(), key=lambda place: (place.bbox().left, place.bbox().bottom))
        verdict = "FAIL" if places else "PASS"
        failed += bool(places)
        lines.append(f"{verdict} {name} ({number}/{datatype}) gaps under {spacing * dbu * 1000:.0f} nm: {len(places)}")
        for place in places[:args.places]:
            box = place.bbox()
            pair = min((pair for pair in pairs if box.contains(pair.bbox().center())), key=lambda pair: pair.distance())
            centre = pair.bbox().center()
            lengths = " and ".join(f"{edge.length() * dbu * 1000:.0f}" for edge in (pair.first, pair.second))
            where = ", ".join(sources(layout, top, layer_index, pair.bbox().enlarged(1, 1)))
            lines.append(f"  at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um: "
                         f"{pair.distance() * dbu * 1000:.0f} nm between edges of {lengths} nm; {where}")
        if len(places) > args.places:
            lines.append(f"  and {len(places) - args.places} more")
    lines.append(f"{'FAIL' if failed else 'PASS'} {failed} of {len(args.layers)} layers with gaps")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)
