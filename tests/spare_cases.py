#!/usr/bin/env python3
import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
NEW_NET = "spare_case_output"


class CaseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    places = {}
    nets = {}
    headers = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == "NETS" and words[:1] == ["-"]:
                headers[words[1]] = number
                nets[words[1]] = CONNECTION.findall(line)
    return places, nets, headers


def net_of(nets, inst, pin):
    for name, connections in nets.items():
        if (inst, pin) in connections:
            return name
    return None


def first_spare(places, kind):
    found = sorted(name for name in places if re.fullmatch(r"spare_c\d+_%s_?0" % kind, name))
    if not found:
        raise CaseError(f"the layout has no spare {kind}")
    return found[0]


def nearest(places, spare, candidates):
    x, y = places[spare]
    ranked = sorted((abs(places[inst][0] - x) + abs(places[inst][1] - y), net, inst, pin)
                    for net, inst, pin in candidates if inst in places)
    if not ranked:
        raise CaseError(f"no logic net near {spare}")
    return ranked[0][1:]


def rewrite(path, output, headers, moves):
    # each move takes one connection from a net's first line (none for an open pin) to another's; a net not
    # in the layout is made
    edits = {}
    made = {}
    for inst, pin, source, target in moves:
        if source is not None:
            edits.setdefault(headers[source], []).append(("remove", inst, pin))
        if target in headers:
            edits.setdefault(headers[target], []).append(("add", inst, pin))
        else:
            made.setdefault(target, []).append((inst, pin))
    section = None
    with open(path) as stream, open(output, "w") as result:
        for number, line in enumerate(stream):
            words = line.split()
            if words[:1] == ["NETS"] and len(words) == 3:
                section = "NETS"
                line = f"NETS {int(words[1]) + len(made)} ;\n"
            elif section == "NETS" and words == ["END", "NETS"]:
                for name, connections in made.items():
                    pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
                    result.write(f"    - {name} {pins} + USE SIGNAL ;\n")
                section = None
            for action, inst, pin in edits.get(number, []):
                if action == "remove":
                    line, count = re.subn(r" \( %s %s \)" % (re.escape(inst), re.escape(pin)), "", line, count=1)
                    if count != 1:
                        raise CaseError(f"{inst}/{pin} not found on line {number + 1}")
                else:
                    start = line.index("- ") + 2
                    end = line.index(" ", start)
                    line = f"{line[:end]} ( {inst} {pin} ){line[end:]}"
            result.write(line)


def main():
    parser = argparse.ArgumentParser(description="Copies of a spare layout's DEF with one spare rewired.")
    parser.add_argument("case", choices=("gate-off-tie", "enable-off-scan", "inverter-used"))
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True, help="DEF to write")
    parser.add_argument("--note", required=True, help="the rewired cell and nets, one line")
    arguments = parser.parse_args()

    try:
        places, nets, headers = read_layout(arguments.def_file)
        logic_outputs = [(net, inst, pin) for net, connections in nets.items() for inst, pin in connections
                         if pin == "Y" and not inst.startswith("spare_")]
        if arguments.case == "gate-off-tie":
            # input A of the first nand2 onto the output net of the nearest logic cell
            spare = first_spare(places, "nand2")
            tie = net_of(nets, spare, "A")
            target, _, _ = nearest(places, spare, logic_outputs)
            drivers = [inst for inst, pin in nets[tie] if pin == "L"]
            if len(drivers) != 1:
                raise CaseError(f"net {plain(tie)} of {spare}/A has no single tie cell")
            moves = [(spare, "A", tie, target)]
            note = f"{spare} {plain(target)} {plain(drivers[0])}"
        elif arguments.case == "enable-off-scan":
            # SE of the first spare flop onto the tie net its D is on
            spare = first_spare(places, "ff")
            moves = [(spare, "SE", net_of(nets, spare, "SE"), net_of(nets, spare, "D"))]
            note = f"{spare} {plain(net_of(nets, spare, 'D'))}"
        else:
            # the first spare inverter takes over one load of the nearest logic output net
            spare = first_spare(places, "inv")
            if net_of(nets, spare, "Y") is not None:
                raise CaseError(f"{spare}/Y is on a net already")
            driven = {net for net, _, _ in logic_outputs}
            loads = [(net, inst, pin) for net, connections in nets.items() if net in driven
                     for inst, pin in connections if pin in ("A", "B") and not inst.startswith("spare_")]
            target, inst, pin = nearest(places, spare, loads)
            moves = [(spare, "A", net_of(nets, spare, "A"), target), (inst, pin, target, NEW_NET),
                     (spare, "Y", None, NEW_NET)]
            note = f"{spare} {plain(inst)}/{pin}"
        rewrite(arguments.def_file, arguments.output, headers, moves)
    except (CaseError, OSError) as error:
        sys.exit(f"spare_cases: {error}")
    with open(arguments.note, "w") as stream:
        stream.write(note + "\n")
    print(f"spare_cases: {arguments.case}: {note}")


if __name__ == "__main__":
    main()
