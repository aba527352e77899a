#!/usr/bin/env python3
import argparse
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


class LefError(Exception):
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


def main():
    parser = argparse.ArgumentParser(description="Hold a grade's abstract LEF to the base grade's pins and supplies.")
    parser.add_argument("base", help="abstract LEF of the base grade")
    parser.add_argument("grade", help="abstract LEF of the grade laid out anew in the same slot")
    parser.add_argument("--macro", help="macro to compare, when a file holds more than one")
    arguments = parser.parse_args()

    try:
        base, base_notes = Reader(arguments.base).library(arguments.macro)
        grade, grade_notes = Reader(arguments.grade).library(arguments.macro)
    except LefError as error:
        print(f"abstract compare: cannot judge: {error}", file=sys.stderr)
        return 2

    for path, notes in ((arguments.base, base_notes), (arguments.grade, grade_notes)):
        for note in notes:
            print(f"note: {path}: {note}")
    faults, differences, equal_pins, equal_supply_shapes = compare(base, grade)
    for difference in differences:
        print(f"difference: {difference}")
    for fault in faults:
        print(f"abstract compare FAILED: {fault}")
    if faults:
        return 1
    print(f"abstract compare: pins {equal_pins} equal, supply shapes {equal_supply_shapes} equal, "
          f"{len(differences)} other differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
