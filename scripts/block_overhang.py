#!/usr/bin/env python3
"""List the metal of a hardened block's layout that lies outside its abstract's outline.

The block's rows reach its outline, so the rails of its first and last rows,
and the vias that the power grid drops on them, lie half outside it. The
abstract's obstructions stop at the outline, so the router of the level above
does not see that metal. This lists it, layer by layer, as rectangles in the
block's own coordinates (um), for a stage that shows it to the router.
"""

import argparse
import re
import sys

import klayout.db as db

from kit_layers import KitError, layer_numbers, read_text


class OverhangError(KitError):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the block's layout")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--layers", nargs="+", required=True, help="metal layers, by their LEF names")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def outline(lef_file, cell):
    text = read_text(lef_file)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text, re.S | re.M)
    if not macro:
        raise OverhangError(f"{lef_file} has no macro {cell}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro[1], re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro[1], re.M)
    if not size:
        raise OverhangError(f"{lef_file}: macro {cell} has no SIZE")
    if origin and (float(origin[1]), float(origin[2])) != (0.0, 0.0):
        raise OverhangError(f"{lef_file}: macro {cell} has its origin off (0, 0)")
    return float(size[1]), float(size[2])


def main():
    args = arguments()
    numbers = layer_numbers(args.tech)
    width, height = outline(args.lef, args.cell)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise OverhangError(f"cannot read {args.gds}: {error}")
    cell = layout.cell(args.cell)
    if cell is None:
        raise OverhangError(f"{args.gds} has no cell {args.cell}")
    dbu = layout.dbu
    inside = db.Region(db.DBox(0, 0, width, height).to_itype(dbu))

    lines = [f"# metal of {args.cell} outside its outline of {width:.3f} x {height:.3f} um, "
             f"made by scripts/block_overhang.py from {args.gds}",
             "# layer x1 y1 x2 y2 (um, the block's coordinates)"]
    counts = []
    for name in args.layers:
        if name not in numbers:
            raise OverhangError(f"the layer map has no layer {name}")
        layer_index = layout.find_layer(*numbers[name])
        if layer_index is None:
            counts.append(f"{name} 0")
            continue
        outside = (db.Region(cell.begin_shapes_rec(layer_index)) - inside).merged()
        boxes = []
        for polygon in outside.each():
            # the kit's metal is drawn in rectangles; anything else is split
            for part in ([polygon] if polygon.is_box() else polygon.decompose_trapezoids()):
                boxes.append(part.bbox())
        for box in sorted(boxes, key=lambda box: (box.bottom, box.left)):
            lines.append(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
        counts.append(f"{name} {len(boxes)}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{args.cell}: rectangles outside the outline: {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)
