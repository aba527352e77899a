#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PASS_MASTER = re.compile(r"^(BUF|INV|HB)")
GATE_MASTER = re.compile(r"^ICG")
UNIT_RULES = [
    (re.compile(r"^u_match\."), "grant matrix"),
    (re.compile(r"^g_input\[\d+\]\.u_queue_manager\.u_drop_fifo\."), "drop FIFO"),
    (re.compile(r"^g_input\[\d+\]\.(u_queue_manager|u_request)\."), "queue manager, request"),
    (re.compile(r"^(u_control|g_copy\[\d+\]\.u_classifier)\."), "control, classifier"),
    (re.compile(r"^u_xbar_out\."), "crossbar output"),
    (re.compile(r"^spare_"), "spare cells"),
]
CLASSES = ["clock: core_clk tree", "clock: RAM clocks after the gates", "clock: cfg_clk tree", "scan chain", "reset",
           "RAM inputs", "RAM read data", "port nets", "grant matrix", "drop FIFO", "queue manager, request",
           "control, classifier", "crossbar output", "spare cells", "rest"]
RESET_PORTS = re.compile(r"^(core|cfg)_rst_n$")
SCAN_PORTS = re.compile(r"^(scan_en|scan_in(\[\d+\])?|scan_out(\[\d+\])?)$")
SCAN_PINS = {"SI", "SE"}
# fanout above which a net says little about which unit its cells belong to
PROPAGATION_FANOUT = 40


class DefError(Exception):
    pass


def lef_statements(path):
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield words


def read_tech(path):
    routing, vias = [], {}
    layer = via = None
    for words in lef_statements(path):
        if words[0] == "LAYER" and via is None and len(words) >= 2 and words[-1] != ";":
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer and layer not in routing:
            routing.append(layer)
        elif words[0] == "VIA" and len(words) >= 2 and via is None:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1])
        elif words[0] == "END" and len(words) >= 2:
            if words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None
    if not routing:
        raise DefError(f"{path}: no routing layers")
    return routing, vias


def read_cells(paths):
    directions, blocks = {}, set()
    for path in paths:
        macro = pin = None
        for words in lef_statements(path):
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


class Lines:
    def __init__(self, stream):
        self.stream = stream
        self.number = 0

    def __iter__(self):
        for line in self.stream:
            self.number += 1
            yield line


def statements(lines, end_word):
    tokens, numbers = [], []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", end_word]:
            if tokens:
                raise DefError(f"line {numbers[0]}: statement without its ';' before END {end_word}")
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens, numbers
                tokens, numbers = [], []
            else:
                tokens.append(word)
                numbers.append(lines.number)
    raise DefError(f"END {end_word} missing")


