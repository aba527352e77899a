#!/usr/bin/env python3
import argparse
import re
import sys


class ParseError(Exception):
    pass


def microns(value, dbu):
    text = f"{value / dbu:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def read_def(path, layers):
    dbu = None
    die = None
    straps = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    values = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    die = [(int(x), int(y)) for x, y in values]
                elif words[0] == "SPECIALNETS":
                    section = "special"
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                section = None
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                net_wires(statement, layers, straps)
                statement = []
    if dbu is None or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return dbu, die, straps


def net_wires(tokens, layers, straps):
    if len(tokens) < 2 or tokens[0] != "-":
        return
    net = tokens[1]
    position = 2
    while position < len(tokens):
        if tokens[position] not in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            position += 1
            continue
        position += 2 if tokens[position] == "SHIELD" else 1
        layer, width = tokens[position], int(tokens[position + 1])
        position += 2
        while position < len(tokens) and tokens[position] == "+":
            position += 3
        points = []
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            x, y = tokens[position + 1:position + 3]
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
            position = end + 1
        if layer not in layers or len(points) != 2:
            continue
        (x0, y0), (x1, y1) = points
        half = width // 2
        # stripes of the mesh end flush at their end points, as the DEF's own supply pins show
        if y0 == y1:
            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1:
            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            raise ParseError(f"net {net}: wire on {layer} is neither horizontal nor vertical")
        straps.setdefault((net, layer), []).append(rect)


def read_lef(path):
    preamble = []
    head = []
    pins = []
    obstructed = []
    macro = None
    block = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
            else:
                preamble.append(line)
        elif block == "pin":
            pins[-1][1].append(line)
            if words[0] == "END" and words[1:2] == [pins[-1][0]]:
                block = None
        elif block == "obs":
            if words == ["END"]:
                block = None
            elif words[0] == "LAYER":
                obstructed.append(words[1])
        elif words[0] == "PIN":
            pins.append((words[1], [line]))
            block = "pin"
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "END" and words[1:2] == [macro]:
            return preamble, macro, head, pins, obstructed
        elif words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
            head.append(line)
        else:
            raise ParseError(f"{path}:{number}: {words[0]} not expected in macro {macro}")
    raise ParseError(f"{path}: no complete MACRO")


def wide_spacings(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    text = re.sub(r'"[^"]*"', "", text)
    spacings = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        values = []
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words[:1] == ["SPACING"]:
                values.append(float(words[1]))
            elif words[:1] == ["SPACINGTABLE"]:
                for group in " ".join(words).split("WIDTH")[1:]:
                    values += [float(value) for value in group.split()[1:]]
        if values:
            spacings[match.group(1)] = max(values)
    return spacings


def pin_rects(lines, dbu):
    rects = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) != 5:
                raise ParseError(f"pin shape '{line.strip()}' not understood")
            rects.append((layer, tuple(round(float(value) * dbu) for value in words[1:])))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            raise ParseError(f"pin shape '{line.strip()}' is not cut out of the obstruction")
    return rects


