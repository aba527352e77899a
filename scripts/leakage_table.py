#!/usr/bin/env python3
"""Leakage of layouts at their corners, standard cells apart from the RAMs, from power reports of one corner each.

usage: leakage_table.py NAME=REPORT [NAME=REPORT ...]

NAME is the layout and corner, such as mcs_900/typical. The RAM views are typical only, so their leakage is the same
at every corner and is given for information. A report without the five groups and the total fails."""
import re
import sys

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')


def leakage(path):
    values = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f'leakage_table: {error}')
    with stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] in GROUPS and len(fields) >= 5 and fields[0] not in values:
                try:
                    values[fields[0]] = float(fields[3])
                except ValueError:
                    sys.exit(f'leakage_table: {path}: unparsed line: {line.rstrip()}')
    missing = [group for group in GROUPS if group not in values]
    if missing:
        sys.exit(f'leakage_table: {path}: no {", ".join(missing)} row')
    return values


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print(f'{"layout/corner":<22} {"cells uW":>9} {"sequential":>10} {"logic":>8} {"clock":>8} {"RAMs uW":>9}')
    for argument in sys.argv[1:]:
        name, separator, path = argument.partition('=')
        if not separator:
            sys.exit(f'leakage_table: {argument}: NAME=REPORT expected')
        values = leakage(path)
        cells = values['Sequential'] + values['Combinational'] + values['Clock']
        print(f'{name:<22} {cells * 1e6:>9.1f} {values["Sequential"] * 1e6:>10.1f} {values["Combinational"] * 1e6:>8.1f} '
              f'{values["Clock"] * 1e6:>8.1f} {values["Macro"] * 1e6:>9.1f}')


if __name__ == '__main__':
    main()
