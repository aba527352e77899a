#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DOC_DIR = Path(__file__).resolve().parent.parent / "doc"
EDGE_NAMES = {"west": "west", "south": "south", "east": "east", "north": "north",
              "notch's vertical": "notch vertical", "notch's horizontal": "notch horizontal"}
TOLERANCE = 0.0015


class ParseError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: cannot be read ({error})")


def list_tables(path):
    tables = []
    table = None
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if stripped.startswith(".. list-table::"):
            table = []
            tables.append(table)
        elif table is None or not stripped or stripped.startswith(":"):
            continue
        elif not line.startswith(" "):
            table = None
        elif stripped == "* -" or stripped.startswith("* - "):
            table.append([stripped[3:].strip()])
        elif stripped == "-" or stripped.startswith("- "):
            if not table:
                raise ParseError(f"{path}: list-table cell outside a row: {stripped}")
            table[-1].append(stripped[1:].strip())
        elif table:
            table[-1][-1] = (table[-1][-1] + " " + stripped).strip()
    return tables


def find_table(path, header):
    for table in list_tables(path):
        if table and table[0] == header:
            return table[1:]
    raise ParseError(f"{path}: no table with the columns {', '.join(header)}")


def plan_rules(path):
    rules = []
    for row in find_table(path, ["Region", "Contents", "Pins"]):
        if len(row) != 3:
            raise ParseError(f"{path}: row of the floorplan table not understood: {row[:1]}")
        text = row[2]
        found = 0
        for match in re.finditer(r"(.+?)\s+on the\s+(.+?)\s+edge", text):
            subject, edge = match.group(1), match.group(2)
            if edge not in EDGE_NAMES:
                raise ParseError(f"{path}: edge '{edge}' not understood")
            names = []
            for name, low, high in re.findall(r"``([A-Za-z0-9_]+)``(?:\s+(\d+)-(\d+))?", subject):
                names.append((name, (int(low), int(high)) if low else None))
            for word in re.findall(r"\b(clocks|resets)\b", subject):
                names.append((word, None))
            rest = re.sub(r"``[A-Za-z0-9_]+``(\s+\d+-\d+)?|\b(clocks|resets|and)\b|[,.\s]", "", subject)
            if rest or not names:
                raise ParseError(f"{path}: pins '{subject.strip(' ,.')}' not understood")
            rules += [(name, span, EDGE_NAMES[edge]) for name, span in names]
            found += 1
        if not found:
            raise ParseError(f"{path}: no pin side in '{text}'")
    return rules


def interface_ports(path):
    ports = {}
    for row in find_table(path, ["Port", "Dir", "Width", "Clock", "Function"]):
        if len(row) != 5:
            raise ParseError(f"{path}: row of the port table not understood: {row[:1]}")
        name = row[0].strip("`")
        width = re.fullmatch(r"(\d+)(?:\s*x\s*(\d+))?", row[2])
        if not width:
            raise ParseError(f"{path}: width '{row[2]}' of {name} not understood")
        ports[name] = {"field": int(width.group(2)) if width.group(2) else 1, "clock": row[3], "function": row[4]}
    if not ports:
        raise ParseError(f"{path}: empty port table")
    return ports


def stated_fields(path, ports):
    # every field width that a row of the interface gives a port, a derivative's change table included
    fields = {name: set() for name, port in ports.items() if port["field"] > 1}
    for table in list_tables(path):
        for row in table:
            name = row[0].strip("`") if row else None
            if name in fields:
                for cell in row[1:]:
                    for count, field in re.findall(r"\b(\d+) x (\d+)\b", cell):
                        fields[name].add((int(count), int(field)))
    return fields


