#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

GROUPS = ["arr_in", "arr_ready", "deq", "xbar", "ctl_in", "ctl_out", "core_rst_n", "cfg_rst_n", "scan_in",
          "scan_out"]
CLOCKS = ["core_clk", "cfg_clk"]
SIDES = ["block", "model"]


class ParseError(Exception):
    pass


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{path}:{line_number}: '{text}' is no number")
    if not math.isfinite(value):
        raise ParseError(f"{path}:{line_number}: '{text}' is no finite number")
    return value


def read_table(path):
    table = {"side": None, "corner": None, "reference": {}, "group": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind in ("side", "corner") and len(fields) == 2 and table[kind] is None:
            table[kind] = fields[1]
        elif kind == "reference" and fields[1:] == ["clock", "early", "late"]:
            continue
        elif kind == "group" and fields[1:] == ["name", "setup", "hold"]:
            continue
        elif kind in ("reference", "group") and len(fields) == 4 and fields[1] not in table[kind]:
            table[kind][fields[1]] = tuple(number(field, path, line_number) for field in fields[2:])
        else:
            raise ParseError(f"{path}:{line_number}: unexpected line '{line}'")
    if table["side"] not in SIDES:
        raise ParseError(f"{path}: side is '{table['side']}', not one of {', '.join(SIDES)}")
    if table["corner"] is None:
        raise ParseError(f"{path}: no corner line")
    for kind, names in (("reference", CLOCKS), ("group", GROUPS)):
        missing = [name for name in names if name not in table[kind]]
        unknown = [name for name in table[kind] if name not in names]
        if missing or unknown:
            raise ParseError(f"{path}: {kind} rows missing {missing}, unknown {unknown}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Port timing through the block's model against the flat block.")
    parser.add_argument("tables", nargs="+", help="tables of model_check.tcl, a block and a model one for each corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of slack, ps")
    arguments = parser.parse_args()

    try:
        corners = {}
        for path in arguments.tables:
            table = read_table(path)
            pair = corners.setdefault(table["corner"], {})
            if table["side"] in pair:
                raise ParseError(f"{path}: a second {table['side']} table of corner {table['corner']}")
            pair[table["side"]] = table
        for corner, pair in corners.items():
            if set(pair) != set(SIDES):
                raise ParseError(f"corner {corner} has only a {' and a '.join(pair)} table")
            if pair["block"]["reference"] != pair["model"]["reference"]:
                raise ParseError(f"corner {corner}: the model was timed against other reference arrivals "
                                 "than the block's table gives")
    except ParseError as error:
        print(f"model_compare: cannot judge: {error}", file=sys.stderr)
        return 2

    misses = []
    print(f"{'corner':8} {'group':11} {'setup block':>12} {'model':>9} {'diff':>7} {'hold block':>12} "
          f"{'model':>9} {'diff':>7}")
    for corner, pair in corners.items():
        for group in GROUPS:
            block = pair["block"]["group"][group]
            model = pair["model"]["group"][group]
            row = f"{corner:8} {group:11}"
            for check, block_slack, model_slack in zip(("setup", "hold"), block, model):
                difference = model_slack - block_slack
                row += f" {block_slack:12.1f} {model_slack:9.1f} {difference:+7.1f}"
                if abs(difference) > arguments.tolerance:
                    misses.append(f"{corner} {group} {check}: model {model_slack:.1f} ps, block {block_slack:.1f} ps, "
                                  f"{difference:+.1f} ps beyond {arguments.tolerance:g}")
            print(row)
    for miss in misses:
        print(f"model_compare: MISS: {miss}")
    if misses:
        return 1
    print(f"model_compare: PASS, every group within {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
