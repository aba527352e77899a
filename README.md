# Antigorite-MCS

Antigorite-MCS is the 16-port multicast crossbar scheduler of one switching pipe. It queues cell descriptors from
16 inputs in per-input fanout-class queues, looks up each cell's fanout bitmap in a 1,024-group table, and makes
one crossbar match per 8-cycle slot with three grant-accept iterations and fanout splitting. It is one flat block
on ASAP7, RVT and LVT cells only, with 20 SRAM macros, on an L-shaped outline whose notch holds the shared-buffer
manager. It comes in two speed grades of one function and one footprint, 800 MHz and 900 MHz.

![Routed layout of mcs_lp](doc/images/mcs_lp_routed.png)

The picture is the routed layout of release 1.4 (`mcs_lp`). The [release history](doc/release_history.rst)
describes every release with its pictures.

## Targets

Figures are sign-off's own unless the row names a project script. Those of release 1.4 (`mcs_lp`) come from its
release run (run 023), which gave the figures of its recording run on the working build (run 022). Those of
release 1.3 (`mcs_eco2`) come from its release run (run 019) and its recording run on the same layout (run 018),
and its power in the measuring phase from run 020. Those of the 900 MHz grade come from run 016, else from run
015. Power is sign-off's at TT on the locked workload: `mcs_lp` in the measuring phase, which is its target, the
others over the whole run.

