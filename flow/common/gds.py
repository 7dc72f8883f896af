import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"))
    arguments = parser.parse_args()

    # LAYER MAP
    # The platform's technology gives the layer numbers, the pin datatype and the
    # labels; the LEF files are named here, since its own paths are relative.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # CELL LAYOUTS
    # Cells come from their GDS and never from LEF geometry, so that every instance
    # is the library's own drawing.
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # CHECKS
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"gds: top cells {tops}, expected only {arguments.top}")
    top = layout.cell(arguments.top)
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    instances = sum(1 for _ in top.each_inst())

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(arguments.out, save)
    print(f"gds: {arguments.out}, {instances} instances of {top.child_cells()} cells, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
