Release history
===============

Antigorite-MCS keeps one pin map through every release, and one outline up to release 1.4. After release 1.0, a
release changes a routed database by an ECO, lays the block out anew from synthesis on the 1.1 floorplan, or
both, as release 1.3 does. Release 1.5 lays release 1.4's netlist out anew on a smaller L, and release 1.6 lays
it out again there at 900 MHz. Each release was built from a clean checkout by ``make signoff``, which rebuilt every
earlier release as well, and its release run on that build is recorded in the run named below. The layouts of
release 1.4's function and of the derivative are now built from the mended sources (see Mended layouts), so the
DEFs of releases 1.4 to 1.7 as released rebuild from their release commits, and ``runs/released_defs_1_7.sha256``
holds their checksums.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 26 12

   * - Release
     - Layout
     - Commit
     - Sign-off configuration
     - Release run
   * - 1.7
     - ``mcs_4k``, 4,096 groups on the L of the RTL freeze
     - cb5c127
     - ``signoff/mcs_4k.toml``
     - run 034
   * - 1.6
     - ``mcs_compact_900``, release 1.5 at 900 MHz
     - d974e91
     - ``signoff/mcs_compact_900.toml``
     - run 031
   * - 1.5
     - ``mcs_compact``, release 1.4 on the compact L
     - 482af8a
     - ``signoff/mcs_compact.toml``
     - run 027
   * - 1.4
     - ``mcs_lp``, gated RAM clocks, laid out anew
     - 65c71e1
     - ``signoff/mcs_lp.toml``
     - run 023
   * - 1.3
     - ``mcs_spare``, base layers with spare cells, and ``mcs_eco2``, ECO 2 in metal on them
     - 5cc7e6a
     - ``signoff/mcs_spare.toml``, ``signoff/mcs_eco2.toml``
     - run 019
   * - 1.2
     - ``mcs_900``, the 900 MHz grade
     - 6a20fb0
     - ``signoff/mcs_900.toml``
     - run 016
   * - 1.1
     - ECO 1 on the routed 1.0 database
     - 31cfa74
     - ``signoff/mcs_eco1.toml``
     - run 011
   * - 1.0
     - ``mcs``, the first layout
     - a2ffc22
     - ``signoff/mcs.toml``
     - run 008

Mended layouts (not yet released)
---------------------------------

Two faults of release 1.4's function were mended after release 1.7 (run 035). ``EMPTY`` bit ``i`` read set for one
cycle while input ``i``'s cell was in its lookup, in every release. A base table write was made in each copy on
its own schedule, so both resets together between the two writes left the copies with different bitmaps, in
releases 1.0 to 1.6. The mends are patches on a copy of the 1.4 sources in ``fixes/``, with the model and bench
that the interface specification's new rules call for, and the derivative takes the first. ``mcs_lp``,
``mcs_compact``, ``mcs_compact_900`` and ``mcs_4k`` are laid out anew from them on their released floorplans,
settings and constraints, with their spare sites taken again by their rules. Every own check of the four passed,
and the flow closes each with setup and hold to spare at both corners. They keep the released abstracts and
``REVISION``, so software cannot tell a mended layout from a released one by a register. Each passed sign-off with
record on the sources of commit da6b995, within its goals, and then the release bars on that build (run 035,
sections Sign-off of the mended layouts and Release bars of the mended layouts). No ``make signoff`` from a clean
checkout has been run on them.

Release 1.7: the 4,096-group derivative
---------------------------------------

Release 1.7 is ``mcs_4k``, release 1.4's function at 800 MHz with a table of 4,096 groups, each copy in one
``fakeram7_256x256``, on the L of the RTL freeze in the 800 MHz grade's place. Its ``arr_group`` is 16 x 12 bits,
``GROUP_TABLE`` moves to 0x800 + w with the base's window kept at 0x000 to 0x1FF, and ``CONFIG`` reads
``GROUP_BITS`` 12. A table write is a read-modify-write that writes both copies in one cycle. The table pair stands
back to back in the west column, copy 1 facing the elbow, at a cost of 58.5 ps on its lookup at placement (run
032). The layout passed sign-off with record: +66.1 ps of setup at SS, +14.0 ps of hold at FF, 1.79% of static
drop on ``VDD`` with 32 mW a table macro, and 135.69 mW in the measuring phase against 1.4's 87.34 mW, 48 mW of the
rise being the stated RAM power (run 033). From a clean checkout of commit cb5c127, one ``make signoff`` rebuilt
the derivative's DEF byte for byte as in run 033, found every earlier DEF equal to its checksum, passed every own
check and gave ``SIGNOFF PASS`` on all nine configurations, and the release run of ``signoff/mcs_4k.toml`` passed
with the lock and record (run 034).

