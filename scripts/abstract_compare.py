#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

HEAD = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
MACRO_OTHERS = ("SITE", "EEQ", "FIXEDMASK", "PROPERTY")
PIN_OTHERS = ("TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE", "MUSTJOIN", "PROPERTY")
LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "USEMINSPACING", "CLEARANCEMEASURE", "MANUFACTURINGGRID", "FIXEDMASK", "MAXVIASTACK")
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY")
SUPPLY_USES = ("POWER", "GROUND")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
SHOWN = 3
EDGES = ("west", "south", "east", "notch horizontal", "notch vertical", "north")
SUPPLY_LAYER = "M9"
STRAP_LAYER = "M8"
CUT_LAYERS = ("V7", "V8")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")


class LefError(Exception):
    pass


class DefError(Exception):
    pass


def text(value):
    if isinstance(value, Decimal):
        shown = f"{value.normalize():f}"
        return "0" if shown == "-0" else shown
    if isinstance(value, tuple):
        return " ".join(text(part) for part in value)
    return str(value)


def plain(words):
    return " ".join(text(Decimal(word)) if NUMBER.fullmatch(word) else word for word in words)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []
        self.others = Counter()

    def kind(self):
        return "supply" if self.use in SUPPLY_USES else "signal"

    def shapes(self):
        return sum(self.ports, Counter())


