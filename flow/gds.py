#!/usr/bin/env python3
# ============================================================================
# gds.py
# Streams a routed DEF out with its cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def layer_map(lyt):
    # The kit's technology file holds the LEF/DEF layer map as one expression.
    text = open(lyt).read()
    block = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not block:
        sys.exit(f"gds: no LEF/DEF layer map in {lyt}")
    return db.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", block.group(1))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ---------------------------------------------------------------- cell layouts
    layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    # ---------------------------------------------------------------- DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map(args.lyt)
    config.create_other_layers = False
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    config.macro_layouts = layouts
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # ---------------------------------------------------------------- empty cells
    # Every cell that the top uses must have a layout, unless it is allowed to
    # stand empty (a memory with no drawn view).
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(cell.name):
                continue
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout: {' '.join(sorted(empty)[:20])}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
