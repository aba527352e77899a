#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

ENERGY_PJ = 2.69
RAM_CELLS = ("fakeram7_256x32", "fakeram7_256x34", "fakeram7_256x256")


def fail(message):
    print(f"ram clock power FAILED: {message}")
    sys.exit(1)


def read_window(path, rams):
    window = None
    edges = None
    accesses = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "window_ns" and len(fields) == 3:
            window = (float(fields[1]), float(fields[2]))
        elif fields[0] == "core_clk_edges" and len(fields) == 3:
            edges = int(fields[1])
        elif len(fields) == 3 and re.fullmatch(r"g_\S+", fields[0]):
            accesses[fields[0]] = int(fields[1])
        else:
            fail(f"{path}: cannot read the line '{line}'")
    if window is None or edges is None or len(accesses) != rams:
        fail(f"{path}: needs the window, the clock edges and {rams} RAMs")
    return window, edges, accesses


def read_instances(path, rams):
    power = {}
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error}")
    for row in rows:
        try:
            if row["cell"] in RAM_CELLS:
                name = re.sub(r"\.u_macro$", "", row["instance"].replace("\\", ""))
                power[name] = float(row["internal_w"]) * 1e3
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: cannot read the row {row}")
    if len(power) != rams:
        fail(f"{path}: {len(power)} RAM instances, not {rams}")
    return power


def main():
    parser = argparse.ArgumentParser(description="Each RAM's clock-pin power from sign-off against its clock edges.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--window", required=True, help="lp/power_window.txt")
    parser.add_argument("--gated", action="store_true", help="the RAM clocks are gated: one edge per access")
    parser.add_argument("--rams", type=int, default=20, help="RAMs of the layout, 18 in the 4,096-group derivative")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest excess over the edges' energy, percent")
    arguments = parser.parse_args()

    (start, end), cycles, accesses = read_window(arguments.window, arguments.rams)
    power = read_instances(arguments.instances, arguments.rams)
    if set(power) != set(accesses):
        fail(f"the RAMs differ: {sorted(set(power) ^ set(accesses))}")
    span = end - start
    print(f"{'ram':40} {'accesses':>8} {'edges':>6} {'expected_mw':>11} {'signoff_mw':>10} {'excess_pct':>10}")
    misses = []
    total_expected = 0.0
    total_power = 0.0
    for name in sorted(power, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
        edges = accesses[name] if arguments.gated else cycles
        expected = edges * ENERGY_PJ / span
        excess = 100.0 * (power[name] - expected) / expected
        total_expected += expected
        total_power += power[name]
        print(f"{name:40} {accesses[name]:8d} {edges:6d} {expected:11.3f} {power[name]:10.3f} {excess:+10.1f}")
        if abs(excess) > arguments.tolerance:
            misses.append(f"{name} {power[name]:.3f} mW against {expected:.3f} mW for {edges} edges")
    print(f"{'total':40} {sum(accesses.values()):8d} {'':6} {total_expected:11.3f} {total_power:10.3f}")
    for miss in misses:
        print(f"ram clock power FAILED: {miss}")
    if misses:
        sys.exit(1)
    print(f"ram clock power: every RAM within {arguments.tolerance:g}% of {ENERGY_PJ} pJ a clock edge "
          f"({'gated' if arguments.gated else 'ungated'})")


if __name__ == "__main__":
    main()