class Abstract:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.head = {keyword: [] for keyword in HEAD}
        self.pins = {}
        self.obstructions = Counter()
        self.others = {}
        self.blocks = {}


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            source = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{path}: cannot be read ({error})")
        self.words = []
        line = 1
        last = 0
        for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;]+', source):
            line += source.count("\n", last, match.start())
            last = match.start()
            if not match.group().startswith("#"):
                self.words.append((match.group(), line))
        self.position = 0

    def peek(self, ahead=0):
        at = self.position + ahead
        return self.words[at][0] if at < len(self.words) else None

    def line(self):
        return self.words[min(self.position, len(self.words) - 1)][1] if self.words else None

    def fail(self, message, line=None):
        line = line if line is not None else self.line()
        raise LefError(f"{self.path}{'' if line is None else f':{line}'}: {message}")

    def take(self, where):
        if self.peek() is None:
            self.fail(f"the file ends inside {where}")
        self.position += 1
        return self.words[self.position - 1][0]

    def statement(self, where):
        start = self.position
        line = self.line()
        while self.peek() != ";":
            if self.peek() is None:
                begun = " ".join(word for word, _ in self.words[start:start + 6])
                self.fail(f"the file ends inside {where}, in '{begun}'", line)
            self.position += 1
        words = [word for word, _ in self.words[start:self.position]]
        self.position += 1
        if not words:
            self.fail(f"empty statement in {where}", line)
        return words, line

    def skip_to(self, closing, where):
        start = self.position
        line = self.line()
        while [self.peek(ahead) for ahead in range(len(closing))] != closing:
            if self.peek() is None:
                self.fail(f"the file ends inside {where}", line)
            self.position += 1
        words = [word for word, _ in self.words[start:self.position]]
        self.position += len(closing)
        return plain(words)

    def number(self, word, where, line):
        if not NUMBER.fullmatch(word):
            self.fail(f"{where}: '{word}' is no number", line)
        return Decimal(word)

    def numbers(self, words, where, line):
        return tuple(self.number(word, where, line) for word in words)

    def shape(self, words, layer, width, where, line):
        kind = words[0]
        rest = words[1:]
        flags = []
        while rest[:1] in (["MASK"], ["ITERATE"]):
            if rest[0] == "MASK":
                if len(rest) < 2 or not rest[1].isdigit():
                    self.fail(f"{where}: {kind} MASK needs a number", line)
                flags.append(f"MASK {rest[1]}")
                rest = rest[2:]
            else:
                flags.append("ITERATE")
                rest = rest[1:]
        step = ()
        if "DO" in rest:
            at = rest.index("DO")
            step = rest[at:]
            rest = rest[:at]
            if "ITERATE" not in flags or len(step) != 7 or step[2] != "BY" or step[4] != "STEP":
                self.fail(f"{where}: {kind} with '{' '.join(step)}' not understood", line)
            step = ("DO", self.number(step[1], where, line), "BY", self.number(step[3], where, line), "STEP",
                    *self.numbers(step[5:], where, line))
        if kind == "VIA":
            if len(rest) != 3:
                self.fail(f"{where}: VIA needs a point and a via name", line)
            return ("VIA", kind, tuple(flags), self.numbers(rest[:2], where, line), (rest[2],) + step)
        if layer is None:
            self.fail(f"{where}: {kind} before any LAYER", line)
        points = self.numbers(rest, where, line)
        if kind == "RECT":
            if len(points) != 4:
                self.fail(f"{where}: RECT needs four numbers, has {len(points)}", line)
            x0, y0, x1, y1 = points
            points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif kind == "POLYGON":
            if len(points) < 6 or len(points) % 2:
                self.fail(f"{where}: POLYGON needs three or more pairs of numbers", line)
            points = polygon(points)
        else:
            if not points or len(points) % 2:
                self.fail(f"{where}: PATH needs pairs of numbers", line)
            if width is None:
                self.fail(f"{where}: PATH before any WIDTH", line)
            step = (("WIDTH", width),) + step
        return (layer, kind, tuple(flags), points, step)

    def geometry(self, where, port):
        shapes = Counter()
        others = []
        layer = None
        width = None
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"the file ends inside {where}")
            if word == "END":
                self.position += 1
                return shapes, others
            words, line = self.statement(where)
            keyword = words[0]
            if keyword == "LAYER":
                if len(words) < 2:
                    self.fail(f"{where}: LAYER without a name", line)
                layer = words[1]
                width = None
                qualifiers = words[2:]
                if qualifiers[:1] == ["EXCEPTPGNET"]:
                    qualifiers = qualifiers[1:]
                if qualifiers and (len(qualifiers) != 2 or qualifiers[0] not in ("SPACING", "DESIGNRULEWIDTH")):
                    self.fail(f"{where}: LAYER {' '.join(words[1:])} not understood", line)
                if qualifiers:
                    self.number(qualifiers[1], where, line)
                if len(words) > 2:
                    others.append(plain(words))
            elif keyword == "WIDTH":
                if len(words) != 2:
                    self.fail(f"{where}: WIDTH needs one number", line)
                width = self.number(words[1], where, line)
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                shapes[self.shape(words, layer, width, where, line)] += 1
            elif keyword == "CLASS" and port and len(words) == 2:
                others.append(plain(["PORT"] + words))
            else:
                self.fail(f"{where}: {' '.join(words[:4])} not understood", line)

    def pin(self, abstract):
        name = self.take("a PIN")
        where = f"pin {name}"
        if name in abstract.pins:
            self.fail(f"pin {name} stated twice")
        pin = Pin(name)
        abstract.pins[name] = pin
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"the file ends inside {where}")
            if word == "END":
                if self.peek(1) != name:
                    self.fail(f"{where}: END {self.peek(1)} where END {name} belongs")
                self.position += 2
                return
            if word == "PORT":
                self.position += 1
                shapes, others = self.geometry(f"a PORT of {where}", True)
                if not shapes:
                    self.fail(f"a PORT of {where} has no shape")
                pin.ports.append(shapes)
                pin.others.update(others)
                continue
            words, line = self.statement(where)
            keyword = words[0]
            if keyword == "DIRECTION" and (len(words) == 2 or words[1:] == ["OUTPUT", "TRISTATE"]):
                pin.direction = " ".join(words[1:])
            elif keyword == "USE" and len(words) == 2:
                pin.use = words[1]
            elif keyword in PIN_OTHERS or keyword.startswith("ANTENNA"):
                pin.others[plain(words)] += 1
            else:
                self.fail(f"{where}: {' '.join(words[:4])} not understood", line)

    def macro(self, abstract):
        name = self.take("a MACRO")
        abstract.name = name
        where = f"macro {name}"
        others = abstract.others.setdefault("macro", Counter())
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"the file ends inside {where}")
            if word == "END":
                if self.peek(1) != name:
                    self.fail(f"{where}: END {self.peek(1)} where END {name} belongs")
                self.position += 2
                return
            if word == "PIN":
                self.position += 1
                self.pin(abstract)
            elif word == "OBS":
                self.position += 1
                shapes, qualifiers = self.geometry(f"the OBS of {where}", False)
                abstract.obstructions += shapes
                abstract.others.setdefault("OBS", Counter()).update(qualifiers)
            elif word == "DENSITY":
                others[self.skip_to(["END"], f"the DENSITY of {where}")] += 1
            else:
                words, line = self.statement(where)
                keyword = words[0]
                values = words[1:]
                if keyword == "SIZE" and len(values) == 3 and values[1] == "BY":
                    abstract.head["SIZE"].append(self.numbers(values[0::2], where, line))
                elif keyword == "ORIGIN" and len(values) == 2:
                    abstract.head["ORIGIN"].append(self.numbers(values, where, line))
                elif keyword == "CLASS" and len(values) in (1, 2):
                    abstract.head["CLASS"].append(tuple(values))
                elif keyword == "FOREIGN" and len(values) in (1, 3, 4):
                    point = self.numbers(values[1:3], where, line)
                    abstract.head["FOREIGN"].append((values[0],) + point + tuple(values[3:]))
                elif keyword == "SYMMETRY" and values and set(values) <= {"X", "Y", "R90"}:
                    abstract.head["SYMMETRY"].append(tuple(sorted(values)))
                elif keyword in MACRO_OTHERS:
                    others[plain(words)] += 1
                else:
                    self.fail(f"{where}: {' '.join(words[:4])} not understood", line)

    def library(self, wanted):
        found = []
        ended = False
        notes = []
        others = {}
        blocks = {}
        while self.peek() is not None:
            word = self.peek()
            line = self.line()
            if word == "END":
                if self.peek(1) == "LIBRARY":
                    ended = True
                    break
                self.fail(f"END {self.peek(1)} outside any block")
            if word == "MACRO":
                self.position += 1
                abstract = Abstract(self.path)
                self.macro(abstract)
                if wanted is None or abstract.name == wanted:
                    found.append(abstract)
                else:
                    notes.append(f"MACRO {abstract.name} skipped")
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.position += 1
                scope = others.setdefault(word, Counter())
                while self.peek() != "END":
                    scope[plain(self.statement(word)[0])] += 1
                if self.peek(1) != word:
                    self.fail(f"END {self.peek(1)} where END {word} belongs")
                self.position += 2
            elif word in NAMED_BLOCKS:
                name = self.peek(1)
                if name is None:
                    self.fail(f"the file ends after {word}")
                self.position += 2
                blocks[f"{word} {name}"] = self.skip_to(["END", name], f"{word} {name}")
                notes.append(f"{word} {name} skipped")
            elif word == "SPACING":
                self.position += 1
                blocks["SPACING"] = self.skip_to(["END", "SPACING"], "SPACING")
                notes.append("SPACING skipped")
            elif word == "BEGINEXT":
                self.position += 1
                name = self.peek() or ""
                blocks[f"BEGINEXT {name}"] = self.skip_to(["ENDEXT"], f"BEGINEXT {name}")
                notes.append(f"BEGINEXT {name} skipped")
            elif word in LIBRARY_STATEMENTS or word.startswith("ANTENNA"):
                others.setdefault("library", Counter())[plain(self.statement("the library")[0])] += 1
            else:
                self.fail(f"{word} not understood outside a macro", line)
        if not ended:
            self.fail("no END LIBRARY, so the file may be cut short")
        if not found:
            raise LefError(f"{self.path}: no MACRO" + (f" {wanted}" if wanted else ""))
        if len(found) > 1:
            raise LefError(f"{self.path}: {len(found)} macros ({', '.join(a.name for a in found[:4])}); "
                           f"name one with --macro")
        abstract = found[0]
        for name, scope in others.items():
            abstract.others.setdefault(name, Counter()).update(scope)
        abstract.blocks = blocks
        return abstract, notes


