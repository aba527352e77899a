#!/usr/bin/env python3
"""Picture of a placed DEF with the standard cells coloured by unit, and a legend.

usage: picture_units.py --def DEF --lef LEF [--lef LEF ...] --output PNG [--width PIXELS] [--summary FILE]

Registers, clock gates and RAMs keep their hierarchical names, but synthesis names the combinational cells
_NNNNNN_, so each such cell takes the unit that most of the cells and RAMs it drives belong to, round after round,
and a cell that drives no placed unit takes the unit of the cells that drive it. Scan and clock pins are left out
of this, since the scan chains cross from one unit to the next. Repair buffers are placed in a unit the same
way but drawn in a colour of their own."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ('classifiers', '#ff9a2e', r'g_copy\[\d+\]\.u_classifier\.'),
    ('queue managers', '#4a90e2', r'g_input\[\d+\]\.u_queue_manager\.'),
    ('request formation', '#46c85a', r'g_input\[\d+\]\.u_request\.'),
    ('grant arbiters', '#e8453c', r'u_match\.g_output\[\d+\]\.u_grant_arbiter\.'),
    ('accept arbiters', '#b07cf0', r'u_match\.g_input\[\d+\]\.u_accept_arbiter\.'),
    ('match state', '#f5a3dc', r'u_match\.'),
    ('control', '#e8e03a', r'u_control\.'),
    ('output stage', '#3ad6d6', r'u_xbar_out\.'),
]
CLOCK = ('clock buffers', '#ffffff', r'(clkbuf|clkload|cts)_')
REPAIR = ('repair buffers', '#b5651d', r'(rebuffer|load_slew|hold|split|wire|max_length|fanout|input|output)(\d|_)')
SPARE = ('spares', '#8c8c8c', r'spare_')
TAPS = ('taps', '#404040', r'TAPCELL')
FILLERS = ('fillers', None, r'(FILLER|DECAP)')
UNASSIGNED = ('no unit', '#606060', None)
DRAWN = UNITS + [CLOCK, REPAIR, SPARE, TAPS, UNASSIGNED]
MACRO_COLOUR = '#c8c8c8'
PIN_COLOUR = '#ff3d7f'
OUTLINE_COLOUR = '#d0d0d0'
TEXT_COLOUR = '#e0e0e0'
SKIPPED_PINS = {'SI', 'SE', 'CLK', 'clk'}


class InputError(Exception):
    pass


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f'{path}: {error}')
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1\b', text, re.S | re.M):
            body = match.group(2)
            size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', body, re.M)
            if not size:
                raise InputError(f'{path}: macro {match.group(1)} has no SIZE')
            pins = {pin: direction for pin, direction in
                    re.findall(r'^\s*PIN (\S+)\s+DIRECTION (\w+) ;', body, re.M)}
            kind = re.search(r'^\s*CLASS (\w+)', body, re.M)
            macros[match.group(1)] = {'size': (float(size.group(1)), float(size.group(2))), 'pins': pins,
                                      'class': kind.group(1) if kind else ''}
    return macros


def read_def_nets(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'{path}: {error}')
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not section:
        raise InputError(f'{path}: no NETS section')
    nets = []
    for statement in section.group(1).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith('- '):
            raise InputError(f'{path}: unparsed net statement: {statement[:60]}')
        if re.search(r'\+ USE (CLOCK|POWER|GROUND)', statement):
            continue
        nets.append([(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', statement)])
    supplies = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.S | re.M)
    supply_nets = set(re.findall(r'^\s*- (\S+)', supplies.group(1), re.M)) if supplies else set()
    return nets, supply_nets


def first_kind(name, master, macros):
    for kind in (TAPS, FILLERS):
        if re.match(kind[2], master):
            return kind[0]
    for kind in (SPARE, CLOCK):
        if re.match(kind[2], name):
            return kind[0]
    return None


def assign_units(cells, nets, macros):
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net in nets:
        drivers = [inst for inst, pin in net if inst in cells
                   and macros[cells[inst]]['pins'].get(pin) == 'OUTPUT']
        sinks = [inst for inst, pin in net if inst in cells and pin not in SKIPPED_PINS
                 and macros[cells[inst]]['pins'].get(pin) == 'INPUT']
        for driver in drivers:
            fanout[driver].update(sinks)
            for sink in sinks:
                fanin[sink].add(driver)

    unit = {}
    for name in cells:
        for unit_name, _, pattern in UNITS:
            if re.match(pattern, name):
                unit[name] = unit_name
                break
    order = {name: index for index, (name, _, _) in enumerate(UNITS)}
    open_cells = [name for name in cells if name not in unit and first_kind(name, cells[name], macros) is None]

    def vote(neighbours):
        votes = Counter(unit[other] for other in neighbours if other in unit)
        if not votes:
            return None
        return max(votes, key=lambda name: (votes[name], -order[name]))

    changed = True
    while changed:
        changed = False
        for graph in (fanout, fanin):
            while True:
                found = {name: vote(graph[name]) for name in open_cells}
                found = {name: value for name, value in found.items() if value}
                if not found:
                    break
                unit.update(found)
                open_cells = [name for name in open_cells if name not in found]
                changed = True
    return unit


def drawn_kind(name, master, unit, macros):
    kind = first_kind(name, master, macros)
    if kind:
        return kind
    if re.match(REPAIR[2], name):
        return REPAIR[0]
    return unit.get(name, UNASSIGNED[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=640)
    parser.add_argument('--summary')
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lef)
        nets, supply_nets = read_def_nets(args.def_file)
    except InputError as error:
        print(f'unit picture FAILED: {error}')
        sys.exit(1)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.instance_property_name = 'name'
    config.net_property_name = 'net'
    config.produce_cell_outlines = True
    config.cell_outline_layer = 'OUTLINE'
    for flag in ('produce_via_geometry', 'produce_routing', 'produce_special_routing', 'produce_obstructions',
                 'produce_blockages', 'produce_regions', 'produce_fills'):
        setattr(config, flag, False)
    source = db.Layout()
    try:
        source.read(args.def_file, options)
    except RuntimeError as error:
        print(f'unit picture FAILED: {args.def_file}: {error}')
        sys.exit(1)
    top = source.top_cell()

    placed = []
    for instance in top.each_inst():
        name = instance.property('name')
        if name is None:
            continue
        master = instance.cell.name
        if master not in macros:
            print(f'unit picture FAILED: {name} is a {master}, which no LEF holds')
            sys.exit(1)
        placed.append((name.replace('\\', ''), master, instance.trans))
    if not placed:
        print(f'unit picture FAILED: {args.def_file}: no placed component')
        sys.exit(1)
    cells = {name: master for name, master, _ in placed}
    unit = assign_units(cells, nets, macros)

    # one layer a colour, the legend band below the die
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {}
    for index, (name, _, _) in enumerate(DRAWN):
        layers[name] = picture.layer(100 + index, 0, name)
    macro_layer = picture.layer(1, 0, 'macros')
    pin_layer = picture.layer(2, 0, 'pins')
    outline_layer = picture.layer(3, 0, 'outline')
    text_layer = picture.layer(4, 0, 'legend')

    counts = Counter()
    for name, master, trans in placed:
        width, height = macros[master]['size']
        box = trans * db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
        if macros[master]['class'] == 'BLOCK':
            canvas.shapes(macro_layer).insert(box)
            continue
        kind = drawn_kind(name, master, unit, macros)
        counts[kind] += 1
        if kind != FILLERS[0]:
            canvas.shapes(layers[kind]).insert(box)

    outline = None
    pins = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        shapes = top.shapes(index)
        if info.name == 'OUTLINE':
            outline = shapes
            canvas.shapes(outline_layer).insert(shapes)
        elif info.name.endswith('.PIN'):
            pins += [shape.bbox() for shape in shapes.each() if shape.property('net') not in supply_nets]
    if outline is None or outline.is_empty():
        print(f'unit picture FAILED: {args.def_file}: no DIEAREA')
        sys.exit(1)

    die = canvas.bbox()
    margin = die.width() // 40
    row = die.width() // 28
    columns = 3
    shown = [entry for entry in DRAWN if counts[entry[0]] or entry in UNITS]
    rows = -(-len(shown) // columns)
    legend_top = die.bottom - margin
    for index, (name, _, _) in enumerate(shown):
        left = die.left + (index % columns) * (die.width() // columns)
        bottom = legend_top - (index // columns + 1) * row
        swatch = db.Box(left, bottom + row // 5, left + row * 3 // 5, bottom + row * 4 // 5)
        canvas.shapes(layers[name]).insert(swatch)
        # the text's origin marker is hidden under the swatch, and the spaces move the name clear of it
        label = db.Text('   ' + name, db.Trans(swatch.center().x, swatch.center().y))
        label.valign = db.VAlign.VAlignCenter
        canvas.shapes(text_layer).insert(label)
    area = db.Box(die.left - margin, legend_top - rows * row - margin, die.right + margin, die.top + margin)

    # pins are far below a pixel, so each is drawn two pixels larger on every side
    grow = 2 * area.width() // args.width
    for pin in pins:
        canvas.shapes(pin_layer).insert(pin.enlarged(grow, grow))

    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'true')
    view.set_config('text-color', TEXT_COLOUR)
    view.set_config('text-font', '0')
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    # later layers are drawn over earlier ones; fillers are counted but not drawn
    styles = [(text_layer, TEXT_COLOUR, 1), (layers[TAPS[0]], TAPS[1], 0)]
    styles += [(layers[name], colour, 0) for name, colour, _ in DRAWN if name != TAPS[0]]
    styles += [(macro_layer, MACRO_COLOUR, 9), (pin_layer, PIN_COLOUR, 0), (outline_layer, OUTLINE_COLOUR, 1)]
    for layer, colour, pattern in styles:
        node = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        node.source = f'{info.layer}/{info.datatype}@1'
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    scale = args.width / area.width()
    height = round(area.height() * scale)
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, area.to_dtype(picture.dbu), False)

    lines = [f'{name:<20} {counts[name]:>7}' for name, _, _ in DRAWN + [FILLERS]]
    lines.append(f'{"cells":<20} {sum(counts.values()):>7}')
    text = '\n'.join(lines) + '\n'
    if args.summary:
        Path(args.summary).write_text(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
