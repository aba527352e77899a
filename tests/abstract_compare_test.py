#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMPARE = ROOT / "scripts" / "abstract_compare.py"


class CaseError(Exception):
    pass


def grid_step(lines):
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            return 1 / Decimal(words[2])
    raise CaseError("no DATABASE MICRONS in the UNITS block")


def pins_and_obstruction(lines):
    # owner of each line (a pin, OBS or none) and the USE of each pin
    owners = []
    pin = None
    uses = {}
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1] if len(words) > 1 else None
        elif words[:1] == ["OBS"]:
            pin = "OBS"
        elif pin not in (None, "OBS") and words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        elif pin not in (None, "OBS") and words[:1] == ["USE"]:
            uses[pin] = words[1]
        owners.append(pin)
    return owners, uses


def rect_lines(lines, owners, wanted):
    return [index for index, line in enumerate(lines)
            if owners[index] is not None and wanted(owners[index]) and line.split()[:1] == ["RECT"]]


def moved_pin(lines, step):
    owners, uses = pins_and_obstruction(lines)
    found = rect_lines(lines, owners,
                       lambda owner: owner != "OBS" and uses.get(owner, "SIGNAL") not in ("POWER", "GROUND"))
    if not found:
        raise CaseError("no signal pin rectangle to move")
    index = found[0]
    words = lines[index].replace(";", " ").split()
    values = [Decimal(word) for word in words[-4:]]
    values[1] += step
    values[3] += step
    lines = list(lines)
    lines[index] = "        " + " ".join(words[:-4] + [f"{value.normalize():f}" for value in values]) + " ;"
    return lines, owners[index]


def removed_supply(lines):
    owners, uses = pins_and_obstruction(lines)
    found = rect_lines(lines, owners, lambda owner: uses.get(owner) == "POWER")
    if not found:
        raise CaseError("no USE POWER pin rectangle to remove")
    return lines[:found[0]] + lines[found[0] + 1:], owners[found[0]]


def added_obstruction(lines, step):
    owners, _ = pins_and_obstruction(lines)
    layers = [index for index, line in enumerate(lines) if owners[index] == "OBS" and line.split()[:1] == ["LAYER"]]
    if not layers:
        raise CaseError("no LAYER in the OBS")
    layers = [index for index in layers if re.fullmatch(r"M\d+", lines[index].split()[1])] or layers
    side = f"{(100 * step).normalize():f}"
    rect = f"      RECT  0 0 {side} {side} ;"
    if rect.split() in [line.split() for line in lines]:
        raise CaseError(f"'{rect.strip()}' is in the base already")
    return lines[:layers[0] + 1] + [rect] + lines[layers[0] + 1:], lines[layers[0]].split()[1]


def run(base, case):
    result = subprocess.run([sys.executable, str(COMPARE), str(base), str(case)], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines() + result.stderr.splitlines()


def main():
    parser = argparse.ArgumentParser(description="The abstract compare on its base LEF and on bad copies of it.")
    parser.add_argument("base", help="abstract LEF of the base grade")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder for the generated copies")
    arguments = parser.parse_args()

    base = Path(arguments.base)
    cases = Path(arguments.cases)
    try:
        source = base.read_text()
        lines = source.splitlines()
        step = grid_step(lines)
        moved, moved_name = moved_pin(lines, step)
        removed, removed_name = removed_supply(lines)
        added, added_layer = added_obstruction(lines, step)
    except (OSError, UnicodeDecodeError, ArithmeticError, IndexError, CaseError) as error:
        print(f"abstract_compare_test: cannot make the cases from {base}: {error}")
        return 2

    cases.mkdir(parents=True, exist_ok=True)
    copies = {"pin_moved": "\n".join(moved) + "\n", "supply_removed": "\n".join(removed) + "\n",
              "obstruction_added": "\n".join(added) + "\n", "truncated": source[:len(source) // 2]}
    for name, content in copies.items():
        (cases / f"abstract_compare_{name}.lef").write_text(content)

    def failed_on(name):
        return lambda code, output: code == 1 and any(
            line.startswith("abstract compare FAILED:") and re.search(rf"\bpin {re.escape(name)}:", line)
            for line in output)

    checks = [
        ("a", "base against itself", base, lambda code, output: code == 0 and not any(
            line.startswith("difference:") for line in output)),
        ("b", f"pin {moved_name} moved by {step.normalize():f} um", "pin_moved", failed_on(moved_name)),
        ("c", f"one {removed_name} shape removed", "supply_removed", failed_on(removed_name)),
        ("d", f"one OBS rectangle added on {added_layer}", "obstruction_added", lambda code, output: code == 0 and sum(
            line.startswith("difference:") for line in output) == 1),
        ("e", "cut off halfway", "truncated", lambda code, output: code == 2 and any(
            line.startswith("abstract compare: cannot judge:") and "abstract_compare_truncated.lef" in line
            for line in output)),
    ]
    misses = []
    for letter, title, case, expected in checks:
        path = case if isinstance(case, Path) else cases / f"abstract_compare_{case}.lef"
        code, output = run(base, path)
        verdict = "as expected" if expected(code, output) else "NOT AS EXPECTED"
        print(f"({letter}) {title}: exit {code}, {verdict}")
        for line in output[:12]:
            print(f"    {line}")
        if len(output) > 12:
            print(f"    ... {len(output) - 12} more lines")
        if verdict != "as expected":
            misses.append(letter)
    if misses:
        print(f"abstract_compare_test: MISS: {', '.join(misses)}")
        return 1
    print("abstract_compare_test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
