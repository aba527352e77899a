#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTS = ["reset_both", "drops"]


def fail(message):
    print(f"four-state check FAILED: {message}")
    sys.exit(1)


def design_files(design, rtl_folder):
    files = [ROOT / name for name in design["files"]]
    if rtl_folder is not None:
        files = [rtl_folder / path.name for path in files]
    return files


# the macros may stand in a file that the configuration includes
def macro_models(config_path):
    config = tomllib.loads(config_path.read_text())
    models = []
    for macro in config.get("macro", []):
        models += [ROOT / name for name in macro["model"]]
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        models += macro_models(ROOT / name)
    return models


def cell_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    cells = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    libraries = sorted(cells.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not libraries:
        fail(f"no sequential cell models in {cells}")
    return libraries[:1]


def main():
    parser = argparse.ArgumentParser(description="bench runs of the RTL in four states; no control output may be unknown after reset")
    parser.add_argument("--rtl", type=Path, help="folder that replaces rtl/ for every design file")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tb" / "four_state")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--config", default="signoff/mcs.toml", help="sign-off configuration that names the macro models")
    parser.add_argument("--tests", nargs="+", default=TESTS)
    parser.add_argument("--extra-bench", action="store_true", help="the files of the configuration's first extra bench")
    parser.add_argument("--bench-file", type=Path, action="append", default=[],
                        help="a file that replaces the bench's file of the same name")
    options = parser.parse_args()

    template = os.environ.get("FOUR_STATE_SIMULATE")
    if not template:
        fail("FOUR_STATE_SIMULATE is not set; tools/tools.mk gives the simulator command")

    design = json.loads((ROOT / options.design).read_text())
    bench = design["bench"]
    models = macro_models(ROOT / options.config)
    if not models:
        fail(f"{options.config} names no macro models")
    if options.extra_bench:
        extra = tomllib.loads((ROOT / options.config).read_text()).get("extra_bench", [])
        if not extra:
            fail(f"{options.config} has no extra bench")
        bench = extra[0]
    bench_files = [ROOT / name for name in bench["files"]]
    for replacement in options.bench_file:
        matches = [n for n, path in enumerate(bench_files) if path.name == replacement.name]
        if not matches:
            fail(f"the bench has no file named {replacement.name}")
        for n in matches:
            bench_files[n] = ROOT / replacement
    sources = design_files(design, options.rtl) + models + bench_files
    for path in sources:
        if not path.is_file():
            fail(f"missing source {path}")

    options.work.mkdir(parents=True, exist_ok=True)
    listing = options.work / "files.f"
    lines = [f"-v {library}" for library in cell_libraries()] + [str(path) for path in sources]
    listing.write_text("\n".join(lines) + "\n")
    period = design["clocks"][0]["period_ns"]

    for test in options.tests:
        command = template.replace("{top}", bench["top"]).replace("{files}", str(listing))
        command += f" +test={test} +period_ns={period}"
        log = options.work / f"{test}.log"
        try:
            run = subprocess.run(shlex.split(command), cwd=ROOT, capture_output=True, text=True, timeout=options.timeout)
        except FileNotFoundError:
            fail(f"the simulator in '{command}' is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{test} did not finish within {options.timeout} s")
        log.write_text(run.stdout + run.stderr)
        printed = [line for line in run.stdout.splitlines() if line.strip()]
        errors = [line for line in printed if line.startswith("ERROR")]
        if errors:
            fail(f"{test}: {errors[0]}")
        if run.returncode != 0:
            fail(f"{test} ended with exit code {run.returncode}, see {log}")
        if not printed or printed[-1] != "BENCH PASS":
            fail(f"{test} did not end with BENCH PASS, see {log}")
        print(f"{test}: no unknown control output after reset")
    print("four-state check passed")


if __name__ == "__main__":
    main()
