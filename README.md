# Antigorite-MCS

Antigorite-MCS is the 16-port multicast crossbar scheduler of one switching pipe. It queues cell descriptors from
16 inputs in per-input fanout-class queues, looks up each cell's fanout bitmap in a 1,024-group table, and makes
one crossbar match per 8-cycle slot with three grant-accept iterations and fanout splitting. It is one flat block
on ASAP7, RVT and LVT cells only, with 20 SRAM macros, on an L-shaped outline whose notch holds the shared-buffer
manager. It comes in two speed grades, 800 MHz and 900 MHz, on two footprints, the L of the RTL freeze and a compact
L of 80% of its area. A derivative, `mcs_4k`, holds 4,096 groups in two 256x256 table macros on the L of the RTL
freeze at 800 MHz.

![Routed layout of mcs_compact_900](doc/images/mcs_compact_900_routed.png)

The picture is the routed layout of release 1.6 (`mcs_compact_900`), release 1.4's function at 900 MHz on the
compact L of release 1.5. The [release history](doc/release_history.rst) describes every release with its
pictures.

## Targets

Figures are sign-off's own unless the row names a project script or the flow. Those of release 1.7 (`mcs_4k`) come
from its release run (run 034), which gave the figures of its recording run (run 033). Those of release 1.6 (`mcs_compact_900`) come
from its release run (run 031), which gave the figures of its recording run (run 030), those of release 1.5 (`mcs_compact`) from its release run (run 027), and those
of the 1.2 grade (`mcs_900`) from run 016, else from run 015. Power is sign-off's at TT on the locked workload:
1.6 and 1.5 in the workload's measuring phase, which is their target, the 1.2 grade over the whole run.
Utilization is the floorplan check's, over the L's core, at the floorplan and on the routed layout.

