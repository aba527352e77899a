#!/usr/bin/env python3
"""Setup and hold slack of the same ends from two timing tables, side by side."""
import argparse
import sys


def read_table(path):
    rows = {}
    source = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# end setup_ps hold_ps"):
        raise ValueError(f"{path}: no table header")
    source = lines[0].split(",", 1)[1].strip() if "," in lines[0] else ""
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        try:
            rows[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not rows:
        raise ValueError(f"{path}: no ends")
    return source, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--worst", type=int, default=12)
    args = parser.parse_args()
    try:
        flow_source, flow = read_table(args.flow)
        signoff_source, signoff = read_table(args.signoff)
    except (OSError, ValueError) as error:
        print(f"slack compare FAILED: {error}")
        return 1
    if set(flow) != set(signoff):
        missing = sorted(set(flow) ^ set(signoff))
        print(f"slack compare FAILED: the tables differ in {len(missing)} ends, such as {missing[0]}")
        return 1
    print(f"flow:     {flow_source}")
    print(f"sign-off: {signoff_source}")
    for index, side in enumerate(("setup", "hold")):
        worst_flow = min(value[index] for value in flow.values())
        worst_signoff = min(value[index] for value in signoff.values())
        gaps = [signoff[end][index] - flow[end][index] for end in flow]
        print(f"{side:5} worst flow {worst_flow:8.1f} ps  sign-off {worst_signoff:8.1f} ps  "
              f"sign-off minus flow {min(gaps):+.1f} to {max(gaps):+.1f} ps over {len(flow)} ends")
    print()
    print(f"{'end':60} {'setup flow':>11} {'sign-off':>9} {'hold flow':>10} {'sign-off':>9}")
    for end in sorted(flow, key=lambda name: flow[name][0])[:args.worst]:
        print(f"{end:60} {flow[end][0]:11.1f} {signoff[end][0]:9.1f} {flow[end][1]:10.1f} {signoff[end][1]:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
