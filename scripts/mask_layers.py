#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

HEADER, ENDLIB, BGNSTR, STRNAME, ENDSTR = 0, 4, 5, 6, 7
STACK_NAME = re.compile(r"(M|V)[1-9]\d*\b")
MARKER_NAMES = {"BOUNDARY", "TEXT", "Die", "DIEAREA"}


class Failure(Exception):
    pass


def walk_records(path):
    # every record to ENDLIB, so that a file cut at a record boundary cannot pass as whole
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    size = len(data)
    position = 0
    structures = []
    open_structure = False
    first = True
    while position + 4 <= size:
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if first and record != HEADER:
            raise Failure(f"{path} does not start with a GDS HEADER record")
        first = False
        if length < 4 or length % 2:
            raise Failure(f"{path}: record of length {length} at byte {position}")
        if position + length > size:
            raise Failure(f"{path}: the record at byte {position} runs past the end of the file ({size} bytes)")
        if record == BGNSTR:
            if open_structure:
                raise Failure(f"{path}: structure opened inside another at byte {position}")
            open_structure = True
        elif record == STRNAME:
            structures.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        elif record == ENDSTR:
            if not open_structure:
                raise Failure(f"{path}: ENDSTR without BGNSTR at byte {position}")
            open_structure = False
        elif record == ENDLIB:
            position += length
            if open_structure:
                raise Failure(f"{path}: ENDLIB inside a structure")
            if data[position:].strip(b"\0"):
                raise Failure(f"{path}: {size - position} bytes after ENDLIB")
            return data, structures
        position += length
    raise Failure(f"{path}: no ENDLIB record in its {size} bytes; the file is cut short")


def kit_layer_names(properties_file, technology_file):
    names = {}
    try:
        tree = ElementTree.parse(properties_file)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {properties_file}: {error}")
    for entry in tree.getroot().iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if not match:
            continue
        label = (entry.findtext("name") or "").strip()
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", label) or source
        names[(int(match.group(1)), int(match.group(2)))] = label
    if technology_file:
        try:
            text = Path(technology_file).read_text()
        except OSError as error:
            raise Failure(f"cannot read the technology {technology_file}: {error.strerror}")
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure(f"no layers in {properties_file}")
    return names


def layer_class(name):
    word = name.split()[0] if name.split() else name
    if STACK_NAME.match(word):
        return "metal"
    if word.split(".")[0] in MARKER_NAMES:
        return "marker"
    return "base"


def read_layout(path, top_name):
    # the reader takes the very bytes that were walked, so a file rewritten meanwhile cannot mix two versions
    data, structures = walk_records(path)
    size = len(data)
    layout = db.Layout()
    try:
        layout.read_bytes(data, db.LoadLayoutOptions())
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    del data
    defined = sorted(cell.name for cell in layout.each_cell() if not cell.is_ghost_cell())
    if len(defined) != len(structures) or set(defined) != set(structures):
        raise Failure(f"{path}: {len(structures)} structures in the file, {len(defined)} cells read")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    return layout, top, set(structures), ghosts, size


