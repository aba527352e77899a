#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the RTL takes QUEUES from the top's default and the bench from its own constant, since the bench may not
# override parameters
SETTINGS = [
    ("rtl/mcs_top.sv", r"(parameter\s+int\s+QUEUES\s*=\s*)\d+"),
    ("tb/mcs_tb.sv", r"(localparam\s+int\s+QUEUES\s*=\s*)\d+"),
]


def fail(message):
    print(f"bench at QUEUES FAILED: {message}")
    sys.exit(2)


# lexical, since build/ may be a link out of the checkout
def relative(path):
    return os.path.relpath(ROOT / path, ROOT)


def copy_sources(folder, queues, patch):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ["rtl", "model", "tb"]:
        shutil.copytree(ROOT / name, folder / name)
    if patch is not None:
        with open(patch) as text:
            if subprocess.run(["patch", "-s", "-p1", "-d", str(folder)], stdin=text).returncode != 0:
                fail(f"{patch} does not apply")

    for name, pattern in SETTINGS:
        path = folder / name
        text, count = re.subn(pattern, rf"\g<1>{queues}", path.read_text())
        if count != 1:
            fail(f"{name} sets QUEUES {count} times, expected once")
        path.write_text(text)


def write_description(folder):
    design = json.loads((ROOT / "design.json").read_text())
    design["files"] = [relative(folder / name) for name in design["files"]]
    design["bench"]["files"] = [relative(folder / name) for name in design["bench"]["files"]]
    design["model"] = relative(folder / design["model"])
    for path in design["files"] + design["bench"]["files"]:
        if not (ROOT / path).is_file():
            fail(f"missing source {path}")
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    config = folder / f"mcs_{folder.name}.toml"
    config.write_text(
        'include = ["signoff/mcs.limits.toml", "signoff/mcs.common.toml"]\n'
        f'design = "{relative(folder / "design.json")}"\n'
    )
    return config


def run_bench(folder, config, cores):
    out = folder / "signoff"
    command = ["signoff", "run", relative(config), "--only", "design,bench", "--out", relative(out), "-j", str(cores), "-v"]
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        fail("signoff is not installed")
    log = run.stdout + run.stderr
    (folder / "signoff.txt").write_text(log)
    lines = [line for line in log.splitlines() if line.strip()]
    verdict = lines[-1] if lines else ""
    if not verdict.startswith("SIGNOFF "):
        fail(f"signoff gave no verdict for {folder.name}, see {folder / 'signoff.txt'}")
    return log, verdict


def main():
    parser = argparse.ArgumentParser(description="the bench on copies of the RTL at other values of QUEUES")
    parser.add_argument("queues", type=int, nargs="+")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "bench_queues")
    parser.add_argument("-j", "--cores", type=int, default=4)
    parser.add_argument("--patch", type=Path, help="patch applied to every copy, for the bad case")
    options = parser.parse_args()

    missed = []
    for queues in options.queues:
        folder = options.work / f"q{queues}"
        copy_sources(folder, queues, options.patch)
        config = write_description(folder)
        log, verdict = run_bench(folder, config, options.cores)
        print(f"QUEUES = {queues}")
        for line in log.splitlines():
            if re.match(r"\s*(PASS|FAIL|N/A)\s+(design|bench)\b", line) or re.match(r"\s+(pass|fail)\s", line):
                print(f"  {line.strip()}")
        print(f"  {verdict}")
        # --only makes the verdict PARTIAL at best, so the two checks' own lines decide
        if not re.search(r"^\s*PASS\s+design\b", log, re.M) or not re.search(r"^\s*PASS\s+bench\b", log, re.M):
            missed.append(queues)

    if missed:
        print(f"bench at QUEUES FAILED: {', '.join(str(queues) for queues in missed)}")
        sys.exit(1)
    print("bench at QUEUES passed: " + ", ".join(str(queues) for queues in options.queues))


if __name__ == "__main__":
    main()
