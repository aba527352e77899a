# Antigorite-MCS

Antigorite-MCS is the 16-port multicast crossbar scheduler of one switching pipe. It queues cell descriptors
from 16 inputs in per-input fanout-class queues, looks up each cell's fanout bitmap in a 1,024-group table,
and makes one crossbar match per 8-cycle slot with three grant-accept iterations and fanout splitting. It is
one flat block on ASAP7, RVT and LVT cells only, with 20 SRAM macros, on an L-shaped outline whose notch holds
the shared-buffer manager. It comes in two speed grades of one function and one footprint, 800 MHz and 900 MHz.

![Routed layout](doc/images/mcs_routed.png)

The picture is the routed layout of release 1.1, drawn by `flow/picture.tcl` and reduced to 640 pixels by
ImageMagick. The 16 descriptor RAMs sit at the north edge of the west arm and the south and east edges of the
east arm, and the four group-table macros at the west side of the elbow.

**Status: release 1.4, signed off.** Release 1.4 is commit 65c71e1. It adds `mcs_lp`, release 1.3's function
with each RAM's clock gated by its own enable, laid out anew as a drop-in of 1.1. From a clean checkout of that
commit, one `make signoff` rebuilt releases 1.0 (its DEF matches the 1.0 checksum), 1.1, 1.2 and 1.3 byte for
byte, laid out `mcs_lp`, ran every own check with no failure, gave `SIGNOFF PASS` on `signoff/mcs_lp.toml`,
`signoff/mcs_spare.toml`, `signoff/mcs_eco2.toml`, `signoff/mcs_eco1.toml`, `signoff/mcs_900.toml` (30 passed
each) and `signoff/mcs.toml` (29 passed), and exited 0 (run 023). The release run of `signoff/mcs_lp.toml` on the
same build passed with the lock and record (30 passed). Later commits change documents and CI only. Figures that
rest on the RAMs' typical-only models are estimates.

Release 1.3 (commit 5cc7e6a) was not signed off by the rule of the specification. From a clean checkout, `make
signoff` rebuilt releases 1.0 to 1.2 byte for byte and gave `SIGNOFF PASS` on all five configurations with the
release run of `mcs_eco2` (run 019), but three of its runs were repeated by hand after the machine ran out of
memory, and the own timing-model check missed on `mcs_spare` and `mcs_eco2` (`scan_out` setup at SS, 2.002 ps
against 2 ps). That miss stood in `signoff/pending` until the views were fixed (run 021). Figures that rest on
the RAMs' typical-only models are estimates.

## Release 1.4: gated RAM clocks

![Routed layout of mcs_lp](doc/images/mcs_lp_routed.png)

The picture is the routed `mcs_lp`, drawn by `flow/picture.tcl` and reduced to 640 pixels by ImageMagick.

- Change: `lp/rtl.patch` on the ECO 2 copy puts an `ICGx4` gate in each RAM wrapper, enabled by the wrapper's
  `ce` and opened by `scan_en`, with the table's reset term on `ce_in` alone. Assertions in the RTL state that each
  macro's clock rises exactly in the cycles with its `ce` set and that the landing, classified and table-read
  registers load only in the cycle after their own read. The model, bench and design description are the ECO 2
  copy's (`make lp-scope`). No register, port or reset value changes, and `REVISION` stays 0x01.