def polygon(points):
    corners = list(zip(points[0::2], points[1::2]))
    if len(corners) > 3 and corners[0] == corners[-1]:
        corners.pop()
    # the same polygon may start at any corner and run either way round
    turns = [order[at:] + order[:at] for order in (corners, corners[::-1]) for at in range(len(order))]
    return tuple(value for corner in min(turns) for value in corner)


def area(shape):
    _, kind, _, points, _ = shape
    if kind == "RECT":
        return (points[2] - points[0]) * (points[3] - points[1])
    if kind == "POLYGON":
        xs, ys = points[0::2], points[1::2]
        return abs(sum(xs[at - 1] * ys[at] - xs[at] * ys[at - 1] for at in range(len(xs)))) / 2
    return None


def shape_text(shape):
    _, kind, flags, points, extra = shape
    return " ".join([kind, *flags, text(points)] + [text(part) for part in extra])


def shown(shapes):
    listed = sorted(shapes.elements(), key=shape_text)
    more = len(listed) - SHOWN
    return ", ".join(shape_text(shape) for shape in listed[:SHOWN]) + (f" and {more} more" if more > 0 else "")


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def changed(shapes, noun, verb):
    return f"{counted(sum(shapes.values()), noun)} {verb} ({square_microns(shapes)})" if shapes else f"none {verb}"


def by_layer(shapes):
    layers = {}
    for shape, count in shapes.items():
        layers.setdefault(shape[0], Counter())[shape] += count
    return layers


def square_microns(shapes):
    areas = [area(shape) for shape in shapes.elements()]
    known = sum((value for value in areas if value is not None), Decimal(0))
    unknown = sum(value is None for value in areas)
    return f"{text(known)} um2" + (f" and {unknown} PATH or VIA shapes" if unknown else "")


def compare(base, grade):
    faults = []
    differences = []

    if base.name != grade.name:
        faults.append(f"macro name {base.name} in the base, {grade.name} in the grade")
    for keyword in HEAD:
        ours, theirs = sorted(base.head[keyword]), sorted(grade.head[keyword])
        if ours != theirs:
            said = ["; ".join(" BY ".join(map(text, value)) if keyword == "SIZE" else text(value) for value in side)
                    or "unstated" for side in (ours, theirs)]
            faults.append(f"{keyword} {said[0]} in the base, {said[1]} in the grade")

    for name in sorted(set(base.pins) - set(grade.pins)):
        faults.append(f"{base.pins[name].kind()} pin {name} missing from the grade")
    for name in sorted(set(grade.pins) - set(base.pins)):
        faults.append(f"{grade.pins[name].kind()} pin {name} added in the grade")
    equal_pins = 0
    equal_supply_shapes = 0
    for name in sorted(set(base.pins) & set(grade.pins)):
        ours, theirs = base.pins[name], grade.pins[name]
        label = f"{ours.kind()} pin {name}"
        pin_faults = []
        if ours.direction != theirs.direction:
            pin_faults.append(f"{label}: DIRECTION {ours.direction or 'unstated'} in the base, "
                              f"{theirs.direction or 'unstated'} in the grade")
        if (ours.use or "SIGNAL") != (theirs.use or "SIGNAL"):
            pin_faults.append(f"{label}: USE {ours.use or 'unstated'} in the base, "
                              f"{theirs.use or 'unstated'} in the grade")
        base_layers, grade_layers = by_layer(ours.shapes()), by_layer(theirs.shapes())
        for layer in sorted(set(base_layers) | set(grade_layers)):
            stated, kept = base_layers.get(layer, Counter()), grade_layers.get(layer, Counter())
            missing, added = stated - kept, kept - stated
            if missing or added:
                total = counted(sum(stated.values()), f"{layer} shape")
                parts = [f"{sum(missing.values())} of the base's {total} missing"
                         + (f" ({shown(missing)})" if missing else "")]
                if added:
                    parts.append(f"{sum(added.values())} added ({shown(added)})")
                pin_faults.append(f"{label}: " + ", ".join(parts))
        if ours.shapes() == theirs.shapes() and grouping(ours) != grouping(theirs):
            pin_faults.append(f"{label}: the same shapes in {counted(len(ours.ports), 'PORT')} in the base, "
                              f"{len(theirs.ports)} in the grade")
        faults += pin_faults
        if ours.kind() == "supply":
            equal_supply_shapes += sum((ours.shapes() & theirs.shapes()).values())
        elif not pin_faults:
            equal_pins += 1
        differences += statement_differences(label, ours.others, theirs.others)

    base_layers, grade_layers = by_layer(base.obstructions), by_layer(grade.obstructions)
    for layer in sorted(set(base_layers) | set(grade_layers)):
        ours, theirs = base_layers.get(layer, Counter()), grade_layers.get(layer, Counter())
        removed, added = ours - theirs, theirs - ours
        if removed or added:
            differences.append(f"OBS {layer}: {changed(added, 'shape', 'added')}, "
                               f"{changed(removed, 'shape', 'removed')}; "
                               f"{counted(sum(ours.values()), 'shape')} in the base, "
                               f"{sum(theirs.values())} in the grade")

    for scope in sorted(set(base.others) | set(grade.others)):
        differences += statement_differences(scope, base.others.get(scope, Counter()),
                                             grade.others.get(scope, Counter()))
    for block in sorted(set(base.blocks) | set(grade.blocks)):
        if block not in grade.blocks:
            differences.append(f"{block} only in the base")
        elif block not in base.blocks:
            differences.append(f"{block} only in the grade")
        elif base.blocks[block] != grade.blocks[block]:
            differences.append(f"{block} differs")
    return faults, differences, equal_pins, equal_supply_shapes


