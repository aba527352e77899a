#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
COMPARE = ROOT / "scripts" / "mask_layers.py"
GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)


def small_layout(path, gate_shift=0, metal_shift=0, extra_layer=None, top_name="mcs_top", extra_cell=False):
    # an inverter-like cell placed twice and wired in M1 and M2
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("cell_a")
    layer = {key: layout.layer(*key) for key in (GATE, ACTIVE, M1, M1_PIN, M2, V1)}
    cell.shapes(layer[ACTIVE]).insert(db.Box(0, 0, 800, 400))
    cell.shapes(layer[GATE]).insert(db.Box(300 + gate_shift, -100, 380 + gate_shift, 500))
    cell.shapes(layer[M1]).insert(db.Box(100, 150, 700, 230))
    cell.shapes(layer[M1_PIN]).insert(db.Text("A", db.Trans(db.Vector(150, 190))))
    top = layout.create_cell(top_name)
    for x in (0, 2000):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, 0))))
    top.shapes(layer[M2]).insert(db.Box(400 + metal_shift, 100, 2400 + metal_shift, 180))
    top.shapes(layer[V1]).insert(db.Box(420, 150, 480, 210))
    if extra_layer:
        top.shapes(layout.layer(*extra_layer)).insert(db.Box(0, 0, 100, 100))
    if extra_cell:
        added = layout.create_cell("cell_b")
        added.shapes(layer[M1]).insert(db.Box(0, 0, 300, 80))
        top.insert(db.CellInstArray(added.cell_index(), db.Trans(db.Vector(4000, 0))))
    layout.write(str(path))


def run(base, eco, *flags):
    result = subprocess.run([sys.executable, str(COMPARE), str(base), str(eco), *flags],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Small GDS pairs through the mask-layer compare.")
    parser.add_argument("--work", required=True, help="folder for the cases' files")
    work = Path(parser.parse_args().work)
    work.mkdir(parents=True, exist_ok=True)

    base = work / "base.gds"
    small_layout(base)
    small_layout(work / "equal.gds")
    small_layout(work / "metal_moved.gds", metal_shift=40)
    small_layout(work / "gate_moved.gds", gate_shift=40)
    small_layout(work / "unknown_layer.gds", extra_layer=(77, 0))
    small_layout(work / "other_top.gds", top_name="other_top")
    small_layout(work / "cell_added.gds", extra_cell=True)
    whole = base.read_bytes()
    (work / "cut_half.gds").write_bytes(whole[:len(whole) // 2])
    end = whole.rstrip(b"\0")
    (work / "cut_before_end.gds").write_bytes(end[:-4])

    # case, ECO file, flags, expected exit code, text the output must hold
    cases = [
        ("equal", "equal.gds", ["--expect-base-equal"], 0, "0 of 6 layers differ: none"),
        ("metal moved", "metal_moved.gds", [], 0, "1 of 6 layers differ: 20/0 M2 drawing"),
        ("metal moved, base equal", "metal_moved.gds", ["--expect-base-equal"], 0,
         "every layer below M1 is equal"),
        ("gate moved", "gate_moved.gds", [], 0, "1 of 6 layers differ: 7/0 Gate drawing"),
        ("gate moved, base equal", "gate_moved.gds", ["--expect-base-equal"], 1,
         "mask compare FAILED: base layer 7/0 (Gate drawing) differs: 4 shapes"),
        ("cut in half", "cut_half.gds", [], 1, "mask compare FAILED: "),
        ("cut before ENDLIB", "cut_before_end.gds", [], 1, "no ENDLIB record"),
        ("unknown layer", "unknown_layer.gds", [], 1, "mask compare FAILED: layers not in the kit's layer map: 77/0"),
        ("no top cell", "other_top.gds", [], 1, "has no cell mcs_top"),
        ("cell added, base equal", "cell_added.gds", ["--expect-base-equal"], 1,
         "mask compare FAILED: the cell sets differ: 1 structures only in eco"),
    ]
    failed = 0
    for name, eco, flags, code, text in cases:
        status, output = run(base, work / eco, *flags)
        passed = status == code and text in output
        failed += not passed
        print(f"{'pass' if passed else 'FAIL':<5} {name:<26} exit {status}, expected {code} with '{text}'")
        if not passed:
            print(output)
    print(f"mask layer cases: {len(cases) - failed} of {len(cases)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