def placements(top):
    # how often each cell appears in the flattened top, for flat shape counts without flattening
    layout = top.layout()
    counts = collections.defaultdict(int, {top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def texts_of(top, index):
    counts = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        counts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Layers whose shapes differ between a base and an ECO layout.")
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("--top", default="mcs_top")
    parser.add_argument("--layer-properties", help="the kit's layer properties; default the ASAP7 KLayout .lyp")
    parser.add_argument("--technology", help="the kit's KLayout technology, for layers the .lyp leaves out")
    parser.add_argument("--expect-base-equal", action="store_true",
                        help="fail if a layer below M1 differs, as for a metal-only ECO")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge of the XOR, um")
    parser.add_argument("--output", help="also write the table to this file")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        failures = compare(arguments, say)
    except Failure as error:
        failures = [str(error)]
    except Exception as error:
        traceback.print_exc()
        failures = [f"the compare stopped on {type(error).__name__}: {error}"]
    for failure in failures:
        say(f"mask compare FAILED: {failure}")
    if arguments.output:
        Path(arguments.output).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def compare(arguments, say):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "KLayout"
    if not arguments.layer_properties and not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set and no --layer-properties is given")
    properties_file = arguments.layer_properties or str(kit / "asap7.lyp")
    technology_file = arguments.technology or (None if arguments.layer_properties else str(kit / "asap7.lyt"))
    names = kit_layer_names(properties_file, technology_file)

    sides = {}
    structures = {}
    for side, path in (("base", arguments.base_gds), ("eco", arguments.eco_gds)):
        layout, top, structures[side], ghosts, size = read_layout(path, arguments.top)
        sides[side] = (layout, top)
        say(f"{side:<5} {path}: {size} bytes to ENDLIB, {len(structures[side])} structures"
            + (f", {len(ghosts)} cells without layout ({', '.join(ghosts)})" if ghosts else ""))
    added = sorted(structures["eco"] - structures["base"])
    removed = sorted(structures["base"] - structures["eco"])
    for label, names_found in (("only in eco", added), ("only in base", removed)):
        if names_found:
            say(f"structures {label}: {', '.join(names_found[:8])}"
                + (f" and {len(names_found) - 8} more" if len(names_found) > 8 else ""))
    base, eco = sides["base"][0], sides["eco"][0]
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.dbu} against {eco.dbu}")

    layers = {}
    for side, (layout, _) in sides.items():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), set()).add(side)
    unknown = sorted(key for key in layers if key not in names)
    if unknown:
        raise Failure("layers not in the kit's layer map: " + ", ".join(f"{layer}/{datatype}"
                                                                         for layer, datatype in unknown))

    # the XOR runs tile by tile on flat shapes, which keeps memory low and is far faster than a deep XOR of two
    # unrelated hierarchies. Pieces cut at the tile edges are merged again before they are counted.
    multiplicity = {side: placements(top) for side, (_, top) in sides.items()}
    area_unit = base.dbu * base.dbu
    rows = []
    for key in sorted(layers):
        counts = {}
        texts = {}
        processor = db.TilingProcessor()
        for side, (layout, top) in sides.items():
            index = layout.layer(db.LayerInfo(*key))
            processor.input(side, top.begin_shapes_rec(index))
            texts[side] = texts_of(top, index)
            counts[side] = sum(times * layout.cell(cell).shapes(index).size()
                               for cell, times in multiplicity[side].items()) - sum(texts[side].values())
        processor.dbu = base.dbu
        processor.tile_size(arguments.tile, arguments.tile)
        processor.threads = arguments.threads
        pieces = db.Region()
        processor.output("difference", pieces)
        processor.queue("_output(difference, base ^ eco)")
        processor.execute(f"XOR of {key[0]}/{key[1]}")
        difference = pieces.merged()
        text_changes = sum(((texts["base"] - texts["eco"]) + (texts["eco"] - texts["base"])).values())
        rows.append({
            "key": key, "name": names[key], "class": layer_class(names[key]),
            "base": counts["base"] + sum(texts["base"].values()), "eco": counts["eco"] + sum(texts["eco"].values()),
            "xor": difference.count(), "area": difference.area() * area_unit, "texts": text_changes,
            "only": "" if len(layers[key]) == 2 else f" (only in {next(iter(layers[key]))})",
        })

    say("")
    say(f"{'layer':<8}{'name':<18}{'class':<7}{'base':>10}{'eco':>10}{'xor':>8}{'xor um2':>12}{'texts':>7}  result")
    for row in rows:
        differs = row["xor"] or row["texts"]
        say(f"{row['key'][0]}/{row['key'][1]:<{7 - len(str(row['key'][0]))}}{row['name']:<18}{row['class']:<7}"
            f"{row['base']:>10}{row['eco']:>10}{row['xor']:>8}{row['area']:>12.4f}{row['texts']:>7}  "
            f"{'DIFFERS' if differs else 'equal'}{row['only']}")
    differing = [row for row in rows if row["xor"] or row["texts"]]
    say("")
    say(f"{len(differing)} of {len(rows)} layers differ: "
        + (", ".join(f"{row['key'][0]}/{row['key'][1]} {row['name']}" for row in differing) or "none"))
    failures = []
    if arguments.expect_base_equal:
        if added or removed:
            failures.append(f"the cell sets differ: {len(added)} structures only in eco, {len(removed)} only in base")
        for row in differing:
            if row["class"] == "base":
                failures.append(f"base layer {row['key'][0]}/{row['key'][1]} ({row['name']}) differs: "
                                f"{row['xor']} shapes, {row['area']:.4f} um2 of XOR, {row['texts']} texts")
        if not failures:
            say("every layer below M1 is equal")
    return failures


if __name__ == "__main__":
    main()