| Target (specification) | 1.7, 4,096 groups, 800 MHz (`mcs_4k`) | 1.6, 900 MHz (`mcs_compact_900`) | 1.5, 800 MHz (`mcs_compact`) | 1.2, 900 MHz (`mcs_900`) | State |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, RAM derates of the plan | +66.1 ps at 1.25 ns, +1,047 ps | +36.2 ps at 1.111 ns (func), +1,034 ps (shift) | +70.1 ps at 1.25 ns, +1,037 ps | +39.2 ps at 1.111 ns, +1,014 ps | met (RAM paths estimates) |
| Hold at SS and FF, both modes | +32.9 and +14.0 ps | +40.8 ps at SS, +14.4 ps at FF | +38.4 and +14.1 ps | +40.6 and +14.2 ps | met |
| RAM gate enables at the gates' clock pins (plan, Release 1.4) | +163.3 ps setup at SS, +132.4 ps hold at FF (flow) | +103.1 ps setup at SS, +132.5 ps hold at FF | +157.5 and +127.5 ps | no RAM gates | met |
| Port budgets, drivers and loads | shares of the period, passed | absolute, `sdc` and `constrained` passed | shares of the period, passed | absolute, passed | met |
| `scan_en` timed to every scan flip-flop and clock gate | the same | shift mode at SS and FF | the same | the same | met |
| No SLVT instance, clock tree, tie and filler cells included | 0 SLVT | 0 SLVT | 0 SLVT | 0 SLVT | met |
| At least 30% RVT standard cells (`scripts/vt_mix.py`) | 94.3% of 74,951 | 88.8% of 72,500, spares included | 96.1% of 69,467 | 92.0% of 70,963 | met |
| Static IR drop at most 3% | 1.79% VDD, 1.33% VSS, 32 mW a table macro | 1.46% VDD, 1.23% VSS (measuring phase) | 1.29% VDD, 1.10% VSS (measuring phase) | 1.89% VDD, 2.02% VSS | met (estimate) |
| Power on the workload, typical corner | 135.7 mW in the measuring phase, no goal (1.4: 87.3 mW) | 98.7 mW in the measuring phase, goal 99.2 mW (plan, Release 1.6) | 87.6 mW, goal 88.2 mW | 133.7 mW | met (estimate) |
| One match per 8 cycles, latency within 9 cycles | 8 and 8 | 8 and 8 cycles | 8 and 8 | 8 and 8 | met |
| Outline | L of the RTL freeze, frozen against 1.4 | compact L, 42,834.4 um2, frozen against 1.5 | compact L, 42,834.4 um2 (80% of 1.1's) | L of the RTL freeze, 53,617.5 um2, frozen against 1.1 | met |
| Utilization of the L's core (`scripts/floorplan_check.py`) | 58.5% at the floorplan (58.5 +- 1), 62.6% routed | 59.0% at the floorplan (58.3 +- 1), 63.7% routed | 58.3%, 62.6% | 46.6%, 49.7% | met |
| Pins and abstract | pins outside `arr_` and supplies equal to 1.4's, `arr_group` 16 x 12 | equal to 1.5's (`scripts/abstract_compare.py`) | 1.1's names, layers, edges and order on the new edges (`--new-outline`) | equal to 1.1's | met |
| About 50,000 placed instances, 20 macros | 74,951 cells (1,158 spares, 18 RAM gates), 18 macros | 72,500 cells (1,137 spares, 20 RAM gates), 5,490 taps, 20 macros | 69,467 cells (1,116 spares), 5,490 taps | 70,963 cells | as near as the range allows |
| Scan: 16 chains on core_clk, one on cfg_clk | 17 chains, 12,797 flops | 17 chains, 12,239 flops (`scripts/scan_shift_check.py`) | 17 chains, 12,237 flops | 17 chains, 12,113 flops | met |
| Clock tree | skew 29 ps, clock-pin slew 35 ps | core_clk skew 24 ps, clock-pin slew 25 ps at TT | 33 and 33 ps | 29 and 33 ps | met |
| DRC, LVS, routing on M1 to M7, supplies on M9 | the same | 0 violations beyond the kit's stock markers, LVS clean | the same | the same | met |
| Coverage and mutants | 99.7% lines, 99.5% branches; 28 of 30 and 17 of 20 | 99.6% lines, 99.5% branches; 28 of 30 and 17 of 20 | the same | the same | met |
| Hand-off views, checked (`make abstract`, `make model-check`, `make notch-route`) | `build/mcs_4k/views/`, model within 2 ps, notch route clean | `build/mcs_compact_900/views/`, model within 2 ps (worst 0.8 ps), notch route clean | `build/mcs_compact/views/` | `build/mcs_900/views/` | met |

This is one flat level, so no flat timing across a hierarchy is needed.

**Status: release 1.7 signed off; the mended layouts signed off, not yet released.** Release 1.7 is commit
cb5c127. It adds `mcs_4k`, release 1.4's function with a 4,096-group table in two 256x256 macros, on the L of the
RTL freeze at 800 MHz. From a clean checkout of that commit, one `make signoff` rebuilt every layout, found every
earlier DEF equal to its committed checksum and the derivative's byte for byte as in run 033, ran every own check
with no failure, gave `SIGNOFF PASS` on all nine configurations and exited 0, and the release run of
`signoff/mcs_4k.toml` on the same build passed with the lock and record (run 034). Figures that rest on the RAMs'
typical-only models are estimates.

Two faults of release 1.4's function were found after that: `EMPTY` could read an input empty while its cell was
in its lookup, and both resets during a base table write could leave the two table copies different (release
history, Known issues). The mends are patches on a copy of the 1.4 sources in `fixes/`, with their model, bench
and two new runs, which fail on the unmended RTL (`make fixes-before`). From commit 08ab3c4 on, `mcs_lp`,
`mcs_compact`, `mcs_compact_900` and `mcs_4k` are built from the mended sources, each laid out anew with every own
check passing. Each mended layout passed sign-off with record on the sources of commit da6b995, and then the
release bars (`--release`, lock and record included) from a clean clone of commit e0a316e on that build (run 035).
`runs/signoff.csv` holds their figures:

| Mended layout | Sign-off | Setup at SS | Hold at FF | Power, goal |
|---|---|---|---|---|
| `mcs_lp` | `SIGNOFF PASS`, 29 passed | +43.9 ps | +13.9 ps | 87.45 mW, at most 96.6 |
| `mcs_compact` | `SIGNOFF PASS`, 28 passed | +95.5 ps | +14.5 ps | 87.70 mW, at most 88.2 |
| `mcs_compact_900` | `SIGNOFF PASS`, 29 passed | +39.4 ps at 1.111 ns | +14.1 ps | 98.21 mW, at most 99.2 |
| `mcs_4k` | `SIGNOFF PASS`, 29 passed | +84.3 ps | +13.3 ps | 135.43 mW, no goal |

No `make signoff` from a clean checkout, which rebuilds every layout, has yet been run on the mended layouts. The layouts of releases 1.4 to 1.7
as released rebuild at commit cb5c127, whose checksums `runs/released_defs_1_7.sha256` keeps.

## Open items

None of these is judged by the sign-off command. The main ones are these:

- Sign-off ran no crosstalk, noise, dynamic IR drop or electromigration analysis, which the chip must run.
- Releases 1.4 to 1.6 are judged on power in the measuring phase only, with no glitch power.
- The RAM gates' assertions run on the RTL only.
- The timing views are pessimistic at the outputs and carry the clock port's wire only as a lumped load.
- Sign-off's RTL check rests a few compare points on random cycles, where the project's own proofs stand in.
- The bench runs the grades' 1.111 ns clock at 1.112 ns, at its 1 ps resolution.
- Release 1.5 gives back 0.26 mW of power against 1.4, since its wire length did not fall with the area.
- Release 1.6 meets its power goal, the floor of 99.2 mW, by 0.46 mW, with 6.7% more wire than release 1.5.
- Release 1.6's bench checker keeps windows of 14 and 40 cycles that are too loose; the derivative's bench sets
  them to 5 and 1.
- Release 1.7's placement with spares read -92.4 ps at SS, 7.4% of the period, before the tree stage repaired it.
- The mended layouts pass the release bars but are not released: no `make signoff` from a clean checkout has been
  run on them.
- The benches of releases 1.0 to 1.7 take a call's random arguments in an order that the two simulators do not
  share, give `drain` a fixed 6,000 cycles and leave withdrawals on after `random`. Only the mended bench is
  mended, and no sign-off entry of the earlier benches runs a test after `random`.
- The mended layouts keep `REVISION` 0x01, so software cannot tell them from the released ones.

The full list gives each item with its reason under
[Release history, Open items](doc/release_history.rst#open-items).

## Building

The flow is driven by make. Each stage saves its database under `build/mcs/` and restarts from the stage before
it. CI runs `.ci/run`, which calls the test command `make ci`. The release history gives the targets of
releases 1.2 to 1.6 in full.

| Command | Result |
|---|---|
| `make ci` | the test command, in six lanes side by side: RTL checks, bench and mutants of every function, the flow of both grades, of `mcs_spare`, `mcs_lp`, `mcs_compact`, `mcs_compact_900` and `mcs_4k` through placement, both compact spare sites, equivalence, early sign-off and the project's own checks with their bad inputs |
| `make synth` | synthesized netlist |
| `make floorplan` | the frozen L, macros, taps and scan swap, power grid, pins |
| `make place` | global placement with scan stitching, detailed placement, placed timing and picture |
| `make eco` | clock tree, routing, fill, final database and GDS, and the last repairs: the routed 1.0 database `build/mcs/7_eco.odb` |
| `make eco1` | the ECO 1 copy and its reference netlist in `build/eco1/`, the ECO stage on the 1.0 database (`build/mcs/8_eco1.odb`), its GDS and timing reports |
| `make views` | the hand-off views of the ECO layout in `build/mcs/views/`, listed in the integration notes under Views, and with `RELEASE_STAGE=7_eco` those of 1.0 |
| `make own-checks` | Vt mix, floorplan and outline, abstract, timing views against the block, parent routing to the notch pins, scan shift, four-state reset, the bound counter check, the ECO's equivalence proof, clock reports, and the 1.0 checksum |
| `make grade900`, `spare-base`, `eco2-layout`, `lp-layout`, `compact-layout`, `compact900-layout` | the 1.2 grade, the two layouts of release 1.3, `mcs_lp`, `mcs_compact` and `mcs_compact_900`, each with a views and an own-checks target (`grade900-views`, `compact900-own-checks` and the like) |
| `make compact900-worklist`, `compact-wire-classes`, `compact-clock-latency` | release 1.5's routed database timed at 1.111 ns by path class, routed wire of 1.4 and 1.5 by net class, and both trees' clock arrivals by sink group |
| `make compact-bare-congestion`, `compact-congestion` | the compact L's placement without and with spares globally routed on a copy, demand per track and overflow by region against release 1.4's placement, and a map, in `build/congestion/` |
| `make fixes-src`, `fixes-bench`, `fixes-before` | the mended copy in `build/fixes/src/`, every run of its bench, and its two new runs on the unmended RTL, where each must fail |
| `make table4k-layout`, `table4k-views`, `table4k-own-checks` | the 4,096-group derivative `mcs_4k` in `build/mcs_4k/`, its views and the own checks of `mcs_lp`, with its bench, faults and window in `table4k/` |
| `make signoff` | every layout from a clean checkout, their DEFs against `runs/released_defs.sha256` (1.0 to 1.3 as released, the mended layouts), and the sign-off command on `mcs_4k` (first, while the others are built), `mcs_compact_900` (1.6), `mcs_compact` (1.5), `mcs_lp` (1.4), `mcs_spare` and `mcs_eco2` (1.3), `mcs` (1.0), `mcs_eco1` (1.1) and `mcs_900` (1.2), one run at a time while the project's own checks run beside them |
| `make pictures`, `make bumps`, `make leakage` | the routed picture and the new cells of ECO 1, the IR feed points of `signoff/mcs.bumps.toml` from the final layout, and the leakage at the typical and slow corners |
| `make model-check` | a parent of one Liberty view timed at SS and FF against the flat block, port group by port group, in `build/mcs/model_check/` |
| `make notch-route` | a parent with a flop on each of the 320 `deq_` pins routed through the abstract LEF, in `build/notch_route/`, failing on a pin without access, global overflow, a router marker or an open |
| `make proof-refill-hold` | the k-induction proof that waiting drop notices never hold a refill read, in `build/proofs/refill_hold/`, which `proof-refill-hold-bad` must fail with the limit lowered |
| `make bench-queues` | the bench at `QUEUES` of 4 and 5 on patched copies, judged by sign-off's design and bench checks, in `build/bench_queues/`, which `bench-queues-bad` must fail |

The project needs the tools of `tools/README.rst` (synthesis, layout, simulation and equivalence), Python 3,
KLayout's Python module for the GDS merge, SymbiYosys with Yosys and Yices for the refill hold proof, and the
installed sign-off command `signoff`, which reads a configuration `signoff/NAME.toml` for each layout and the locked limits
`signoff/mcs.limits.toml`, `signoff/mcs_900.limits.toml`, `signoff/mcs_compact.limits.toml`,
`signoff/mcs_compact_900.limits.toml` or `signoff/mcs_4k.limits.toml`. Only its `SIGNOFF PASS` verdict counts as signed off.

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
| `fixes/` | the mends of `EMPTY` and of the base table write on a copy of the 1.4 sources: RTL, model and bench patches, the design descriptions of the mended copy and of its 900 MHz grade, and their make rules |
| `compact/` | release 1.5's spare sites and reach and its make rules |
| `compact900/` | release 1.6's design description, bench patch, power window, spare sites and reach and its make rules |
| `table4k/` | the 4,096-group derivative's model, RTL and bench patches, design description, power window, spare sites and reach, and its make rules |
| `doc/` | plan, interface specification, integration notes, design review, verification notes and [release history](doc/release_history.rst) |
| `runs/` | [table](runs/index.rst) and records of the runs |
| `tools/` | the tools' make include and scripts, their versions and which tool runs each step (see `tools/README.rst`) |
