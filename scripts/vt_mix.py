#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9_]+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
MACRO_NAME = re.compile(r"^fakeram7?_[A-Za-z0-9_]+$")
TAP_BASE = re.compile(r"^TAPCELL")
FILL_BASE = re.compile(r"^(FILLER|DECAP)")
TIE_BASE = re.compile(r"^TIE(HI|LO)")
GATE_BASE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^\\?(clkbuf|clkload)_")
KINDS = ["logic", "clock tree", "tie", "filler", "tap"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg", "logic",
                    "parameter", "localparam", "specify", "defparam"}


class ParseError(Exception):
    pass


def read_text(path):
    raw = Path(path).read_bytes()
    if path.endswith(".gz"):
        raw = gzip.decompress(raw)
    try:
        return raw.decode()
    except UnicodeDecodeError as error:
        raise ParseError(f"{path}: not text ({error})")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
    return pattern.findall(text)


def verilog_instances(path):
    tokens = verilog_tokens(read_text(path))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise ParseError(f"{path}: '{tokens[position]}' outside a module")
        name = tokens[position + 1]
        end = tokens.index("endmodule", position) if "endmodule" in tokens[position:] else -1
        if end < 0:
            raise ParseError(f"{path}: module {name} has no endmodule")
        body = tokens[position + 2:end]
        header_end = body.index(";")
        statements = []
        current = []
        depth = 0
        for token in body[header_end + 1:]:
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            if token == ";" and depth == 0:
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise ParseError(f"{path}: module {name} ends inside a statement: {' '.join(current[:8])}")
        instances = []
        for statement in statements:
            if not statement or statement[0] in VERILOG_KEYWORDS:
                continue
            cell = statement[0]
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for index, token in enumerate(rest[1:], 1):
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            opening = 1
            if len(rest) > 1 and rest[1] == "[":
                opening = rest.index("]") + 1 if "]" in rest else len(rest)
            if (len(rest) <= opening or not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", rest[0])
                    or rest[opening] != "(" or rest[-1] != ")"):
                raise ParseError(f"{path}: statement not understood in {name}: {' '.join(statement[:10])}")
            instances.append((cell, rest[0]))
        modules[name] = instances
        position = end + 1
    if not modules:
        raise ParseError(f"{path}: no module")
    used = {cell for instances in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top modules ({', '.join(tops[:5])})")
    counts = Counter()

    def expand(module, times):
        for cell, instance in modules[module]:
            if cell in modules:
                expand(cell, times)
            else:
                counts[(cell, bool(TREE_NAME.match(instance)))] += times
    expand(tops[0], 1)
    return counts


def def_instances(path):
    text = read_text(path)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, flags=re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    counts = Counter()
    found = 0
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: component not understood: {' '.join(words[:6])}")
        counts[(words[2], bool(TREE_NAME.match(words[1])))] += 1
        found += 1
    if found != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared}, {found} found")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of a netlist or DEF.")
    parser.add_argument("design", help="gate netlist (.v, .v.gz) or DEF (.def, .def.gz)")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="least RVT share of standard cells, percent")
    parser.add_argument("--report", help="write the table and the verdict to this file as well")
    arguments = parser.parse_args()

    try:
        name = arguments.design
        if re.search(r"\.def(\.gz)?$", name):
            counts = def_instances(name)
        elif re.search(r"\.s?v(\.gz)?$", name):
            counts = verilog_instances(name)
        else:
            raise ParseError(f"{name}: neither .v nor .def")
        table = Counter()
        unknown = []
        for (master, tree_named), count in counts.items():
            if MACRO_NAME.match(master):
                table[("macro", "-")] += count
                continue
            cell = CELL_NAME.match(master)
            if not cell:
                unknown.append(master)
                continue
            base = cell.group("base")
            if TAP_BASE.match(base):
                kind = "tap"
            elif FILL_BASE.match(base):
                kind = "filler"
            elif TIE_BASE.match(base):
                kind = "tie"
            elif tree_named or GATE_BASE.match(base):
                kind = "clock tree"
            else:
                kind = "logic"
            table[(kind, VT_NAMES[cell.group("vt")])] += count
        if unknown:
            raise ParseError(f"cells of no known library: {', '.join(sorted(unknown)[:10])}")
    except (OSError, ParseError) as error:
        print(f"vt_mix: cannot judge: {error}", file=sys.stderr)
        return 2

    # the clock tree is the tree builder's buffers and the clock gates; filler includes the decaps
    flavours = ["RVT", "LVT", "SLVT", "SRAM"]
    lines = [f"Vt mix of {arguments.design}", "",
             f"{'kind':10} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SRAM':>8} {'total':>8}"]
    for kind in KINDS:
        row = [table[(kind, flavour)] for flavour in flavours]
        lines.append(f"{kind:10} " + " ".join(f"{value:8d}" for value in row) + f" {sum(row):8d}")
    lines.append(f"{'macro':10} {'':8} {'':8} {'':8} {'':8} {table[('macro', '-')]:8d}")
    lines.append("")

    standard = ("logic", "clock tree", "tie")
    standard_total = sum(table[(kind, flavour)] for kind in standard for flavour in flavours)
    misses = []
    if standard_total == 0:
        misses.append("no standard cells")
        rvt_share = 0.0
    else:
        rvt_share = 100.0 * sum(table[(kind, "RVT")] for kind in standard) / standard_total
    lines.append(f"RVT share {rvt_share:.1f}% of {standard_total} standard cells (logic, clock tree and tie; taps and "
                 f"filler apart); least {arguments.min_rvt:.1f}%")
    physical_total = sum(table[(kind, flavour)] for kind in KINDS for flavour in flavours)
    if physical_total:
        physical_rvt = sum(table[(kind, "RVT")] for kind in KINDS)
        lines.append(f"RVT share with taps and filler {100.0 * physical_rvt / physical_total:.1f}% of {physical_total} "
                     "(for information)")
    if standard_total and rvt_share < arguments.min_rvt:
        misses.append(f"RVT share {rvt_share:.1f}% is under {arguments.min_rvt:.1f}%")
    for flavour in ("SLVT", "SRAM"):
        flavour_total = sum(table[(kind, flavour)] for kind in KINDS)
        if flavour_total:
            code = {"SLVT": "SL", "SRAM": "SRAM"}[flavour]
            examples = sorted({master for master, _ in counts if master.endswith(f"_ASAP7_75t_{code}")})
            misses.append(f"{flavour_total} {flavour} cells ({', '.join(examples[:5])})")
    lines += [f"vt_mix: MISS: {miss}" for miss in misses] or ["vt_mix: PASS"]

    print("\n".join(lines[2:]))
    if arguments.report:
        try:
            Path(arguments.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"vt_mix: cannot write the report: {error}", file=sys.stderr)
            return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
