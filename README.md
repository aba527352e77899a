# Antigorite-MCS

Antigorite-MCS is the 16-port multicast crossbar scheduler of one switching pipe. It queues cell descriptors
from 16 inputs in per-input fanout-class queues, looks up each cell's fanout bitmap in a 1,024-group table,
and makes one crossbar match per 8-cycle slot with three grant-accept iterations and fanout splitting. It is
one flat block on ASAP7, RVT and LVT cells only, at 800 MHz, with 20 SRAM macros, on an L-shaped outline
whose notch holds the shared-buffer manager.

![Routed layout](doc/images/mcs_routed.png)

The picture is the routed layout after the ECO stage of run 004 (commit b513ddf), drawn by
`flow/picture.tcl` and reduced to 640 pixels by ImageMagick. The 16 descriptor RAMs sit at the north edge of
the west arm and the south and east edges of the east arm, and the four group-table macros at the west side
of the elbow.

**Status: signed off.** `signoff run signoff/mcs.toml` on the layout built from commit b513ddf ended in
`SIGNOFF PASS` with every check passed or not applicable, and the project's own checks passed on the same
layout (run 004 in `runs/`). `make signoff` from a clean copy of commit a8ac7fa gave `SIGNOFF PASS` again, 29 checks passed with the record check. The RTL is frozen as of commit dbd0c66 with the outline given in the plan
(bounding-box die area 53,617.5 um2). Power and IR drop are estimates, because the RAMs have typical-only
Liberty and no layout in the kit.

## Targets

Figures come from run 004 (commit b513ddf), sign-off's own figures unless the row names a project script.

| Target (specification) | Measured | State |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 800 MHz | +42.1 ps WNS (func), +1,023 ps (shift) | met |
| Hold at SS and FF | +37.5 ps at SS, +14.1 ps at FF, both modes | met |
| No SLVT instance, clock tree, tie and filler cells included | 0 SLVT (`scripts/vt_mix.py` on the ECO layout) | met |
| At least 30% RVT standard cells | 97.7% of 67,504 cells, taps and fill apart (`scripts/vt_mix.py`) | met |
| Static IR drop at most 3% on VDD and VSS | 1.61% VDD, 1.81% VSS, bumps every 43.2 um per rail | met (estimate) |
| One match per 8 cycles under the workload | `match_interval_cycles` 8 | met |
| Match latency within 9 cycles | `match_latency_cycles` 8 | met |
| About 50,000 placed instances, 20 macros | 67,504 cells, 6,110 taps, 20 macros at `QUEUES` = 3, the nearest allowed value | as near as the range allows |
| 46% utilization of the L at the floorplan | 45.96% (`scripts/floorplan_check.py`) | met |
| Scan: 16 chains on core_clk, one on cfg_clk | 17 chains, 11,505 flops, shifted on the netlist (`scripts/scan_shift_check.py`) | met |
| Clock tree | core_clk skew 23 ps, insertion 258 ps at SS, clock-pin slew 34 ps | met |
| DRC, LVS, routing | 0 violations beyond the kit's stock markers, LVS clean, 0 router violations | met |
| Coverage and mutants | 99.6% lines, 99.5% branches; 26 of 30 and 16 of 20 mutants caught | met |

This is one flat level, so no flat timing across a hierarchy is needed.

Open items, none of which the sign-off command judges:

- The router's own check marks the 640 pins on the notch edges (DRT-9950); sign-off's routing check finds no
  violation there.
- Four mutant survivors of the default draw change no output that the specification defines (see
  `doc/verification.rst`).

## Building

The flow is driven by make. Each stage saves its database under `build/mcs/` and restarts from the stage
before it.

| Command | Result |
|---|---|
| `make ci` | the test command: RTL checks, bench and mutants, the flow through placement, equivalence, early sign-off and the project's own checks |
| `make synth` | synthesized netlist |
| `make floorplan` | L outline, macros, taps and scan swap, power grid, pins |
| `make place` | global placement with scan stitching, detailed placement, placed timing and picture |
| `make eco views` | clock tree, routing, fill, final database and GDS, ECO stage, then the hand-off views: GDS, abstract LEF of the L, Liberty at SS and FF, netlist, SPEF at both corners, the SDC of each mode and the Vt-mix report in `build/mcs/views/` |
| `make signoff` | everything above from a clean checkout, the project's own checks and the sign-off command |
| `make bumps` | regenerates the IR feed points in `signoff/mcs.bumps.toml` from the final layout |
| `make model-check` | times a parent of one Liberty view at SS and FF against the flat block, port group by port group, in `build/mcs/model_check/` |
| `make notch-route` | routes a parent of one block with a flop on each of the 320 `deq_` pins through the abstract LEF, in `build/notch_route/`, and fails on a pin without access, global overflow, a router marker or an open |

The project needs the tools of `tools/README.rst` (synthesis, layout, simulation and equivalence), Python 3,
KLayout's Python module for the GDS merge, and the sign-off command `signoff`, which reads `signoff/mcs.toml` and the locked limits `signoff/mcs.limits.toml`.
Only its `SIGNOFF PASS` verdict counts as signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `models/` holds the macros' simulation models |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, pins, placement, scan and later stages |
| `parent/` | parent netlists of one block: one with constraints for checking the timing views, one routed to the notch pins through the abstract |
| `scripts/` | the project's own checks (Vt mix, floorplan targets, scan shift, four-state reset, clock report) |
| `signoff/` | sign-off configuration and pending list |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table and records of the runs |
