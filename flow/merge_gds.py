#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the cells' GDS into one GDS file.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, the technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--output", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    options = arguments()
    technology = db.Technology()
    technology.load(options.tech)
    load_options = technology.load_layout_options
    # the technology file names its LEF relative to the DEF's folder; the full paths replace it
    load_options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in options.lef]
    load_options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load_options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{options.def_file}: {len(tops)} top cells")
    top = tops[0]

    # the DEF leaves the library cells as empty frames, which the libraries' GDS fill by name
    frames = {layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()}
    for path in options.gds:
        layout.read(path)

    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    empty = sorted(name for name in frames if layout.cell(name).is_empty())
    unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if unexpected:
        sys.exit(f"cells without a layout: {', '.join(unexpected[:10])}" + (f" and {len(unexpected) - 10} more" if len(unexpected) > 10 else ""))

    # only the block and what it places; the libraries' other cells stay out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(options.output)
    print(f"{options.output}: top {top.name}, {len(frames)} library cells, {len(empty)} without layout ({', '.join(empty)})")


if __name__ == "__main__":
    main()
