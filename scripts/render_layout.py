#!/usr/bin/env python3
# ==============================================================================
# render_layout.py    Layout picture of a database, drawn by KLayout
# ==============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
TECH_LEF = PLATFORM_DIR / "lef" / "sky130_fd_sc_hd.tlef"
CELL_LEF = PLATFORM_DIR / "lef" / "sky130_fd_sc_hd_merged.lef"
LAYER_TECH = PLATFORM_DIR / "sky130hd.lyt"
OUTLINE_LAYER = "OUTLINE (236/0)"

# Cell outlines, supply straps, pins and blockages, as (source, fill, frame,
# dither). Rails and cell interiors would hide the floorplan at this scale.
SHOWN_LAYERS = [
    ("236/0",      0x9fb8d8, 0x6a88b0, 0),
    ("71/20",      0x5fbf5f, 0x3f8f3f, 5),
    ("72/20",      0xb07fd0, 0x8050a0, 5),
    ("70/10",      0xffb060, 0xff8000, 9),
    ("*/16",       0xe03030, 0xe03030, 0),
    ("235/4",      0xffffff, 0x000000, 1),
]

# Top units by instance name prefix, as (name, prefixes, colour). The first
# match takes a cell, so the command processor comes ahead of the binner.
UNITS = [
    ("command",   ("u_binner/u_cmd/",),     0xd62728),
    ("binner",    ("u_binner/",),           0xff7f0e),
    ("dispatch",  ("u_dispatch/",),         0x2ca02c),
    ("broadcast", ("u_bcast",),             0x9467bd),
    ("packer",    ("u_packer/",),           0x1f77b4),
    ("registers", ("u_regs/", "u_apb/"),    0x8c564b),
]
UNIT_LAYER = 240
FENCE_LAYER = "237/0"
NAME_PROPERTY = "name"


def write_def(odb_path, def_path):
    script = def_path.with_suffix(".tcl")
    script.write_text(f"read_db {odb_path}\nwrite_def {def_path}\n")
    status = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            stdout=subprocess.DEVNULL).returncode
    if status != 0 or not def_path.is_file():
        sys.exit(f"render_layout: no DEF written from {odb_path}")


def paint_units(layout, top):
    """Copy each unit cell's outline onto its unit's layer."""
    layers = [layout.layer(UNIT_LAYER + index, 0) for index in range(len(UNITS))]
    counts = [0] * len(UNITS)
    for instance in top.each_inst():
        name = str(instance.property(NAME_PROPERTY) or "")
        for index, (_, prefixes, _) in enumerate(UNITS):
            if name.startswith(prefixes):
                top.shapes(layers[index]).insert(instance.bbox())
                counts[index] += 1
                break
    for (unit, _, _), count in zip(UNITS, counts):
        print(f"render_layout: {unit} {count} cells")
    if not any(counts):
        sys.exit("render_layout: no cell matched a unit prefix")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--lef", nargs="*", default=[], type=Path)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--units", action="store_true",
                        help="colour the top's units and outline their fences")
    args = parser.parse_args()

    if not args.odb.is_file():
        sys.exit(f"render_layout: no database at {args.odb}")
    work = args.odb.parent / "picture"
    work.mkdir(exist_ok=True)
    def_path = work / (args.odb.stem + ".def")
    write_def(args.odb.resolve(), def_path)

    technology = kdb.Technology()
    technology.load(str(LAYER_TECH))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.cell_outline_layer = OUTLINE_LAYER
    config.lef_files = [str(path.resolve()) for path in [TECH_LEF, CELL_LEF] + args.lef]
    if args.units:
        config.instance_property_name = NAME_PROPERTY
        config.produce_regions = True
        config.region_layer = FENCE_LAYER

    layout = kdb.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    shown = list(SHOWN_LAYERS)
    if args.units:
        paint_units(layout, top)
        units = [(f"{UNIT_LAYER + index}/0", colour, colour, 0)
                 for index, (_, _, colour) in enumerate(UNITS)]
        shown += units + [(FENCE_LAYER, 0xffffff, 0x000000, 1)]

    view.clear_layers()
    for source, fill, frame, dither in shown:
        layer = klay.LayerPropertiesNode()
        layer.source = source
        layer.fill_color = fill
        layer.frame_color = frame
        layer.dither_pattern = dither
        if source == "236/0":
            layer.lower_hier_level = 1
        view.insert_layer(view.end_layers(), layer)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))

    args.png.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.png), args.width, height)
    print(f"render_layout: {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