def grouping(pin):
    return sorted(sorted(f"{shape[0]} {shape_text(shape)}" for shape in port.elements()) for port in pin.ports)


def statement_differences(scope, ours, theirs):
    removed, added = ours - theirs, theirs - ours
    keys = {}
    for side, statements in (("base", removed), ("grade", added)):
        for statement in statements.elements():
            words = statement.split()
            key = " ".join(words[:2]) if words[0] == "PROPERTY" or words[0] in ("MACRO", "PIN", "LAYER") else words[0]
            keys.setdefault(key, {"base": [], "grade": []})[side].append(statement)
    lines = []
    for key, sides in sorted(keys.items()):
        said = {side: "; ".join(sides[side][:SHOWN]) + (f" and {len(sides[side]) - SHOWN} more"
                                                        if len(sides[side]) > SHOWN else "") or "nothing"
                for side in sides}
        lines.append(f"{scope}: {key}: base has {said['base']}, grade has {said['grade']}")
    return lines


def outline_l(abstract):
    polygons = [shape[3] for shape in abstract.obstructions.elements() if shape[:2] == ("OVERLAP", "POLYGON")]
    if len(polygons) != 1:
        raise LefError(f"{abstract.path}: {counted(len(polygons), 'OVERLAP polygon')}, so the L is unknown")
    corners = set(zip(polygons[0][0::2], polygons[0][1::2]))
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(xs) == 3 and len(ys) == 3:
        x0, notch_x, x1 = xs
        y0, notch_y, y1 = ys
        if corners == {(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)}:
            return x0, y0, x1, y1, notch_x, notch_y
    raise LefError(f"{abstract.path}: the OVERLAP polygon is no L with its northeast corner notched")


def edges_of_l(outline):
    x0, y0, x1, y1, notch_x, notch_y = outline
    return {"west": ("x", x0, y0, y1), "south": ("y", y0, x0, x1), "east": ("x", x1, y0, notch_y),
            "notch horizontal": ("y", notch_y, notch_x, x1), "notch vertical": ("x", notch_x, notch_y, y1),
            "north": ("y", y1, x0, notch_x)}


def text_of_l(outline):
    x0, y0, x1, y1, notch_x, notch_y = outline
    return f"L of {text(x1 - x0)} by {text(y1 - y0)} notched from ({text(notch_x)}, {text(notch_y)})"


def pin_edges(pin, edges):
    # each edge that a shape of the pin touches, with the middle of its lowest such shape along the edge
    found = {}
    for _, kind, _, points, _ in pin.shapes():
        if kind == "RECT":
            box = points
        elif kind == "POLYGON":
            box = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        else:
            continue
        for edge, (axis, value, low, high) in edges.items():
            across, along = (box[0::2], box[1::2]) if axis == "x" else (box[1::2], box[0::2])
            middle = (along[0] + along[1]) / 2
            if across[0] <= value <= across[1] and low <= middle <= high:
                found[edge] = min(found.get(edge, middle), middle)
    return found


def edge_text(found):
    return " and ".join(edge for edge in EDGES if edge in found) or "no"


def listed(values):
    words = [text(value) for value in values]
    return ", ".join(words[:-1]) + " and " + words[-1] if len(words) > 1 else "".join(words) or "none"


def strap_summary(pieces):
    # a strap cut into pieces along its length counts once
    found = {}
    for direction, width, centre in pieces:
        widths, centres = found.setdefault(direction, (set(), set()))
        widths.add(width)
        centres.add(centre)
    summary = {}
    for direction, (widths, centres) in found.items():
        centres = sorted(centres)
        pitches = {high - low for low, high in zip(centres, centres[1:])}
        summary[direction] = (len(centres), tuple(sorted(widths)), tuple(sorted(pitches)))
    return summary


def strap_text(summary):
    said = []
    for direction, (count, widths, pitches) in sorted(summary.items()):
        said.append(f"{counted(count, direction + ' strap')} {listed(widths)} um wide"
                    + (f" at a pitch of {listed(pitches)} um" if pitches else ", no pitch"))
    return "; ".join(said) or "no strap"