def fit_fields(ports, fields, pin_names):
    # a port whose pins in the abstract fill a width that the interface states for it elsewhere takes that width
    fitted = []
    for name, stated in sorted(fields.items()):
        count = sum(1 for pin_name in pin_names if re.fullmatch(rf"{re.escape(name)}\[\d+\]", pin_name))
        widths = {field for inputs, field in stated if inputs * field == count}
        if ports[name]["field"] not in widths and len(widths) == 1:
            ports[name]["field"] = widths.pop()
            fitted.append(f"{name} {count // ports[name]['field']} x {ports[name]['field']}")
    return fitted


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(path):
    tokens = lef_tokens(path)
    macros = {}
    position = 0
    min_spacing_obs = None

    def statement():
        nonlocal position
        if ";" not in tokens[position:]:
            raise ParseError(f"{path}: statement '{' '.join(tokens[position:position + 4])}' has no ';'")
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def numbers(words, where):
        try:
            return [float(word) for word in words]
        except ValueError:
            raise ParseError(f"{path}: {where}: numbers expected in '{' '.join(words)}'")

    def geometry(where):
        nonlocal position
        shapes = []
        layer = None
        while position < len(tokens) and tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise ParseError(f"{path}: {where}: {words[0]} before any LAYER")
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                values = numbers(values, where)
                if words[0] == "RECT":
                    if len(values) != 4:
                        raise ParseError(f"{path}: {where}: RECT needs four numbers")
                    x0, y0, x1, y1 = values
                    values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                elif len(values) < 6 or len(values) % 2:
                    raise ParseError(f"{path}: {where}: POLYGON needs pairs of numbers")
                shapes.append((layer, words[0], values))
            elif words[0] in ("WIDTH", "CLASS"):
                continue
            else:
                raise ParseError(f"{path}: {where}: {words[0]} not understood")
        if position >= len(tokens):
            raise ParseError(f"{path}: {where} has no END")
        position += 1
        return shapes

    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            break
        if keyword == "UNITS":
            while position < len(tokens) and tokens[position:position + 2] != ["END", "UNITS"]:
                position += 1
            position += 2
        elif keyword == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"size": None, "pins": {}, "obstructions": []}
            macros[name] = macro
            while True:
                if position >= len(tokens):
                    raise ParseError(f"{path}: macro {name} has no END")
                word = tokens[position]
                if word == "END" and tokens[position + 1:position + 2] == [name]:
                    position += 2
                    break
                if word == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                    macro["pins"][pin_name] = pin
                    while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            pin["shapes"] += geometry(f"pin {pin_name}")
                            continue
                        words = statement()
                        if words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        if position >= len(tokens) - 1:
                            raise ParseError(f"{path}: pin {pin_name} has no END")
                    position += 2
                elif word == "OBS":
                    position += 1
                    macro["obstructions"] += geometry(f"obstructions of {name}")
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise ParseError(f"{path}: SIZE of {name} not understood")
                        macro["size"] = tuple(numbers([words[1], words[3]], f"SIZE of {name}"))
        elif keyword == "USEMINSPACING":
            words = statement()
            if len(words) != 3 or words[1] != "OBS" or words[2] not in ("ON", "OFF"):
                raise ParseError(f"{path}: '{' '.join(words)}' not understood")
            min_spacing_obs = words[2]
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        else:
            raise ParseError(f"{path}: {keyword} not understood; an abstract holds one MACRO")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, one expected")
    name, macro = next(iter(macros.items()))
    macro["min_spacing_obs"] = min_spacing_obs
    return name, macro


def wide_spacings(path):
    text = re.sub(r'"[^"]*"', " ", re.sub(r"#[^\n]*", " ", read_text(path)))
    spacings = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        values = []
        for statement in match.group(2).split(";"):
            words = statement.split()
            try:
                if words[:1] == ["SPACING"]:
                    values.append(float(words[1]))
                elif words[:1] == ["SPACINGTABLE"]:
                    rows = " ".join(words).split(" WIDTH ")[1:]
                    if not rows:
                        raise ParseError(f"{path}: spacing table of {match.group(1)} has no WIDTH row")
                    for row in rows:
                        values += [float(value) for value in row.split()[1:]]
            except (ValueError, IndexError):
                raise ParseError(f"{path}: spacing of {match.group(1)} not understood: {' '.join(words)}")
        if values:
            spacings[match.group(1)] = max(values)
    if not spacings:
        raise ParseError(f"{path}: no layer with a spacing")
    return spacings


def extent(kind, values):
    if kind == "RECT":
        return values
    return [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]


def nanometres(box):
    return tuple(round(value * 1000) for value in box)