def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(region, holes, axis):
    low, high = (0, 2) if axis == "x" else (1, 3)
    across_low, across_high = (1, 3) if axis == "x" else (0, 2)
    cuts = sorted({rect[side] for rect in region + holes for side in (low, high)})
    slabs = []
    for start, end in zip(cuts, cuts[1:]):
        spans = merge_spans([(rect[across_low], rect[across_high]) for rect in region
                             if rect[low] <= start and rect[high] >= end])
        for hole in holes:
            if hole[low] <= start and hole[high] >= end:
                kept = []
                for span_low, span_high in spans:
                    if hole[across_low] > span_low:
                        kept.append([span_low, min(span_high, hole[across_low])])
                    if hole[across_high] < span_high:
                        kept.append([max(span_low, hole[across_high]), span_high])
                spans = [span for span in kept if span[0] < span[1]]
        if slabs and slabs[-1][1] == start and slabs[-1][2] == spans:
            slabs[-1][1] = end
        elif spans:
            slabs.append([start, end, spans])
    if axis == "x":
        return [(start, span[0], end, span[1]) for start, end, spans in slabs for span in spans]
    return [(span[0], start, span[1], end) for start, end, spans in slabs for span in spans]


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def main():
    parser = argparse.ArgumentParser(description="Abstract of the L from the tool's abstract of the bounding box.")
    parser.add_argument("lef", help="abstract written with every occupied layer obstructed over the bounding box")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing of each layer")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top-signal-layer", default="M7")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--supplies", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    arguments = parser.parse_args()

    try:
        preamble, macro, head, pins, obstructed = read_lef(arguments.lef)
        if arguments.top_signal_layer not in obstructed:
            raise ParseError(f"{arguments.lef}: {arguments.top_signal_layer} is not obstructed")
        signal_layers = obstructed[:obstructed.index(arguments.top_signal_layer) + 1]
        upper_layers = obstructed[len(signal_layers):]
        dbu, die, straps = read_def(arguments.def_file, set(upper_layers))

        xs = sorted({x for x, _ in die})
        ys = sorted({y for _, y in die})
        inner = [(x, y) for x, y in die if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
        if len(die) != 6 or len(inner) != 1 or (xs[-1], ys[-1]) in die:
            raise ParseError(f"{arguments.def_file}: the die is no L with its northeast corner notched")
        notch_x, notch_y = inner[0]
        arms = [(xs[0], ys[0], xs[-1], notch_y), (xs[0], notch_y, notch_x, ys[-1])]

        # each signal pin is cut out of its layer's obstruction by the spacing that the layer asks next to wide
        # metal, which is what a router takes the obstruction for (USEMINSPACING OBS OFF below), so a parent's
        # wire fits into the cut only on the pin itself and never reaches the block's metal beside it
        spacings = wide_spacings(arguments.tech)
        cutouts = {}
        for name, lines in pins:
            if name in arguments.supplies:
                continue
            for layer, rect in pin_rects(lines, dbu):
                if layer not in spacings:
                    raise ParseError(f"{arguments.tech}: no spacing on {layer}, the layer of pin {name}")
                grow = round(spacings[layer] * dbu)
                grown = (rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)
                cutouts.setdefault(layer, []).extend(part for part in (clip(grown, arm) for arm in arms) if part)
        obstruction = {}
        for layer in signal_layers:
            holes = cutouts.get(layer, [])
            obstruction[layer] = min((subtract(arms, holes, axis) for axis in "xy"), key=len) if holes else arms

        # the mesh above the signal layers: straps of the supply pin layer are the pins, the others obstruct
        power, ground = arguments.supplies
        supply_rects = {net: straps.get((net, arguments.supply_layer), []) for net in (power, ground)}
        for net, rects in supply_rects.items():
            if not rects:
                raise ParseError(f"{arguments.def_file}: net {net} has no strap on {arguments.supply_layer}")
        mesh = {layer: sorted(rect for (net, strap_layer), rects in straps.items() if strap_layer == layer
                              for rect in rects)
                for layer in upper_layers if layer != arguments.supply_layer}
        for rect in [rect for rects in mesh.values() for rect in rects] + supply_rects[power] + supply_rects[ground]:
            outside = rect[0] < xs[0] or rect[1] < ys[0] or rect[2] > xs[-1] or rect[3] > ys[-1]
            if outside or (rect[2] > notch_x and rect[3] > notch_y):
                raise ParseError(f"strap {rect} reaches out of the L")
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1

    def rect_line(rect):
        return "      RECT  " + " ".join(microns(value, dbu) for value in rect) + " ;"

    signal_pins = [(name, lines) for name, lines in pins if name not in (power, ground)]
    out = [line for line in preamble if line.split()[:1] != ["USEMINSPACING"]]
    units = [index for index, line in enumerate(out) if line.split()[:1] == ["UNITS"]]
    out.insert(units[0] if units else len(out), "USEMINSPACING OBS OFF ;")
    out += ["", f"MACRO {macro}"] + head
    for _, lines in signal_pins:
        out += lines
    for net, use in ((power, "POWER"), (ground, "GROUND")):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                f"      LAYER {arguments.supply_layer} ;"]
        out += ["  " + rect_line(rect) for rect in sorted(supply_rects[net])]
        out += ["    END", f"  END {net}"]
    out.append("  OBS")
    for layer in signal_layers:
        out.append(f"    LAYER {layer} ;")
        out += [rect_line(rect) for rect in obstruction[layer]]
    for layer, rects in mesh.items():
        if rects:
            out.append(f"    LAYER {layer} ;")
            out += [rect_line(rect) for rect in rects]

    # the kit's technology LEF leaves the OVERLAP layer out, and a reader that misses it drops the obstructions
    # after it, so the outline comes last
    outline = " ".join(f"{microns(x, dbu)} {microns(y, dbu)}" for x, y in die)
    out += ["    LAYER OVERLAP ;", f"      POLYGON  {outline} ;"]
    out += ["  END", f"END {macro}", "", "END LIBRARY"]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"abstract_lef: {len(signal_pins)} signal pins, {power} and {ground} on {len(supply_rects[power])} and "
          f"{len(supply_rects[ground])} {arguments.supply_layer} straps; L obstructed on {', '.join(signal_layers)}, "
          f"less {sum(len(holes) for holes in cutouts.values())} pin cut-outs on {', '.join(sorted(cutouts))}; "
          + "; ".join(f"{len(rects)} {layer} straps obstructed" for layer, rects in mesh.items() if rects))
    return 0


if __name__ == "__main__":
    sys.exit(main())
