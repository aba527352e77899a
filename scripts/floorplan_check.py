#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CHAINS = 17
CORE_CHAINS = 16
SOUTH_NAMES = {"core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"}
SOUTH_PREFIXES = ("xbar_", "ctl_", "scan_")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES",
            "COMPONENTMASKSHIFT"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


class ParseError(Exception):
    pass


class Stop(Exception):
    pass


def read_text(path):
    raw = Path(path).read_bytes()
    if str(path).endswith(".gz"):
        raw = gzip.decompress(raw)
    return raw.decode()


class Lef:
    def __init__(self):
        self.routing_layers = []
        self.macros = {}
        self.sites = {}
        self.via_layers = {}

    def read(self, path):
        block = None
        name = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if block is None:
                if keyword == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                elif keyword == "MACRO" and len(words) == 2:
                    block, name = "macro", words[1]
                    self.macros[name] = {"class": None, "size": None, "pins": {}}
                elif keyword == "SITE" and len(words) == 2:
                    block, name = "site", words[1]
                elif keyword == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    self.via_layers[name] = set()
                elif keyword in ("VIARULE", "SPACING", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "UNITS"):
                    block, name = "skip", words[1] if keyword in ("VIARULE", "NONDEFAULTRULE") else keyword
                continue
            if keyword == "END" and len(words) == 2 and words[1] == name and pin is None:
                block = name = None
                continue
            if block == "layer" and keyword == "TYPE" and words[1:2] == ["ROUTING"]:
                self.routing_layers.append(name)
            elif block == "site" and keyword == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
            elif block == "via" and keyword == "LAYER":
                self.via_layers[name].add(words[1])
            elif block == "macro":
                macro = self.macros[name]
                if pin is not None:
                    if keyword == "END" and words[1:2] == [pin]:
                        pin = None
                    elif keyword == "USE":
                        macro["pins"][pin]["use"] = words[1]
                    elif keyword == "LAYER":
                        macro["pins"][pin]["layer"] = words[1]
                    elif keyword == "RECT":
                        try:
                            macro["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
                        except ValueError:
                            raise ParseError(f"{path}:{number}: RECT not understood")
                elif keyword == "CLASS":
                    macro["class"] = words[1]
                elif keyword == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (ValueError, IndexError):
                        raise ParseError(f"{path}:{number}: SIZE not understood")
                elif keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = {"use": "SIGNAL", "layer": None, "rects": []}
        if block not in (None, "skip"):
            raise ParseError(f"{path}: ends inside {block} {name}")


def transform(rect, orient):
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient])
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def points(tokens, start, count, where):
    values = []
    position = start
    for _ in range(count):
        if tokens[position:position + 1] != ["("] or tokens[position + 3:position + 4] != [")"]:
            raise ParseError(f"{where}: point expected")
        try:
            values.append((float(tokens[position + 1]), float(tokens[position + 2])))
        except ValueError:
            raise ParseError(f"{where}: point not understood")
        position += 4
    return values, position


