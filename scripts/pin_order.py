#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+")


def fail(message, code=1):
    print(f"pin order FAILED: {message}")
    sys.exit(code)


# the arr_ pins of a DEF in their order along the west edge, top first
def west_order(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error), 2)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no PINS section", 2)
    pins = []
    name = None
    for line in text[start:end].splitlines()[1:]:
        match = PIN.match(line)
        if match:
            name = match.group(1)
            continue
        match = PLACED.search(line)
        if match and name is not None:
            if name.startswith("arr_"):
                pins.append((int(match.group(1)), -int(match.group(2)), name))
            name = None
    if not pins:
        fail(f"{path} has no placed arr_ pin", 2)
    west = min(x for x, _, _ in pins)
    off = [name for x, _, name in pins if x != west]
    if off:
        fail(f"{path}: {len(off)} arr_ pins off the west edge, the first {off[0]}")
    return [name for _, _, name in sorted(pins)]


# the base's order with each input's group field widened, the new bits right after the old field's last
def expected_order(base, old_width, new_width):
    order = []
    for name in base:
        match = re.fullmatch(r"arr_group\[(\d+)\]", name)
        if not match:
            order.append(name)
            continue
        index = int(match.group(1))
        field, bit = divmod(index, old_width)
        order.append(f"arr_group[{new_width * field + bit}]")
        if bit == old_width - 1:
            order += [f"arr_group[{new_width * field + extra}]" for extra in range(old_width, new_width)]
    return order


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's arr_ pins to the base's order along the west edge.")
    parser.add_argument("base", help="final DEF of the base layout")
    parser.add_argument("grade", help="DEF of the layout to check")
    parser.add_argument("--group-width", type=int, nargs=2, metavar=("BASE", "GRADE"), default=(10, 10))
    arguments = parser.parse_args()

    expected = expected_order(west_order(arguments.base), *arguments.group_width)
    found = west_order(arguments.grade)
    if len(found) != len(expected):
        fail(f"{len(found)} arr_ pins on the west edge, {len(expected)} expected")
    for position, (want, have) in enumerate(zip(expected, found)):
        if want != have:
            fail(f"pin {position} from the top is {have}, expected {want}")
    print(f"pin order: {len(found)} arr_ pins on the west edge in the base's order, group field "
          f"{arguments.group_width[0]} to {arguments.group_width[1]} bits")


if __name__ == "__main__":
    main()
