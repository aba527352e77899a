#!/usr/bin/env python3
"""Corner ratios of the kit's RVT flip-flop and buffer, read at the middle entry of each table.

The RAMs have a typical view only; doc/plan.rst derives their late and early derates from these ratios.
Usage: corner_ratios.py PLATFORM_DIR   (prints a table; exits 1 on any arc it cannot read)
"""
import gzip
import os
import re
import sys

LIBS = {
    "SEQ": "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz",
}
# (label, library, cell, pin, timing_type, table)
ARCS = [
    ("DFFHQNx1 clock to output, rise", "SEQ", "DFFHQNx1_ASAP7_75t_R", "QN", "rising_edge", "cell_rise"),
    ("DFFHQNx1 clock to output, fall", "SEQ", "DFFHQNx1_ASAP7_75t_R", "QN", "rising_edge", "cell_fall"),
    ("DFFHQNx1 setup, rise", "SEQ", "DFFHQNx1_ASAP7_75t_R", "D", "setup_rising", "rise_constraint"),
    ("DFFHQNx1 setup, fall", "SEQ", "DFFHQNx1_ASAP7_75t_R", "D", "setup_rising", "fall_constraint"),
    ("DFFHQNx1 hold, rise", "SEQ", "DFFHQNx1_ASAP7_75t_R", "D", "hold_rising", "rise_constraint"),
    ("DFFHQNx1 hold, fall", "SEQ", "DFFHQNx1_ASAP7_75t_R", "D", "hold_rising", "fall_constraint"),
    ("BUFx4 rise", "INVBUF", "BUFx4_ASAP7_75t_R", "Y", "combinational", "cell_rise"),
    ("BUFx4 fall", "INVBUF", "BUFx4_ASAP7_75t_R", "Y", "combinational", "cell_fall"),
]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text of the brace block that opens at or after start."""
    i = text.index("{", start)
    depth = 0
    for j in range(i, len(text)):
        if text[j] == "{":
            depth += 1
        elif text[j] == "}":
            depth -= 1
            if depth == 0:
                return text[i:j + 1]
    raise ValueError("unbalanced braces")


def middle(text, cell, pin, timing_type, table):
    m = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not m:
        raise ValueError("no cell " + cell)
    body = block(text, m.end())
    m = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), body)
    if not m:
        raise ValueError("no pin %s/%s" % (cell, pin))
    pin_body = block(body, m.end())
    for t in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        timing = block(pin_body, t.end())
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', timing)
        kind = kind.group(1) if kind else "combinational"
        if kind != timing_type:
            continue
        tab = re.search(r"\b%s\s*\([^)]*\)" % table, timing)
        if not tab:
            continue
        values = re.search(r'values\s*\(([^;]*)\)\s*;', timing[tab.end():])
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
        r = rows[len(rows) // 2]
        return r[len(r) // 2]
    raise ValueError("no %s %s on %s/%s" % (timing_type, table, cell, pin))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    lib_dir = os.path.join(sys.argv[1], "lib", "NLDM")
    texts = {(lib, tag): read(os.path.join(lib_dir, pattern.format(tag)))
             for lib, pattern in LIBS.items() for tag in ("TT", "SS", "FF")}
    print("| Arc | TT ps | SS ps | FF ps | SS / TT | FF / TT |")
    print("|---|---|---|---|---|---|")
    for label, lib, cell, pin, kind, table in ARCS:
        v = {tag: middle(texts[(lib, tag)], cell, pin, kind, table) for tag in ("TT", "SS", "FF")}
        ss = v["SS"] / v["TT"] if v["TT"] else float("nan")
        ff = v["FF"] / v["TT"] if v["TT"] else float("nan")
        print("| %s | %.1f | %.1f | %.1f | %.2f | %.2f |" % (label, v["TT"], v["SS"], v["FF"], ss, ff))


if __name__ == "__main__":
    main()