def strap_faults(label, base, new):
    if set(base) != set(new):
        return [f"{label}: {strap_text(base)} in the base, {strap_text(new)} in the new"]
    faults = []
    for direction in sorted(base):
        (_, base_widths, base_pitches), (_, new_widths, new_pitches) = base[direction], new[direction]
        if base_widths != new_widths:
            faults.append(f"{label}: {direction} straps {listed(base_widths)} um wide in the base, "
                          f"{listed(new_widths)} um in the new")
        if base_pitches != new_pitches:
            faults.append(f"{label}: {direction} strap pitch {listed(base_pitches)} um in the base, "
                          f"{listed(new_pitches)} um in the new")
    return faults


def strap_detail(base, new):
    counts = " and ".join(f"{count} {direction}" for direction, (count, _, _) in sorted(base.items()))
    return f"{strap_text(new)}; {counts} in the base"


def supply_pieces(pin, path):
    pieces = []
    for layer, kind, _, points, _ in pin.shapes().elements():
        if layer != SUPPLY_LAYER:
            continue
        if kind != "RECT":
            raise LefError(f"{path}: pin {pin.name} has a {kind} on {SUPPLY_LAYER}, which is not judged")
        width, height = points[2] - points[0], points[3] - points[1]
        if height > width:
            pieces.append(("vertical", width, (points[0] + points[2]) / 2))
        else:
            pieces.append(("horizontal", height, (points[1] + points[3]) / 2))
    return pieces


def read_def(path):
    sections = {"VIAS": None, "SPECIALNETS": None}
    units = None
    ended = False
    inside = None
    try:
        with open(path) as stream:
            for line in stream:
                start = line.lstrip()[:12]
                if inside is not None:
                    if start.startswith("END ") and line.split()[:2] == ["END", inside]:
                        inside = None
                    else:
                        sections[inside][1].append(line)
                elif start.startswith(("UNITS ", "VIAS ", "SPECIALNETS ", "END DESIGN")):
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3 and NUMBER.fullmatch(words[3]):
                        units = Decimal(words[3])
                    elif words[0] in sections and len(words) > 1 and words[1].isdigit():
                        if sections[words[0]] is not None:
                            raise DefError(f"{path}: {words[0]} stated twice")
                        sections[words[0]] = (int(words[1]), [])
                        inside = words[0]
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                        break
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: cannot be read ({error})")
    if inside is not None:
        raise DefError(f"{path}: the file ends inside {inside}")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, so the file may be cut short")
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    found = {}
    for section, lines in sections.items():
        if lines is None:
            raise DefError(f"{path}: no {section} section")
        count, lines = lines
        statements = []
        for statement in " ".join(lines).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"{path}: {section}: '{' '.join(words[:4])}' not understood")
            statements.append(words)
        if len(statements) != count:
            raise DefError(f"{path}: {section} {count} holds {len(statements)}")
        found[section] = statements
    arrays = via_arrays(found["VIAS"], units, path)
    return special_nets(found["SPECIALNETS"], arrays, units, path), arrays


def def_number(word, where):
    if not NUMBER.fullmatch(word):
        raise DefError(f"{where}: '{word}' is no number")
    return Decimal(word)


def cut_text(rows, columns, sizes, across, up):
    pitches = [f"{listed(values)} um {way}" for values, way in ((across, "across"), (up, "up")) if values]
    return (f"{counted(rows, 'row')} x {counted(columns, 'column')} of "
            + ", ".join(f"{text(width)} x {text(height)}" for width, height in sizes)
            + " um cuts" + (f" at a pitch of {' and '.join(pitches)}" if pitches else ""))