def uncovered(region, rects):
    # area of the region outside the rectangles and one place in it, slab by slab across x
    xs = sorted({rect[side] for rect in region + rects for side in (0, 2)})
    area = 0
    place = None
    for start, end in zip(xs, xs[1:]):
        wanted = sorted((rect[1], rect[3]) for rect in region if rect[0] <= start and rect[2] >= end)
        covered = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= start and rect[2] >= end)
        for low, high in wanted:
            reach = low
            for cover_low, cover_high in covered:
                if cover_high <= reach or cover_low >= high:
                    continue
                if cover_low > reach:
                    area += (end - start) * (cover_low - reach)
                    place = place or (start, reach)
                reach = max(reach, cover_high)
            if reach < high:
                area += (end - start) * (high - reach)
                place = place or (start, reach)
    return area, place


def def_design(path):
    dbu = None
    die = None
    pins = {}
    section = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif words[0] == "PINS":
                    section = "pins"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            else:
                text.append(line)
    if dbu is None or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: pin not understood: {' '.join(words[:6])}")
        pin = {"use": "SIGNAL", "shapes": []}
        pending = []
        location = None
        orient = "N"
        for match in re.finditer(r"\+\s+(USE)\s+(\S+)|\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)|\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r"\s+(\S+)|\+\s+(PORT|POLYGON|VIA)", statement):
            if match.group(1):
                pin["use"] = match.group(2)
            elif match.group(3):
                pending.append((match.group(3), [float(value) for value in match.group(4, 5, 6, 7)]))
            elif match.group(8):
                location = (float(match.group(8)), float(match.group(9)))
                orient = match.group(10)
                for layer, rect in pending:
                    pin["shapes"].append((layer, place(rect, location, orient, dbu)))
                pending = []
            elif match.group(11) in ("POLYGON", "VIA"):
                raise ParseError(f"{path}: pin {words[1]}: + {match.group(11)} is not judged")
        if pending:
            raise ParseError(f"{path}: pin {words[1]} is not placed")
        pins[words[1]] = pin
    return [(x / dbu, y / dbu) for x, y in die], pins


def place(rect, location, orient, dbu):
    x0, y0, x1, y1 = rect
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        raise ParseError(f"orientation {orient} not understood")
    corners = [turns[orient](x0, y0), turns[orient](x1, y1)]
    xs = sorted(x + location[0] for x, _ in corners)
    ys = sorted(y + location[1] for _, y in corners)
    return (round(xs[0] / dbu, 4), round(ys[0] / dbu, 4), round(xs[1] / dbu, 4), round(ys[1] / dbu, 4))


def outline_l(points, where):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inner = [(x, y) for x, y in points if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    if len(points) != 6 or len(inner) != 1 or (xs[-1], ys[-1]) in points:
        raise ParseError(f"{where} is no L with its northeast corner notched ({len(points)} corners)")
    return xs[0], ys[0], xs[-1], ys[-1], inner[0][0], inner[0][1]


def main():
    parser = argparse.ArgumentParser(description="Hold an abstract LEF of the block to the L and the plan's pin sides.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", help="final DEF: the L from its DIEAREA, and its pins to compare")
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing of each layer")
    parser.add_argument("--top-signal-layer", default="M7")
    parser.add_argument("--plan", default=str(DOC_DIR / "plan.rst"))
    parser.add_argument("--interface", default=str(DOC_DIR / "interface.rst"))
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--supplies", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    arguments = parser.parse_args()

    results = []

    def judge(name, misses, detail):
        results.append((name, "MISS" if misses else "pass",
                        "; ".join(misses[:6]) + (f"; {len(misses)} in all" if len(misses) > 6 else "") if misses else detail))

    try:
        rules = plan_rules(arguments.plan)
        ports = interface_ports(arguments.interface)
        name, macro = read_lef(arguments.lef)
        fitted = fit_fields(ports, stated_fields(arguments.interface, ports), macro["pins"])

        # outline
        overlap = [values for layer, kind, values in macro["obstructions"] if layer == "OVERLAP" and kind == "POLYGON"]
        lef_l = None
        if len(overlap) == 1:
            lef_l = outline_l(list(zip(overlap[0][0::2], overlap[0][1::2])), f"{arguments.lef}: the OVERLAP polygon")
        def_pins = None
        if arguments.def_file:
            die, def_pins = def_design(arguments.def_file)
            x0, y0, x1, y1, notch_x, notch_y = outline_l(die, f"{arguments.def_file}: DIEAREA")
            source = "DEF DIEAREA"
        elif lef_l is not None:
            x0, y0, x1, y1, notch_x, notch_y = lef_l
            source = "LEF OVERLAP"
        else:
            raise ParseError(f"{arguments.lef}: {len(overlap)} OVERLAP polygons and no DEF, so the L is unknown")
        outline_misses = []
        if lef_l is None:
            outline_misses.append(f"{len(overlap)} OVERLAP polygons, one of the L expected")
        elif macro["obstructions"][-1][0] != "OVERLAP":
            outline_misses.append("OVERLAP is not the last obstruction, so a reader without the layer drops those after it")
        elif any(abs(a - b) > TOLERANCE for a, b in zip(lef_l, (x0, y0, x1, y1, notch_x, notch_y))):
            outline_misses.append(f"the OVERLAP polygon {lef_l} is not the DIEAREA's L")
        if macro["size"] is None or abs(macro["size"][0] - (x1 - x0)) > TOLERANCE or abs(macro["size"][1] - (y1 - y0)) > TOLERANCE:
            outline_misses.append(f"SIZE {macro['size']} is not the L's bounding box {x1 - x0:.3f} x {y1 - y0:.3f}")
        judge("outline", outline_misses,
              f"L of {x1 - x0:.3f} x {y1 - y0:.3f} um from the {source}, notch from ({notch_x:.3f}, {notch_y:.3f}); "
              f"OVERLAP states it, last of the obstructions")

        notch = (notch_x, notch_y, x1, y1)

        def bounds(kind, values):
            if kind == "RECT":
                return [tuple(values)]
            xs, ys = values[0::2], values[1::2]
            if any(xs[i] != xs[i - 1] and ys[i] != ys[i - 1] for i in range(len(xs))):
                raise ParseError(f"{arguments.lef}: polygon {values[:6]} has a slanted edge")
            return [(x, y, x, y) for x, y in zip(xs, ys)]

        def outside_l(box):
            return (box[0] < x0 - TOLERANCE or box[1] < y0 - TOLERANCE or box[2] > x1 + TOLERANCE
                    or box[3] > y1 + TOLERANCE)

        def in_notch(box, polygon_point=False):
            if polygon_point:
                return box[0] > notch[0] + TOLERANCE and box[1] > notch[1] + TOLERANCE
            return box[2] > notch[0] + TOLERANCE and box[3] > notch[1] + TOLERANCE

        # obstructions and the notch
        layers = {}
        obstruction_misses = []
        notch_layers = []
        for layer, kind, values in macro["obstructions"]:
            if layer == "OVERLAP":
                continue
            layers[layer] = layers.get(layer, 0) + 1
            boxes = bounds(kind, values)
            if any(outside_l(box) or in_notch(box, kind == "POLYGON") for box in boxes):
                obstruction_misses.append(f"{layer} {kind} {' '.join(f'{value:g}' for value in values[:4])} reaches out of the L")
            if any(in_notch(box, kind == "POLYGON") for box in boxes) and layer not in notch_layers:
                notch_layers.append(layer)
        judge("obstructions", obstruction_misses + ([] if layers else ["no obstruction"]),
              f"{sum(layers.values())} shapes on {len(layers)} layers, all inside the L: "
              + ", ".join(f"{layer} {count}" for layer, count in layers.items()))
        notch_misses = [f"obstructed on {', '.join(notch_layers)}"] if notch_layers else []
        for pin_name, pin in macro["pins"].items():
            for layer, kind, values in pin["shapes"]:
                if any(in_notch(box, kind == "POLYGON") for box in bounds(kind, values)):
                    notch_misses.append(f"pin {pin_name} has a {layer} shape in the notch")
        judge("notch clear", notch_misses,
              f"nothing in ({notch_x:.3f}, {notch_y:.3f}) to ({x1:.3f}, {y1:.3f}) on any layer")

        # pin clearance: a pin's own layer is obstructed no nearer to it than the spacing that the layer asks
        # next to wide metal, and readers are told to take obstructions at their width
        spacings = wide_spacings(arguments.tech)
        obstruction_boxes = {}
        for layer, kind, values in macro["obstructions"]:
            if layer != "OVERLAP":
                obstruction_boxes.setdefault(layer, []).append(nanometres(extent(kind, values)))
        clearance_misses = []
        if macro["min_spacing_obs"] != "OFF":
            clearance_misses.append(f"USEMINSPACING OBS is {macro['min_spacing_obs'] or 'not stated'}, not OFF")
        clearances = {}
        shape_count = 0
        for pin_name, pin in sorted(macro["pins"].items()):
            for layer, kind, values in pin["shapes"]:
                if layer not in spacings:
                    raise ParseError(f"{arguments.tech}: no spacing on {layer}, the layer of pin {pin_name}")
                grow = round(spacings[layer] * 1000)
                low_x, low_y, high_x, high_y = nanometres(extent(kind, values))
                grown = (low_x - grow, low_y - grow, high_x + grow, high_y + grow)
                clearances.setdefault(layer, []).append(grown)
                shape_count += 1
                for other in obstruction_boxes.get(layer, []):
                    if min(grown[2], other[2]) > max(grown[0], other[0]) and min(grown[3], other[3]) > max(grown[1], other[1]):
                        clearance_misses.append(f"{pin_name} has {layer} obstruction within {spacings[layer]:g} um")
                        break
        judge("pin clearance", clearance_misses,
              f"{shape_count} pin shapes clear of their layer's obstruction by "
              + ", ".join(f"{spacings[layer]:g} um on {layer}" for layer in sorted(clearances))
              + "; USEMINSPACING OBS OFF")

        # cover: every layer up to the top signal layer is obstructed over the whole L but for the
        # pins' clearances
        obstructed_layers = list(dict.fromkeys(layer for layer, kind, values in macro["obstructions"] if layer != "OVERLAP"))
        cover_misses = []
        if arguments.top_signal_layer in obstructed_layers:
            cover_layers = obstructed_layers[:obstructed_layers.index(arguments.top_signal_layer) + 1]
        else:
            cover_layers = []
            cover_misses.append(f"{arguments.top_signal_layer} is not obstructed")
        arms = [nanometres((x0, y0, x1, notch_y)), nanometres((x0, notch_y, notch_x, y1))]
        for layer in cover_layers:
            area, place = uncovered(arms, obstruction_boxes[layer] + clearances.get(layer, []))
            if area:
                cover_misses.append(f"{layer} leaves {area / 1e6:.4f} um2 of the L open, first at "
                                    f"({place[0] / 1000:.3f}, {place[1] / 1000:.3f})")
        judge("layers covered", cover_misses,
              f"{', '.join(cover_layers)} obstructed over the L but for the pins' clearances")

        # signal pins by side
        edges = {
            "west": ("x", x0, y0, y1), "south": ("y", y0, x0, x1), "east": ("x", x1, y0, notch_y),
            "notch horizontal": ("y", notch_y, notch_x, x1), "notch vertical": ("x", notch_x, notch_y, y1),
            "north": ("y", y1, x0, notch_x),
        }
        clocks = {port["clock"] for port in ports.values() if port["clock"]}
        resets = {port_name for port_name, port in ports.items() if re.search(r"\breset\b", port["function"], re.I)}
        power, ground = arguments.supplies
        side_misses = []
        pin_layers = {}
        signal_pins = {pin_name: pin for pin_name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for pin_name, pin in sorted(signal_pins.items()):
            match = re.fullmatch(r"([A-Za-z0-9_]+)(?:\[(\d+)\])?", pin_name)
            port = ports.get(match.group(1)) if match else None
            if port is None:
                side_misses.append(f"{pin_name} is no port of the interface")
                continue
            index = int(match.group(2)) // port["field"] if match.group(2) else None
            wanted = set()
            for rule_name, span, edge in rules:
                if rule_name == "clocks":
                    hit = match.group(1) in clocks
                elif rule_name == "resets":
                    hit = match.group(1) in resets
                elif rule_name.endswith("_"):
                    hit = match.group(1).startswith(rule_name)
                else:
                    hit = match.group(1) == rule_name
                if hit and span is not None:
                    hit = index is not None and span[0] <= index <= span[1]
                if hit:
                    wanted.add(edge)
            if len(wanted) != 1:
                side_misses.append(f"{pin_name}: the plan gives {'no side' if not wanted else ' and '.join(sorted(wanted))}")
                continue
            wanted = wanted.pop()
            rects = [values for layer, kind, values in pin["shapes"] if kind == "RECT"]
            if not rects:
                side_misses.append(f"{pin_name} has no RECT")
                continue
            for layer, kind, values in pin["shapes"]:
                pin_layers[layer] = pin_layers.get(layer, 0) + 1
            found = None
            for box in rects:
                if outside_l(box) or in_notch(box):
                    side_misses.append(f"{pin_name} reaches out of the L")
                for edge, (axis, value, low, high) in edges.items():
                    if axis == "x":
                        touches = box[0] - TOLERANCE <= value <= box[2] + TOLERANCE and low <= (box[1] + box[3]) / 2 <= high
                    else:
                        touches = box[1] - TOLERANCE <= value <= box[3] + TOLERANCE and low <= (box[0] + box[2]) / 2 <= high
                    if touches:
                        found = edge
            if found != wanted:
                side_misses.append(f"{pin_name} on the {found or 'no'} edge, not {wanted}")
        judge("pin sides", side_misses + ([] if signal_pins else ["no signal pin"]),
              f"{len(signal_pins)} signal pins on the plan's edges, on "
              + ", ".join(f"{layer} ({count})" for layer, count in sorted(pin_layers.items()))
              + (f"; fields as the interface states for this pin count: {', '.join(fitted)}" if fitted else ""))

        # signal pins as in the layout
        if def_pins is not None:
            layout_misses = []
            def_signals = {pin_name for pin_name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
            for pin_name in sorted(def_signals - set(signal_pins)):
                layout_misses.append(f"{pin_name} of the DEF is missing")
            for pin_name in sorted(set(signal_pins) - def_signals):
                layout_misses.append(f"{pin_name} is no pin of the DEF")
            for pin_name in sorted(def_signals & set(signal_pins)):
                lef_shapes = sorted((layer, tuple(round(value, 3) for value in values))
                                    for layer, kind, values in signal_pins[pin_name]["shapes"])
                def_shapes = sorted((layer, tuple(round(value, 3) for value in rect))
                                    for layer, rect in def_pins[pin_name]["shapes"])
                if lef_shapes != def_shapes:
                    layout_misses.append(f"{pin_name} is {lef_shapes[:1]} in the LEF, {def_shapes[:1]} in the DEF")
            judge("pins as placed", layout_misses, f"{len(def_signals)} signal pins of the DEF, same layer and shape")

        # supplies
        supply_misses = []
        counts = []
        for net, use in ((power, "POWER"), (ground, "GROUND")):
            pin = macro["pins"].get(net)
            if pin is None:
                supply_misses.append(f"no pin {net}")
                continue
            if pin["use"] != use:
                supply_misses.append(f"{net} is USE {pin['use']}, not {use}")
            shapes = [(layer, tuple(values)) for layer, kind, values in pin["shapes"]]
            on_layer = [shape for shape in shapes if shape[0] == arguments.supply_layer]
            if not on_layer:
                supply_misses.append(f"{net} has no shape on {arguments.supply_layer}")
            for layer, values in shapes:
                if any(outside_l(box) or in_notch(box) for box in bounds("RECT" if len(values) == 4 else "POLYGON", list(values))):
                    supply_misses.append(f"{net} shape {values[:4]} reaches out of the L")
            if def_pins is not None:
                placed = def_pins.get(net)
                wanted = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in placed["shapes"]) if placed else []
                if sorted((layer, tuple(round(value, 3) for value in values)) for layer, values in shapes) != wanted:
                    supply_misses.append(f"{net} shapes differ from the DEF's {len(wanted)} supply pin shapes")
            counts.append(f"{net} {use} {len(on_layer)} shapes on {arguments.supply_layer}")
        judge("supplies", supply_misses,
              ", ".join(counts) + (", as the DEF's supply pins" if def_pins is not None else ""))
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        for result in results:
            print(f"{result[0]:16} {result[1]:5} {result[2]}")
        print(f"abstract_check: cannot judge: {type(error).__name__}: {error}")
        return 1

    for result in results:
        print(f"{result[0]:16} {result[1]:5} {result[2]}")
    misses = [result[0] for result in results if result[1] != "pass"]
    if misses:
        print(f"abstract_check: MISS: {', '.join(misses)}")
        return 1
    print("abstract_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
