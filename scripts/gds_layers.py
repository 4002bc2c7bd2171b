#!/usr/bin/env python3
"""Compare two GDS files of the top layer by layer, cell by cell."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

STACK = re.compile(r"^[MV][1-9]$")
FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers
         | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)


class CompareError(Exception):
    pass


def listing(items, count=3):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def kit_maps():
    found = []
    if os.environ.get("PDK_ROOT"):
        found += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "asap7", "cdslib", "*", "asap7_TechLib.layermap")))
    if os.environ.get("FLOW_HOME"):
        found += glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt"))
    return found


def read_names(paths):
    # The kit's stream map names most layers. The platform's technology file
    # adds those that only the LEF/DEF reader writes, such as the die area.
    names = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise CompareError(f"cannot read layer map {path}: {error.strerror}")
        found = {}
        if path.endswith(".lyt"):
            lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
            if not lefdef:
                raise CompareError(f"{path} has no LEF/DEF layer map")
            for entry in re.findall(r"'([^']*)'", lefdef[1]):
                term = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
                if not term:
                    raise CompareError(f"{path}: layer map entry {entry} not read")
                name, _, purpose = term[1].partition(".")
                found[(int(term[2]), int(term[3]))] = f"{name}.{purpose.lower()}" if purpose else name
        else:
            for number, line in enumerate(text.splitlines(), 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                    raise CompareError(f"{path} line {number} not read: {line}")
                name, purpose = fields[0], fields[1].lower()
                found[(int(fields[2]), int(fields[3]))] = name if purpose == "drawing" else f"{name}.{purpose}"
        if not found:
            raise CompareError(f"{path} names no layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


def is_base(name):
    return not STACK.match(name.split(".")[0])


def read_gds(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CompareError(f"{path} has no cell {top}")
    return layout, cell


class Difference:
    def __init__(self):
        self.removed = 0
        self.added = 0
        self.area = 0.0
        self.instances = Counter()
        self.cells = set()

    def describe(self):
        parts = []
        if self.removed or self.added:
            parts.append(f"{self.removed} shapes removed, {self.added} added, {self.area:.4f} um2 changed")
        if self.instances:
            changes = ", ".join(f"{count} {which} of {master}"
                                for (which, master), count in sorted(self.instances.items())[:4])
            parts.append(f"instances {changes}")
        return "; ".join(parts) + f" in {listing(self.cells)}"


class Comparison:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.layers = defaultdict(Difference)
        self.shape_cells = set()
        self.changed_cells = set()
        self.faults = []
        self.only = {"before": [], "after": []}
        self.below = {}
        self.cell = None
        self.key = None

    def layers_below(self, layout, index):
        if (id(layout), index) not in self.below:
            cell = layout.cell(index)
            self.below[(id(layout), index)] = {
                (layout.get_info(layer).layer, layout.get_info(layer).datatype)
                for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
        return self.below[(id(layout), index)]

    # The comparison only warns of an exception in a callback, so each one is
    # kept and fails the run. It passes as many values as the callback names.
    def guarded(self, action, arity):
        def run(values):
            try:
                action(*values)
            except Exception as error:
                self.faults.append(f"comparison stopped in {self.cell}: {error!r}")
        return (lambda a: run((a,)), lambda a, b: run((a, b)), lambda a, b, c: run((a, b, c)))[arity - 1]

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.key = (info.layer, info.datatype)

    def shape(self, side):
        def count(item, properties):
            difference = self.layers[self.key]
            if side == "before":
                difference.removed += 1
            else:
                difference.added += 1
            difference.cells.add(self.cell)
            self.shape_cells.add((self.cell, self.key))
            self.changed_cells.add(self.cell)
        return count

    def instance(self, side):
        layout = self.before if side == "before" else self.after

        def count(array, properties):
            master = layout.cell(array.cell_index).name
            layers = self.layers_below(layout, array.cell_index)
            self.changed_cells.add(self.cell)
            if not layers:
                self.faults.append(f"{self.cell}: instance of {master} with no shapes only {side}")
            for key in layers:
                difference = self.layers[key]
                difference.instances[("removed" if side == "before" else "added", master)] += array.size()
                difference.cells.add(self.cell)
        return count

    def cell_only(self, side):
        layout = self.before if side == "before" else self.after

        def note(cell):
            self.only[side].append(cell.name)
            self.changed_cells.add(cell.name)
            for key in self.layers_below(layout, cell.cell_index()):
                self.layers[key].cells.add(cell.name)
        return note

    def changed(self):
        return {key: difference for key, difference in self.layers.items()
                if difference.removed or difference.added or difference.instances}

    def run(self, top_before, top_after):
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.guarded(self.begin_cell, 2))
        diff.on_begin_layer(self.guarded(self.begin_layer, 3))
        for side, suffix in (("before", "a"), ("after", "b")):
            for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
                getattr(diff, f"on_{kind}_in_{suffix}_only")(self.guarded(self.shape(side), 2))
            getattr(diff, f"on_instance_in_{suffix}_only")(self.guarded(self.instance(side), 2))
            getattr(diff, f"on_cell_in_{suffix}_only")(self.guarded(self.cell_only(side), 1))
        same = diff.compare(top_before, top_after, FLAGS)
        if same == bool(self.changed()):
            self.faults.append("the comparison's verdict and the layers that it counted disagree")

        # area of each changed layer of a cell, its own shapes only
        dbu = self.before.dbu
        for name, key in self.shape_cells:
            regions = []
            for layout in (self.before, self.after):
                cell = layout.cell(name)
                layer = layout.find_layer(*key)
                regions.append(db.Region(cell.shapes(layer)) if cell and layer is not None else db.Region())
            self.layers[key].area += (regions[0] ^ regions[1]).area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released top")
    parser.add_argument("--after", required=True, help="GDS of the changed top")
    parser.add_argument("--top", default="irrawaddy_fec", help="top cell")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER",
                        help="layers that may differ, by their names in the layer map (M1, V1, M4.pin)")
    parser.add_argument("--same-cell", nargs="*", default=[], metavar="CELL",
                        help="cells that must not differ on any layer, such as a hardened block")
    parser.add_argument("--layer-map", nargs="+", metavar="FILE",
                        help="the kit's layer maps, by default found under $PDK_ROOT/asap7 and $FLOW_HOME/platforms/asap7")
    parser.add_argument("--report", help="file for the report")
    arguments = parser.parse_args()

    lines = []

    def say(line):
        print(line)
        lines.append(line)

    failures = 0
    try:
        maps = arguments.layer_map or kit_maps()
        if not maps:
            raise CompareError("no layer map of the kit found under $PDK_ROOT/asap7 or $FLOW_HOME/platforms/asap7")
        names = read_names(maps)
        known = {name.lower(): name for name in names.values()}
        allowed = set()
        for name in arguments.allow:
            if name.lower() not in known:
                raise CompareError(f"--allow {name}: no such layer in the layer map")
            if is_base(known[name.lower()]):
                raise CompareError(f"--allow {name}: a base layer may never differ")
            allowed.add(known[name.lower()])

        before, top_before = read_gds(arguments.before, arguments.top)
        after, top_after = read_gds(arguments.after, arguments.top)
        say(f"{arguments.top}: {arguments.before} against {arguments.after}")
        say(f"layer map {' '.join(maps)}")
        say(f"allowed to differ: {' '.join(sorted(allowed)) or 'none'}")

        if before.dbu != after.dbu:
            raise CompareError(f"database units {before.dbu} and {after.dbu}")
        tops = [sorted(cell.name for cell in layout.top_cells()) for layout in (before, after)]
        if tops[0] != tops[1]:
            say(f"FAIL top cells {' '.join(tops[0])} before, {' '.join(tops[1])} after")
            failures += 1

        comparison = Comparison(before, after)
        comparison.run(top_before, top_after)
        for fault in comparison.faults[:10]:
            say(f"FAIL {fault}")
        if len(comparison.faults) > 10:
            say(f"FAIL and {len(comparison.faults) - 10} more faults of the comparison")
        failures += len(comparison.faults)
        for side in ("before", "after"):
            if comparison.only[side]:
                say(f"cells only {side}: {listing(comparison.only[side], 8)}")

        for name in arguments.same_cell:
            if before.cell(name) is None or after.cell(name) is None:
                say(f"FAIL cell {name} is missing from a file")
                failures += 1
            elif name in comparison.changed_cells:
                say(f"FAIL cell {name} differs, but must be the same")
                failures += 1
            else:
                say(f"PASS cell {name} the same in both files")

        # every layer that differs, then those that have no name
        present = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                   for layout in (before, after) for layer in layout.layer_indexes()}
        changed = comparison.changed()
        for key, difference in sorted(changed.items()):
            number = f"{key[0]}/{key[1]}"
            name = names.get(key)
            if name is None:
                verdict, passed = "has no name in the layer map", False
            elif is_base(name):
                verdict, passed = "is a base layer", False
            elif name in allowed:
                verdict, passed = "allowed", True
            else:
                verdict, passed = "not allowed", False
            say(f"{'PASS' if passed else 'FAIL'} {name or 'unnamed'} ({number}) differs, {verdict}: {difference.describe()}")
            failures += not passed
        for key in sorted(present - set(names) - set(changed)):
            cells = set()
            for layout in (before, after):
                layer = layout.find_layer(*key)
                if layer is not None:
                    cells |= {cell.name for cell in layout.each_cell() if not cell.shapes(layer).is_empty()}
            say(f"note {key[0]}/{key[1]} has no name in the layer map and is the same in both files "
                f"(shapes in {listing(cells) or 'no cell'})")

        say(f"{len(changed)} of {len(present)} layers differ, {failures} failed")
    except CompareError as error:
        say(f"FAIL {error}")
        failures += 1

    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