- Power: sign-off judges power in the workload's measuring phase, 2268.75 to 3728.75 ns of the run (`make
  lp-power-window`). There release 1.3 takes 120.8 mW (run 020), so the goal is 96.6 mW, and `mcs_lp` takes
  87.3 mW (run 022). Each RAM's clock-pin power is within 1.7% of 2.69 pJ for each access the bench counted
  (`make lp-ram-power`).
- Layout: from synthesis on the 1.1 floorplan with 55 spare clusters and the `cfg_clk` pair, 1,158 spares,
  with floors of four clusters at the control core and two at each classifier's table registers
  (`lp/spare_reach.txt`). Each RAM gate sits beside its macro's clock pin, and the tree is balanced through the
  gates. Outline, pins, pin order, the V7 to M9 mesh and the abstract equal 1.1's.

| Power at TT by sign-off, mW | Measuring phase, 2268.75 to 3728.75 ns | Whole workload run, 6,740 ns |
|---|---|---|
| 1.3, `mcs_eco2` | 120.8 (run 020) | 119.4 (run 019) |
| 1.4, `mcs_lp` | 87.3 (runs 022 and 023) | 78.9 (run 022, `--only power` without the window) |

## Release 1.3: spare cells and ECO 2

![Spare cells over the ECO 2 layout](doc/images/mcs_eco2_spares.png)

The picture shows the ECO 2 layout with the 48 spare clusters and the `cfg_clk` pair highlighted, drawn by
`flow/picture_spares.tcl` and reduced to 640 pixels by ImageMagick. At this size the 184 spares that ECO 2 uses
cannot be told from the rest; the spare map and the spare report list them.

| Register | 1.1 and 1.2 | 1.3 |
|---|---|---|
| `INPUT_DISABLE` (0x407) | unlisted: reads 0, writes ignored | bit `i` holds input `i`'s `arr_ready` low while its cells drain; cleared by a core reset |
| `CONFIG` (0x406) bits 15:8 | 0 | `REVISION` 0x01 |

- Base layers: `mcs_spare` is release 1.1's function laid out anew on the 1.1 floorplan with 48 clusters of 21
  spare cells and a `cfg_clk` pair, 1,011 cells (1.5% of the logic), 111.3 um2 and 0.16 uW of leakage at TT,
  96 `core_clk` and two `cfg_clk` sinks (plan, Release 1.3: spare cells and ECO 2). The set was fixed before ECO
  2 was written. Outline, pins, pin order, the V7 to M9 mesh and the abstract equal 1.1's.
- ECO 2: `flow/eco2.tcl` maps the change onto 184 spares by distance, flip-flops only among the sinks of the
  ungated `core_clk` tree, reconnects them from their ties and reroutes 281 nets on M1 to M7. No cell is added,
  removed, moved or resized, and sign-off's frozen check holds the base layers, fill and clock tree to
  `mcs_spare`. The chip remakes 12 masks, M2 to M7 and V1 to V6 (`make mask-layers`).
- Counts: ECO 2 puts 184 spare cells to use, those whose inputs left their tie cells, 16 flip-flops and 168
  gates. The stage routes 281 nets again, those whose pins changed, 168 of them new. Sign-off's 293 rerouted
  nets also count 12 neighbouring nets that the router moved while routing them, because sign-off compares
  every net's wiring between the base and ECO layouts (run 018).
- Sources: the RTL, model and bench changes are patches in `eco2/` on top of the ECO 1 copy, applied by `make
  eco2-src` and described by `eco2/design.json`; the patched copy is synthesized as the reference netlist.
- The 900 MHz grade keeps release 1.2's function and reads `REVISION` 0, so software reads `REVISION` before it
  uses `INPUT_DISABLE` (integration notes, Draining one input).

## Release 1.2: the 900 MHz grade

![Routed layout of the 900 MHz grade](doc/images/mcs_900_routed.png)

The 900 MHz grade `mcs_900` is a second layout of release 1.1's function with `core_clk` at 1.111 ns, drawn above
by `flow/picture.tcl` and reduced to 640 pixels by ImageMagick. It is laid out anew from synthesis on the base
grade's floorplan, so its outline, pins and pin order, and the V7 to M9 supply mesh equal those of the routed 1.1
layout (sign-off's frozen check), and its abstract LEF equals the 800 MHz one in every pin and supply shape
(`make abstract-compare`). The chip places either grade in the same slot with the same abstract and bump file.

- Constraints: `constraints/mcs_900_func.sdc` and `mcs_900_flow.sdc` keep every port and reset budget in
  picoseconds and bound the crossings to 1.111 ns; the shift mode is the base grade's.
- Bench: `grade900/design.json` runs the bench at 1.111 ns with `grade900/tb.patch`, which scales each watchdog
  from its 1.25 ns count to the same time (run 012, verification notes).
- Closure: the routed 1.1 layout timed at 1.111 ns had 1,378 failing endpoints down to -100.4 ps (run 013).
  Mapping and repair with LVT open, and recovery of the spare slack to RVT on the global routes, closed it with
  92.0% RVT (runs 014 and 015); the clock, placement and RTL levers were not needed.

## Release 1.1

Release 1.1, the 800 MHz grade, is release 1.0 with ECO 1, made on the routed 1.0 database (plan, Release 1.1: ECO 1):

| Register | 1.0 | 1.1 |
|---|---|---|
| `ZERO_DROPS` (0x404), `PARITY_DROPS` (0x405) | read only, free-running | a read returns the count and clears it at the same `core_clk` edge; writes stay ignored |
| `THRESHOLDS` (0x401) reset value | 0x00401004 (T1 4, T2 16, T3 64 slots) | 0x00200802 (T1 2, T2 8, T3 32 slots) |

The RTL, model and testbench changes are patches in `eco/`, applied by `make eco1-src` to a copy in
`build/eco1/src/`, which `eco/design.json` describes and which is synthesized as the reference netlist of the
change. `flow/eco1.tcl` patches 88 gates into the next-state cones of the 64 counter registers and six
`THRESHOLDS` registers of the routed 1.0 database, beside their registers, with every 1.0 cell locked and
don't-touch. No flip-flop is added, so scan chains and the clock tree are those of 1.0. `signoff/mcs_eco1.toml`
signs the result off against the same locked limits, with a frozen table that holds ports, pins, pin order,
outline, clock tree, placement and the M8 and M9 supply mesh to the 1.0 database.

![New cells of ECO 1](doc/images/mcs_eco1_cells.png)

The new cells (highlighted) beside the counter registers, drawn by `flow/picture_eco1.tcl`.

Release 1.0 still rebuilds: `make` rebuilds its routed database bit for bit (`make release-1.0-rebuilt` checks
the DEF against the checksum of release 1.0 in `runs/release_1_0.sha256`), and `signoff run
signoff/mcs.toml` still signs it off. The interface specification lists the changes from 1.0 under Changes
from release 1.0, and the integration notes tell software how to read the counters.

## Targets

Figures are sign-off's own unless the row names a project script. Those of release 1.4 (`mcs_lp`) come from
its release run (run 023), which gave the figures of its recording run on the working build (run 022). Those of release 1.3 (`mcs_eco2`) come from its release run
(run 019) and its recording run on the same layout (run 018), and its power in the measuring phase from run 020.
Those of the 900 MHz grade come from run 016, else from run 015. Power is sign-off's at TT on the locked
workload: `mcs_lp` in the measuring phase, which is its target, the others over the whole run.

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

## Open items

None of these is judged by the sign-off command.

- The timing views match the flat block within 2 ps at every port group of every layout since run 021. What is
  left, 1.0 to 1.6 ps on the `core_clk` outputs, is the clock port's 81 um wire to the root buffer, which a
  Liberty pin carries only as a lumped load, so a longer wire there would bring the miss back.
- Release 1.3's spare set follows 1.1's logic by tile, so the control core's corner tile, 12.7% logic, holds one
  cluster. ECO 2 took gates from up to 240 um away, 36 spares acting as buffers, and after it the farthest
  standard cell is 169.6 um from a complete unused cluster (54.9 um on the base). The plan's derivation was
  written after the ECO stage; the set itself was committed (dc9794a) before the stage was written. The set of
  release 1.4 has floors at the register groups and states its reach from them, derived before its layout.
- The power of release 1.4 is judged in the measuring phase, where the RAM enable rates are highest. Over the
  whole run it is lower. Sign-off counts no glitch power, and the 20 gates' assertions run on the RTL only,
  where the wrappers are not flattened.
- The flow's timing of ECO 2's ends reads 5 to 33 ps less setup slack at SS than on sign-off's parasitics, and
  0.2 to 7.3 ps more hold slack at FF (`make eco2-slack`, run 018).
- Sign-off's RTL check of `mcs_eco2` rests 2 of 37,769 compare points (`parity_count[1]` and `[2]`) on random
  cycles, as for 1.1.
- The ECO 2 bench bounds `arr_ready`'s fall only against the same change through `ARRIVAL_ENABLE`, since the
  pins do not show the core's write edge, and saw latencies of 11 and 12 cycles only. A write to 0x407 cut by a
  reset, and writes to 0x407 in the `random` run, are not tested. The control and `input_disable` runs share one
  run of the design description, which sign-off limits to twelve.
- The spare report recognises buffers, inverters and clock gates by master name, takes leakage from the
  Liberty's unconditional `leakage_power` groups (the kit gives no `cell_leakage_power`), counts a one-input
  spare whose input left its tie as used, and cannot see a routing segment deleted from a valid DEF.

- The 900 MHz grade's RAM timing and power rest on the same typical-only RAM views and derates as the 800 MHz
  grade's, and its RAM power for static IR on the specification's per-macro figures scaled by the clock (3.375
  and 4.5 mW).
- The flow's own timing of the 900 MHz grade reads 16 ps less setup slack than sign-off (+23.3 against +39.2
  ps, run 015), mostly from the extraction of the long grant wires across the L; sign-off's figure is the one
  that binds.
- The bench of the 900 MHz grade scales all three watchdogs, not only that of `drops`, so the hang guard of the
  runs that end well inside their limit (`workload`, `full`, `random`) is 12.5% looser in cycles at 1.111 ns.
  No run shows what the model's counter-read window of 26 cycles rests on, and the bench's windows after an
  abandoned access and after a core reset were not worked out against the clock ratio (verification notes).
- Estimates. The kit has the RAMs as typical Liberty and LEF only. Their timing at SS and FF rests on derates
  taken from the kit's flip-flops (plan, Derates of the RAMs), and power and static IR drop rest on their
  typical power and the specification's 3 and 4 mW per macro. The GDS holds the RAMs as empty cells, which
  DRC and LVS see as black boxes at their pins.
- The placed instance count, 67,508 standard cells and 6,110 taps, is above the planned 50,000 at the
  smallest allowed `QUEUES` (3).
- Mutant survivors: 2 of 30 in the all-modules draw and 3 of 20 in control logic. Two are proved to change no
  output (the unreachable `landing_next[1]` case and the age gate's reset term), and three change only power
  (clock-gate enables held open). `doc/verification.rst` gives the proofs. No drawn mutant touches the
  counters' clear, which the bound counter check and `make eco1-bad-clear` test instead.
- The bound counter check of release 1.1 runs in an extra bench, since sign-off allows no bind in the design's
  bench. Sign-off counts an extra bench below a release only, so the release run does not judge it; the own
  check `make eco1-bound` runs it in `make signoff`, and `make grade900-bound` at 1.111 ns. It is not bound on a netlist, where the control core is
  flattened, and it runs in `drops` and `reset_cfg` only.
- The `iterations` run writes the 1.0 thresholds first: with the 1.1 reset thresholds its traffic made two of
  the three matches first made in iteration 3 that it requires. In `reset_core` the model pins a read cut by a
  core reset before the core takes it down only in the first round. Further weaknesses of the 1.1 bench are
  listed in the verification notes.
- The refill's hold while more than two drop notices wait never acts on this RTL, proved by k-induction on the
  queue manager and the classifier's bus timing (`make proof-refill-hold`, outside CI), so the bench checks
  only the limit. The verification notes give the proof under Refill hold proof.
- At `QUEUES` of 4 and 5 only the bench has run since the refill change, and it passed (`make bench-queues`,
  run 009). Coverage, mutants, gate simulation and the flow have not run at those values.
- Sign-off's RTL check passes both layouts with 3 of 37,680 compare points (`u_control.u_core.parity_count[1]`
  to `[3]`) resting on 20,000 random cycles. The project's own proofs stand in: `make equiv` proves the placed
  1.0 netlist equal to the 1.0 RTL, and `make eco1-equiv` the ECO's reference netlist equal to the patched RTL,
  which sign-off's equivalence check compares with the routed ECO. A direct proof of the routed ECO against the
  patched RTL ended with no answer (Tools, Notes).
- The timing views match the flat block within 2 ps at every port group, but are pessimistic by up to 16 ps at
  the outputs, where the block takes a reconvergence credit that a model cannot.
- Sign-off ran no timing with crosstalk or noise, no dynamic IR drop and no electromigration check. The kit's
  technology LEF carries no current limits, so no current density was checked at all. A parent built with the
  abstract has had no DRC or LVS, and only its routing to the 320 notch pins was tried (`make notch-route`,
  run 006). The chip must run these analyses, as the integration notes list under Analyses left to the chip.
- The router's own check marks the 640 pins on the notch edges (DRT-9950); sign-off's routing check finds no
  violation there.

## Contents of the release

- the 1.0 RTL, model and testbench, the ECO 1 patches to them in `eco/`, the ECO 2 patches on top in `eco2/`,
  and the 900 MHz grade's design description and bench patch in `grade900/`;
- constraints for the `func` and `shift` modes of both grades, with the RAM derates and `scan_en` timed in shift;
- the flow from synthesis to the 1.0 ECO stage on the frozen L, the ECO 1 stage, and the views of `make views`
  from the ECO layout: GDS, the abstract LEF of the L, Liberty at SS and FF, netlist, SPEF at both corners, the
  SDC of each mode and the Vt-mix report;
- the 900 MHz grade's layout and views in `build/mcs_900/` (`make grade900 grade900-views`);
- the base layers with spare cells and the ECO 2 stage, with their views in `build/mcs_spare/views/` and
  `build/mcs_spare/views_eco2/` (`make spare-base spare-views eco2-layout eco2-views`), the spare sites
  `spare/clusters.txt` and their reach `spare/reach.txt`;
- release 1.4's RTL patch and design description in `lp/`, the layout `mcs_lp` with its views in
  `build/mcs_lp/views/` (`make lp-layout lp-views`), its spare sites `lp/spare_clusters.txt` and reach
  `lp/spare_reach.txt`, and the measuring phase with each RAM's accesses in `lp/power_window.txt`;
- the project's own checks of the layouts and the views (`make own-checks`, `make grade900-own-checks`, `make
  spare-own-checks`, `make eco2-own-checks`, `make lp-own-checks`);
- the plan, the interface specification, the integration notes, the design review and the run records.

## Building

The flow is driven by make. Each stage saves its database under `build/mcs/` and restarts from the stage
before it.

| Command | Result |
|---|---|
| `make ci` | the test command: RTL checks, bench and mutants of both grades, of ECO 2 and of release 1.4, the flow of both grades, of `mcs_spare` and of `mcs_lp` through placement, equivalence, early sign-off and the project's own checks with their bad inputs |
| `make synth` | synthesized netlist |
| `make floorplan` | the frozen L, macros, taps and scan swap, power grid, pins |
| `make place` | global placement with scan stitching, detailed placement, placed timing and picture |
| `make eco` | clock tree, routing, fill, final database and GDS, and the last repairs: the routed 1.0 database `build/mcs/7_eco.odb` |
| `make eco1` | the ECO 1 copy and its reference netlist in `build/eco1/`, the ECO stage on the 1.0 database (`build/mcs/8_eco1.odb`), its GDS and timing reports |
| `make views` | the hand-off views of the ECO layout: GDS, abstract LEF of the L, Liberty at SS and FF, netlist, SPEF at both corners, the SDC of each mode and the Vt-mix report in `build/mcs/views/`; `RELEASE_STAGE=7_eco` makes those of 1.0 |
| `make own-checks` | Vt mix, floorplan and outline, abstract, timing views against the block, parent routing to the notch pins, scan shift, four-state reset, the bound counter check, the ECO's equivalence proof, clock reports, and the 1.0 checksum |
| `make grade900` | the 900 MHz grade from synthesis to its routed ECO stage `build/mcs_900/7_eco.odb`, its GDS and timing reports; `grade900-place` stops after placement |
| `make grade900-views` | the grade's views in `build/mcs_900/views/` and its picture |
| `make grade900-own-checks` | the own checks on the grade's layout and views, its abstract against the 800 MHz one (`make abstract-compare`), and the bound counter check at 1.111 ns |
| `make grade900-worklist` | the routed 1.1 layout timed at the grade's clock, failing endpoints by path class, in `build/mcs_900/worklist/` |
| `make grade900-bench` | the bench at 1.111 ns with the grade's patch; `grade900-bench-locked` must see the locked bench stop `drops` at its watchdog |
| `make leakage` | leakage of the 800 MHz layout at the typical and slow corners; `make grade900-own-checks` makes the grade's |
| `make spare-base` | the base layers `mcs_spare` from synthesis with the spare clusters placed after the pins, to the routed ECO stage `build/mcs_spare/7_eco.odb`; `spare-place` stops after placement, `spare-sites` draws the sites again from the 1.1 layout |
| `make eco2-layout` | the ECO 2 copy and its reference netlist in `build/eco2/`, and ECO 2 in metal on the routed base (`build/mcs_spare/8_eco2.odb`) with its spare map |
| `make spare-views`, `make eco2-views` | the views of the two release 1.3 layouts |
| `make spare-own-checks`, `make eco2-own-checks` | the own checks on both, the spare report, the masks ECO 2 remakes (`make mask-layers`) and the change's ends on the flow's and sign-off's parasitics (`make eco2-slack`) |
| `make eco2-bench` | every run of the ECO 2 bench; `eco2-bad-disable` must see the `input_disable` run fail on three bad copies |
| `make lp-layout` | the release 1.4 copy in `build/lp/src/` (`lp-src`) and `mcs_lp` from synthesis with its spares and RAM gates to the routed ECO stage `build/mcs_lp/7_eco.odb`; `lp-place` stops after placement, `lp-spare-sites` draws the sites again from the 1.1 layout |
| `make lp-views`, `make lp-own-checks` | the views of `mcs_lp`, its own checks as those of `mcs_spare`, the abstract against 1.1's, the leakage against 1.3's, the spare report and the RAM gates' hazard tables (`lp-ram-timing`) |
| `make lp-scope`, `make lp-power-window`, `make lp-assertions-bad` | the patch-scope rule (`lp-scope-bad` must fail four bad copies), the measuring phase and each RAM's accesses (`lp-power-window-bad` must fail a late window), and the bad copies of the RTL assertions |
| `make lp-ram-power` | each RAM's clock-pin power from sign-off's run of `mcs_lp` against its accesses; `lp-ram-power-bad` must fail a copy with one gate held open |
| `make signoff` | everything above from a clean checkout, the project's own checks, and the sign-off command, one run at a time, on `signoff/mcs_lp.toml` (1.4), `signoff/mcs_spare.toml` and `signoff/mcs_eco2.toml` (1.3), `signoff/mcs.toml` (1.0), `signoff/mcs_eco1.toml` (1.1) and `signoff/mcs_900.toml` (900 MHz grade); about three hours |
| `make pictures` | the routed picture of the release and the new cells of ECO 1 |
| `make bumps` | regenerates the IR feed points in `signoff/mcs.bumps.toml` from the final layout |
| `make model-check` | times a parent of one Liberty view at SS and FF against the flat block, port group by port group, in `build/mcs/model_check/` |
| `make notch-route` | routes a parent of one block with a flop on each of the 320 `deq_` pins through the abstract LEF, in `build/notch_route/`, and fails on a pin without access, global overflow, a router marker or an open |
| `make proof-refill-hold` | the k-induction proof that waiting drop notices never hold a refill read, in `build/proofs/refill_hold/`; `make proof-refill-hold-bad` must fail it on a copy with the limit lowered |
| `make bench-queues` | the bench at `QUEUES` of 4 and 5 on patched copies, judged by sign-off's design and bench checks, in `build/bench_queues/`; `make bench-queues-bad` must fail it |

The project needs the tools of `tools/README.rst` (synthesis, layout, simulation and equivalence), Python 3,
KLayout's Python module for the GDS merge, SymbiYosys with Yosys and Yices for the refill hold proof, and the
sign-off command `signoff`, which reads `signoff/mcs.toml` (1.0), `signoff/mcs_eco1.toml` (1.1),
`signoff/mcs_900.toml` (900 MHz grade), `signoff/mcs_spare.toml` or `signoff/mcs_eco2.toml` (1.3),
`signoff/mcs_lp.toml` (1.4) and the locked limits `signoff/mcs.limits.toml` or `signoff/mcs_900.limits.toml`.
`signoff/mcs_eco2_window.toml` is `signoff/mcs_eco2.toml` with the measuring phase as its power window, the
baseline of release 1.4's power goal (run 020).
Only its `SIGNOFF PASS` verdict counts as signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `models/` holds the macros' simulation models |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | constraints by mode (`func`, `shift`), for the flow's repairs and for the views |
| `flow/` | floorplan, power grid, pins, placement, scan and later stages, the views |
| `parent/` | parent netlists of one block: one with constraints for checking the timing views, one routed to the notch pins through the abstract |
| `scripts/` | the project's own checks (Vt mix, floorplan targets, abstract, timing views, scan shift, four-state reset, clock report) |
| `proofs/` | properties and cell stand-ins of the refill hold proof |
| `tests/cases/` | bad inputs on which each own check must fail |
| `signoff/` | sign-off configurations and limits of both grades |
| `grade900/` | the 900 MHz grade's design description, bench patch and make rules |
| `eco2/` | ECO 2's RTL, model and bench patches, design description and make rules |
| `spare/` | spare sites and reach, and the make rules of the release 1.3 layouts, spare report and mask compare |
| `lp/` | release 1.4's RTL patch, design description, spare sites and reach, power window and make rules |
| `doc/` | plan, interface specification, integration notes, design review, verification notes |
| `runs/` | table and records of the runs |
| `tools/` | the tools' make include and scripts, their versions and which tool runs each step (see `tools/README.rst`) |
