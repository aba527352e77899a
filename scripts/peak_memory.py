#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def children_of():
    tree = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            fields = Path(f"/proc/{entry}/stat").read_text().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        tree.setdefault(int(fields[1]), []).append(int(entry))
    return tree


def resident_kb(pid):
    try:
        for line in Path(f"/proc/{pid}/status").read_text().splitlines():
            if line.startswith("VmRSS:"):
                return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kb(root):
    tree = children_of()
    total = 0
    waiting = [root]
    while waiting:
        pid = waiting.pop()
        total += resident_kb(pid)
        waiting.extend(tree.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description="Run a command and record the peak of its process tree's resident memory.")
    parser.add_argument("--output", required=True, help="file for the peak, in GB")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command:
        print("peak memory FAILED: no command")
        sys.exit(2)

    start = time.time()
    process = subprocess.Popen(arguments.command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_kb(process.pid))
        time.sleep(arguments.interval)
    minutes = (time.time() - start) / 60
    Path(arguments.output).write_text(
        f"peak {peak / 1048576:.1f} GB over {minutes:.1f} min, exit {process.returncode}: {' '.join(arguments.command)}\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
