#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMPARE = ROOT / "scripts" / "abstract_compare.py"
COMPACT_L = ("261.792", "163.62", "130.896", "81.81")
SHIFT = Decimal("0.54")
SUPPLIES = ("POWER", "GROUND")


class CaseError(Exception):
    pass


def number(value):
    return f"{value.normalize():f}"


def grid_step(lines):
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            return 1 / Decimal(words[2])
    raise CaseError("no DATABASE MICRONS in the UNITS block")


def owners(lines):
    # owner of each line (a pin, OBS or none), the layer it is on and the USE of each pin
    found = []
    pin = None
    layer = None
    uses = {}
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1] if len(words) > 1 else None
        elif words[:1] == ["OBS"]:
            pin = "OBS"
        elif pin is not None and words[:1] == ["END"] and (pin == "OBS" or words[1:] == [pin]):
            pin = None
        elif pin not in (None, "OBS") and words[:1] == ["USE"]:
            uses[pin] = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        found.append((pin, layer))
    return found, uses


def rect(line):
    words = line.replace(";", " ").split()
    if words[:1] != ["RECT"] or len(words) != 5:
        raise CaseError(f"'{line.strip()}' is no plain RECT")
    return [Decimal(word) for word in words[1:]]


def rect_line(values):
    return "        RECT  " + " ".join(number(value) for value in values) + " ;"


def outline(lines):
    for index, line in enumerate(lines):
        if line.split()[:2] == ["LAYER", "OVERLAP"] and index + 1 < len(lines):
            words = lines[index + 1].replace(";", " ").split()
            if words[:1] == ["POLYGON"]:
                values = [Decimal(word) for word in words[1:]]
                xs, ys = sorted(set(values[0::2])), sorted(set(values[1::2]))
                if len(xs) == 3 and len(ys) == 3:
                    return index + 1, (xs[0], ys[0], xs[2], ys[2], xs[1], ys[1])
    raise CaseError("no OVERLAP polygon of an L")


def edges(shape):
    x0, y0, x1, y1, notch_x, notch_y = shape
    return {"west": ("x", x0, y0, y1), "south": ("y", y0, x0, x1), "east": ("x", x1, y0, notch_y),
            "notch horizontal": ("y", notch_y, notch_x, x1), "notch vertical": ("x", notch_x, notch_y, y1),
            "north": ("y", y1, x0, notch_x)}


def edge_of(values, shape):
    for edge, (axis, value, low, high) in edges(shape).items():
        across, along = (values[0::2], values[1::2]) if axis == "x" else (values[1::2], values[0::2])
        if across[0] <= value <= across[1] and low <= sum(along) / 2 <= high:
            return edge
    return None


def signal_pins(lines, shape):
    # line, rectangle and edge of each signal pin, each with one RECT
    found, uses = owners(lines)
    pins = {}
    for index, line in enumerate(lines):
        pin, _ = found[index]
        if pin in (None, "OBS") or uses.get(pin, "SIGNAL") in SUPPLIES or line.split()[:1] != ["RECT"]:
            continue
        if pin in pins:
            raise CaseError(f"signal pin {pin} has more than one RECT")
        values = rect(line)
        pins[pin] = (index, values, edge_of(values, shape))
    if not pins:
        raise CaseError("no signal pin")
    return pins


def along(values, edge, shape):
    axis = edges(shape)[edge][0]
    return (values[1] + values[3]) / 2 if axis == "x" else (values[0] + values[2]) / 2


def moved_pin(lines, shape, step):
    pins = signal_pins(lines, shape)
    west = sorted((index, name) for name, (index, _, edge) in pins.items()
                  if edge == "west" and name.startswith("arr_"))
    if not west:
        raise CaseError("no arr_ pin on the west edge")
    index, name = west[0]
    values = pins[name][1]
    x0, y0, x1, _, _, _ = shape
    x = ((x0 + x1) / 2 / step).to_integral_value() * step
    lines = list(lines)
    lines[index] = rect_line([x, y0, x + values[2] - values[0], y0 + values[3] - values[1]])
    return lines, name