.. figure:: images/mcs_4k_units.png
   :alt: Placed layout of mcs_4k with the standard cells coloured by unit

   The placed ``mcs_4k`` with its standard cells coloured by unit (``make table4k-unit-picture``).

The derivative's patches, design description, window, spare sites and make rules are in ``table4k/``, its
settings in ``flow/settings_4k.tcl``, and the RAM derates of its new macro in ``constraints/mcs_4k_tables.sdc``.

Release 1.6: the 900 MHz grade on the compact L
-----------------------------------------------

Release 1.6 adds ``mcs_compact_900``, release 1.4's function at 900 MHz laid out anew on the compact L of release
1.5 as its drop-in: the same die polygon, pins, abstract, M8 and M9 mesh, V7 and V8 arrays, bumps and macro
placement, frozen against the routed ``mcs_compact``. ``REVISION`` stays 0x01. Its goal on power was fixed from
the released 1.1 and 1.2 layouts before any power figure of the grade was read: 99.2 mW in the measuring phase
at 1.111 ns (run 028). Release 1.5's layout timed at 1.111 ns failed 678 endpoints down to -84.6 ps in the flow's
timing, all on logic depth in RVT (run 029). The first lever, LVT in synthesis and repair with recovery to RVT on
the global routes, closed it: ``SIGNOFF PASS`` with +36.2 ps of setup at SS, +14.4 ps of hold at FF, 98.74 mW in
the window, 88.8% RVT and 1,137 spares (run 030). From a clean checkout of commit d974e91, one ``make signoff`` found every earlier DEF equal to its
committed checksum, rebuilt the grade byte for byte, passed every own check and gave ``SIGNOFF PASS`` on all
eight configurations in 185.4 minutes, and the release run of ``signoff/mcs_compact_900.toml`` passed with
the lock and record (run 031).

.. figure:: images/mcs_compact_900_routed.png
   :alt: Routed layout of mcs_compact_900

   The routed ``mcs_compact_900``, drawn by ``flow/picture.tcl`` at 0.409 um a pixel (``make compact900-pictures``).

.. figure:: images/mcs_compact_900_units.png
   :alt: Placed layout of mcs_compact_900 with the standard cells coloured by unit

   The placed ``mcs_compact_900`` with its standard cells coloured by unit (``make compact900-unit-picture``). A
   combinational cell takes the unit of most of the cells that it drives, and repair buffers and spares have
   colours of their own.

The grade's design description, bench patch, window, spare sites and make rules are in ``compact900/``, its
settings in ``flow/settings_compact_900.tcl``. It reuses the 1.2 grade's constraints (``constraints/mcs_900_*.sdc``)
with the base grade's shift constraints. Every DEF that ``make signoff`` builds is held by a committed checksum
(``runs/released_defs.sha256``), which it checks before any sign-off run, with a copy of the ``mcs_compact`` DEF
that has one cell moved and must fail there alone. The release run of 1.6 checked those of 1.0 to 1.5, and the 1.6
DEF's was added after it.

Release 1.5: the compact outline
--------------------------------

Release 1.5 adds ``mcs_compact``, release 1.4's function, sources, constraints and bench laid out anew on an L
of 80% of 1.1's bounding box (42,834.4 um2). The pins keep 1.1's names, layers, edges and order, and the supply
keeps 1.1's mesh, while the slot, the abstract and the bump file (``signoff/mcs_compact.bumps.toml``) change. A
first run on the compact L (run 024) set the floorplan (run 025): the pairs start on the macro grid at a pitch
that keeps every channel at 6.048 um or more, and the pin keep-out of the macros is 15.66 um. The spare set
follows release 1.4's rule, sized on release 1.4's routed count. ``mcs_compact`` closed in one pass with
``SIGNOFF PASS`` at 87.6 mW in the measuring phase against a goal of 88.2 mW (run 026). From a clean checkout of
commit 482af8a, one ``make signoff`` rebuilt releases 1.0 to 1.4 byte for byte, laid out ``mcs_compact``, passed
every own check and gave ``SIGNOFF PASS`` on all seven configurations, and the release run of
``signoff/mcs_compact.toml`` passed with the lock and record (run 027).

