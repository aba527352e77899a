#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
import traceback
from pathlib import Path

KINDS = ("inv", "nand2", "nor2", "and2", "or2", "ao21", "oa21", "xor2", "buf", "ff", "tie")
MASTERS = {
    "inv": ("INVx1_ASAP7_75t_R",),
    "nand2": ("NAND2x1_ASAP7_75t_R",),
    "nor2": ("NOR2x1_ASAP7_75t_R",),
    "and2": ("AND2x2_ASAP7_75t_R",),
    "or2": ("OR2x2_ASAP7_75t_R",),
    "ao21": ("AO21x1_ASAP7_75t_R",),
    "oa21": ("OA21x2_ASAP7_75t_R",),
    "xor2": ("XOR2x1_ASAP7_75t_R",),
    "buf": ("BUFx4f_ASAP7_75t_R", "BUFx4f_ASAP7_75t_L"),
    "ff": ("SDFHx1_ASAP7_75t_R",),
    "tie": ("TIELOx1_ASAP7_75t_R",),
}
CLUSTER_MIX = {"inv": 3, "nand2": 2, "nor2": 3, "and2": 2, "or2": 2, "ao21": 2, "oa21": 1, "xor2": 1, "buf": 1,
               "ff": 2, "tie": 2}
CFG_CLUSTER = "spare_cfg"
CFG_MIX = {"ff": 2, "tie": 1}
CLUSTER_CLOCK = {"core": "core_clk", "cfg": "cfg_clk"}
SPARE_NAME = re.compile(r"(spare_c\d+|spare_cfg)_(%s)_?(\d+)" % "|".join(sorted(KINDS, key=len, reverse=True)))
REGIONS = ("NW", "SW", "SE")
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("TT", "SS")

# clock tree and repair cells by name, as the stitching step tells them apart
BUFFER_MASTER = re.compile(r"(BUF|HB\d|CKBUF)")
INVERTER_MASTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE_MASTER = re.compile(r"ICG")

ORIENTS = r"(?:N|S|E|W|FN|FS|FE|FW)"
POINT = r"\( -?\d+ -?\d+ \)"
ROUTE_POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
VIA_NAME = r"[A-Za-z_][\w\-.\[\]]*"