def swapped_pins(lines, shape):
    pins = signal_pins(lines, shape)
    found, _ = owners(lines)
    west = sorted((along(values, "west", shape), name) for name, (_, values, edge) in pins.items() if edge == "west")
    for (_, first), (_, second) in zip(west, west[1:]):
        one, other = pins[first], pins[second]
        if found[one[0]][1] == found[other[0]][1] and first.startswith("arr_") and second.startswith("arr_"):
            lines = list(lines)
            lines[one[0]], lines[other[0]] = lines[other[0]], lines[one[0]]
            return lines, first, second
    raise CaseError("no two neighbouring arr_ pins on one layer on the west edge")


def supply_straps(lines, net, layer):
    found, uses = owners(lines)
    if uses.get(net) not in SUPPLIES:
        raise CaseError(f"no supply pin {net}")
    straps = [(index, rect(line)) for index, line in enumerate(lines)
              if found[index] == (net, layer) and line.split()[:1] == ["RECT"]]
    if len(straps) < 3:
        raise CaseError(f"{net} has {len(straps)} {layer} rectangles, three or more wanted")
    return straps


def one_pitch(centres, what):
    pitches = {high - low for low, high in zip(centres, centres[1:])}
    if len(pitches) != 1:
        raise CaseError(f"{what} at {len(pitches)} pitches, one wanted")
    return pitches.pop()