.. figure:: images/mcs_compact_routed.png
   :alt: Routed layout of mcs_compact

   The routed ``mcs_compact``, drawn by ``flow/picture.tcl`` at 0.409 um a pixel (``make compact-pictures``).

Release 1.4: gated RAM clocks
-----------------------------

Release 1.4 adds ``mcs_lp``, release 1.3's function with each RAM's clock gated by its own enable, laid out anew
as a drop-in of 1.1. ``lp/rtl.patch`` on the ECO 2 copy puts an ``ICGx4`` gate in each RAM wrapper, enabled by
the wrapper's ``ce`` and opened by ``scan_en``, with the table's reset term on ``ce_in`` alone. Assertions in the
RTL state that each macro's clock rises exactly in the cycles with its ``ce`` set and that the landing,
classified and table-read registers load only in the cycle after their own read. The model, bench and design
description are the ECO 2 copy's (``make lp-scope``). No register, port or reset value changes, and
``REVISION`` stays 0x01. From a clean checkout of commit 65c71e1, one ``make signoff`` rebuilt releases 1.0 to
1.3 byte for byte, laid out ``mcs_lp``, passed every own check and gave ``SIGNOFF PASS`` on all six
configurations, and the release run of ``signoff/mcs_lp.toml`` passed with the lock and record (run 023).

.. figure:: images/mcs_lp_routed.png
   :alt: Routed layout of mcs_lp

   The routed ``mcs_lp``, drawn by ``flow/picture.tcl`` and reduced to 640 pixels by ImageMagick.

The layout comes from synthesis on the 1.1 floorplan with 55 spare clusters and the ``cfg_clk`` pair, 1,158
spares, with floors of four clusters at the control core and two at each classifier's table registers
(``lp/spare_reach.txt``). Each RAM gate sits beside its macro's clock pin, and the tree is balanced through the
gates. Outline, pins, pin order, the V7 to M9 mesh and the abstract equal 1.1's.

Sign-off judges power in the workload's measuring phase, 2268.75 to 3728.75 ns of the run (``make
lp-power-window``). There release 1.3 takes 120.8 mW (run 020), so the goal is 96.6 mW, and ``mcs_lp`` takes
87.3 mW (run 022). Each RAM's clock-pin power is within 1.7% of 2.69 pJ for each access the bench counted
(``make lp-ram-power``). ``signoff/mcs_eco2_window.toml`` is ``signoff/mcs_eco2.toml`` with the measuring phase
as its power window, the baseline of release 1.4's power goal (run 020).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Power at TT by sign-off, mW
     - Measuring phase, 2268.75 to 3728.75 ns
     - Whole workload run, 6,740 ns
   * - 1.3, ``mcs_eco2``
     - 120.8 (run 020)
     - 119.4 (run 019)
   * - 1.4, ``mcs_lp``
     - 87.3 (runs 022 and 023)
     - 78.9 (run 022, ``--only power`` without the window)

