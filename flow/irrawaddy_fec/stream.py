"""Streams a routed DEF to GDS with the layouts of its cells and hardened blocks."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

VIA_PREFIX = "VIA_"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def reader_options(tech_file, lefs):
    options = db.LoadLayoutOptions()
    tech = ElementTree.parse(tech_file).getroot()
    options.lefdef_config.map_file = ""
    options.lefdef_config.layer_map = db.LayerMap.from_string(
        tech.findtext("reader-options/lefdef/layer-map")[len("layer_map("):-1].replace("';'", "'\n'").replace("'", ""))
    config = options.lefdef_config
    # the reader takes relative paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.dbu = float(tech.findtext("reader-options/lefdef/dbu"))
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.via_cellname_prefix = VIA_PREFIX
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_datatype = 0
    config.create_other_layers = False
    return options


def main():
    args = arguments()

    # design as the DEF gives it, with LEF views of its cells
    design = db.Layout()
    design.read(args.def_file, reader_options(args.tech, args.lef))
    top = design.top_cell()

    # Cell layouts go into one library. A block's own copy of a standard cell is
    # dropped for the library's, so that every cell has one layout under its own name.
    library = db.Layout()
    library.dbu = design.dbu
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        library.read(gds, options)

    # top cell of the result: the library, the DEF's own shapes and its instances
    result = library
    result_top = result.create_cell(top.name)
    for layer in design.layer_indexes():
        info = design.get_info(layer)
        result_top.shapes(result.layer(info)).insert(top.shapes(layer))

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    copied = {}
    missing = set()
    for instance in top.each_inst():
        cell = design.cell(instance.cell_index)
        name = cell.name
        if name in copied:
            target = copied[name]
        elif result.has_cell(name) and not result.cell(name).is_empty():
            target = result.cell(name).cell_index()
        elif name.startswith(VIA_PREFIX):
            # vias of the routing keep the geometry that the DEF reader drew
            target = result.create_cell(name).cell_index()
            result.cell(target).copy_tree(cell)
        elif allow_empty and allow_empty.fullmatch(name):
            target = result.cell(name).cell_index() if result.has_cell(name) else result.create_cell(name).cell_index()
        else:
            missing.add(name)
            continue
        copied[name] = target
        array = instance.cell_inst.dup()
        array.cell_index = target
        result_top.insert(array)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # nothing but the design's tree goes into the file
    for cell in list(result.top_cells()):
        if cell.cell_index() != result_top.cell_index():
            cell.prune_cell()
    names = [cell.name for cell in result.each_cell()]
    doubled = sorted(name for name in names if "$" in name)
    if doubled:
        sys.exit(f"cells with more than one layout: {' '.join(doubled[:20])}")

    result.write(args.out)
    print(f"{args.out}: {len(names)} cells, {result_top.child_instances()} instances in {result_top.name}")


if __name__ == "__main__":
    main()
