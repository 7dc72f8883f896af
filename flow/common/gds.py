import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and hardened blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the layouts of the cells and the hardened blocks")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="masters, as patterns, that have no layout of their own")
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

    # CELL AND BLOCK LAYOUTS
    # Every instance takes its drawing from a GDS and never from LEF geometry. A
    # block's GDS brings its own cells along, which the merge may rename (NAME$1)
    # where they clash with the library's.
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
    # The SRAMs have no layout in the kit and stay empty cells, which sign-off
    # reads as black boxes by their LEF pins.
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"gds: top cells {tops}, expected only {arguments.top}")
    top = layout.cell(arguments.top)
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.bbox().empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.black_boxes):
            cell.ghost_cell = False
        else:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    instances = sum(1 for _ in top.each_inst())

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(arguments.out, save)
    print(f"gds: {arguments.out}, {instances} instances of {top.child_cells()} cells, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