class Design:
    def __init__(self, path, tech_layers, tech_vias, directions, blocks):
        self.path = path
        self.routing = set(tech_layers)
        self.vias = dict(tech_vias)
        self.directions = directions
        self.blocks = blocks
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.dbu = None
        self.read()

    def read(self):
        declared = None
        with open(self.path) as stream:
            lines = Lines(stream)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words[0] == "VIAS":
                    self.read_vias(statements(lines, "VIAS"))
                elif words[0] == "COMPONENTS":
                    self.read_components(statements(lines, "COMPONENTS"))
                elif words[0] == "PINS":
                    self.read_pins(statements(lines, "PINS"))
                elif words[0] == "NETS":
                    declared = int(words[1])
                    self.read_nets(statements(lines, "NETS"))
        if self.dbu is None:
            raise DefError("no UNITS DISTANCE MICRONS")
        if declared is None:
            raise DefError("no NETS section")
        if declared != len(self.nets):
            raise DefError(f"NETS declares {declared} nets, the section holds {len(self.nets)}")

    def read_vias(self, source):
        for tokens, _ in source:
            layers = []
            for index, word in enumerate(tokens):
                if word == "LAYERS":
                    layers += tokens[index + 1:index + 4]
                elif word in ("RECT", "POLYGON") and index + 1 < len(tokens):
                    layers.append(tokens[index + 1])
            self.vias[tokens[1]] = layers

    def read_components(self, source):
        for tokens, _ in source:
            if tokens[0] == "-" and len(tokens) >= 3:
                self.masters[tokens[1].replace("\\", "")] = tokens[2]

    def read_pins(self, source):
        for tokens, _ in source:
            if tokens[0] != "-":
                continue
            direction = "INPUT"
            for index, word in enumerate(tokens[:-2]):
                if word == "+" and tokens[index + 1] == "DIRECTION":
                    direction = tokens[index + 2]
            self.ports[tokens[1].replace("\\", "")] = direction

    def read_nets(self, source):
        for tokens, lines in source:
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"line {lines[0]}: a net must start with '- name'")
            name = tokens[1].replace("\\", "")
            connections, use, lengths = [], "SIGNAL", defaultdict(int)
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                end = index + 1
                while end < len(tokens) and tokens[end] != ")":
                    end += 1
                if end >= len(tokens) or end - index < 3:
                    raise DefError(f"line {lines[index]}: net {name}: unreadable connection")
                connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index = end + 1
            while index < len(tokens):
                if tokens[index] != "+" or index + 1 >= len(tokens):
                    raise DefError(f"line {lines[index]}: net {name}: '{tokens[index]}' where an option was expected")
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    if keyword == "SHIELD":
                        index += 1
                    index = self.read_wiring(name, tokens, lines, index, lengths)
                    continue
                if keyword == "USE" and index < len(tokens):
                    use = tokens[index]
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            self.nets[name] = (connections, use, dict(lengths))

    def read_wiring(self, name, tokens, lines, index, lengths):
        while True:
            index = self.read_path(name, tokens, lines, index, lengths)
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def unreadable(self, name, lines, index, why):
        at = lines[min(index, len(lines) - 1)]
        raise DefError(f"line {at}: net {name}: unreadable segment: {why}")

    def read_point(self, name, tokens, lines, index, previous):
        end = index + 1
        while end < len(tokens) and tokens[end] != ")":
            end += 1
        values = tokens[index + 1:end]
        if end >= len(tokens) or len(values) not in (2, 3):
            self.unreadable(name, lines, index, "a point needs ( x y [ext] )")
        point = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.unreadable(name, lines, index, "'*' in the first point of a path")
                point.append(previous[axis])
            else:
                try:
                    point.append(int(value))
                except ValueError:
                    self.unreadable(name, lines, index, f"coordinate '{value}'")
        return tuple(point), end + 1

    def read_path(self, name, tokens, lines, index, lengths):
        if index >= len(tokens) or tokens[index] not in self.routing:
            word = tokens[index] if index < len(tokens) else "end of net"
            self.unreadable(name, lines, index, f"'{word}' is no routing layer")
        layer = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        elif index < len(tokens) and tokens[index] in ("TAPERRULE", "STYLE"):
            index += 2
        if index < len(tokens) and tokens[index] == "STYLE":
            index += 2
        if index >= len(tokens) or tokens[index] != "(":
            self.unreadable(name, lines, index, "a path must start with a point")
        previous = None
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                point, index = self.read_point(name, tokens, lines, index, previous)
                if previous is not None:
                    dx, dy = abs(point[0] - previous[0]), abs(point[1] - previous[1])
                    if dx and dy:
                        self.unreadable(name, lines, index - 1, "a segment that is not orthogonal")
                    lengths[layer] += dx + dy
                previous = point
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if index + 6 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    self.unreadable(name, lines, index, "RECT needs ( dx1 dy1 dx2 dy2 )")
                index += 7
            elif word == "VIRTUAL":
                point, index = self.read_point(name, tokens, lines, index + 1, previous)
                previous = point
            elif word in ("NEW", "+"):
                return index
            elif word in self.vias:
                if previous is None:
                    self.unreadable(name, lines, index, f"via {word} before any point")
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    index += 1
                others = [other for other in self.vias[word] if other in self.routing and other != layer]
                if index < len(tokens) and tokens[index] == "(":
                    if len(others) != 1:
                        self.unreadable(name, lines, index, f"the path goes on past via {word} to no known layer")
                    layer = others[0]
            else:
                self.unreadable(name, lines, index, f"'{word}' in a path")
        return index


def unit_of(instance):
    for pattern, label in UNIT_RULES:
        if pattern.match(instance):
            return label
    return None