def shifted_strap(lines, net, layer, shift):
    straps = sorted(supply_straps(lines, net, layer), key=lambda strap: strap[1][0])
    pitch = one_pitch(sorted({(values[0] + values[2]) / 2 for _, values in straps}), f"{net} {layer} straps")
    index, values = straps[len(straps) // 2]
    lines = list(lines)
    lines[index] = rect_line([values[0] + shift, values[1], values[2] + shift, values[3]])
    return lines, pitch


def removed_overlap(lines):
    index, _ = outline(lines)
    return lines[:index - 1] + lines[index + 1:]


def scaled(lines, old, new, step):
    # pins moved along their edge in proportion, the supply straps kept at their pitch and clipped to the new L,
    # and the obstructions made the new L's two arms on each layer
    pins = signal_pins(lines, old)
    old_edges, new_edges = edges(old), edges(new)
    lines = list(lines)
    for name, (index, values, edge) in pins.items():
        if edge is None:
            raise CaseError(f"signal pin {name} is on no edge")
        axis, value, low, high = old_edges[edge]
        _, new_value, new_low, new_high = new_edges[edge]
        middle = along(values, edge, old)
        moved = new_low + (middle - low) * (new_high - new_low) / (high - low)
        shift = (moved / step).to_integral_value() * step - middle
        across = new_value - value
        x_shift, y_shift = (across, shift) if axis == "x" else (shift, across)
        lines[index] = rect_line([values[0] + x_shift, values[1] + y_shift, values[2] + x_shift, values[3] + y_shift])

    _, _, x1, y1, _, notch_y = old
    new_x0, new_y0, new_x1, new_y1, new_notch_x, new_notch_y = new
    dropped = set()
    for net in ("VDD", "VSS"):
        straps = supply_straps(lines, net, "M9")
        if any(values[3] - values[1] <= values[2] - values[0] for _, values in straps):
            raise CaseError(f"{net} has an M9 strap that is not vertical")
        east_margin = x1 - max(values[2] for _, values in straps)
        tall = [y1 - values[3] for _, values in straps if values[3] > notch_y]
        short = [notch_y - values[3] for _, values in straps if values[3] <= notch_y]
        if not tall or not short:
            raise CaseError(f"{net} has no M9 strap in each arm of the L")
        for index, values in straps:
            if values[2] > new_x1 - east_margin:
                dropped.add(index)
                continue
            top = new_y1 - min(tall) if values[2] <= new_notch_x else new_notch_y - min(short)
            lines[index] = rect_line([values[0], values[1], values[2], top])
    lines = [line for index, line in enumerate(lines) if index not in dropped]

    size = [index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"]]
    start = [index for index, line in enumerate(lines) if line.split() == ["OBS"]]
    if len(size) != 1 or len(start) != 1:
        raise CaseError("not one SIZE and one OBS")
    lines[size[0]] = f"  SIZE {number(new_x1 - new_x0)} BY {number(new_y1 - new_y0)} ;"
    end = next(index for index in range(start[0], len(lines)) if lines[index].split() == ["END"])
    layers = list(dict.fromkeys(line.split()[1] for line in lines[start[0]:end]
                                if line.split()[:1] == ["LAYER"] and line.split()[1] != "OVERLAP"))
    arms = [(new_x0, new_y0, new_x1, new_notch_y), (new_x0, new_notch_y, new_notch_x, new_y1)]
    body = []
    for layer in layers:
        body.append(f"    LAYER {layer} ;")
        body += ["      RECT  " + " ".join(number(value) for value in arm) + " ;" for arm in arms]
    corners = [(new_x0, new_y0), (new_x0, new_y1), (new_notch_x, new_y1), (new_notch_x, new_notch_y),
               (new_x1, new_notch_y), (new_x1, new_y0)]
    body += ["    LAYER OVERLAP ;", "      POLYGON  " + " ".join(f"{number(x)} {number(y)}" for x, y in corners) + " ;"]
    return lines[:start[0] + 1] + body + lines[end:]


def copy_def(source, target, section, edit):
    # the copy differs from the source only where edit changes the lines of one section
    held = None
    detail = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if held is not None:
                held.append(line)
                if line.startswith(f"END {section}"):
                    lines, detail = edit(held)
                    writing.writelines(lines)
                    held = None
            elif detail is None and line.startswith(f"{section} "):
                held = [line]
            else:
                writing.write(line)
    if detail is None:
        raise CaseError(f"{source}: no {section} section")
    return detail


def def_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                return Decimal(words[3])
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
    raise CaseError(f"{path}: no UNITS DISTANCE MICRONS")


def shifted_m8(lines, shift):
    pattern = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M8 [1-9]\d* \+ SHAPE STRIPE \( )(-?\d+) (-?\d+)( \) \( )"
                         r"(-?\d+) (-?\d+)( \).*)$")
    net = None
    found = []
    for index, line in enumerate(lines):
        heading = re.match(r"^\s*- (\S+)", line)
        if heading:
            if net is not None:
                break
            net = heading.group(1)
        match = pattern.match(line)
        if match and match.group(3) == match.group(6):
            found.append((int(match.group(3)), index, match))
    if len(found) < 3:
        raise CaseError(f"{len(found)} horizontal M8 straps on {net}, three or more wanted")
    pitch = one_pitch(sorted({y for y, _, _ in found}), f"{net} M8 straps")
    y, index, match = sorted(found)[len(found) // 2]
    moved = y + shift
    lines = list(lines)
    lines[index] = (match.group(1) + f"{match.group(2)} {moved}" + match.group(4) + f"{match.group(5)} {moved}"
                    + match.group(7) + "\n")
    return lines, (net, y, moved, pitch)


def fewer_v8_columns(lines):
    for index, line in enumerate(lines):
        match = re.search(r"\+ LAYERS M8 V8 M9 .*\+ ROWCOL (\d+) (\d+)", line)
        if match and int(match.group(2)) > 1:
            lines = list(lines)
            rows, columns = match.group(1), int(match.group(2))
            lines[index] = line[:match.start(2)] + str(columns - 1) + line[match.end(2):]
            return lines, (line.split()[1], int(rows), columns)
    raise CaseError("no V8 via with ROWCOL of two or more columns")


def dropped_section(lines):
    return [], True


def truncated_copy(source, target):
    size = Path(source).stat().st_size
    with open(source, "rb") as reading, open(target, "wb") as writing:
        writing.write(reading.read(size // 2))


def run(base, case, layouts=None):
    command = [sys.executable, str(COMPARE), str(base), str(case), "--new-outline"]
    if layouts:
        command += ["--def-reference", str(layouts[0]), "--def", str(layouts[1])]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines() + result.stderr.splitlines()


def failures(output):
    return [line for line in output if line.startswith("abstract compare FAILED:")]


def held(also=None):
    return lambda code, output: (code == 0 and not failures(output) and (also is None or also in output) and any(
        re.fullmatch(r"abstract compare: new outline: \d+ items held(, .* not judged)?", line) for line in output))


def failed(pattern, items):
    verdict = re.compile(rf"abstract compare: new outline: {len(items)} of \d+ items FAILED: "
                         rf"{re.escape(', '.join(items))}")
    return lambda code, output: (code == 1 and any(re.search(pattern, line) for line in failures(output))
                                 and any(verdict.fullmatch(line) for line in output))


def cannot_judge(pattern):
    return lambda code, output: code == 2 and any(
        line.startswith("abstract compare: cannot judge:") and re.search(pattern, line) for line in output)


def main():
    parser = argparse.ArgumentParser(description="The abstract compare for a new outline on a base and bad copies.")
    parser.add_argument("base", help="abstract LEF of the base")
    parser.add_argument("base_def", help="final DEF of the base")
    parser.add_argument("--same-outline", nargs=2, action="append", default=[], metavar=("LEF", "DEF"),
                        help="abstract and final DEF of a release on the base's outline, which must hold")
    parser.add_argument("--outline", nargs=4, default=COMPACT_L, metavar=("WIDTH", "HEIGHT", "NOTCH_X", "NOTCH_Y"),
                        help="the L for the scaled copy of the base")
    parser.add_argument("--new-def", help="final DEF on that L, held against the base's with the scaled copy")
    parser.add_argument("--cases", required=True, help="folder for the generated copies")
    arguments = parser.parse_args()

    base = Path(arguments.base)
    base_def = Path(arguments.base_def)
    cases = Path(arguments.cases)

    # copies of the base
    try:
        source = base.read_text()
        lines = source.splitlines()
        step = grid_step(lines)
        _, old = outline(lines)
        width, height, notch_x, notch_y = (Decimal(value) for value in arguments.outline)
        new = (Decimal(0), Decimal(0), width, height, notch_x, notch_y)
        copies = {"scaled": scaled(lines, old, new, step), "overlap_removed": removed_overlap(lines)}
        copies["pin_moved"], moved_name = moved_pin(lines, old, step)
        copies["pins_swapped"], first, second = swapped_pins(lines, old)
        copies["m9_pitch"], m9_pitch = shifted_strap(lines, "VDD", "M9", SHIFT)
        cases.mkdir(parents=True, exist_ok=True)
        for name, content in copies.items():
            (cases / f"abstract_outline_{name}.lef").write_text("\n".join(content) + "\n")
        (cases / "abstract_outline_truncated.lef").write_text(source[:len(source) // 2])
        units = def_units(base_def)
        m8_net, m8_from, m8_to, m8_pitch = copy_def(base_def, cases / "abstract_outline_m8_pitch.def", "SPECIALNETS",
                                                    lambda held: shifted_m8(held, int(SHIFT * units)))
        v8_via, v8_rows, v8_columns = copy_def(base_def, cases / "abstract_outline_v8_array.def", "VIAS",
                                               fewer_v8_columns)
        copy_def(base_def, cases / "abstract_outline_no_vias.def", "VIAS", dropped_section)
        truncated_copy(base_def, cases / "abstract_outline_truncated.def")
    except (OSError, UnicodeDecodeError, ArithmeticError, IndexError, ValueError, StopIteration, CaseError) as error:
        print(f"abstract_compare_outline_test: cannot make the cases from {base} and {base_def}: {error}")
        return 2

    def case(name):
        return cases / f"abstract_outline_{name}"

    def pitches(pitch):
        return (rf"{re.escape(number(pitch))} um in the base, {re.escape(number(pitch - SHIFT))}, "
                rf"{re.escape(number(pitch))} and {re.escape(number(pitch + SHIFT))} um in the new")

    def array(columns):
        return rf"{v8_rows} rows? x {columns} columns? of .* \({re.escape(v8_via)}\)"

    # cases and what each must give
    layouts = (base_def, base_def)
    new_l = f"L of {number(width)} by {number(height)} notched from ({number(notch_x)}, {number(notch_y)})"
    checks = [("a1", "base against itself", base, layouts, held()),
              ("a2", "base against itself without DEFs", base, None,
               held("not judged: M8 straps and V7 and V8 arrays, without --def-reference and --def"))]
    for count, (lef, layout) in enumerate(arguments.same_outline, 3):
        checks.append((f"a{count}", f"{lef} on the base's outline", Path(lef), (base_def, Path(layout)), held()))
    checks += [
        ("b", f"base scaled onto the {new_l}" + (f", against {arguments.new_def}" if arguments.new_def else ""),
         case("scaled.lef"), (base_def, Path(arguments.new_def or base_def)),
         lambda code, output: held()(code, output) and any(
             line.startswith("held: macro:") and new_l in line for line in output)),
        ("c1", f"west pin {moved_name} moved onto the south edge", case("pin_moved.lef"), None,
         failed(rf"signal pin {re.escape(moved_name)}: west edge in the base, south in the new", ["signal pins"])),
        ("c2", f"west pins {first} and {second} swapped", case("pins_swapped.lef"), None,
         failed(rf"west edge: 2 of its pins out of the base's order along y, first at place \d+ of \d+: "
                rf"({re.escape(first)}|{re.escape(second)}) in the base, ({re.escape(first)}|{re.escape(second)}) "
                rf"in the new", ["west edge"])),
        ("c3", f"one VDD M9 strap moved by {number(SHIFT)} um", case("m9_pitch.lef"), None,
         failed(rf"VDD M9: vertical strap pitch {pitches(m9_pitch)}", ["VDD M9"])),
        ("c4", f"DEF: {m8_net} M8 strap at y {m8_from} moved to {m8_to}", base, (base_def, case("m8_pitch.def")),
         failed(rf"{m8_net} M8: horizontal strap pitch {pitches(m8_pitch / units)}", [f"{m8_net} M8"])),
        ("c5", f"DEF: via {v8_via} of {v8_rows} x {v8_columns} cuts made {v8_rows} x {v8_columns - 1}", base,
         (base_def, case("v8_array.def")),
         failed(rf"VDD V8: .*{array(v8_columns)} in the base, .*{array(v8_columns - 1)} in the new",
                ["VDD V8", "VSS V8"])),
        ("d1", "abstract cut off halfway", case("truncated.lef"), None,
         cannot_judge(r"abstract_outline_truncated\.lef")),
        ("d2", "abstract without its OVERLAP polygon", case("overlap_removed.lef"), None,
         cannot_judge(r"abstract_outline_overlap_removed\.lef: 0 OVERLAP polygons")),
        ("d3", "DEF cut off halfway", base, (base_def, case("truncated.def")),
         cannot_judge(r"abstract_outline_truncated\.def: (no END DESIGN|the file ends inside)")),
        ("d4", "DEF without its VIAS section", base, (base_def, case("no_vias.def")),
         cannot_judge(r"abstract_outline_no_vias\.def: no VIAS section")),
    ]

    # runs
    misses = []
    for letter, title, path, layout, expected in checks:
        code, output = run(base, path, layout)
        verdict = "as expected" if expected(code, output) else "NOT AS EXPECTED"
        print(f"({letter}) {title}: exit {code}, {verdict}")
        shown = [line for line in output if line.startswith(("abstract compare", "not judged"))]
        for line in shown[:6]:
            print(f"    {line}")
        if len(shown) > 6:
            print(f"    ... {len(shown) - 6} more lines")
        if verdict != "as expected":
            misses.append(letter)
    if misses:
        print(f"abstract_compare_outline_test: MISS: {', '.join(misses)}")
        return 1
    print("abstract_compare_outline_test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
