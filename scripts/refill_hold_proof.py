#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOFS = ROOT / "proofs"
MANAGER_FILES = ["mcs_slot_counter.sv", "mcs_clock_gate.sv", "mcs_sram_256x34.sv", "mcs_queue_drop_fifo.sv",
                 "mcs_queue_state.sv", "mcs_queue_manager.sv"]
CLASSIFIER_FILES = ["mcs_slot_counter.sv", "mcs_clock_gate.sv", "mcs_sram_256x32.sv", "mcs_classifier.sv"]
MANAGER_PROBES = ["slot_cycle", "read_flight", "landing_valid", "write_early_queue", "refill", "read_issue",
                  "notice_count"]


def fail(message):
    print(f"refill hold proof FAILED: {message}")
    sys.exit(2)


def job_text(mode, depth, top, parameters, rtl_files, instance, probes):
    chparam = " ".join(f"-set {name} {value}" for name, value in parameters.items())
    connects = "\n".join(f"connect -set {probe} {instance}.{probe}" for probe in probes)
    sources = " ".join(path.name for path in rtl_files)
    files = "\n".join(str(path) for path in [PROOFS / "kit_models.sv", PROOFS / "refill_hold.sv"] + rtl_files)
    return f"""[options]
mode {mode}
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal -sv kit_models.sv
read_verilog -sv {sources}
read_verilog -formal -sv refill_hold.sv
chparam {chparam} {top}
hierarchy -top {top}
proc
flatten
{connects}
prep -top {top}

[files]
{files}
"""


def run_job(work, name, text, timeout):
    job = work / f"{name}.sby"
    job.write_text(text)
    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", job.name], cwd=work, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("sby is not installed")
    except subprocess.TimeoutExpired:
        return name, "timeout", f"no answer within {timeout} s", timeout
    seconds = time.monotonic() - start
    (work / f"{name}.log").write_text(run.stdout + run.stderr)

    # a bare DONE line with its status is the only verdict taken
    done = re.search(r"DONE \((\w+), rc=\d+\)", run.stdout)
    if not done:
        return name, "error", f"sby gave no verdict, see {work / name}.log", seconds
    status = done.group(1)
    detail = ""
    if status == "PASS" and "mode prove" in text:
        steps = [int(step) for step in re.findall(r"induction: ##.*Trying induction in step (\d+)", run.stdout)]
        depth = int(re.search(r"depth (\d+)", text).group(1))
        detail = f"base case {depth} steps, induction over {depth - min(steps)} steps" if steps else ""
    elif status == "PASS":
        reached = re.search(r"reached cover statement .* step (\d+)", run.stdout)
        detail = f"reached in step {reached.group(1)}" if reached else ""
    elif status == "UNKNOWN":
        detail = "no counterexample in the base case, induction failed"
    else:
        failed = re.search(r"failed assertion .*", run.stdout)
        unreached = re.search(r"Unreached cover statement at .*", run.stdout)
        detail = (failed or unreached).group(0) if (failed or unreached) else status
    return name, status, detail, seconds


def main():
    parser = argparse.ArgumentParser(description="k-induction proof that the refill read is never held by its drop notices")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "proofs" / "refill_hold")
    parser.add_argument("--queues", type=int, default=3)
    parser.add_argument("--depth", type=int, default=100, help="steps of the base case, two a core_clk cycle")
    parser.add_argument("--cover-depth", type=int, default=120)
    parser.add_argument("--cover-inputs", type=int, nargs="*", default=[1],
                        help="local inputs whose cover must reach a read issued with two notices waiting")
    parser.add_argument("--jobs", type=int, default=2, help="sby runs at a time, each with two solver processes")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    for tool in ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    rtl = options.rtl.resolve()
    manager_files = [rtl / name for name in MANAGER_FILES]
    classifier_files = [rtl / name for name in CLASSIFIER_FILES]
    for path in manager_files + classifier_files:
        if not path.is_file():
            fail(f"missing source {path}")

    if options.work.exists():
        shutil.rmtree(options.work)
    options.work.mkdir(parents=True)

    # the bus timing that the manager proofs assume, each local input's proof, and covers that show the
    # assumptions still reach the limit; a cover costs minutes, so only a few inputs get one
    jobs = [("bus", job_text("prove", options.depth, "bus_slot", {"QUEUES": options.queues}, classifier_files,
                             "u_classifier", ["slot_cycle"]))]
    for local in range(8):
        parameters = {"QUEUES": options.queues, "INPUT": local}
        jobs.append((f"hold_{local}", job_text("prove", options.depth, "refill_hold", parameters, manager_files,
                                               "u_manager", MANAGER_PROBES)))
    for local in options.cover_inputs:
        parameters = {"QUEUES": options.queues, "INPUT": local}
        jobs.append((f"limit_{local}", job_text("cover", options.cover_depth, "refill_hold", parameters,
                                                manager_files, "u_manager", MANAGER_PROBES)))

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: run_job(options.work, job[0], job[1], options.timeout), jobs))
    elapsed = time.monotonic() - start

    print(f"rtl {rtl}, QUEUES {options.queues}")
    for name, status, detail, seconds in results:
        print(f"{name:10} {status:8} {seconds:6.0f} s  {detail}")
    print(f"{len(results)} runs in {elapsed:.0f} s")
    missed = [name for name, status, _, _ in results if status != "PASS"]
    if missed:
        print(f"refill hold proof FAILED: {', '.join(missed)}")
        sys.exit(1)
    print("refill hold proof: PROVED")


if __name__ == "__main__":
    main()