def classify(design):
    directions, masters = design.directions, design.masters
    drivers, loads, pins_of = {}, defaultdict(list), defaultdict(dict)
    for net, (connections, _, _) in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if design.ports.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = masters.get(instance)
            if master is None:
                raise DefError(f"net {net}: instance {instance} is not among the components")
            if master not in directions:
                raise DefError(f"net {net}: master {master} is in no LEF")
            pins_of[instance][pin] = net
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def output_of(instance):
        for pin, net in pins_of[instance].items():
            if directions[masters[instance]].get(pin) == "OUTPUT":
                return net
        return None

    def passes_clock(instance, pin):
        master = masters[instance]
        return (PASS_MASTER.match(master) and pin == "A") or (GATE_MASTER.match(master) and pin == "CLK")

    def reaches_block(net):
        queue, seen = [net], set()
        while queue:
            current = queue.pop()
            seen.add(current)
            for instance, pin in loads[current]:
                if masters[instance] in design.blocks:
                    return True
                if PASS_MASTER.match(masters[instance]) and pin == "A":
                    following = output_of(instance)
                    if following is not None and following not in seen:
                        queue.append(following)
        return False

    classes = {}

    # clock trees from the clock pins; below a gate that clocks a RAM the nets are the RAM's own
    for net, (connections, use, _) in design.nets.items():
        ports = [pin for instance, pin in connections if instance == "PIN"]
        if use != "CLOCK" or not ports:
            continue
        queue = [(net, "clock: cfg_clk tree" if ports[0] == "cfg_clk" else "clock: core_clk tree")]
        while queue:
            current, label = queue.pop()
            classes[current] = label
            for instance, pin in loads[current]:
                if not passes_clock(instance, pin):
                    continue
                following = output_of(instance)
                if following is None or following in classes:
                    continue
                if GATE_MASTER.match(masters[instance]) and reaches_block(following):
                    queue.append((following, "clock: RAM clocks after the gates"))
                else:
                    queue.append((following, label))

    # scan, reset and port buffer trees from their pins
    def buffer_tree(net, label):
        queue = [net]
        while queue:
            current = queue.pop()
            if current in classes:
                continue
            classes[current] = label
            for instance, pin in loads[current]:
                if PASS_MASTER.match(masters[instance]):
                    following = output_of(instance)
                    if following is not None:
                        queue.append(following)

    for net, (connections, _, _) in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN" or net in classes:
                continue
            if SCAN_PORTS.match(pin) and design.ports.get(pin) == "INPUT":
                buffer_tree(net, "scan chain")
            elif RESET_PORTS.match(pin):
                buffer_tree(net, "reset")
    for net, (connections, _, _) in design.nets.items():
        if net in classes:
            continue
        if any(instance == "PIN" and SCAN_PORTS.match(pin) for instance, pin in connections):
            classes[net] = "scan chain"
        elif loads[net] and all(pin in SCAN_PINS for _, pin in loads[net]) and \
                not any(instance == "PIN" for instance, _ in connections):
            classes[net] = "scan chain"

    # RAM read data, RAM inputs, then the pins and the nets through their port buffers
    for net in design.nets:
        if net in classes:
            continue
        driver = drivers.get(net)
        if driver and driver[0] != "PIN" and masters[driver[0]] in design.blocks:
            classes[net] = "RAM read data"
        elif any(masters[instance] in design.blocks for instance, _ in loads[net]):
            classes[net] = "RAM inputs"
    for net, (connections, _, _) in design.nets.items():
        if not any(instance == "PIN" for instance, _ in connections):
            continue
        label = classes.setdefault(net, "port nets")
        for instance, _ in connections:
            if instance != "PIN" and PASS_MASTER.match(masters[instance]):
                for other in pins_of[instance].values():
                    classes.setdefault(other, label)

    # named cells give their unit; the others take the commonest unit of their labelled neighbours, round by round
    labels = {instance: unit_of(instance) for instance in pins_of}
    neighbours = defaultdict(list)
    for net, (connections, _, _) in design.nets.items():
        if classes.get(net, "").startswith("clock") or classes.get(net) in ("scan chain", "reset"):
            continue
        cells = [instance for instance, _ in connections if instance != "PIN"]
        if len(cells) > PROPAGATION_FANOUT:
            continue
        for instance in cells:
            neighbours[instance].extend(other for other in cells if other != instance)
    pending = [instance for instance, label in labels.items() if label is None]
    while pending:
        found = {}
        for instance in pending:
            votes = Counter(labels[other] for other in neighbours[instance]
                            if labels[other] and labels[other] != "spare cells")
            if votes:
                found[instance] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        labels.update(found)
        pending = [instance for instance in pending if instance not in found]

    for net, (connections, _, _) in design.nets.items():
        if net in classes:
            continue
        cells = [instance for instance, _ in connections if instance != "PIN"]
        if cells and all(labels[instance] == "spare cells" for instance in cells):
            classes[net] = "spare cells"
            continue
        driver = drivers.get(net)
        label = labels.get(driver[0]) if driver else None
        if label is None or label == "spare cells":
            votes = Counter(labels[instance] for instance in cells if labels[instance] not in (None, "spare cells"))
            label = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else "rest"
        classes[net] = label
    return classes, labels, drivers