| Target (specification) | 1.4, 800 MHz (`mcs_lp`) | 1.3, 800 MHz (`mcs_eco2`) | 900 MHz grade | State |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, RAM derates of the plan | +70.7 ps (func), +1,027 ps (shift) | +43.6 ps, +1,013 ps | +39.2 ps at 1.111 ns, +1,014 ps | met (RAM paths estimates) |
| Hold at SS and FF, both modes | +43.0 ps at SS, +13.2 ps at FF | +43.1 and +14.1 ps | +40.6 and +14.2 ps | met |
| RAM gate enables at the gates' clock pins (plan, Release 1.4) | +124.5 ps setup at SS, +132.1 ps hold at FF | no RAM gates | no RAM gates | met |
| Port budgets, drivers and loads | shares of the period, `sdc` and `constrained` passed | the same | absolute, `sdc` and `constrained` passed | met |
| `scan_en` timed to every scan flip-flop and clock gate | shift mode at SS and FF | the same | the same | met |
| No SLVT instance, clock tree, tie and filler cells included | 0 SLVT | 0 SLVT | 0 SLVT | met |
| At least 30% RVT standard cells (`scripts/vt_mix.py`) | 97.4% of 70,633, spares included | 96.4% of 70,035 | 92.0% of 70,963 | met |
| Static IR drop at most 3% | 1.26% VDD, 1.20% VSS (measuring phase) | 1.77% VDD, 1.81% VSS | 1.89% VDD, 2.02% VSS | met (estimate) |
| Power on the workload, typical corner | 87.3 mW in the measuring phase, goal 96.6 mW (20% below 1.3's 120.8 mW there) | 119.4 mW, 109.7 mW in the RAMs | 133.7 mW | met (estimate) |
| One match per 8 cycles, latency within 9 cycles | 8 and 8 cycles | 8 and 8 | 8 and 8 | met |
| Outline of the RTL freeze | die area 53,617.5 um2, frozen against 1.1 with pins, pin order and V7 to M9 | the same, against the base | the same | met |
| About 50,000 placed instances, 20 macros | 70,633 cells (1,158 spares, 20 RAM gates), 6,110 taps, 20 macros | 70,035 cells (1,011 spares) | 70,963 cells | as near as the range allows |
| Scan: 16 chains on core_clk, one on cfg_clk | 17 chains, 12,241 flops with 112 spares (`scripts/scan_shift_check.py`) | 17 chains, 12,211 flops | 17 chains, 12,113 flops | met |
| Clock tree | core_clk skew 24 ps, clock-pin slew 33 ps at TT | 20 and 34 ps | 29 and 33 ps | met |
| DRC, LVS, routing on M1 to M7, supplies on M9 | 0 violations beyond the kit's stock markers, LVS clean | the same | the same | met |
| Coverage and mutants | 99.6% lines, 99.5% branches; 28 of 30 and 17 of 20 | the same | the same | met |
| ECO on the previous database | a new layout for a full-mask revision | ECO 2 in metal: 0 cells added, removed, resized or moved, 293 nets rerouted, 12 masks | not an ECO | met |
| Hand-off views, checked (`make abstract`, `make model-check`, `make notch-route`) | `build/mcs_lp/views/`, abstract equal to 1.1's, model within 2 ps | `build/mcs_spare/views_eco2/`, model within 2 ps with the views of run 021 | `build/mcs_900/views/` | met |

This is one flat level, so no flat timing across a hierarchy is needed.

**Status: release 1.4, signed off.** Release 1.4 is commit 65c71e1. It adds `mcs_lp`, release 1.3's function with
each RAM's clock gated by its own enable, laid out anew as a drop-in of 1.1. From a clean checkout of that
commit, one `make signoff` rebuilt releases 1.0 (its DEF matches the 1.0 checksum), 1.1, 1.2 and 1.3 byte for
byte, laid out `mcs_lp`, ran every own check with no failure, gave `SIGNOFF PASS` on `signoff/mcs_lp.toml`,
`signoff/mcs_spare.toml`, `signoff/mcs_eco2.toml`, `signoff/mcs_eco1.toml`, `signoff/mcs_900.toml` (30 passed
each) and `signoff/mcs.toml` (29 passed), and exited 0 (run 023). The release run of `signoff/mcs_lp.toml` on the
same build passed with the lock and record (30 passed). Later commits change documents and CI, and add a trial
layout on a compact outline (`compact/`) in build folders of its own. Figures that rest on the RAMs' typical-only
models are estimates.

## Open items

None of these is judged by the sign-off command. The main ones are these:

- Sign-off ran no crosstalk, noise, dynamic IR drop or electromigration analysis, which the chip must run.
- Release 1.4's power is judged in the measuring phase only, with no glitch power.
- The RAM gates' assertions run on the RTL only.
- The timing views are pessimistic at the outputs and carry the clock port's wire only as a lumped load.
- Sign-off's RTL check rests a few compare points on random cycles, where the project's own proofs stand in.
- Release 1.3's spare set holds one cluster in the control core's corner tile.

The full list gives each item with its reason under
[Release history, Open items](doc/release_history.rst#open-items).

## Building

The flow is driven by make. Each stage saves its database under `build/mcs/` and restarts from the stage before
it. CI runs `.ci/run`, which calls the test command `make ci`. The release history gives the targets of
releases 1.2 to 1.4 in full.

| Command | Result |
|---|---|
| `make ci` | the test command: RTL checks, bench and mutants of both grades, of ECO 2 and of release 1.4, the flow of both grades, of `mcs_spare` and of `mcs_lp` through placement, equivalence, early sign-off and the project's own checks with their bad inputs |
| `make synth` | synthesized netlist |
| `make floorplan` | the frozen L, macros, taps and scan swap, power grid, pins |
| `make place` | global placement with scan stitching, detailed placement, placed timing and picture |
| `make eco` | clock tree, routing, fill, final database and GDS, and the last repairs: the routed 1.0 database `build/mcs/7_eco.odb` |
| `make eco1` | the ECO 1 copy and its reference netlist in `build/eco1/`, the ECO stage on the 1.0 database (`build/mcs/8_eco1.odb`), its GDS and timing reports |
| `make views` | the hand-off views of the ECO layout in `build/mcs/views/`, listed in the integration notes under Views, and with `RELEASE_STAGE=7_eco` those of 1.0 |
| `make own-checks` | Vt mix, floorplan and outline, abstract, timing views against the block, parent routing to the notch pins, scan shift, four-state reset, the bound counter check, the ECO's equivalence proof, clock reports, and the 1.0 checksum |
| `make grade900`, `spare-base`, `eco2-layout`, `lp-layout` | the 900 MHz grade, the two layouts of release 1.3 and `mcs_lp`, each with a views and an own-checks target (`grade900-views`, `spare-own-checks` and the like) |
| `make signoff` | everything above from a clean checkout, the project's own checks, and the sign-off command on `mcs_lp` (1.4), `mcs_spare` and `mcs_eco2` (1.3), `mcs` (1.0), `mcs_eco1` (1.1) and `mcs_900` (900 MHz grade), one run at a time, in about three hours |
| `make pictures`, `make bumps`, `make leakage` | the routed picture and the new cells of ECO 1, the IR feed points of `signoff/mcs.bumps.toml` from the final layout, and the leakage at the typical and slow corners |
| `make model-check` | a parent of one Liberty view timed at SS and FF against the flat block, port group by port group, in `build/mcs/model_check/` |
| `make notch-route` | a parent with a flop on each of the 320 `deq_` pins routed through the abstract LEF, in `build/notch_route/`, failing on a pin without access, global overflow, a router marker or an open |
| `make proof-refill-hold` | the k-induction proof that waiting drop notices never hold a refill read, in `build/proofs/refill_hold/`, which `proof-refill-hold-bad` must fail with the limit lowered |
| `make bench-queues` | the bench at `QUEUES` of 4 and 5 on patched copies, judged by sign-off's design and bench checks, in `build/bench_queues/`, which `bench-queues-bad` must fail |

The project needs the tools of `tools/README.rst` (synthesis, layout, simulation and equivalence), Python 3,
KLayout's Python module for the GDS merge, SymbiYosys with Yosys and Yices for the refill hold proof, and the
installed sign-off command `signoff`, which reads a configuration `signoff/NAME.toml` for each layout and the locked limits
`signoff/mcs.limits.toml` or `signoff/mcs_900.limits.toml`. Only its `SIGNOFF PASS` verdict counts as signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and the macros' simulation models |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | constraints of both grades by mode (`func`, `shift`), for the flow's repairs and for the views |
| `flow/` | the flow's stages from floorplan to the ECO stages, and the views |
| `parent/` | parents of one block, to check the timing views and to route the notch pins |
| `scripts/` | the project's own checks and the other scripts of the make targets |
| `proofs/` | properties and cell stand-ins of the refill hold proof |
| `tests/cases/` | bad inputs on which each own check must fail |
| `signoff/` | sign-off configurations and limits of both grades |
| `eco/`, `eco2/` | the RTL, model and bench patches and design descriptions of ECO 1 and ECO 2, and ECO 2's make rules |
| `grade900/` | the 900 MHz grade's design description, bench patch and make rules |
| `spare/` | release 1.3's spare sites and reach, and the make rules of its layouts, spare report and mask compare |
| `lp/` | release 1.4's RTL patch, design description, spare sites and reach, power window and make rules |
| `doc/` | plan, interface specification, integration notes, design review, verification notes and [release history](doc/release_history.rst) |
| `runs/` | [table](runs/index.rst) and records of the runs |
| `tools/` | the tools' make include and scripts, their versions and which tool runs each step (see `tools/README.rst`) |
