# Antigorite-MCS

Antigorite-MCS is the 16-port multicast crossbar scheduler of one switching pipe. It queues cell descriptors
from 16 inputs in per-input fanout-class queues, looks up each cell's fanout bitmap in a 1,024-group table,
and makes one crossbar match per 8-cycle slot with three grant-accept iterations and fanout splitting. It is
one flat block on ASAP7, RVT and LVT cells only, at 800 MHz, with 20 SRAM macros, on an L-shaped outline
whose notch holds the shared-buffer manager.

![Placed layout](doc/images/mcs_placed.png)

The picture is the detailed placement of run 002 (commit 0b84717), drawn by `flow/picture.tcl` and reduced
to 640 pixels. The 16 descriptor RAMs sit at the north edge of the west arm and the south and east edges of
the east arm, and the four group-table macros at the west side of the elbow.

**Status: not signed off.** The design has reached detailed placement; the clock tree, routing, GDS and the
full sign-off run are not done yet, so every layout, timing and power target below is still open.

## Targets

Figures come from commit 0b84717 unless the row names another run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 800 MHz | +70.7 ps WNS, 0 TNS after placement, ideal clocks | run 002 | open: no clock tree or parasitics yet |
| Hold at SS and FF | not run | | open |
| No SLVT instance, clock tree, tie and filler cells included | 0 SLVT on the placed DEF (`scripts/vt_mix.py`) | run 002 | open: judged on the routed netlist |
| At least 30% RVT standard cells | 93.7% RVT of 62,485 cells, taps apart | run 002 | open: judged on the routed netlist |
| Static IR drop at most 3% on VDD and VSS | not run | | open |
| One match per 8 cycles under the workload | `FIGURE match_interval_cycles 8` | bench `+test=workload` on the RTL | met on the RTL |
| Match latency within 9 cycles | `FIGURE match_latency_cycles 8` | bench `+test=workload` on the RTL | met on the RTL |
| About 50,000 placed instances, 20 macros | 62,485 cells, 6,110 taps, 20 macros | run 002 | `QUEUES` = 3 is the nearest allowed value |
| 46% utilization of the L at the floorplan | 45.96% (cells, taps and macros over the L's core) | run 002 | met |
| Placed WNS within 5% of the period before RTL freeze | +70.7 ps | run 002 | met |

## Building

The flow is driven by make. Each stage saves its database under `build/mcs/` and restarts from the stage
before it.

| Command | Result |
|---|---|
| `make ci` | the test command: RTL checks, bench and mutants, the flow through placement, equivalence, early sign-off and the project's own checks |
| `make synth` | synthesized netlist |
| `make floorplan` | L outline, macros, taps and scan swap, power grid, pins |
| `make place` | global placement with scan stitching, detailed placement, placed timing and picture |

The project needs the tools of `tools/README.rst` (synthesis, layout, simulation and equivalence) and the
sign-off command `signoff`, which reads `signoff/mcs.toml` and the locked limits `signoff/mcs.limits.toml`.
Only its `SIGNOFF PASS` verdict counts as signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `models/` holds the macros' simulation models |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, pins, placement, scan and later stages |
| `scripts/` | the project's own checks (Vt mix, floorplan targets, scan shift, four-state reset, clock report) |
| `signoff/` | sign-off configuration and pending list |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table and records of the runs |