def summarize(design, classes):
    nets, wire, layers = Counter(), Counter(), Counter()
    for net, (_, _, lengths) in design.nets.items():
        label = classes.get(net, "rest")
        nets[label] += 1
        for layer, length in lengths.items():
            wire[label] += length / design.dbu
            layers[layer] += length / design.dbu
    return nets, wire, layers


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells))
    return "\n".join(lines)


def percent(part, whole):
    return f"{100.0 * part / whole:+.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="routed wire of two layouts by net class and by layer")
    parser.add_argument("before", help="routed DEF of the earlier layout")
    parser.add_argument("after", help="routed DEF of the later layout")
    parser.add_argument("--tech", required=True, help="technology LEF: routing layers and vias")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--reported", nargs=2, type=float, metavar="UM",
                        help="the router's total wire of each layout, set beside the DEF's")
    parser.add_argument("--nets", help="write each net's class and wire of both layouts to this file")
    arguments = parser.parse_args()

    try:
        routing, vias = read_tech(arguments.tech)
        directions, blocks = read_cells(arguments.lef)
        designs, results = [], []
        for path in (arguments.before, arguments.after):
            try:
                design = Design(path, routing, vias, directions, blocks)
                classes = classify(design)[0]
            except DefError as error:
                raise DefError(f"{path}: {error}")
            designs.append((design, classes))
            results.append(summarize(design, classes))
    except (DefError, OSError) as error:
        print(f"wire classes FAILED: {error}")
        return 1

    before, after = arguments.labels
    (nets_0, wire_0, layers_0), (nets_1, wire_1, layers_1) = results
    total_0, total_1 = sum(wire_0.values()), sum(wire_1.values())
    change = total_1 - total_0
    rows = []
    for label in CLASSES:
        if not (nets_0[label] or nets_1[label]):
            continue
        difference = wire_1[label] - wire_0[label]
        rows.append([label, nets_0[label], nets_1[label], f"{wire_0[label]:,.0f}", f"{wire_1[label]:,.0f}",
                     f"{difference:+,.0f}", percent(difference, wire_0[label]), percent(difference, change)])
    rows.append(["total", sum(nets_0.values()), sum(nets_1.values()), f"{total_0:,.0f}", f"{total_1:,.0f}",
                 f"{change:+,.0f}", percent(change, total_0), "+100.0%"])
    print(f"wire by net class, um: {before} {arguments.before}, {after} {arguments.after}")
    print(table(rows, ["class", f"nets {before}", f"nets {after}", f"um {before}", f"um {after}", "difference",
                       "change", "share"]))

    print()
    rows = []
    for layer in routing:
        if layers_0[layer] or layers_1[layer]:
            difference = layers_1[layer] - layers_0[layer]
            rows.append([layer, f"{layers_0[layer]:,.0f}", f"{layers_1[layer]:,.0f}", f"{difference:+,.0f}",
                         percent(difference, layers_0[layer]), percent(difference, change)])
    print(table(rows, ["layer", f"um {before}", f"um {after}", "difference", "change", "share"]))

    if arguments.reported:
        print()
        for label, total, reported in zip((before, after), (total_0, total_1), arguments.reported):
            print(f"{label}: {total:,.1f} um from the DEF against {reported:,.0f} um reported, "
                  f"{total - reported:+,.1f} um ({percent(total - reported, reported)})")

    if arguments.nets:
        with open(arguments.nets, "w") as stream:
            stream.write(f"net\tclass {before}\tclass {after}\tum {before}\tum {after}\n")
            names = sorted(set(designs[0][0].nets) | set(designs[1][0].nets))
            for name in names:
                fields = [name]
                for design, classes in designs:
                    fields.append(classes.get(name, "-") if name in design.nets else "-")
                for design, _ in designs:
                    lengths = design.nets[name][2] if name in design.nets else {}
                    fields.append(f"{sum(lengths.values()) / design.dbu:.3f}")
                stream.write("\t".join(fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