class Failure(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_all(path):
    try:
        with open_text(path) as stream:
            return stream.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


class Lef:
    TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
    NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
    KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK"}
    MACRO_STATEMENTS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE",
                        "FIXEDMASK"}
    PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY"}
    GEOMETRY_STATEMENTS = {"CLASS", "LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "DESIGNRULEWIDTH"}

    def __init__(self):
        self.macros = {}
        self.layers = set()
        self.vias = set()

    def read(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(read_all(path).splitlines(), 1):
            for word in line.split("#", 1)[0].split():
                self.tokens.append((word, number))
        self.position = 0
        while self.position < len(self.tokens):
            word, number = self.tokens[self.position]
            if word == "END" and self.peek(1) == "LIBRARY":
                if self.position + 2 != len(self.tokens):
                    raise Failure(f"{path}:{self.tokens[self.position + 2][1]}: text after END LIBRARY")
                return
            if word in self.TOP_STATEMENTS:
                self.statement()
            elif word in self.NAMED_BLOCKS and self.peek(1):
                name = self.peek(1)
                if word == "LAYER":
                    self.layers.add(name)
                elif word == "VIA":
                    self.vias.add(name)
                self.position += 2
                self.skip_block(name, f"{word} {name}")
            elif word in self.KEYWORD_BLOCKS:
                self.position += 1
                self.skip_block(word, word)
            elif word == "MACRO" and self.peek(1):
                name = self.peek(1)
                self.position += 2
                self.macros[name] = self.macro(name)
            else:
                raise Failure(f"{path}:{number}: {word} not understood")

    def peek(self, offset):
        position = self.position + offset
        return self.tokens[position][0] if position < len(self.tokens) else None

    def statement(self):
        start = self.position
        while self.position < len(self.tokens) and self.tokens[self.position][0] != ";":
            self.position += 1
        if self.position == len(self.tokens):
            raise Failure(f"{self.path}:{self.tokens[start][1]}: statement {self.tokens[start][0]} has no ';'")
        self.position += 1
        return [word for word, _ in self.tokens[start:self.position - 1]]

    def skip_block(self, name, where):
        while self.position < len(self.tokens) - 1:
            if self.tokens[self.position][0] == "END" and self.tokens[self.position + 1][0] == name:
                self.position += 2
                return
            self.position += 1
        raise Failure(f"{self.path}: {where} has no END {name}")

    def end_of(self, name, where):
        word, number = self.tokens[self.position]
        if self.peek(1) != name:
            raise Failure(f"{self.path}:{number}: {where} ends with END {self.peek(1)}")
        self.position += 2

    def geometry(self, owner):
        while self.position < len(self.tokens):
            word, number = self.tokens[self.position]
            if word == "END":
                self.position += 1
                return
            if word not in self.GEOMETRY_STATEMENTS:
                raise Failure(f"{self.path}:{number}: {word} not understood in {owner}")
            self.statement()
        raise Failure(f"{self.path}: {owner} has no END")

    def macro(self, name):
        macro = {"class": None, "size": None, "pins": {}}
        while self.position < len(self.tokens):
            word, number = self.tokens[self.position]
            if word == "END":
                self.end_of(name, f"macro {name}")
                if macro["size"] is None:
                    raise Failure(f"{self.path}: macro {name} has no SIZE")
                return macro
            if word in self.MACRO_STATEMENTS:
                words = self.statement()
                if word == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif word == "SIZE":
                    try:
                        if len(words) != 4 or words[2] != "BY":
                            raise ValueError
                        macro["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise Failure(f"{self.path}:{number}: SIZE of {name} not understood")
            elif word == "PIN" and self.peek(1):
                pin = self.peek(1)
                self.position += 2
                macro["pins"][pin] = self.pin(pin, name)
            elif word in ("OBS", "DENSITY"):
                self.position += 1
                self.geometry(f"{word} of {name}")
            else:
                raise Failure(f"{self.path}:{number}: {word} not understood in macro {name}")
        raise Failure(f"{self.path}: macro {name} has no END")

    def pin(self, pin, name):
        entry = {"direction": "INPUT", "use": "SIGNAL"}
        while self.position < len(self.tokens):
            word, number = self.tokens[self.position]
            if word == "END":
                self.end_of(pin, f"pin {pin} of {name}")
                return entry
            if word == "PORT":
                self.position += 1
                self.geometry(f"pin {pin} of {name}")
            elif word in self.PIN_STATEMENTS or word.startswith("ANTENNA"):
                words = self.statement()
                if word in ("DIRECTION", "USE") and len(words) > 1:
                    entry[word.lower()] = words[1]
            else:
                raise Failure(f"{self.path}:{number}: {word} not understood in pin {pin} of {name}")
        raise Failure(f"{self.path}: pin {pin} of {name} has no END")


class Def:
    SECTION_HEAD = re.compile(r"(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) (\d+) ;")
    TOP = [
        re.compile(r"VERSION \S+ ;"),
        re.compile(r'DIVIDERCHAR "\S" ;'),
        re.compile(r'BUSBITCHARS "\S\S" ;'),
        re.compile(r"TECHNOLOGY \S+ ;"),
        re.compile(r"HISTORY .* ;"),
        re.compile(rf"ROW \S+ \S+ -?\d+ -?\d+ {ORIENTS}(?: DO \d+ BY \d+(?: STEP -?\d+ -?\d+)?)?"
                   r"(?: \+ PROPERTY \S+ \S+)* ;"),
        re.compile(r"TRACKS (?:MASK \d+ (?:SAMEMASK )?)?[XY] -?\d+ DO \d+ STEP \d+(?: MASK \d+(?: SAMEMASK)?)?"
                   r"(?: LAYER \S+)* ;"),
        re.compile(r"GCELLGRID [XY] -?\d+ DO \d+ STEP \d+ ;"),
    ]
    DESIGN = re.compile(r"DESIGN (\S+) ;")
    UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;")
    DIEAREA = re.compile(rf"DIEAREA((?: {POINT})+) ;")
    COMPONENT = re.compile(
        rf"- (\S+) (\S+)((?: \+ (?:SOURCE (?:NETLIST|DIST|USER|TIMING)|WEIGHT \d+|REGION \S+|EEQMASTER \S+|UNPLACED"
        rf"|(?:PLACED|FIXED|COVER) {POINT} {ORIENTS}|HALO(?: SOFT)? \d+ \d+ \d+ \d+|ROUTEHALO \d+ \S+ \S+"
        rf"|MASKSHIFT \d+|PROPERTY \S+ \S+))*) ;")
    PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    PIN_GROUPS = [
        re.compile(r"NET (\S+)"), re.compile(r"SPECIAL"),
        re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)"),
        re.compile(r"USE (?:SIGNAL|POWER|GROUND|CLOCK|TIEOFF|ANALOG|SCAN|RESET)"),
        re.compile(r"PORT"),
        re.compile(rf"LAYER \S+(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? {POINT} {POINT}"),
        re.compile(rf"POLYGON \S+(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?(?: {POINT})+"),
        re.compile(rf"VIA \S+(?: MASK \d+)? {POINT}"),
        re.compile(rf"(?:PLACED|FIXED|COVER) {POINT} {ORIENTS}"),
        re.compile(r"ANTENNA\w+ .*"), re.compile(r"(?:SUPPLY|GROUND)SENSITIVITY \S+"), re.compile(r"NETEXPR .*"),
    ]
    VIA_GROUPS = [
        re.compile(r"VIARULE \S+"), re.compile(r"CUTSIZE \d+ \d+"), re.compile(r"LAYERS \S+ \S+ \S+"),
        re.compile(r"CUTSPACING \d+ \d+"), re.compile(r"ENCLOSURE \d+ \d+ \d+ \d+"),
        re.compile(r"ROWCOL \d+ \d+"), re.compile(r"ORIGIN -?\d+ -?\d+"),
        re.compile(r"OFFSET -?\d+ -?\d+ -?\d+ -?\d+"), re.compile(r"PATTERN \S+"),
        re.compile(rf"RECT \S+(?: \+ MASK \d+)? {POINT} {POINT}"), re.compile(rf"POLYGON \S+(?: {POINT})+"),
    ]
    RULE_GROUPS = [
        re.compile(r"HARDSPACING"),
        re.compile(r"LAYER \S+ WIDTH \d+(?: DIAGWIDTH \d+)?(?: SPACING \d+)?(?: WIREEXT \d+)?"),
        re.compile(r"VIA \S+"), re.compile(r"VIARULE \S+"), re.compile(r"MINCUTS \S+ \d+"),
        re.compile(r"PROPERTY \S+ \S+"),
    ]
    BLOCKAGE = re.compile(
        rf"- (?:LAYER \S+|PLACEMENT)(?: \+ (?:SLOTS|FILLS|PUSHDOWN|EXCEPTPGNET|SOFT|PARTIAL \S+|COMPONENT \S+"
        rf"|SPACING \d+|DESIGNRULEWIDTH \d+|MASK \d+))*(?: (?:RECT {POINT} {POINT}|POLYGON(?: {POINT})+))+ ;")
    NET_ROUTE = re.compile(
        rf"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )[A-Za-z_][\w\-]*(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?"
        rf"(?: (?:{ROUTE_POINT}(?: MASK \d+)?(?: {VIA_NAME}(?: {ORIENTS})?)?|MASK \d+"
        rf"|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL {POINT}))*(?: ;)?")
    SPECIAL_ROUTE = re.compile(
        rf"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |NEW )[A-Za-z_][\w\-]* \d+(?: \+ MASK \d+)?"
        rf"(?: \+ SHAPE [A-Z]+)?(?: \+ STYLE \d+)?(?: (?:{ROUTE_POINT}(?: MASK \d+)?"
        rf"(?: {VIA_NAME}(?: {ORIENTS})?(?: DO \d+ BY \d+ STEP \d+ \d+)?)?|MASK \d+))*(?: ;)?")
    SPECIAL_SHAPE = re.compile(
        rf"\+ (?:RECT \S+(?: \+ MASK \d+)? {POINT} {POINT}|POLYGON \S+(?: \+ MASK \d+)?(?: {POINT})+"
        rf"|VIA \S+(?: \+ MASK \d+)?(?: {ORIENTS})?(?: {POINT})+)"
        rf"(?: \+ SHAPE [A-Z]+)?(?: ;)?")
    VIA_AFTER_POINT = re.compile(rf"\)(?: MASK \d+)? ({VIA_NAME})")
    NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "PATTERN": 1,
                      "ESTCAP": 1, "XTALK": 1, "FREQUENCY": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "PROPERTY": 2}

    ROUTE_WORDS = {"RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}

    def __init__(self, path, lef):
        self.path = path
        self.layers = lef.layers
        self.vias = set(lef.vias)
        self.design = None
        self.dbu = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.read()

    def fail(self, number, message):
        raise Failure(f"{self.path}:{number}: {message}")

    def read(self):
        stream = open_text(self.path)
        section = None
        declared = 0
        count = 0
        pending = []
        pending_start = 0
        net = None
        supply_open = False
        finished = False
        number = 0
        try:
            for number, raw in enumerate(stream, 1):
                if not raw.endswith("\n") and raw.strip() != "END DESIGN":
                    self.fail(number, "the file ends inside this line; it is cut short")
                line = " ".join(raw.split())
                if not line or line.startswith("#"):
                    continue
                if finished:
                    self.fail(number, "text after END DESIGN")
                if section is None:
                    if not pending:
                        match = self.SECTION_HEAD.fullmatch(line)
                        if match:
                            section, declared, count = match.group(1), int(match.group(2)), 0
                            continue
                        if line == "END DESIGN":
                            finished = True
                            continue
                        pending_start = number
                    pending.append(line)
                    if line.endswith(";"):
                        self.top_statement(pending_start, " ".join(pending))
                        pending = []
                    continue
                if line == f"END {section}":
                    if pending or net is not None or supply_open:
                        self.fail(number, f"END {section} inside a statement")
                    if count != declared:
                        self.fail(number, f"{section} declares {declared} and holds {count}")
                    section = None
                    continue
                if section == "NETS":
                    net, closed = self.net_line(number, line, net)
                    if closed:
                        count += 1
                        net = None
                    continue
                if section == "SPECIALNETS":
                    closed = self.special_line(number, line, supply_open)
                    supply_open = not closed
                    if closed:
                        count += 1
                    continue
                if not pending:
                    pending_start = number
                pending.append(line)
                if line.endswith(";"):
                    self.section_statement(section, pending_start, " ".join(pending))
                    pending = []
                    count += 1
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {self.path} to its end: {error}")
        finally:
            stream.close()
        if section is not None:
            raise Failure(f"{self.path}: ends inside {section}")
        if pending:
            self.fail(pending_start, "statement has no ';'")
        if not finished:
            raise Failure(f"{self.path}: ends at line {number} before END DESIGN")
        if self.dbu is None or self.die is None or self.design is None:
            raise Failure(f"{self.path}: no DESIGN, UNITS or DIEAREA")

    def top_statement(self, number, text):
        match = self.DESIGN.fullmatch(text)
        if match:
            self.design = match.group(1)
            return
        match = self.UNITS.fullmatch(text)
        if match:
            self.dbu = int(match.group(1))
            return
        match = self.DIEAREA.fullmatch(text)
        if match:
            values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
            self.die = list(zip(values[0::2], values[1::2]))
            if len(self.die) == 2:
                (x0, y0), (x1, y1) = self.die
                self.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            return
        if not any(pattern.fullmatch(text) for pattern in self.TOP):
            self.fail(number, f"statement not understood: {text[:100]}")

    def groups_match(self, number, text, head, patterns, what):
        if not text.endswith(" ;"):
            self.fail(number, f"{what} not understood: {text[:100]}")
        parts = text[:-2].split(" + ")
        match = re.fullmatch(head, parts[0])
        if not match:
            self.fail(number, f"{what} not understood: {text[:100]}")
        groups = []
        for part in parts[1:]:
            for pattern in patterns:
                found = pattern.fullmatch(part)
                if found:
                    groups.append(found)
                    break
            else:
                self.fail(number, f"{what} {match.group(0)}: '+ {part[:60]}' not understood")
        return match, groups

    def section_statement(self, section, number, text):
        if section == "COMPONENTS":
            match = self.COMPONENT.fullmatch(text)
            if not match:
                self.fail(number, f"component not understood: {text[:100]}")
            placement = self.PLACEMENT.search(match.group(3))
            location = (int(placement.group(1)), int(placement.group(2))) if placement else None
            name = plain(match.group(1))
            if name in self.components:
                self.fail(number, f"component {name} twice")
            self.components[name] = (match.group(2), location)
        elif section == "PINS":
            match, groups = self.groups_match(number, text, r"- (\S+)", self.PIN_GROUPS, "pin")
            direction = None
            for group in groups:
                if group.group(0).startswith("DIRECTION"):
                    direction = group.group(1)
            for group in groups:
                if group.group(0).startswith(("LAYER ", "POLYGON ")) and group.group(0).split()[1] not in self.layers:
                    self.fail(number, f"pin {match.group(1)} is on layer {group.group(0).split()[1]}, which no LEF has")
            if plain(match.group(1)) in self.ports:
                self.fail(number, f"pin {match.group(1)} twice")
            self.ports[plain(match.group(1))] = direction
        elif section == "VIAS":
            match, _ = self.groups_match(number, text, r"- (\S+)", self.VIA_GROUPS, "via")
            self.vias.add(match.group(1))
        elif section == "NONDEFAULTRULES":
            self.groups_match(number, text, r"- \S+", self.RULE_GROUPS, "rule")
        elif section == "BLOCKAGES":
            if not self.BLOCKAGE.fullmatch(text):
                self.fail(number, f"blockage not understood: {text[:100]}")

    def route_names(self, number, line):
        words = line.split(" ", 3)
        layer = words[2] if words[0] == "+" else words[1]
        if layer not in self.layers:
            self.fail(number, f"wiring on layer {layer}, which no LEF has")
        for name in self.VIA_AFTER_POINT.findall(line):
            if name not in self.ROUTE_WORDS and name not in self.vias:
                self.fail(number, f"via {name} is in no LEF and not in VIAS")

    def net_line(self, number, line, net):
        if line == ";":
            if net is None:
                self.fail(number, "';' outside a net")
            return net, True
        if line.startswith("NEW ") or line.startswith("+ ROUTED ") or line.startswith("+ FIXED ") \
                or line.startswith("+ COVER ") or line.startswith("+ NOSHIELD "):
            if net is None:
                self.fail(number, "wiring outside a net")
            if not self.NET_ROUTE.fullmatch(line):
                self.fail(number, f"wiring of net {net} not understood: {line[:100]}")
            self.route_names(number, line)
            return net, line.endswith(" ;")
        words = line.split()
        position = 0
        if words[0] == "-":
            if net is not None:
                self.fail(number, f"net {net} has no ';'")
            if len(words) < 2:
                self.fail(number, "net without a name")
            net = plain(words[1])
            if net in self.nets:
                self.fail(number, f"net {net} twice")
            self.nets[net] = []
            position = 2
        elif net is None:
            self.fail(number, f"line not understood: {line[:100]}")
        connections = self.nets[net]
        while position < len(words):
            word = words[position]
            if word == "(":
                end = position + 3
                if words[end:end + 1] == ["+"] and words[end + 1:end + 2] == ["SYNTHESIZED"]:
                    end += 2
                if end >= len(words) or words[end] != ")":
                    self.fail(number, f"connection of net {net} not understood")
                connections.append((plain(words[position + 1]), plain(words[position + 2])))
                position = end + 1
            elif word == "+" and position + 1 < len(words):
                keyword = words[position + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    rest = " ".join(words[position:])
                    if not self.NET_ROUTE.fullmatch(rest):
                        self.fail(number, f"wiring of net {net} not understood: {rest[:100]}")
                    self.route_names(number, rest)
                    return net, rest.endswith(" ;")
                if keyword not in self.NET_ATTRIBUTES:
                    self.fail(number, f"net {net}: + {keyword} not understood")
                position += 2 + self.NET_ATTRIBUTES[keyword]
                if position > len(words):
                    self.fail(number, f"net {net}: + {keyword} without its value")
            elif word == ";" and position == len(words) - 1:
                return net, True
            else:
                self.fail(number, f"net {net}: '{word}' not understood")
        return net, False

    def special_line(self, number, line, open_net):
        if line == ";":
            if not open_net:
                self.fail(number, "';' outside a net")
            return True
        if line.startswith("NEW ") or line.startswith("+ ROUTED ") or line.startswith("+ FIXED ") \
                or line.startswith("+ COVER ") or line.startswith("+ SHIELD "):
            if not open_net:
                self.fail(number, "wiring outside a net")
            if not self.SPECIAL_ROUTE.fullmatch(line):
                self.fail(number, f"supply wiring not understood: {line[:100]}")
            self.route_names(number, line)
            return line.endswith(" ;")
        if line.startswith("+ RECT ") or line.startswith("+ POLYGON ") or line.startswith("+ VIA "):
            if not open_net or not self.SPECIAL_SHAPE.fullmatch(line):
                self.fail(number, f"supply shape not understood: {line[:100]}")
            return line.endswith(" ;")
        words = line.split()
        position = 0
        if words[0] == "-":
            if open_net:
                self.fail(number, "supply net has no ';'")
            position = 2
        elif not open_net:
            self.fail(number, f"line not understood: {line[:100]}")
        while position < len(words):
            word = words[position]
            if word == "(" and position + 3 < len(words) and words[position + 3] == ")":
                position += 4
            elif word == "+" and position + 1 < len(words) and words[position + 1] in self.NET_ATTRIBUTES:
                position += 2 + self.NET_ATTRIBUTES[words[position + 1]]
            elif word == ";" and position == len(words) - 1:
                return True
            else:
                self.fail(number, f"supply net: '{word}' not understood")
        return False


def read_chains(path):
    summary = {}
    stages = {}
    section = None
    try:
        stream = open_text(path)
        with stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words == ["chain", "clock", "region", "length", "wire_um", "first", "last"]:
            section = "summary"
        elif words == ["chain", "stage", "flop"]:
            section = "order"
        elif section == "summary" and len(words) == 7 and words[0].isdigit() and words[3].isdigit():
            summary[int(words[0])] = {"clock": words[1], "length": int(words[3])}
        elif section == "order" and len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            chain, stage = int(words[0]), int(words[1])
            flops = stages.setdefault(chain, [])
            if stage != len(flops) + 1:
                raise Failure(f"{path}:{number}: stage {stage} of chain {chain} out of order")
            flops.append(words[2])
        else:
            raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
    if not stages:
        raise Failure(f"{path}: no chain stages")
    for chain, flops in stages.items():
        if chain not in summary or summary[chain]["length"] != len(flops):
            raise Failure(f"{path}: chain {chain} has {len(flops)} stages against its summary line")
    return summary, stages


def liberty_statements(text, path, cell):
    # a simple attribute may end at its line without ';', so line ends are tokens, and a backslash joins lines
    tokens = [token for token in re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]|\\[ \t]*\n|\\|\n',
                                            text) if not (token.startswith("\\") and token.endswith("\n"))]
    statements = []
    stack = [statements]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: cell {cell}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if token in ("(", ")", "{", ":", ",", "\\"):
            raise Failure(f"{path}: cell {cell}: '{token}' not understood")
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "\n", "}", "{"):
                end += 1
            value = " ".join(tokens[position + 2:end])
            if not value or (end < len(tokens) and tokens[end] == "{"):
                raise Failure(f"{path}: cell {cell}: attribute {token} not understood")
            stack[-1].append((token, value.strip('"'), None))
            position = end
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end == len(tokens):
                raise Failure(f"{path}: cell {cell}: {token} ( has no ')'")
            arguments = [word for word in tokens[position + 2:end] if word not in (",", "\n")]
            after = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if after == "{":
                body = []
                stack[-1].append((token, arguments, body))
                stack.append(body)
                position = end + 2
            elif after in (";", "\n"):
                stack[-1].append((token, arguments, None))
                position = end + 1
            else:
                raise Failure(f"{path}: cell {cell}: {token} (...) not understood")
        else:
            raise Failure(f"{path}: cell {cell}: '{token}' not understood")
    if len(stack) != 1:
        raise Failure(f"{path}: cell {cell}: unbalanced '{{'")
    return statements


