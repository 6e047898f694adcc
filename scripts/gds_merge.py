#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cells' layouts."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_options(technology, lefs):
    # Take the layer map and the DEF reader's choices from the kit's technology file,
    # with LEF paths given in full rather than relative to the DEF
    tree = ElementTree.parse(technology)
    lefdef = tree.find("reader-options/lefdef")
    config = db.LEFDEFReaderConfiguration()
    mapping = re.fullmatch(r"layer_map\((.*)\)", lefdef.findtext("layer-map").strip())
    config.layer_map = db.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", mapping.group(1))))
    config.read_all_layers = lefdef.findtext("read-all-layers") == "true"
    config.dbu = float(lefdef.findtext("dbu"))
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_inst_names = True
    config.instance_property_name = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = lefdef.findtext("cell-outline-layer")
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.via_geometry_suffix = ""
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = lefdef.findtext("pins-suffix")
    config.pins_datatype = int(lefdef.findtext("pins-datatype"))
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = True
    config.labels_suffix = lefdef.findtext("labels-suffix")
    config.labels_datatype = int(lefdef.findtext("labels-datatype"))
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.lef_files = lefs
    config.read_lef_with_def = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"gds_merge: reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, lefdef_options(args.tech, args.lef))
    top = layout.top_cell()

    # Cells are the LEF's macros; vias keep the geometry that the reader gave them
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO (\S+)", lef.read(), re.M))
    used = {layout.cell(index).name for index in top.called_cells()} & masters
    print(f"gds_merge: {top.name} uses {len(used)} cells", flush=True)

    # Replace the LEF views of the cells with their layouts
    cells = db.Layout()
    for path in args.gds:
        print(f"gds_merge: reading {path}", flush=True)
        cells.read(path)
    drawn = set()
    for name in sorted(used):
        source = cells.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        drawn.add(name)

    # Every used cell needs a layout unless it is allowed to stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in used - drawn if not (allowed and allowed.fullmatch(name)))
    kept = sorted(name for name in used - drawn if allowed and allowed.fullmatch(name))
    if kept:
        print(f"gds_merge: no layout, allowed: {', '.join(kept)}", flush=True)
    if empty:
        print(f"gds_merge: FAIL no layout for {len(empty)} cells: {', '.join(empty[:10])}", flush=True)
        return 1

    # Drop cells that nothing calls, such as the libraries' unused ones
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.output)
    print(f"gds_merge: wrote {args.output} with {len(drawn)} drawn cells", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