The RTL patch and design description of the release are in ``lp/``, with the spare sites
(``lp/spare_clusters.txt``), their reach (``lp/spare_reach.txt``) and the measuring phase with each RAM's
accesses (``lp/power_window.txt``). The views of ``mcs_lp`` are in ``build/mcs_lp/views/`` (``make lp-layout
lp-views``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make lp-layout``
     - The release 1.4 copy in ``build/lp/src/`` (``lp-src``) and ``mcs_lp`` from synthesis with its spares and
       RAM gates to the routed ECO stage ``build/mcs_lp/7_eco.odb``. ``lp-place`` stops after placement, and
       ``lp-spare-sites`` draws the sites again from the 1.1 layout.
   * - ``make lp-views``, ``make lp-own-checks``
     - The views of ``mcs_lp`` and its own checks, which are those of ``mcs_spare`` with the abstract against
       1.1's, the leakage against 1.3's, the spare report and the RAM gates' hazard tables (``lp-ram-timing``).
   * - ``make lp-scope``, ``make lp-power-window``, ``make lp-assertions-bad``
     - The patch-scope rule (``lp-scope-bad`` must fail four bad copies), the measuring phase and each RAM's
       accesses (``lp-power-window-bad`` must fail a late window), and the bad copies of the RTL assertions.
   * - ``make lp-ram-power``
     - Each RAM's clock-pin power from sign-off's run of ``mcs_lp`` against its accesses. ``lp-ram-power-bad``
       must fail a copy with one gate held open.

Release 1.3: spare cells and ECO 2
----------------------------------

Release 1.3 (commit 5cc7e6a) was not signed off by the rule of the specification. From a clean checkout, ``make
signoff`` rebuilt releases 1.0 to 1.2 byte for byte and gave ``SIGNOFF PASS`` on all five configurations with the
release run of ``mcs_eco2`` (run 019), but three of its runs were repeated on the same build after the machine
ran out of memory, and the own timing-model check missed on ``mcs_spare`` and ``mcs_eco2`` (``scan_out`` setup
at SS, 2.002 ps against 2 ps). That miss stood in ``signoff/pending`` until the views were fixed (run 021).

.. figure:: images/mcs_eco2_spares.png
   :alt: Spare cells over the ECO 2 layout

   The ECO 2 layout with the 48 spare clusters and the ``cfg_clk`` pair highlighted, drawn by
   ``flow/picture_spares.tcl`` and reduced to 640 pixels by ImageMagick. At this size the 184 spares that ECO 2
   uses cannot be told from the rest. The spare map and the spare report list them.

Release 1.3 adds one register and a revision field to the 800 MHz grade:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Register
     - 1.1 and 1.2
     - 1.3
   * - ``INPUT_DISABLE`` (0x407)
     - unlisted, reads 0 and ignores writes
     - bit ``i`` holds input ``i``'s ``arr_ready`` low while its cells drain, and a core reset clears it
   * - ``CONFIG`` (0x406) bits 15:8
     - 0
     - ``REVISION`` 0x01

The base layers ``mcs_spare`` are release 1.1's function laid out anew on the 1.1 floorplan with 48 clusters of
21 spare cells and a ``cfg_clk`` pair, 1,011 cells (1.5% of the logic), 111.3 um2 and 0.16 uW of leakage at TT,
96 ``core_clk`` and two ``cfg_clk`` sinks (plan, Release 1.3: spare cells and ECO 2). The set was fixed before
ECO 2 was written. Outline, pins, pin order, the V7 to M9 mesh and the abstract equal 1.1's.

``flow/eco2.tcl`` maps the change onto 184 spares by distance, flip-flops only among the sinks of the ungated
``core_clk`` tree, reconnects them from their ties and reroutes 281 nets on M1 to M7. No cell is added, removed,
moved or resized, and sign-off's frozen check holds the base layers, fill and clock tree to ``mcs_spare``. The
chip remakes 12 masks, M2 to M7 and V1 to V6 (``make mask-layers``).

ECO 2 puts 184 spare cells to use, those whose inputs left their tie cells, 16 flip-flops and 168 gates. The
stage routes 281 nets again, those whose pins changed, 168 of them new. Sign-off's 293 rerouted nets also count
12 neighbouring nets that the router moved while routing them, because sign-off compares every net's wiring
between the base and ECO layouts (run 018).

The RTL, model and bench changes are patches in ``eco2/`` on top of the ECO 1 copy, applied by ``make eco2-src``
and described by ``eco2/design.json``. The patched copy is synthesized as the reference netlist. The base layers
and the ECO 2 stage have their views in ``build/mcs_spare/views/`` and ``build/mcs_spare/views_eco2/`` (``make
spare-base spare-views eco2-layout eco2-views``), the spare sites in ``spare/clusters.txt`` and their reach in
``spare/reach.txt``.

The 900 MHz grade keeps release 1.2's function and reads ``REVISION`` 0, so software reads ``REVISION`` before it
uses ``INPUT_DISABLE`` (integration notes, Draining one input).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make spare-base``
     - The base layers ``mcs_spare`` from synthesis with the spare clusters placed after the pins, to the routed
       ECO stage ``build/mcs_spare/7_eco.odb``. ``spare-place`` stops after placement, and ``spare-sites`` draws
       the sites again from the 1.1 layout.
   * - ``make eco2-layout``
     - The ECO 2 copy and its reference netlist in ``build/eco2/``, and ECO 2 in metal on the routed base
       (``build/mcs_spare/8_eco2.odb``) with its spare map.
   * - ``make spare-views``, ``make eco2-views``
     - The views of the two release 1.3 layouts.
   * - ``make spare-own-checks``, ``make eco2-own-checks``
     - The own checks on both, the spare report, the masks ECO 2 remakes (``make mask-layers``) and the change's
       ends on the flow's and sign-off's parasitics (``make eco2-slack``).
   * - ``make eco2-bench``
     - Every run of the ECO 2 bench. ``eco2-bad-disable`` must see the ``input_disable`` run fail on three bad
       copies.

Release 1.2: the 900 MHz grade
------------------------------

The 900 MHz grade ``mcs_900`` is a second layout of release 1.1's function with ``core_clk`` at 1.111 ns. It is
laid out anew from synthesis on the base grade's floorplan, so its outline, pins and pin order, and the V7 to M9
supply mesh equal those of the routed 1.1 layout (sign-off's frozen check), and its abstract LEF equals the
800 MHz one in every pin and supply shape (``make abstract-compare``). The chip places either grade in the same
slot with the same abstract and bump file.

.. figure:: images/mcs_900_routed.png
   :alt: Routed layout of the 900 MHz grade

   The routed ``mcs_900``, drawn by ``flow/picture.tcl`` and reduced to 640 pixels by ImageMagick.

``constraints/mcs_900_func.sdc`` and ``mcs_900_flow.sdc`` keep every port and reset budget in picoseconds and
bound the crossings to 1.111 ns. The shift mode is the base grade's.

``grade900/design.json`` runs the bench at 1.111 ns with ``grade900/tb.patch``, which scales each watchdog from
its 1.25 ns count to the same time (run 012, Verification, section Bench at the 900 MHz grade).

The routed 1.1 layout timed at 1.111 ns had 1,378 failing endpoints down to -100.4 ps (run 013). Mapping and
repair with LVT open, and recovery of the spare slack to RVT on the global routes, closed it with 92.0% RVT (runs
014 and 015). The clock, placement and RTL levers were not needed.

The grade's design description and bench patch are in ``grade900/``, and its layout and views in
``build/mcs_900/`` (``make grade900 grade900-views``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make grade900``
     - The 900 MHz grade from synthesis to its routed ECO stage ``build/mcs_900/7_eco.odb``, its GDS and timing
       reports. ``grade900-place`` stops after placement.
   * - ``make grade900-views``
     - The grade's views in ``build/mcs_900/views/`` and its picture.
   * - ``make grade900-own-checks``
     - The own checks on the grade's layout and views, its abstract against the 800 MHz one (``make
       abstract-compare``), the bound counter check at 1.111 ns and the grade's leakage (``make leakage`` gives
       that of the 800 MHz layout).
   * - ``make grade900-worklist``
     - The routed 1.1 layout timed at the grade's clock, failing endpoints by path class, in
       ``build/mcs_900/worklist/``.
   * - ``make grade900-bench``
     - The bench at 1.111 ns with the grade's patch. ``grade900-bench-locked`` must see the locked bench stop
       ``drops`` at its watchdog.

Release 1.1
-----------

Release 1.1, the 800 MHz grade, is release 1.0 with ECO 1, made on the routed 1.0 database (plan, Release 1.1:
ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - 1.0
     - 1.1
   * - ``ZERO_DROPS`` (0x404), ``PARITY_DROPS`` (0x405)
     - read only, free-running
     - a read returns the count and clears it at the same ``core_clk`` edge, and writes stay ignored
   * - ``THRESHOLDS`` (0x401) reset value
     - 0x00401004 (T1 4, T2 16, T3 64 slots)
     - 0x00200802 (T1 2, T2 8, T3 32 slots)

The RTL, model and testbench changes are patches in ``eco/``, applied by ``make eco1-src`` to a copy in
``build/eco1/src/``, which ``eco/design.json`` describes and which is synthesized as the reference netlist of the
change. ``flow/eco1.tcl`` patches 88 gates into the next-state cones of the 64 counter registers and six
``THRESHOLDS`` registers of the routed 1.0 database, beside their registers, with every 1.0 cell locked and
don't-touch. No flip-flop is added, so scan chains and the clock tree are those of 1.0. ``signoff/mcs_eco1.toml``
signs the result off against the same locked limits, with a frozen table that holds ports, pins, pin order,
outline, clock tree, placement and the M8 and M9 supply mesh to the 1.0 database.

.. figure:: images/mcs_routed.png
   :alt: Routed layout of release 1.1

   The routed layout of release 1.1, drawn by ``flow/picture.tcl`` and reduced to 640 pixels by ImageMagick.
   The 16 descriptor RAMs sit at the north edge of the west arm and the south and east edges of the east arm,
   and the four group-table macros at the west side of the elbow.

.. figure:: images/mcs_eco1_cells.png
   :alt: New cells of ECO 1

   The new cells (highlighted) beside the counter registers, drawn by ``flow/picture_eco1.tcl``.

The interface specification lists the changes from 1.0 under Changes from release 1.0, and the integration
notes tell software how to read the counters. ``make eco1 views`` writes the views of release 1.1 into
``build/mcs/views/``.

Release 1.0
-----------

Release 1.0 holds the RTL, model and testbench of the block, the constraints of the ``func`` and ``shift`` modes
with the RAM derates and ``scan_en`` timed in shift, and the flow from synthesis to the ECO stage on the frozen
L. It still rebuilds. ``make`` rebuilds its routed database bit for bit (``make release-1.0-rebuilt``
checks the DEF against the checksum of release 1.0 in ``runs/release_1_0.sha256``), and ``signoff run
signoff/mcs.toml`` still signs it off. ``make views RELEASE_STAGE=7_eco`` makes its views.

Known issues
------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Fault
     - Releases
     - Effect and what software can do
   * - ``EMPTY`` bit ``i`` is set for one cycle while input ``i``'s cell is in its lookup
     - 1.0 to 1.7 as released
     - A read whose sampled edge falls in that cycle returns the bit set while the cell is still on its way to a
       queue, so the drain of one input (integration notes, Draining one input) can end one cell early. With the
       input's arrivals stopped, two reads in a row that both return the bit set are safe, since the cell has
       left its lookup by the second read. This follows from the lookup's timing and was not run.
   * - A base table write is made in each copy on its own schedule, up to 9 cycles apart
     - 1.0 to 1.6 as released
     - ``core_rst_n`` and ``cfg_rst_n`` asserted together between the two writes leave inputs 0 to 7 and 8 to 15
       with different bitmaps for the word's two groups until it is written again. Software that applies both
       resets during a table write must write that word again. The ``table_reset_sweep`` run shows it on 1.4; on
       1.0 to 1.3 it follows from the same RTL lines and was not run.

Open items
----------

None of these is judged by the sign-off command.

- The mended layouts pass sign-off and the release bars (run 035), but no ``make signoff`` from a clean checkout,
  which rebuilds every layout, has been run on them.
- The benches of releases 1.0 to 1.7 draw a call's random arguments in an order that the two simulators do not
  share, give ``drain`` a fixed 6,000 cycles and leave withdrawals on after ``random`` (Verification, section
  Bench of the mended copy). Only the mended bench is mended. No sign-off entry of the earlier benches runs a test
  after ``random``, and their runs passed under sign-off's simulator.
- The mended layouts keep ``REVISION`` 0x01, so software cannot tell them from the released ones.

- Release 1.7's placement with spares read -92.4 ps at SS, 7.4% of the period, where its placement without spares
  read +100.9 ps: input 2's request registers were split between the strip above the table pair and the elbow.
  The tree stage's repair recovered it, and sign-off reads +66.1 ps (run 033). The mended layout's placement
  with spares reads +82.9 ps (run 035).
- Both table macros of ``mcs_4k`` are enabled in every cycle of the workload's measuring phase, since a lookup is
  due in every cycle at full load, so their RAM gates save nothing there. The stated 32 mW a macro for static
  drop is the plan's estimate.
- The derivative's bench has the weaknesses listed under Verification, section Bench of the 4,096-group
  derivative.

- The grade's goal on power is the 1% floor, 99.2 mW, since the 1.2 grade's repairs cost -0.33 mW against 9/8
  of release 1.1's standard-cell power (run 028). The grade takes 98.74 mW, its standard cells 0.51 mW more than
  9/8 of release 1.5's, with 6.7% more wire than 1.5, most of it in the queue managers, the grant matrix and the
  drop FIFOs (run 030). The goal was fixed while the grade's first layout was built beside the power runs, and
  before any power figure of the grade was read.
- The bench runs the 1.111 ns clock at 1.112 ns, at its 1 ps resolution, for both 900 MHz grades, so the power
  window holds the same 1,168 cycles in 0.09% more time.
- The checker's windows of 14 core cycles after an abandoned access and 40 after the acknowledge of an access
  that a core reset crossed are too loose. No run of the 1.6 bench needs either: with each set to 0 the runs
  with resets passed at 1.111 and at 1.25 ns, and the core took an abandoned access at most 1 cycle after the
  abandon. The checker would accept a core that performed an abandoned access up to 14 cycles late, or an
  acknowledged one again up to 40 cycles after its acknowledge. At 1.111 ns both windows hold 11% less time
  than at 1.25 ns. The waits counted in ``cfg_clk`` cycles admit 12.5% more core cycles at 1.111 ns, and the
  longest acknowledge seen keeps 3 ``cfg_clk`` cycles of the register bound and 5 of the table bound
  (Verification, section Clock ratio at 1.111 ns). The 1.6 patch is locked, so neither window is changed. The derivative's bench sets them
  to 5 and 1 from the handshake's bounds (Verification, section Bench of the 4,096-group derivative).
- The copy of the 1.5 DEF with one cell moved runs in ``make signoff`` only, since CI builds no routed layout.

- Release 1.5 takes 87.60 mW in the measuring phase against release 1.4's 87.34 mW, within its goal of 88.2 mW.
  The smaller L did not shorten the wires (532,002 um against 525,645 um), since the cells spread to the same
  placement density, and the clock tree took 0.22 mW more at a skew of 33 ps against 24 ps (run 026).
- The plan's estimate of routing demand on the compact L assumed wire length a tenth shorter. Demand per track on
  M2 to M4 rose by 33% against release 1.4 in place of 23%, and the route still ended without overflow (runs 024
  to 026). The region figures count each guide box at its full length, so only their ratios are read.
- The picture and map of the compact L's first run (run 024) were drawn from that run's layout at commit
  fb8f254, and no later commit rebuilds them, since the floorplan changed after it.
- The timing views match the flat block within 2 ps at every port group of every layout since run 021. What is
  left, 1.0 to 1.6 ps on the ``core_clk`` outputs, is the clock port's 81 um wire to the root buffer, which a
  Liberty pin carries only as a lumped load, so a longer wire there would bring the miss back.
- Release 1.3's spare set follows 1.1's logic by tile, so the control core's corner tile, 12.7% logic, holds one
  cluster. ECO 2 took gates from up to 240 um away, 36 spares acting as buffers, and after it the farthest
  standard cell is 169.6 um from a complete unused cluster (54.9 um on the base). The plan's derivation was
  written after the ECO stage, but the set itself was committed (dc9794a) before the stage was written. The set
  of release 1.4 has floors at the register groups and states its reach from them, derived before its layout.
- The power of release 1.4 is judged in the measuring phase, where the RAM enable rates are highest. Over the
  whole run it is lower. Sign-off counts no glitch power, and the 20 gates' assertions run on the RTL only,
  where the wrappers are not flattened.
- The flow's timing of ECO 2's ends reads 5 to 33 ps less setup slack at SS than on sign-off's parasitics, and
  0.2 to 7.3 ps more hold slack at FF (``make eco2-slack``, run 018).
- Sign-off's RTL check of ``mcs_eco2`` rests 2 of 37,769 compare points (``parity_count[1]`` and ``[2]``) on
  random cycles, as for 1.1.
- The ECO 2 bench bounds ``arr_ready``'s fall only against the same change through ``ARRIVAL_ENABLE``, since the
  pins do not show the core's write edge, and saw latencies of 11 and 12 cycles only. A write to 0x407 cut by a
  reset, and writes to 0x407 in the ``random`` run, are not tested. The control and ``input_disable`` runs share
  one run of the design description, which sign-off limits to twelve.
- The spare report recognises buffers, inverters and clock gates by master name, takes leakage from the
  Liberty's unconditional ``leakage_power`` groups (the kit gives no ``cell_leakage_power``), counts a one-input
  spare whose input left its tie as used, and cannot see a routing segment deleted from a valid DEF.
- The 900 MHz grade's RAM timing and power rest on the same typical-only RAM views and derates as the 800 MHz
  grade's, and its RAM power for static IR on the specification's per-macro figures scaled by the clock (3.375
  and 4.5 mW).
- The flow's own timing of the 900 MHz grade reads 16 ps less setup slack than sign-off (+23.3 against +39.2
  ps, run 015), mostly from the extraction of the long grant wires across the L. Sign-off's figure is the one
  that binds.
- The bench of the 900 MHz grade scales all three watchdogs, not only that of ``drops``, so the hang guard of
  the runs that end well inside their limit (``workload``, ``full``, ``random``) is 12.5% looser in cycles at
  1.111 ns. A probe copy of the 1.1 model, not committed, found that no counter read needs the model's
  counter-read window of 26 cycles at 1.25 or 1.111 ns, the widest surviving candidate using 15 of them
  (Verification, section Bench of the compact 900 MHz grade). The bench's windows after an abandoned access and
  after a core reset were not worked out against the clock ratio (Verification, section Bench at the 900 MHz
  grade).
- The RAM figures are estimates. The kit has the RAMs as typical Liberty and LEF only. Their timing at SS and FF
  rests on derates taken from the kit's flip-flops (plan, Derates of the RAMs), and power and static IR drop
  rest on their typical power and the specification's 3 and 4 mW per macro. The GDS holds the RAMs as empty
  cells, which DRC and LVS see as black boxes at their pins.
- The placed instance count, 67,508 standard cells and 6,110 taps, is above the planned 50,000 at the smallest
  allowed ``QUEUES`` (3).
- The mutants leave 2 of 30 survivors in the all-modules draw and 3 of 20 in control logic. Two are proved to
  change no output (the unreachable ``landing_next[1]`` case and the age gate's reset term), and three change
  only power (clock-gate enables held open). Verification gives the proofs under Survivors. No drawn mutant
  touches the counters' clear, which the bound counter check and ``make eco1-bad-clear`` test instead.
- The bound counter check of release 1.1 runs in an extra bench, since sign-off allows no bind in the design's
  bench. Sign-off counts an extra bench below a release only, so the release run does not judge it. The own
  check ``make eco1-bound`` runs it in ``make signoff``, and ``make grade900-bound`` runs it at 1.111 ns. It is
  not bound on a netlist, where the control core is flattened, and it runs in ``drops`` and ``reset_cfg`` only.
- The ``iterations`` run writes the 1.0 thresholds first, because with the 1.1 reset thresholds its traffic made
  two of the three matches first made in iteration 3 that it requires. In ``reset_core`` the model pins a read
  cut by a core reset before the core takes it down only in the first round. Further weaknesses of the 1.1
  bench are listed in Verification, section Release 1.1.
- The refill's hold while more than two drop notices wait never acts on this RTL, proved by k-induction on the
  queue manager and the classifier's bus timing (``make proof-refill-hold``, outside CI), so the bench checks
  only the limit. Verification gives the proof under Refill hold proof.
- At ``QUEUES`` of 4 and 5 only the bench has run since the refill change, and it passed (``make bench-queues``,
  run 009). Coverage, mutants, gate simulation and the flow have not run at those values.
- For release 1.1, sign-off's RTL check passes both layouts with 3 of 37,680 compare points
  (``u_control.u_core.parity_count[1]`` to ``[3]``) resting on 20,000 random cycles. The project's own proofs
  stand in for them. ``make equiv`` proves the placed 1.0 netlist equal to the 1.0 RTL, and ``make eco1-equiv``
  the ECO's reference netlist equal to the patched RTL, which sign-off's equivalence check compares with the
  routed ECO. A direct proof of the routed ECO against the patched RTL ended with no answer (Tools, section
  Notes).
- The timing views match the flat block within 2 ps at every port group, but are pessimistic by up to 16 ps at
  the outputs, where the block takes a reconvergence credit that a model cannot.
- Sign-off ran no timing with crosstalk or noise, no dynamic IR drop and no electromigration check. The kit's
  technology LEF carries no current limits, so no current density was checked at all. A parent built with the
  abstract has had no DRC or LVS, and only its routing to the 320 notch pins was tried (``make notch-route``,
  run 006). The chip must run these analyses, as the integration notes list under Analyses left to the chip.
- The router's own check marks the 640 pins on the notch edges (Tools, section Notes), but sign-off's routing
  check finds no violation there.