def groups(statement):
    result = []
    for token in statement:
        if token == "+":
            result.append([])
        elif result:
            result[-1].append(token)
    return result


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.wire_layers = {}
        self.via_layers = {}
        self.parse(re.findall(r'"[^"]*"|\S+', re.sub(r"(?m)^\s*#[^\n]*", " ", read_text(path))))

    def parse(self, tokens):
        position = 0
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "END" and tokens[position + 1:position + 2] == ["DESIGN"]:
                return
            if keyword in SECTIONS:
                end = position + 1
                while end < len(tokens) - 1 and not (tokens[end] == "END" and tokens[end + 1] == keyword):
                    end += 1
                if end >= len(tokens) - 1:
                    raise ParseError(f"{self.path}: section {keyword} has no END")
                body = tokens[position + 1:end]
                first = body.index(";") if ";" in body else 0
                statements = []
                current = []
                for token in body[first + 1:]:
                    if token == ";":
                        statements.append(current)
                        current = []
                    else:
                        current.append(token)
                if current:
                    raise ParseError(f"{self.path}: {keyword} ends inside a statement")
                getattr(self, "section_" + keyword.lower(), lambda statements: None)(statements)
                position = end + 2
                continue
            if keyword not in SIMPLE_STATEMENTS:
                raise ParseError(f"{self.path}: statement {keyword} not understood")
            end = tokens.index(";", position)
            self.statement(tokens[position:end])
            position = end + 1
        raise ParseError(f"{self.path}: no END DESIGN")

    def statement(self, words):
        where = f"{self.path}: {words[0]}"
        if words[0] == "UNITS":
            self.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            count = (len(words) - 1) // 4
            self.die, _ = points(words, 1, count, where)
            if count == 2:
                (x0, y0), (x1, y1) = self.die
                self.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        elif words[0] == "ROW":
            try:
                site = words[2]
                x, y = float(words[3]), float(words[4])
                columns, rows = int(words[7]), int(words[9])
                step_x = float(words[11]) if len(words) > 11 else 0.0
            except (ValueError, IndexError):
                raise ParseError(f"{where} not understood: {' '.join(words[:12])}")
            self.rows.append({"site": site, "x": x, "y": y, "columns": columns, "rows": rows, "step_x": step_x})

    def section_components(self, statements):
        for statement in statements:
            if len(statement) < 3 or statement[0] != "-":
                raise ParseError(f"{self.path}: component not understood: {' '.join(statement[:6])}")
            component = {"master": statement[2], "status": "UNPLACED", "location": None, "orient": "N", "halo": None}
            for group in groups(statement):
                if group[0] in ("PLACED", "FIXED", "COVER"):
                    (location,), after = points(group, 1, 1, f"{self.path}: {statement[1]}")
                    component.update(status=group[0], location=location, orient=group[after])
                elif group[0] == "UNPLACED":
                    component["status"] = "UNPLACED"
                elif group[0] == "HALO":
                    values = group[2:6] if group[1:2] == ["SOFT"] else group[1:5]
                    component["halo"] = tuple(float(value) for value in values)
                elif group[0] not in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "ROUTEHALO", "PROPERTY", "MASKSHIFT"):
                    raise ParseError(f"{self.path}: component {statement[1]}: + {group[0]} not understood")
            self.components[statement[1].replace("\\", "")] = component

    def section_pins(self, statements):
        for statement in statements:
            if len(statement) < 2 or statement[0] != "-":
                raise ParseError(f"{self.path}: pin not understood: {' '.join(statement[:6])}")
            pin = {"use": "SIGNAL", "direction": None, "ports": []}
            port = None
            for group in groups(statement):
                if group[0] == "PORT" or (port is None and group[0] in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER")):
                    port = {"layer": None, "rect": None, "location": None, "orient": "N"}
                    pin["ports"].append(port)
                    if group[0] == "PORT":
                        continue
                if group[0] == "USE":
                    pin["use"] = group[1]
                elif group[0] == "DIRECTION":
                    pin["direction"] = group[1]
                elif group[0] == "LAYER":
                    start = 2
                    while group[start] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        start += 2
                    (low, high), _ = points(group, start, 2, f"{self.path}: pin {statement[1]}")
                    port["layer"] = group[1]
                    port["rect"] = (low[0], low[1], high[0], high[1])
                elif group[0] in ("PLACED", "FIXED", "COVER"):
                    (location,), after = points(group, 1, 1, f"{self.path}: pin {statement[1]}")
                    port["location"] = location
                    port["orient"] = group[after]
                elif group[0] == "POLYGON":
                    raise ParseError(f"{self.path}: pin {statement[1]}: polygon pins are not judged")
                elif group[0] not in ("NET", "SPECIAL", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                                      "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                                      "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                                      "ANTENNAPINMAXCUTCAR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR", "VIA"):
                    raise ParseError(f"{self.path}: pin {statement[1]}: + {group[0]} not understood")
            self.pins[statement[1]] = pin

    def section_vias(self, statements):
        for statement in statements:
            layers = set()
            for group in groups(statement):
                if group[0] == "LAYERS":
                    layers.update(group[1:4])
                elif group[0] in ("RECT", "POLYGON"):
                    layers.add(group[1])
            self.via_layers[statement[1]] = layers

    def routed_layers(self, statements, special):
        for statement in statements:
            use = "SIGNAL"
            for group in groups(statement):
                if group[0] == "USE":
                    use = group[1]
            if special and use in ("POWER", "GROUND"):
                continue
            for group in groups(statement):
                if group[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    continue
                words = group[1:] if group[0] != "SHIELD" else group[2:]
                next_is_layer = True
                skip_next = False
                for word in words:
                    if skip_next:
                        skip_next = False
                    elif next_is_layer:
                        self.wire_layers.setdefault(word, statement[1])
                        next_is_layer = False
                    elif word == "NEW":
                        next_is_layer = True
                    elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                        skip_next = True
                    elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", word) and word not in (
                            "TAPER", "RECT", "VIRTUAL", "DO", "BY", "STEP", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        self.wire_layers.setdefault("via " + word, statement[1])

    def section_nets(self, statements):
        self.routed_layers(statements, special=False)

    def section_specialnets(self, statements):
        self.routed_layers(statements, special=True)


def component_box(component, lef, scale):
    macro = lef.macros.get(component["master"])
    if macro is None or macro["size"] is None:
        raise ParseError(f"master {component['master']} is in no LEF read")
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"][0] / scale, component["location"][1] / scale
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy) if dx == 0 or dy == 0 else (dx * dx + dy * dy) ** 0.5


def port_index(name, group_bits=10):
    match = re.fullmatch(r"(arr|deq)_(valid|ready|last|error|pointer|group)\[(\d+)\]", name)
    if not match:
        return None
    bit = int(match.group(3))
    return bit // {"pointer": 17, "group": group_bits}.get(match.group(2), 1)


def read_settings(path):
    layer = None
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#")[0]
        match = (re.match(r"\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", line)
                 or re.match(r"\s*set\s+(?:::)?(?:env\()?MAX_ROUTING_LAYER\)?\s+(\S+)", line)
                 or re.search(r"set_routing_layers\b.*-signal\s+\S+?-(\S+)", line))
        if match:
            layer = match.group(1).strip("\"'{}")
        match = re.match(r"\s*set\s+(die_outline|core_outline|target_utilization|utilization_tolerance)\s+(.*)$", line)
        if match:
            try:
                numbers = [float(word) for word in match.group(2).strip().strip("{}").split()]
            except ValueError:
                raise ParseError(f"{path}:{number}: {match.group(1)} not understood")
            values[match.group(1)] = numbers
    return layer, values


def read_chain_report(path):
    summary = {}
    stages = {}
    section = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["chain", "clock", "region"]:
            section = "summary"
        elif words == ["chain", "stage", "flop"]:
            section = "order"
        elif section == "summary" and len(words) == 7 and words[0].isdigit() and words[3].isdigit():
            summary[int(words[0])] = {"clock": words[1], "length": int(words[3]), "first": words[5], "last": words[6]}
        elif section == "order" and len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            stages.setdefault(int(words[0]), []).append(words[2])
        else:
            raise ParseError(f"{path}:{number}: line not understood: {line.strip()}")
    return summary, stages


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", help="floorplan or placed DEF")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's technology, cells and fakeram7")
    parser.add_argument("--settings", action="append", help="the flow's settings (make or Tcl); a later file's values "
                        "take the place of an earlier one's")
    parser.add_argument("--chains", help="chain report of the stitching step")
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="floorplan")
    parser.add_argument("--target", type=float, default=46.0, help="utilization of the L's core, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out around a macro without HALO, um")
    parser.add_argument("--channel", type=float, default=5.0, help="free space in front of a macro's pin edge, um")
    parser.add_argument("--pin-edge-clearance", type=float, default=5.0,
                        help="least distance from a macro to a die edge with M4 pins, um")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--chain-spread", type=int, default=4)
    arguments = parser.parse_args()

    results = []

    def judge(name, passed, detail):
        results.append((name, "pass" if passed else "MISS", detail))

    try:
        lef = Lef()
        lef_files = arguments.lef
        if not lef_files:
            if "FLOW_HOME" not in os.environ:
                raise ParseError("FLOW_HOME is not set and no --lef is given")
            kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
            lef_files = [kit / "asap7_tech_1x_201209.lef", kit / "asap7sc7p5t_28_R_1x_220121a.lef",
                         kit / "asap7sc7p5t_28_L_1x_220121a.lef", kit / "fakeram7_256x34.lef", kit / "fakeram7_256x32.lef",
                         kit / "fakeram7_256x256.lef"]
        for path in lef_files:
            lef.read(path)
        if not lef.routing_layers or not lef.sites:
            raise ParseError("no technology LEF among the LEF files")
        settings_layer_read, settings_values = None, {}
        for path in arguments.settings or []:
            layer, values = read_settings(path)
            settings_layer_read = layer or settings_layer_read
            settings_values.update(values)
        design = Def(arguments.def_file)
        if design.dbu is None or design.die is None or not design.rows:
            raise ParseError(f"{arguments.def_file}: UNITS, DIEAREA or ROW missing")
        scale = design.dbu

        # outline
        die = [(x / scale, y / scale) for x, y in design.die]
        x_min, x_max = min(x for x, _ in die), max(x for x, _ in die)
        y_min, y_max = min(y for _, y in die), max(y for _, y in die)
        inner = [(x, y) for x, y in die if x_min < x < x_max and y_min < y < y_max]
        outline_l = len(die) == 6 and len(inner) == 1 and (x_max, y_max) not in die
        if not outline_l:
            judge("outline", False, f"the die is no L with its northeast notched out ({len(die)} corners)")
            raise Stop("the other checks need the L outline")
        notch_x, notch_y = inner[0]
        ratio = (x_max - x_min) / (y_max - y_min)
        quarter = abs((notch_x - x_min) / (x_max - x_min) - 0.5) <= 0.05 and abs((notch_y - y_min) / (y_max - y_min) - 0.5) <= 0.05
        judge("outline", abs(ratio - 1.6) <= 0.05 and quarter,
              f"{x_max - x_min:.2f} x {y_max - y_min:.2f} um, ratio {ratio:.3f} (1.6 +- 0.05), notch corner at "
              f"({notch_x:.2f}, {notch_y:.2f})")
        if "die_outline" in settings_values:
            frozen = settings_values["die_outline"]
            frozen_points = {(round(x, 3), round(y, 3)) for x, y in zip(frozen[0::2], frozen[1::2])}
            drawn_points = {(round(x, 3), round(y, 3)) for x, y in die}
            judge("frozen outline", frozen_points == drawn_points,
                  f"die corners {sorted(drawn_points)} against the settings' {sorted(frozen_points)}")

        # L core from rows and macros
        site_height = {name: size[1] for name, size in lef.sites.items()}
        site_width = {name: size[0] for name, size in lef.sites.items()}
        pieces = []
        for row in design.rows:
            if row["site"] not in site_height:
                raise ParseError(f"row site {row['site']} is in no LEF read")
            step = row["step_x"] / scale if row["step_x"] else site_width[row["site"]]
            x = row["x"] / scale
            y = row["y"] / scale
            pieces.append((x, y, x + row["columns"] * step, y + row["rows"] * site_height[row["site"]]))
        macros = {}
        cells = {}
        fill_area = 0.0
        cell_area = 0.0
        unplaced = 0
        for name, component in design.components.items():
            master = lef.macros.get(component["master"])
            if master is None or master["size"] is None:
                raise ParseError(f"master {component['master']} of {name} is in no LEF read")
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                if component["location"] is None:
                    raise ParseError(f"macro {name} is not placed")
                macros[name] = component
            elif FILL_CELL.match(component["master"]):
                fill_area += area
            else:
                cell_area += area
                if component["location"] is None or component["status"] == "UNPLACED":
                    unplaced += 1
                else:
                    cells[name] = component
        macro_boxes = {name: component_box(component, lef, scale)
                       for name, component in macros.items()}
        shapes = pieces + list(macro_boxes.values())
        core_x0 = min(shape[0] for shape in shapes)
        core_y0 = min(shape[1] for shape in shapes)
        core_x1 = max(shape[2] for shape in shapes)
        core_y1 = max(shape[3] for shape in shapes)
        core_notch_x = max(shape[2] for shape in shapes if shape[3] > notch_y + 1e-6)
        core_notch_y = max(shape[3] for shape in shapes if shape[2] > notch_x + 1e-6)
        core_area = (core_x1 - core_x0) * (core_notch_y - core_y0) + (core_notch_x - core_x0) * (core_y1 - core_notch_y)
        inside = core_x0 >= x_min and core_y0 >= y_min and core_x1 <= x_max and core_y1 <= y_max \
            and core_notch_x <= notch_x and core_notch_y <= notch_y
        judge("core", inside and core_area > 0,
              f"L core ({core_x0:.3f}, {core_y0:.3f}) to ({core_x1:.3f}, {core_y1:.3f}), inner corner "
              f"({core_notch_x:.3f}, {core_notch_y:.3f}), {core_area:.1f} um2")

        # utilization
        macro_area = sum(lef.macros[component["master"]]["size"][0] * lef.macros[component["master"]]["size"][1]
                         for component in macros.values())
        utilization = 100.0 * (cell_area + macro_area) / core_area
        box_utilization = 100.0 * (cell_area + macro_area) / ((core_x1 - core_x0) * (core_y1 - core_y0))
        target = arguments.target
        tolerance = arguments.tolerance
        if "target_utilization" in settings_values:
            target = 100.0 * settings_values["target_utilization"][0]
        if "utilization_tolerance" in settings_values:
            tolerance = 100.0 * settings_values["utilization_tolerance"][0]
        if arguments.stage == "floorplan":
            passed = abs(utilization - target) <= tolerance
            bound = f"{target:.1f} +- {tolerance:.1f}"
        else:
            passed = utilization >= target - tolerance
            bound = f"at least {target - tolerance:.1f} once placed"
        judge("utilization", passed,
              f"{utilization:.2f}% ({bound}): cells and taps {cell_area:.1f} + macros {macro_area:.1f} um2 over the L; "
              f"{box_utilization:.2f}% over the bounding box; fill {fill_area:.1f} um2 left out")
        if arguments.stage == "placed":
            judge("placed", unplaced == 0, f"{unplaced} standard cells unplaced")

        # pins by side
        edges = {
            "west": ("x", x_min, y_min, y_max), "south": ("y", y_min, x_min, x_max),
            "east": ("x", x_max, y_min, notch_y), "notch horizontal": ("y", notch_y, notch_x, x_max),
            "notch vertical": ("x", notch_x, notch_y, y_max), "north": ("y", y_max, x_min, notch_x),
        }
        edge_layers = {name: set() for name in edges}
        side_misses = []
        supply_misses = []
        layer_misses = []
        order = lef.routing_layers
        # group bits of an input from the ports: 10, or 12 in the 4,096-group derivative
        group_ports = sum(1 for name in design.pins if name.startswith("arr_group["))
        group_bits = group_ports // 16 if group_ports and group_ports % 16 == 0 else 10
        for name, pin in design.pins.items():
            placed = [port for port in pin["ports"] if port["location"] and port["rect"]]
            if not placed:
                side_misses.append(f"{name} unplaced")
                continue
            port = placed[0]
            rect = transform(port["rect"], port["orient"])
            rect = ((rect[0] + port["location"][0]) / scale, (rect[1] + port["location"][1]) / scale,
                    (rect[2] + port["location"][0]) / scale, (rect[3] + port["location"][1]) / scale)
            if pin["use"] in ("POWER", "GROUND"):
                if port["layer"] != arguments.supply_layer:
                    supply_misses.append(f"{name} on {port['layer']}")
                continue
            if port["layer"] not in order:
                raise ParseError(f"pin {name} is on {port['layer']}, no routing layer")
            if order.index(port["layer"]) > order.index(arguments.top_layer):
                layer_misses.append(f"pin {name} on {port['layer']}")
            found = None
            for edge, (axis, value, low, high) in edges.items():
                if axis == "x":
                    touches = rect[0] - 0.01 <= value <= rect[2] + 0.01 and low <= (rect[1] + rect[3]) / 2 <= high
                else:
                    touches = rect[1] - 0.01 <= value <= rect[3] + 0.01 and low <= (rect[0] + rect[2]) / 2 <= high
                if touches:
                    found = edge
                    break
            if found is None:
                side_misses.append(f"{name} is on no die edge")
                continue
            edge_layers[found].add(port["layer"])
            index = port_index(name, group_bits)
            if name.startswith("arr_"):
                middle = (rect[1] + rect[3]) / 2
                if found != "west":
                    side_misses.append(f"{name} on the {found} edge, not west")
                elif index is not None and (index < 8) != (middle > notch_y):
                    side_misses.append(f"{name} of input {index} on the west edge of the wrong arm")
            elif name.startswith("deq_"):
                wanted = "notch vertical" if index is not None and index < 8 else "notch horizontal"
                if index is None or found != wanted:
                    side_misses.append(f"{name} on the {found} edge, not {wanted}")
            elif name in SOUTH_NAMES or name.startswith(SOUTH_PREFIXES):
                if found != "south":
                    side_misses.append(f"{name} on the {found} edge, not south")
            else:
                side_misses.append(f"{name} has no side rule")
        signal_pins = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
        judge("pin sides", not side_misses,
              f"{signal_pins} signal pins; " + ("; ".join(side_misses[:6]) + (f"; {len(side_misses)} in all" if len(side_misses) > 6 else "")
                                                if side_misses else "arr_ west, deq_ 0-7 notch vertical, deq_ 8-15 notch horizontal, rest south"))
        if any(pin["use"] in ("POWER", "GROUND") for pin in design.pins.values()):
            judge("supply pins", not supply_misses,
                  "; ".join(supply_misses[:6]) if supply_misses else f"all on {arguments.supply_layer}")

        # macros
        orientation_misses = [f"{name} {ORIENT_NAMES.get(component['orient'], component['orient'])}"
                              for name, component in macros.items() if component["orient"] not in ("N", "FN")]
        judge("macro orientation", not orientation_misses and macros,
              f"{len(macros)} macros; " + (", ".join(orientation_misses[:4]) if orientation_misses else "all R0 or MY"))

        pin_sides = {}
        for name, component in macros.items():
            master = lef.macros[component["master"]]
            width, height = master["size"]
            votes = {"west": 0, "east": 0, "south": 0, "north": 0}
            for pin in master["pins"].values():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for x0, y0, x1, y1 in pin["rects"]:
                    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
                    votes[min(distances, key=distances.get)] += 1
            side = max(votes, key=votes.get)
            flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
                     "FS": {"south": "north", "north": "south"}}
            pin_sides[name] = flips.get(component["orient"], {}).get(side, side)

        def halo_box(name):
            box = macro_boxes[name]
            halo = macros[name]["halo"]
            left, bottom, right, top = [value / scale for value in halo] if halo else [arguments.halo] * 4
            return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), max(left, bottom, right, top)

        keepout_misses = []
        names = sorted(macros)
        for first_index, first in enumerate(names):
            for second in names[first_index + 1:]:
                a, b = macro_boxes[first], macro_boxes[second]
                if overlap(a, b):
                    keepout_misses.append(f"{first} overlaps {second}")
                    continue
                distance = gap(a, b)
                if distance < 1e-6:
                    left, right = (first, second) if a[2] <= b[0] + 1e-6 else (second, first)
                    side_by_side = abs(macro_boxes[left][2] - macro_boxes[right][0]) < 1e-6
                    if not (side_by_side and pin_sides[left] == "west" and pin_sides[right] == "east"):
                        keepout_misses.append(f"{first} and {second} abut other than back to back")
                    continue
                needed = max(halo_box(first)[1], halo_box(second)[1])
                if distance < needed - 1e-6:
                    keepout_misses.append(f"{first} and {second} {distance:.2f} um apart, keep-out {needed:.2f}")
        core_shapes = [(core_x0, core_y0, core_x1, core_notch_y), (core_x0, core_y0, core_notch_x, core_y1)]

        def inside_core(box):
            return any(box[0] >= shape[0] - 1e-6 and box[1] >= shape[1] - 1e-6 and box[2] <= shape[2] + 1e-6
                       and box[3] <= shape[3] + 1e-6 for shape in core_shapes)

        for name in names:
            box = macro_boxes[name]
            if not inside_core(box):
                keepout_misses.append(f"{name} reaches out of the core")
            side = pin_sides[name]
            if side == "west":
                front = (box[0] - arguments.channel, box[1], box[0], box[3])
            elif side == "east":
                front = (box[2], box[1], box[2] + arguments.channel, box[3])
            elif side == "south":
                front = (box[0], box[1] - arguments.channel, box[2], box[1])
            else:
                front = (box[0], box[3], box[2], box[3] + arguments.channel)
            if not inside_core(front):
                keepout_misses.append(f"{name} has its pin edge ({side}) within {arguments.channel:.1f} um of the core edge")
            for other in names:
                if other != name and overlap(front, macro_boxes[other]):
                    keepout_misses.append(f"{name} has {other} within {arguments.channel:.1f} um of its pins")
        cell_misses = 0
        example = ""
        buckets = {}
        bucket_size = 20.0
        for name in names:
            box, _ = halo_box(name)
            for bx in range(int(box[0] // bucket_size), int(box[2] // bucket_size) + 1):
                for by in range(int(box[1] // bucket_size), int(box[3] // bucket_size) + 1):
                    buckets.setdefault((bx, by), []).append((name, box))
        for name, component in cells.items():
            box = component_box(component, lef, scale)
            nearby = {entry for bx in (int(box[0] // bucket_size), int(box[2] // bucket_size))
                      for by in (int(box[1] // bucket_size), int(box[3] // bucket_size)) for entry in buckets.get((bx, by), [])}
            for macro, keepout in sorted(nearby):
                if overlap(box, keepout):
                    cell_misses += 1
                    example = example or f"{name} in the keep-out of {macro}"
                    break
        if cell_misses:
            keepout_misses.append(f"{cell_misses} cells in keep-outs, such as {example}")
        halos = sum(1 for component in macros.values() if component["halo"])
        judge("macro keep-outs", not keepout_misses,
              f"{halos} of {len(macros)} macros with HALO (else {arguments.halo:.1f} um), {len(cells)} placed cells; "
              + ("; ".join(keepout_misses[:5]) + (f"; {len(keepout_misses)} in all" if len(keepout_misses) > 5 else "")
                 if keepout_misses else f"pairs back to back, {arguments.channel:.1f} um free before every pin edge"))

        m4_edges = [edge for edge, layers in edge_layers.items() if "M4" in layers]
        edge_misses = []
        for name in names:
            box = macro_boxes[name]
            for edge in m4_edges:
                axis, value, low, high = edges[edge]
                if axis == "x":
                    spans = box[1] < high and box[3] > low
                    distance = min(abs(box[0] - value), abs(box[2] - value))
                else:
                    spans = box[0] < high and box[2] > low
                    distance = min(abs(box[1] - value), abs(box[3] - value))
                if spans and distance < arguments.pin_edge_clearance:
                    edge_misses.append(f"{name} {distance:.2f} um from the {edge} edge")
        judge("macros off M4 pin edges", not edge_misses,
              f"M4 pins on: {', '.join(m4_edges) or 'no edge'}; " +
              ("; ".join(edge_misses[:5]) if edge_misses else f"every macro {arguments.pin_edge_clearance:.1f} um or more away"))

        # signal layers
        for name in list(design.wire_layers):
            if name.startswith("via "):
                via = name[4:]
                layers = design.via_layers.get(via) or lef.via_layers.get(via)
                if layers is None:
                    raise ParseError(f"via {via} of net {design.wire_layers[name]} is defined nowhere")
                for layer in layers:
                    if layer in order:
                        design.wire_layers.setdefault(layer, design.wire_layers[name])
                del design.wire_layers[name]
        unknown = [layer for layer in design.wire_layers if layer not in order and not layer.startswith("V")]
        if unknown:
            raise ParseError(f"wires on unknown layers {unknown}")
        high = [f"{layer} (net {net})" for layer, net in design.wire_layers.items()
                if layer in order and order.index(layer) > order.index(arguments.top_layer)]
        settings_layer = settings_layer_read
        if arguments.settings and settings_layer is None:
            raise ParseError(f"{', '.join(arguments.settings)}: no MAX_ROUTING_LAYER or set_routing_layers -signal")
        if settings_layer is not None and settings_layer not in order:
            raise ParseError(f"{', '.join(arguments.settings)}: routing layer {settings_layer} is no routing layer")
        if settings_layer is not None and order.index(settings_layer) > order.index(arguments.top_layer):
            high.append(f"settings allow {settings_layer}")
        high += layer_misses
        routed = [layer for layer in design.wire_layers if layer in order]
        if not routed and settings_layer is None:
            judge("signal layers", False, "the DEF holds no signal wires and no settings were given: not judged")
        else:
            judge("signal layers", not high,
                  f"wires on {', '.join(sorted(routed, key=order.index)) or 'no layer yet'}; settings "
                  f"{settings_layer or 'not given'}; " + ("; ".join(high[:5]) if high else f"nothing above {arguments.top_layer}"))

        # scan chains
        if arguments.chains:
            summary, stages = read_chain_report(arguments.chains)
            chain_misses = []
            if sorted(summary) != list(range(CHAINS)):
                chain_misses.append(f"chains {sorted(summary)} listed")
            scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
            listed = []
            for chain, entry in summary.items():
                wanted = "cfg_clk" if chain == CORE_CHAINS else "core_clk"
                if entry["clock"] != wanted:
                    chain_misses.append(f"chain {chain} on {entry['clock']}")
                flops = stages.get(chain, [])
                if stages and len(flops) != entry["length"]:
                    chain_misses.append(f"chain {chain} lists {len(flops)} stages for length {entry['length']}")
                if stages and flops and (flops[0] != entry["first"] or flops[-1] != entry["last"]):
                    chain_misses.append(f"chain {chain} first or last stage disagrees with its order")
                listed += flops or [entry["first"], entry["last"]]
            missing = [name for name in listed if name not in scan_flops]
            if missing:
                chain_misses.append(f"{len(missing)} stages are no scan flop of the DEF, such as {missing[0]}")
            if stages:
                if len(listed) != len(set(listed)):
                    chain_misses.append(f"{len(listed) - len(set(listed))} flops on two chains")
                left = scan_flops - set(listed)
                if left:
                    chain_misses.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
            core_lengths = [summary[chain]["length"] for chain in range(CORE_CHAINS) if chain in summary]
            if core_lengths and max(core_lengths) - min(core_lengths) > arguments.chain_spread:
                chain_misses.append(f"core_clk chains from {min(core_lengths)} to {max(core_lengths)} flops")
            judge("scan chains", not chain_misses,
                  f"{len(summary)} chains, {sum(entry['length'] for entry in summary.values())} flops of {len(scan_flops)}; "
                  + ("; ".join(chain_misses[:5]) if chain_misses else
                     f"core_clk lengths {min(core_lengths)} to {max(core_lengths)}, cfg_clk {summary[CORE_CHAINS]['length']}"))
    except Stop as stop:
        for name, verdict, detail in results:
            print(f"{name:26} {verdict:5} {detail}")
        print(f"floorplan_check: MISS: {stop}")
        return 1
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        for name, verdict, detail in results:
            print(f"{name:26} {verdict:5} {detail}")
        print(f"floorplan_check: cannot judge: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    for name, verdict, detail in results:
        print(f"{name:26} {verdict:5} {detail}")
    misses = [name for name, verdict, _ in results if verdict != "pass"]
    if misses:
        print(f"floorplan_check: MISS: {', '.join(misses)}")
        return 1
    print("floorplan_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