def via_arrays(statements, units, path):
    arrays = {}
    for words in statements:
        name = words[1]
        where = f"{path}: via {name}"
        groups = []
        for word in words[2:]:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
            else:
                raise DefError(f"{where}: '{word}' not understood")
        # a RECT's own MASK comes as an option of its own and belongs to the RECT before it
        merged = []
        for group in groups:
            if group[:1] == ["MASK"] and merged and merged[-1][:1] == ["RECT"]:
                merged[-1] += group[2:]
            else:
                merged.append(group)
        options = {}
        rects = []
        for group in merged:
            if not group:
                raise DefError(f"{where}: empty option")
            if group[0] == "RECT":
                values = [def_number(word, where) / units for word in group[2:] if word not in ("(", ")")]
                if len(values) != 4:
                    raise DefError(f"{where}: RECT needs two points")
                rects.append(((group[1:2] or [None])[0], values))
            elif group[0] == "POLYGON" and group[1:2] and group[1] in CUT_LAYERS:
                raise DefError(f"{where}: a POLYGON on {group[1]} is not judged")
            elif group[0] == "POLYGON":
                continue
            else:
                options[group[0]] = group[1:]
        if "VIARULE" in options:
            for key, size in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2)):
                if len(options.get(key, [])) != size:
                    raise DefError(f"{where}: {key} needs {size} values")
            width, height = (def_number(word, where) / units for word in options["CUTSIZE"])
            space_x, space_y = (def_number(word, where) / units for word in options["CUTSPACING"])
            rows, columns = (int(def_number(word, where)) for word in options.get("ROWCOL", ["1", "1"]))
            said = cut_text(rows, columns, [(width, height)], [width + space_x] if columns > 1 else [],
                            [height + space_y] if rows > 1 else [])
            if "PATTERN" in options:
                said += f", pattern {' '.join(options['PATTERN'])}"
            arrays[name] = (options["LAYERS"][1], said)
            continue
        cut_layers = {layer for layer, _ in rects if layer in CUT_LAYERS}
        if len(cut_layers) > 1:
            raise DefError(f"{where}: cuts on {' and '.join(sorted(cut_layers))}")
        if not cut_layers:
            arrays[name] = (None, None)
            continue
        cut = cut_layers.pop()
        boxes = [(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                 for layer, points in rects if layer == cut]
        xs = sorted({(box[0] + box[2]) / 2 for box in boxes})
        ys = sorted({(box[1] + box[3]) / 2 for box in boxes})
        sizes = sorted({(box[2] - box[0], box[3] - box[1]) for box in boxes})
        said = cut_text(len(ys), len(xs), sizes, sorted({b - a for a, b in zip(xs, xs[1:])}),
                        sorted({b - a for a, b in zip(ys, ys[1:])}))
        if len(boxes) != len(xs) * len(ys):
            said += f", {len(boxes)} cuts in all"
        arrays[name] = (cut, said)
    return arrays


def special_nets(statements, arrays, units, path):
    nets = {}
    for words in statements:
        name = words[1]
        where = f"{path}: special net {name}"
        if name in nets:
            raise DefError(f"{where} stated twice")
        net = {"use": None, "wires": [], "vias": Counter()}
        nets[name] = net
        at = 2
        while at < len(words):
            word = words[at]
            key = words[at + 1] if at + 1 < len(words) else None
            if word == "NEW":
                at = route(words, at + 1, net, arrays, units, where)
            elif word == "+" and key in ROUTE_STARTS:
                at = route(words, at + (3 if key == "SHIELD" else 2), net, arrays, units, where)
            elif word == "+" and key == "USE":
                net["use"] = words[at + 2] if at + 2 < len(words) else None
                at += 3
            elif word == "+" and key in ("RECT", "POLYGON") and words[at + 2:at + 3] == [STRAP_LAYER]:
                raise DefError(f"{where}: + {key} on {STRAP_LAYER} is not judged")
            elif word == "+" and key == "VIA":
                via = words[at + 2] if at + 2 < len(words) else None
                if via not in arrays or arrays[via][0] in CUT_LAYERS:
                    raise DefError(f"{where}: + VIA {via} is not judged")
                at += 3
            else:
                at += 1
    return nets


def route(words, at, net, arrays, units, where):
    if at >= len(words):
        raise DefError(f"{where}: a route without a layer")
    layer = words[at]
    at += 1
    width = Decimal(0)
    if at < len(words) and NUMBER.fullmatch(words[at]):
        width = Decimal(words[at]) / units
        at += 1
    shape = None
    point = None
    via = None
    while at < len(words):
        word = words[at]
        if word == "+" and at + 2 < len(words) and words[at + 1] in ("SHAPE", "STYLE"):
            if words[at + 1] == "SHAPE":
                shape = words[at + 2]
            at += 3
        elif word in ("+", "NEW"):
            break
        elif word == "MASK":
            at += 2
        elif word == "(":
            if ")" not in words[at:at + 5]:
                raise DefError(f"{where}: point '{' '.join(words[at:at + 5])}' not understood")
            end = words.index(")", at)
            values = words[at + 1:end]
            if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                raise DefError(f"{where}: point '( {' '.join(values)} )' not understood")
            # past a via the wire is on another layer, which these pieces would not follow
            if via is not None and arrays[via][0] in CUT_LAYERS:
                raise DefError(f"{where}: a wire goes on past via {via}, which is not judged")
            x, y = (point[side] if value == "*" else def_number(value, where) / units
                    for side, value in enumerate(values[:2]))
            if point is not None and via is None and (x, y) != point:
                net["wires"].append((layer, width, shape, point, (x, y)))
            point = (x, y)
            at = end + 1
        elif word == "DO":
            if via is None or at + 6 >= len(words) or words[at + 2] != "BY" or words[at + 4] != "STEP":
                raise DefError(f"{where}: '{' '.join(words[at:at + 7])}' not understood")
            net["vias"][via] += int(def_number(words[at + 1], where)) * int(def_number(words[at + 3], where)) - 1
            at += 7
        else:
            if word not in arrays:
                raise DefError(f"{where}: via {word} is not in the VIAS section")
            via = word
            net["vias"][via] += 1
            at += 1
    return at


def strap_pieces(net, where):
    pieces = []
    for layer, width, shape, start, end in net["wires"]:
        if layer != STRAP_LAYER or shape != "STRIPE" or not width:
            continue
        if start[1] == end[1]:
            pieces.append(("horizontal", width, start[1]))
        elif start[0] == end[0]:
            pieces.append(("vertical", width, start[0]))
        else:
            raise DefError(f"{where}: {STRAP_LAYER} wire from {text(start)} to {text(end)} is not straight")
    return pieces


def via_summary(net, arrays, cut):
    found = {}
    for name, count in net["vias"].items():
        if arrays[name][0] == cut:
            found.setdefault(arrays[name][1], Counter())[name] += count
    return found


def via_text(found):
    return "; ".join(f"{counted(sum(names.values()), 'via')} of {said} ({', '.join(sorted(names))})"
                     for said, names in sorted(found.items())) or "no via"


def compare_outline(base, grade, layouts=None):
    items = []
    base_outline, grade_outline = outline_l(base), outline_l(grade)
    base_edges, grade_edges = edges_of_l(base_outline), edges_of_l(grade_outline)

    # macro and outline
    faults = []
    if base.name != grade.name:
        faults.append(f"macro: name {base.name} in the base, {grade.name} in the new")
    for keyword in HEAD:
        ours, theirs = sorted(base.head[keyword]), sorted(grade.head[keyword])
        if keyword != "SIZE" and ours != theirs:
            said = ["; ".join(text(value) for value in side) or "unstated" for side in (ours, theirs)]
            faults.append(f"macro: {keyword} {said[0]} in the base, {said[1]} in the new")
    for side, abstract, outline in (("base", base, base_outline), ("new", grade, grade_outline)):
        x0, y0, x1, y1, _, _ = outline
        if abstract.head["SIZE"] != [(x1 - x0, y1 - y0)]:
            stated = "; ".join(" BY ".join(map(text, value)) for value in abstract.head["SIZE"]) or "unstated"
            faults.append(f"macro: SIZE {stated} in the {side} is not the bounding box of its L")
    items.append(("macro", faults, f"{base.name}, the base an {text_of_l(base_outline)}, the new an "
                                   f"{text_of_l(grade_outline)}, each SIZE the bounding box of its L"))

    # signal pins
    base_signals = {name: pin for name, pin in base.pins.items() if pin.kind() == "signal"}
    grade_signals = {name: pin for name, pin in grade.pins.items() if pin.kind() == "signal"}
    base_found = {name: pin_edges(pin, base_edges) for name, pin in base_signals.items()}
    grade_found = {name: pin_edges(pin, grade_edges) for name, pin in grade_signals.items()}
    common = sorted(set(base_signals) & set(grade_signals))
    faults = [f"signal pin {name} missing from the new" for name in sorted(set(base_signals) - set(grade_signals))]
    faults += [f"signal pin {name} added in the new" for name in sorted(set(grade_signals) - set(base_signals))]
    for name in common:
        ours, theirs = base_signals[name], grade_signals[name]
        label = f"signal pin {name}"
        if ours.direction != theirs.direction:
            faults.append(f"{label}: DIRECTION {ours.direction or 'unstated'} in the base, "
                          f"{theirs.direction or 'unstated'} in the new")
        base_layers, grade_layers = sorted(by_layer(ours.shapes())), sorted(by_layer(theirs.shapes()))
        if base_layers != grade_layers:
            faults.append(f"{label}: on {listed(base_layers)} in the base, {listed(grade_layers)} in the new")
        if set(base_found[name]) != set(grade_found[name]):
            faults.append(f"{label}: {edge_text(base_found[name])} edge in the base, "
                          f"{edge_text(grade_found[name])} in the new")
    items.append(("signal pins", faults, f"{counted(len(common), 'pin')} in both, each with the base's direction, "
                                         f"layers and edge"))

    # order along each edge
    for edge in EDGES:
        along = "y" if base_edges[edge][0] == "x" else "x"
        names = [name for name in common if edge in base_found[name] and edge in grade_found[name]]
        base_order = sorted(names, key=lambda name: (base_found[name][edge], name))
        grade_order = sorted(names, key=lambda name: (grade_found[name][edge], name))
        faults = []
        if base_order != grade_order:
            places = [at for at, (ours, theirs) in enumerate(zip(base_order, grade_order)) if ours != theirs]
            faults.append(f"{edge} edge: {counted(len(places), 'of its pin')} out of the base's order along {along}, "
                          f"first at place {places[0] + 1} of {len(names)}: {base_order[places[0]]} in the base, "
                          f"{grade_order[places[0]]} in the new")
        items.append((f"{edge} edge", faults, f"{counted(len(names), 'pin')} on it in both"
                      + (f", in the base's order along {along}, {base_order[0]} to {base_order[-1]}" if names else "")))

    # supply pins
    base_supplies = {name: pin.use for name, pin in base.pins.items() if pin.kind() == "supply"}
    grade_supplies = {name: pin.use for name, pin in grade.pins.items() if pin.kind() == "supply"}
    faults = [f"supply pin {name} missing from the new" for name in sorted(set(base_supplies) - set(grade_supplies))]
    faults += [f"supply pin {name} added in the new" for name in sorted(set(grade_supplies) - set(base_supplies))]
    for name in sorted(set(base_supplies) & set(grade_supplies)):
        if base_supplies[name] != grade_supplies[name]:
            faults.append(f"supply pin {name}: USE {base_supplies[name]} in the base, "
                          f"{grade_supplies[name]} in the new")
    if not base_supplies:
        raise LefError(f"{base.path}: no supply pin to hold the new to")
    items.append(("supply pins", faults,
                  " and ".join(f"{name} {use}" for name, use in base_supplies.items()) + " in both"))

    # supply straps of the abstract
    for name, pin in base.pins.items():
        if pin.kind() != "supply":
            continue
        label = f"{name} {SUPPLY_LAYER}"
        ours = strap_summary(supply_pieces(pin, base.path))
        if not ours:
            raise LefError(f"{base.path}: supply pin {name} has no {SUPPLY_LAYER} shape to hold the new to")
        theirs = grade.pins.get(name)
        if theirs is None or theirs.kind() != "supply":
            items.append((label, [f"{label}: supply pin {name} missing from the new"], ""))
            continue
        theirs = strap_summary(supply_pieces(theirs, grade.path))
        items.append((label, strap_faults(label, ours, theirs), strap_detail(ours, theirs)))

    # supply straps and via arrays of the layouts
    if layouts is None:
        return items
    (base_nets, base_arrays, base_path), (grade_nets, grade_arrays, grade_path) = layouts
    supplies = [name for name, net in base_nets.items() if net["use"] in SUPPLY_USES]
    if not supplies:
        raise DefError(f"{base_path}: no special net of USE POWER or GROUND")
    for name in supplies:
        net = grade_nets.get(name)
        labels = [f"{name} {layer}" for layer in (STRAP_LAYER,) + CUT_LAYERS]
        ours = strap_summary(strap_pieces(base_nets[name], base_path))
        if not ours:
            raise DefError(f"{base_path}: special net {name} has no {STRAP_LAYER} STRIPE to hold the new to")
        base_vias = {cut: via_summary(base_nets[name], base_arrays, cut) for cut in CUT_LAYERS}
        for cut, found in base_vias.items():
            if not found:
                raise DefError(f"{base_path}: special net {name} has no via with {cut} cuts to hold the new to")
        if net is None:
            items += [(label, [f"{label}: special net {name} missing from the new"], "") for label in labels]
            continue
        theirs = strap_summary(strap_pieces(net, grade_path))
        items.append((labels[0], strap_faults(labels[0], ours, theirs), strap_detail(ours, theirs)))
        for label, cut in zip(labels[1:], CUT_LAYERS):
            ours, theirs = base_vias[cut], via_summary(net, grade_arrays, cut)
            faults = [] if set(ours) == set(theirs) else [f"{label}: {via_text(ours)} in the base, "
                                                          f"{via_text(theirs)} in the new"]
            base_count = sum(sum(names.values()) for names in ours.values())
            items.append((label, faults, f"{via_text(theirs)}; {base_count} in the base"))
    return items


def outline_report(items, judged_layouts):
    failed = []
    for item, faults, detail in items:
        for fault in faults:
            print(f"abstract compare FAILED: {fault}")
        if faults:
            failed.append(item)
        else:
            print(f"held: {item}: {detail}")
    unjudged = f"{STRAP_LAYER} straps and {' and '.join(CUT_LAYERS)} arrays"
    if not judged_layouts:
        print(f"not judged: {unjudged}, without --def-reference and --def")
    if failed:
        print(f"abstract compare: new outline: {len(failed)} of {counted(len(items), 'item')} FAILED: "
              f"{', '.join(failed)}")
        return 1
    print(f"abstract compare: new outline: {counted(len(items), 'item')} held"
          + ("" if judged_layouts else f", {unjudged} not judged"))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold a grade's abstract LEF to the base grade's pins and supplies.")
    parser.add_argument("base", help="abstract LEF of the base grade")
    parser.add_argument("grade", help="abstract LEF of the grade laid out anew in the same slot")
    parser.add_argument("--macro", help="macro to compare, when a file holds more than one")
    parser.add_argument("--new-outline", action="store_true",
                        help="the grade is laid out on another L: hold its signal pins by name, direction, layer, "
                             "edge and order along the edge, and its supply straps by width and pitch")
    parser.add_argument("--def-reference", help="final DEF of the base, for the M8 straps and V7 and V8 arrays")
    parser.add_argument("--def", dest="def_file", help="final DEF of the grade, with --def-reference")
    parser.add_argument("--except", dest="excepted", metavar="PATTERN",
                        help="leave the signal pins whose names match this shell pattern out of the comparison "
                             "on both sides, e.g. 'arr_*'")
    arguments = parser.parse_args()
    if (arguments.def_reference or arguments.def_file) and not arguments.new_outline:
        parser.error("--def-reference and --def go with --new-outline")
    if bool(arguments.def_reference) != bool(arguments.def_file):
        parser.error("--def-reference and --def go together")

    try:
        base, base_notes = Reader(arguments.base).library(arguments.macro)
        grade, grade_notes = Reader(arguments.grade).library(arguments.macro)
        left_out = leave_out(arguments.excepted, base, grade) if arguments.excepted else None
        if arguments.new_outline:
            layouts = None
            if arguments.def_file:
                layouts = tuple(read_def(path) + (path,) for path in (arguments.def_reference, arguments.def_file))
            items = compare_outline(base, grade, layouts)
    except (LefError, DefError) as error:
        print(f"abstract compare: cannot judge: {error}", file=sys.stderr)
        return 2

    for path, notes in ((arguments.base, base_notes), (arguments.grade, grade_notes)):
        for note in notes:
            print(f"note: {path}: {note}")
    if left_out:
        print(f"left out: {counted(left_out[0], 'signal pin')} matching '{arguments.excepted}' in the base, "
              f"{left_out[1]} in the grade")
    if arguments.new_outline:
        return outline_report(items, layouts is not None)
    faults, differences, equal_pins, equal_supply_shapes = compare(base, grade)
    for difference in differences:
        print(f"difference: {difference}")
    for fault in faults:
        print(f"abstract compare FAILED: {fault}")
    if faults:
        return 1
    print(f"abstract compare: pins {equal_pins} equal, supply shapes {equal_supply_shapes} equal, "
          f"{len(differences)} other differences"
          + (f", {left_out[0]} and {left_out[1]} pins matching '{arguments.excepted}' left out" if left_out else ""))
    return 0


def leave_out(pattern, base, grade):
    # a supply pin is never left out, and a pattern that matches nothing is taken for a mistake
    counts = []
    for abstract in (base, grade):
        matched = [name for name, pin in abstract.pins.items() if fnmatch.fnmatchcase(name, pattern)]
        supplies = [name for name in matched if abstract.pins[name].kind() == "supply"]
        if supplies:
            raise LefError(f"{abstract.path}: --except '{pattern}' matches supply pin {supplies[0]}")
        for name in matched:
            del abstract.pins[name]
        counts.append(len(matched))
    if not any(counts):
        raise LefError(f"--except '{pattern}' matches no pin in either abstract")
    return counts


if __name__ == "__main__":
    sys.exit(main())