def read_liberty(path, wanted):
    text = read_all(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    if "/*" in text:
        raise Failure(f"{path}: a comment has no end")
    head = re.match(r"\s*library\s*\(\s*([^)\s]+)\s*\)\s*\{", text)
    if not head or text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        raise Failure(f"{path}: not one whole library (header, braces or closing brace missing)")
    unit = re.search(r'\n\s*leakage_power_unit\s*:\s*"?([^";\s]+)"?\s*;', text[:200000])
    temperature = re.search(r"\n\s*nom_temperature\s*:\s*([-\d.]+)\s*;", text[:200000])
    voltage = re.search(r"\n\s*nom_voltage\s*:\s*([-\d.]+)\s*;", text[:200000])
    if not unit or not temperature or not voltage:
        raise Failure(f"{path}: no leakage_power_unit, nom_temperature or nom_voltage")
    condition = f"{float(temperature.group(1)):g} C, {float(voltage.group(1)):g} V"
    found = {}
    for cell in wanted:
        match = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
        if not match:
            continue
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                body = text[match.end():match.end() + brace.start()]
                break
        else:
            raise Failure(f"{path}: cell {cell} has no closing brace")
        statements = liberty_statements(body, path, cell)
        leakage = None
        unconditional = []
        for name, value, group in statements:
            if name == "cell_leakage_power" and group is None:
                leakage = float(value)
            elif name == "leakage_power" and group is not None:
                attributes = {key: item for key, item, sub in group if sub is None}
                if "when" not in attributes:
                    if "value" not in attributes:
                        raise Failure(f"{path}: cell {cell}: leakage_power without value")
                    unconditional.append(float(attributes["value"]))
        source = "cell_leakage_power"
        if leakage is None and unconditional:
            leakage = sum(unconditional)
            source = "groups"
        if leakage is None:
            raise Failure(f"{path}: cell {cell} has no cell_leakage_power and no leakage_power without 'when'")
        found[cell] = (leakage, source)
    return unit.group(1), condition, found


def leakage_tables(directory, masters):
    vts = sorted({master.rsplit("_", 1)[1] for master in masters})
    tables = {}
    units = set()
    conditions = {}
    for corner in CORNERS:
        table = {}
        seen = set()
        for vt in vts:
            if vt not in VT_LIBRARY:
                raise Failure(f"no library threshold for masters ending in _{vt}")
            files = sorted(Path(directory).glob(f"asap7sc7p5t_*_{VT_LIBRARY[vt]}_{corner}_nldm_*.lib*"))
            if not files:
                raise Failure(f"no {VT_LIBRARY[vt]} {corner} Liberty in {directory}")
            wanted = [master for master in masters if master.endswith("_" + vt)]
            for path in files:
                unit, condition, found = read_liberty(path, wanted)
                units.add(unit)
                seen.add(condition)
                for cell, value in found.items():
                    if cell in table:
                        raise Failure(f"two {corner} libraries define {cell}")
                    table[cell] = value
        missing = sorted(set(masters) - set(table))
        if missing:
            raise Failure(f"no {corner} leakage for {', '.join(missing)}")
        if len(seen) != 1:
            raise Failure(f"the {corner} libraries disagree on their conditions: {'; '.join(sorted(seen))}")
        tables[corner] = table
        conditions[corner] = seen.pop()
    if len(units) != 1:
        raise Failure(f"libraries disagree on leakage_power_unit: {', '.join(sorted(units))}")
    return units.pop(), conditions, tables


class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in layout.nets.items():
            drivers = []
            loads = []
            for inst, pin in connections:
                if inst == "PIN":
                    direction = layout.ports.get(pin)
                    if direction is None:
                        raise Failure(f"net {net} names port {pin}, which PINS does not hold")
                    (drivers if direction == "INPUT" else loads).append(("PIN", pin))
                    continue
                component = layout.components.get(inst)
                if component is None:
                    raise Failure(f"net {net} names cell {inst}, which COMPONENTS does not hold")
                entry = lef.macros[component[0]]["pins"].get(pin)
                if entry is None:
                    raise Failure(f"net {net} names pin {pin} of {inst}, which {component[0]} has not")
                self.pins.setdefault(inst, {})[pin] = net
                if entry["direction"] == "OUTPUT":
                    drivers.append((inst, pin))
                elif entry["direction"] == "INPUT":
                    loads.append((inst, pin))
                else:
                    drivers.append((inst, pin))
                    loads.append((inst, pin))
            self.drivers[net] = drivers
            self.loads[net] = loads

    def master(self, inst):
        return self.layout.components[inst][0]

    def signal_pins(self, inst, direction):
        pins = self.lef.macros[self.master(inst)]["pins"]
        return [pin for pin, entry in pins.items()
                if entry["direction"] == direction and entry["use"] in ("SIGNAL", "CLOCK")]

    def net(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)

    def passes(self, inst):
        master = self.master(inst)
        if CLOCK_GATE_MASTER.match(master):
            return "gate", "CLK"
        inputs = self.signal_pins(inst, "INPUT")
        if len(inputs) != 1:
            return None, None
        if BUFFER_MASTER.match(master):
            return "buffer", inputs[0]
        if INVERTER_MASTER.match(master):
            return "inverter", inputs[0]
        return None, None

    def trace_up(self, net):
        # the source of a net through buffers, inverters and clock gates, with the inverters and gates passed
        inversions = 0
        gates = []
        for _ in range(64):
            drivers = self.drivers.get(net, []) if net is not None else []
            if len(drivers) != 1:
                return {"source": "several" if drivers else None, "inversions": inversions, "gates": gates}
            inst, pin = drivers[0]
            kind, through = (None, None) if inst == "PIN" else self.passes(inst)
            if kind is None:
                return {"source": (inst, pin), "inversions": inversions, "gates": gates}
            if kind == "inverter":
                inversions += 1
            if kind == "gate":
                gates.append(inst)
            net = self.net(inst, through)
        raise Failure(f"the path to net {net} is more than 64 cells deep")

    def trace_down(self, net, stop=None):
        sinks = []
        pending = [net] if net is not None else []
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and not (stop is not None and stop(inst)):
                    kind, through = self.passes(inst)
                    if kind is not None and pin == through:
                        for output in self.signal_pins(inst, "OUTPUT"):
                            if self.net(inst, output) is not None:
                                pending.append(self.net(inst, output))
                        continue
                sinks.append((inst, pin))
            if len(seen) > 10000:
                raise Failure(f"net {net} fans out through more than 10000 nets")
        return sinks


def pin_text(pin):
    inst, name = pin
    return f"port {name}" if inst == "PIN" else f"{inst}/{name}"


def region_of(x, y, notch):
    if x >= notch[0]:
        return "SE"
    return "NW" if y >= notch[1] else "SW"


def notch_of(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(die) != 6 or len(inner) != 1:
        raise Failure("the die is no L with one notch corner")
    return inner[0]


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout: counts, reach, leakage, area, clock "
                                                 "sinks, and every unused spare against its build.")
    parser.add_argument("def_file", help="routed DEF of the layout")
    parser.add_argument("--chains", help="chain report of the stitching step; default reports/scan_chains.txt "
                                         "beside the DEF")
    parser.add_argument("--lef", action="append",
                        help="cell and macro LEF; default the kit's cell LEFs and fakeram7 macros")
    parser.add_argument("--liberty-dir", help="Liberty of the kit; default $FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--expect-unused", action="store_true",
                        help="a base layout: every spare must be unused")
    parser.add_argument("--output", help="also write the report to this file")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        failures = report(arguments, say)
    except Failure as error:
        failures = [str(error)]
    except Exception as error:
        traceback.print_exc()
        failures = [f"the report stopped on {type(error).__name__}: {error}"]
    for failure in failures:
        say(f"spare report FAILED: {failure}")
    if not failures:
        say("spare report: every unused spare is as built")
    if arguments.output:
        Path(arguments.output).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def report(arguments, say):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    if not arguments.lef and not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set and no --lef is given")
    lef_files = arguments.lef or sorted(str(path) for pattern in ("asap7_tech_*.lef", "asap7sc7p5t_28_*_1x_*.lef",
                                                                  "fakeram7_*.lef")
                                        for path in (kit / "lef").glob(pattern))
    if not lef_files:
        raise Failure(f"no LEF in {kit / 'lef'}")
    lef = Lef()
    for path in lef_files:
        lef.read(path)

    layout = Def(arguments.def_file, lef)
    chains_path = arguments.chains or str(Path(arguments.def_file).parent / "reports" / "scan_chains.txt")
    summary, stages = read_chains(chains_path)
    for name, (master, location) in layout.components.items():
        if master not in lef.macros:
            raise Failure(f"cell {name} is a {master}, which no LEF read defines")
        if location is None:
            raise Failure(f"cell {name} is not placed")
    netlist = Netlist(layout, lef)
    dbu = layout.dbu
    notch = notch_of(layout.die)
    notch_um = (notch[0] / dbu, notch[1] / dbu)

    # spare cells and their clusters
    spares = {}
    for name, (master, location) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            raise Failure(f"cannot tell the kind of spare cell {name}")
        width, height = lef.macros[master]["size"]
        spares[name] = {"cluster": match.group(1), "kind": match.group(2), "index": int(match.group(3)),
                        "master": master, "x": location[0] / dbu + width / 2, "y": location[1] / dbu + height / 2,
                        "row": location[1], "area": width * height}
    if not spares:
        raise Failure(f"{arguments.def_file} holds no spare cells")
    clusters = {}
    for name, spare in sorted(spares.items()):
        clusters.setdefault(spare["cluster"], []).append(name)

    failures = []
    for cluster, members in sorted(clusters.items()):
        mix = CFG_MIX if cluster == CFG_CLUSTER else CLUSTER_MIX
        counts = {kind: 0 for kind in KINDS}
        for name in members:
            spare = spares[name]
            counts[spare["kind"]] += 1
            if spare["index"] >= mix.get(spare["kind"], 0):
                failures.append(f"{name}: {cluster} takes {mix.get(spare['kind'], 0)} {spare['kind']} cells")
        for kind in KINDS:
            if counts[kind] != mix.get(kind, 0):
                failures.append(f"cluster {cluster} has {counts[kind]} {kind} cells, {mix.get(kind, 0)} expected")

    ties = {}
    for name, spare in spares.items():
        if spare["kind"] == "tie":
            ties.setdefault((spare["cluster"], spare["row"]), []).append(name)
    flop_stage = {}
    for chain, flops in stages.items():
        for stage, flop in enumerate(flops, 1):
            if flop in flop_stage:
                raise Failure(f"{chains_path}: {flop} is on two chains")
            flop_stage[flop] = (chain, stage)

    def row_tie(name):
        spare = spares[name]
        found = ties.get((spare["cluster"], spare["row"]), [])
        return found[0] if len(found) == 1 else None

    def tie_net(tie):
        outputs = netlist.signal_pins(tie, "OUTPUT")
        return netlist.net(tie, outputs[0]) if len(outputs) == 1 else None

    cluster_tie_nets = {}
    for (cluster, _), group in ties.items():
        cluster_tie_nets.setdefault(cluster, set()).update(tie_net(tie) for tie in group if tie_net(tie) is not None)

    def on_scan_path(pin):
        inst, name = pin
        if inst == "PIN":
            return name.startswith("scan_out[")
        return name == "SI" and (inst in flop_stage or netlist.master(inst).startswith("SDFH"))

    # used spares, whose output reaches logic or whose every input has left the tie
    used = {}
    for name, spare in sorted(spares.items()):
        kind = spare["kind"]
        if kind == "tie":
            net = tie_net(name)
            others = [pin for pin in netlist.loads.get(net, []) if pin[0] not in spares
                      or spares[pin[0]]["cluster"] != spare["cluster"]]
            if others:
                used[name] = others
            continue
        inputs = ["D"] if kind == "ff" else netlist.signal_pins(name, "INPUT")
        tie_nets = cluster_tie_nets.get(spare["cluster"], set())
        off_tie = [pin for pin in inputs if netlist.net(name, pin) not in tie_nets]
        reached = []
        for output in netlist.signal_pins(name, "OUTPUT"):
            net = netlist.net(name, output)
            if kind == "ff":
                reached += [pin for pin in netlist.trace_down(net, stop=lambda inst: inst in spares)
                            if not on_scan_path(pin)]
            else:
                reached += netlist.loads.get(net, []) if net is not None else []
        if reached or (inputs and len(off_tie) == len(inputs)):
            used[name] = reached

    # unused spares against their build
    for name, spare in sorted(spares.items()):
        if name in used:
            continue
        kind = spare["kind"]
        if spare["master"] not in MASTERS[kind]:
            failures.append(f"{name} is a {spare['master']}, not {' or '.join(MASTERS[kind])}")
            continue
        if kind == "tie":
            continue
        tie = row_tie(name)
        if tie is None:
            failures.append(f"{name}: its row has no single tie cell of {spare['cluster']}")
            continue
        tied = tie_net(tie)
        if tied is None:
            failures.append(f"{name}: the tie of its row ({tie}) drives no net")
            continue
        inputs = ["D"] if kind == "ff" else netlist.signal_pins(name, "INPUT")
        for pin in inputs:
            net = netlist.net(name, pin)
            if net is None:
                failures.append(f"{name}: input {pin} is open, not on the tie of its row ({tie})")
            elif net != tied:
                failures.append(f"{name}: input {pin} is on {net}, not on the tie of its row ({tie})")
        if kind != "ff":
            continue

        enable = netlist.trace_up(netlist.net(name, "SE"))
        if enable["source"] != ("PIN", "scan_en") or enable["inversions"] % 2 or enable["gates"]:
            failures.append(f"{name}: SE is on {netlist.net(name, 'SE')}, not on scan_en")

        clock = CLUSTER_CLOCK["cfg" if spare["cluster"] == CFG_CLUSTER else "core"]
        tree = netlist.trace_up(netlist.net(name, "CLK"))
        if tree["gates"]:
            failures.append(f"{name}: CLK passes the clock gate {tree['gates'][0]}")
        elif tree["source"] != ("PIN", clock):
            source = tree["source"]
            failures.append(f"{name}: CLK is on {netlist.net(name, 'CLK')}, which reaches "
                            f"{pin_text(source) if isinstance(source, tuple) else 'no single driver'}, not {clock}")
        elif tree["inversions"] % 2:
            failures.append(f"{name}: CLK is an inverted {clock}")

        if name not in flop_stage:
            failures.append(f"{name}: on no chain of {chains_path}")
            continue
        chain, stage = flop_stage[name]
        flops = stages[chain]
        if summary[chain]["clock"] != clock:
            failures.append(f"{name}: on chain {chain} of {summary[chain]['clock']}, not of {clock}")
        expected = ("PIN", f"scan_in[{chain}]") if stage == 1 else (flops[stage - 2], "QN")
        scan_in = netlist.trace_up(netlist.net(name, "SI"))
        if scan_in["source"] != expected or scan_in["inversions"] % 2:
            source = scan_in["source"]
            failures.append(f"{name}: SI is driven by "
                            f"{pin_text(source) if isinstance(source, tuple) else 'no single driver'}, not by "
                            f"{pin_text(expected)} (chain {chain} stage {stage})")
        expected = ("PIN", f"scan_out[{chain}]") if stage == len(flops) else (flops[stage], "SI")
        sinks = netlist.trace_down(netlist.net(name, "QN"), stop=lambda inst: inst in spares)
        if sinks != [expected]:
            failures.append(f"{name}: QN reaches {', '.join(pin_text(pin) for pin in sinks) or 'nothing'}, "
                            f"not {pin_text(expected)} alone")

    if arguments.expect_unused:
        for name in sorted(used):
            failures.append(f"{name} is used in a base layout")

    # counts by kind and region
    say(f"spare report of {arguments.def_file} ({layout.design})")
    say(f"regions of the L split at x = {notch_um[0]:.3f} um and y = {notch_um[1]:.3f} um")
    say("")
    region_counts = {}
    for name, spare in spares.items():
        region = region_of(spare["x"], spare["y"], notch_um)
        key = (spare["kind"], region)
        region_counts[key] = region_counts.get(key, 0) + 1
        key = ("used" if name in used else "left", region)
        region_counts[key] = region_counts.get(key, 0) + 1
    say(f"{'kind':<7}" + "".join(f"{region:>7}" for region in REGIONS) + f"{'total':>7}{'used':>7}{'left':>7}")
    for kind in KINDS:
        total = sum(region_counts.get((kind, region), 0) for region in REGIONS)
        in_use = sum(1 for name in used if spares[name]["kind"] == kind)
        say(f"{kind:<7}" + "".join(f"{region_counts.get((kind, region), 0):>7}" for region in REGIONS)
            + f"{total:>7}{in_use:>7}{total - in_use:>7}")
    for row in ("used", "left"):
        say(f"{row:<7}" + "".join(f"{region_counts.get((row, region), 0):>7}" for region in REGIONS)
            + f"{sum(region_counts.get((row, region), 0) for region in REGIONS):>7}")
    say(f"{'all':<7}" + "".join(f"{sum(region_counts.get((kind, region), 0) for kind in KINDS):>7}"
                                for region in REGIONS) + f"{len(spares):>7}{len(used):>7}{len(spares) - len(used):>7}")
    say("")

    # clusters by region
    centres = {}
    for cluster, members in clusters.items():
        xs = [spares[name]["x"] for name in members]
        ys = [spares[name]["y"] for name in members]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    complete = [cluster for cluster, members in clusters.items() if cluster != CFG_CLUSTER
                and not any(name in used for name in members) and len(members) == sum(CLUSTER_MIX.values())]
    flop_ready = [cluster for cluster, members in clusters.items() if cluster != CFG_CLUSTER
                  and [name for name in members if spares[name]["kind"] == "ff" and name not in used]
                  and all(name not in used for name in members if spares[name]["kind"] == "ff")]
    say(f"{'region':<7}{'clusters':>9}{'whole':>7}{'ff pair':>8}")
    for region in REGIONS:
        inside = [cluster for cluster in clusters if cluster != CFG_CLUSTER
                  and region_of(*centres[cluster], notch_um) == region]
        say(f"{region:<7}{len(inside):>9}{len([c for c in inside if c in complete]):>7}"
            f"{len([c for c in inside if c in flop_ready]):>8}")
    if CFG_CLUSTER in clusters:
        x, y = centres[CFG_CLUSTER]
        say(f"{CFG_CLUSTER} at ({x:.2f}, {y:.2f}) um in {region_of(x, y, notch_um)}, "
            f"{'unused' if not any(name in used for name in clusters[CFG_CLUSTER]) else 'in use'}")
    say("")

    if used:
        say(f"{'used spare':<24} {'kind':<6} drives")
        for name in sorted(used):
            loads = used[name]
            shown = ", ".join(pin_text(pin) for pin in loads[:4]) + (f" and {len(loads) - 4} more"
                                                                     if len(loads) > 4 else "")
            say(f"{name:<24} {spares[name]['kind']:<6} {shown or 'nothing (its inputs left the tie)'}")
        say("")

    # reach from the centre of each standard cell to the nearest cluster centre, Manhattan
    cells = []
    for name, (master, location) in layout.components.items():
        macro = lef.macros[master]
        if name in spares or not (macro["class"] or "").startswith("CORE") \
                or macro["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
            continue
        width, height = macro["size"]
        cells.append((name, location[0] / dbu + width / 2, location[1] / dbu + height / 2, width * height))
    for label, targets in (("a whole unused cluster", complete), ("an unused flip-flop pair", flop_ready)):
        if not targets:
            say(f"reach to {label}: none is left")
            continue
        points = [(cluster, centres[cluster][0], centres[cluster][1]) for cluster in sorted(targets)]
        worst = (-1.0, None, None)
        for name, x, y, _ in cells:
            best = min(points, key=lambda point: abs(point[1] - x) + abs(point[2] - y))
            distance = abs(best[1] - x) + abs(best[2] - y)
            if distance > worst[0]:
                worst = (distance, name, best[0])
        say(f"reach to {label}: {worst[0]:.2f} um from {worst[1]} to {worst[2]} "
            f"({len(targets)} clusters, cell and cluster centres, Manhattan)")
    say("")

    # leakage and area
    masters = sorted({spare["master"] for spare in spares.values()})
    unit, conditions, tables = leakage_tables(arguments.liberty_dir or str(kit / "lib" / "NLDM"), masters)
    cell_area = sum(area for _, _, _, area in cells) + sum(spare["area"] for spare in spares.values())
    say(f"leakage in units of {unit}, the libraries' leakage_power_unit, at " +
        " and ".join(f"{corner} ({conditions[corner]})" for corner in CORNERS))
    sources = {source for table in tables.values() for _, source in table.values()}
    if sources == {"groups"}:
        say("no spare master has a cell_leakage_power in these libraries, so a cell's leakage is the sum of its "
            "leakage_power groups without a 'when' state")
    elif "groups" in sources:
        say("cell_leakage_power where a library gives it, else the sum of the leakage_power groups without a "
            "'when' state")
    say(f"{'kind':<7}{'master':<22}{'cells':>6}{'area um2':>10}" + "".join(f"{corner + ' each':>10}"
                                                                           f"{corner + ' all':>11}"
                                                                           for corner in CORNERS))
    totals = {corner: 0.0 for corner in CORNERS}
    left_totals = {corner: 0.0 for corner in CORNERS}
    area_total = 0.0
    for kind in KINDS:
        for master in masters:
            members = [name for name, spare in spares.items() if spare["kind"] == kind and spare["master"] == master]
            if not members:
                continue
            area = sum(spares[name]["area"] for name in members)
            area_total += area
            row = f"{kind:<7}{master:<22}{len(members):>6}{area:>10.3f}"
            for corner in CORNERS:
                each = tables[corner][master][0]
                totals[corner] += each * len(members)
                left_totals[corner] += each * len([name for name in members if name not in used])
                row += f"{each:>10.2f}{each * len(members):>11.1f}"
            say(row)
    say(f"{'all':<29}{len(spares):>6}{area_total:>10.3f}" + "".join(f"{'':>10}{totals[corner]:>11.1f}"
                                                                    for corner in CORNERS))
    say(f"{'left':<29}{len(spares) - len(used):>6}{'':>10}" + "".join(f"{'':>10}{left_totals[corner]:>11.1f}"
                                                                       for corner in CORNERS))
    say(f"spare area {area_total:.3f} um2 of {cell_area:.3f} um2 standard-cell area (fill and taps left out), "
        f"{100 * area_total / cell_area:.2f}%")
    say(f"spare cells {len(spares)} of {len(cells) + len(spares)} standard cells (fill and taps left out), "
        f"{100 * len(spares) / (len(cells) + len(spares)):.2f}%")
    say("")

    # clock sinks
    say(f"{'clock':<10}{'sinks':>7}{'spare flops':>13}{'share':>8}")
    for clock in CLUSTER_CLOCK.values():
        port_nets = [net for net, connections in layout.nets.items() if ("PIN", clock) in connections]
        sinks = netlist.trace_down(port_nets[0]) if len(port_nets) == 1 else []
        spare_sinks = [pin for pin in sinks if pin[0] in spares]
        share = 100 * len(spare_sinks) / len(sinks) if sinks else 0.0
        say(f"{clock:<10}{len(sinks):>7}{len(spare_sinks):>13}{share:>7.2f}%")
    say("")
    return failures


if __name__ == "__main__":
    main()
