#!/usr/bin/env python3
"""Stream the routed DEF with the layouts of its cells and macros into one GDS."""

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF/DEF names")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may be empty")
    parser.add_argument("--pin-datatype", type=int, default=2)
    parser.add_argument("--drawing-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Cells of the DEF come in as empty ghost cells, which the GDS files then fill.
    # The LEF files are named with their full paths, so the streamed vias do not
    # depend on where the DEF lies.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL {arguments.def_file} has no cell {arguments.top}")

    for path in arguments.gds:
        layout.read(path)

    # Every cell under the top must now hold a layout.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if not (allowed and allowed.fullmatch(cell.name)):
                missing.append(cell.name)
    if missing:
        sys.exit(f"FAIL no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Pin shapes of the top must also stand on the drawing datatype, or the
    # checks that read drawn metal see the pins as missing.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != arguments.pin_datatype:
            continue
        pins = db.Region(top.shapes(layout.layer(info)))
        drawing = layout.layer(info.layer, arguments.drawing_datatype)
        uncovered = pins - db.Region(top.shapes(drawing))
        if not uncovered.is_empty():
            top.shapes(drawing).insert(uncovered)
            copied += uncovered.count()
    print(f"pin shapes copied to the drawing datatype: {copied}")

    # Only the top and what it holds is written, not the unused cells of the kit's files.
    save = db.SaveLayoutOptions()
    # No time stamps, so that the same layout always streams to the same bytes
    save.gds2_write_timestamps = False
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"wrote {arguments.out}: top {arguments.top}, {len(list(top.each_child_cell()))} cell masters")


if __name__ == "__main__":
    main()
