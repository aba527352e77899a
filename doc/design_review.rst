Design review
=============

The plan was reviewed twice before design work, each time against the requirements and the plan alone.
Every finding came with a concrete failing case. The table keeps each finding, its severity, the fix that
was made in the plan or the interface specification, and the test or run that shows the fix. Findings made
in verification after sign-off are kept in the same form. Bench runs are named by their ``+test=`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A queue first matched in iteration 2 or 3, or again in the next slot, advanced from a stale or empty
       prefetch register, because only the iteration-1 winner was prefetched.
     - serious
     - Every queue keeps its next descriptor in flops. Any matched head advances at the end of cycle 7, and
       one refill read in cycles 0 and 1 of the next slot restores the next descriptor.
     - ``iterations`` (heads matched only in iteration 2 and only in iteration 3, back-to-back dequeues of
       one queue), checked against the reference model.
   * - R2
     - A one-cell-per-slot flow that enqueued in cycles 4 to 6 behind a lone head was written to the RAM and
       the head then advanced from an empty next register, so the flow stopped.
     - serious
     - An enqueue into a queue whose next register is empty, with an empty RAM part and no read pending,
       loads that register, and into an empty queue loads the head. An enqueue at the same edge as an advance
       is applied after it.
     - ``enqueue`` (inputs 0 to 7 cover all 8 enqueue cycles, against empty, head-only and head-plus-next
       queues), ``workload`` interval figure.
   * - R3
     - Gated head and age registers missed the synchronous reset, and from an all-ones start the first slot
       drove 16 false configurations and notices.
     - serious
     - Every clock gate's enable includes the reset of its domain. The head gate also takes the enqueue
       bypass strobe.
     - Gate-level runs from random and all-ones starts, the four-state check, ``reset_both``.
   * - R4
     - A group written as 0x0000 left a head with an empty residue that never left, and a parity failure had
       no defined action.
     - serious
     - A zero bitmap is dropped at classification with a ``deq_last`` notice. A descriptor failing parity is
       dropped with ``deq_error`` and the entry behind it is read in the same slot. Both are counted.
     - ``drops`` (zero bitmap in mid-traffic, parity errors through ``INJECT`` on a head, a next descriptor
       and a RAM entry).
   * - R5
     - The first arrival after power-up read a table that was never written.
     - serious
     - ``CONTROL.ARRIVAL_ENABLE``, cleared by core reset, holds every ``arr_ready`` low until software sets it.
     - ``reset_core`` (arrival in the first cycle after the reset, refused), the four-state check.
   * - R6
     - Eight inputs arriving together fought for two single-port macros, and admission fell to a quarter.
     - serious
     - Input ``k`` of each copy looks up in cycle ``k``. A control access uses a cycle that reads the other
       macro, or after 8 cycles takes one lookup cycle.
     - ``workload`` (all inputs in the same cycle and at random phases), ``table`` (table writes during
       saturation).
   * - R7
     - The kit's macro model ORs a write into the old word, so a wrapped queue or a rewritten group read back
       wrong data in simulation.
     - minor
     - The macro models of the project replace the word, and the sign-off configuration names them.
     - ``full`` (more than 64 cells through one queue), ``table`` (group rewrite).
   * - R8
     - Cells of a group rewritten in mid-traffic can overtake one another at a shared output.
     - minor
     - The interface specification states when their order is free.
     - ``table`` (rewrite in mid-traffic, checked for the stated order only).
   * - R9
     - Cycle 7 was called pure transport although it also clears residues and selects heads.
     - minor
     - Cycle 7 is budgeted as wire plus residue clear and head select, and the level is registered there.
       Cycle 0 stays pure transport.
     - Placed timing report of the cycle-0 and cycle-7 paths at SS.
   * - R10
     - The grant budget used plain flop figures. SDFHx1 at SS leaves about 1.03 ns after derate.
     - minor
     - Budget with SDFH figures, grants registered one-hot, eligibility computed in the accept cycle.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty; the worst grant path in the
       run record.
   * - R11
     - The freeze gate admits placed WNS down to -62 ps, and repair after a miss grows cells by 8 to 24%.
     - minor
     - No change. The first full pass must show the path closing after the tree and routing before the
       outline is frozen.
     - First full pass run record, slack by stage for the grant path.
   * - R12
     - The plan left taps out of utilization.
     - minor
     - Utilization counts cells, taps and macros over the L's core area.
     - The floorplan check, seen to fail once on a bad input.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Input 6 enqueues in cycle 1 while the refill read of its queue (advanced at cycle 7) is pending. With
       the next register empty the arrival took it, and the landing read then overwrote it or was overtaken.
     - serious
     - An arrival uses the next register only when the queue's RAM part is empty and no read is pending.
       Otherwise it is written to the RAM behind the pending entry.
     - ``enqueue`` (arrival during a pending refill on inputs whose enqueue falls in cycles 0 and 1).
   * - S2
     - A parity drop sent ``deq_last`` with a pointer that may itself be corrupt, so the buffer manager could
       free another cell's buffer.
     - serious
     - Parity-drop notices carry ``deq_error`` with ``deq_last`` clear, and the pointer of an error notice is
       defined as untrusted.
     - ``drops`` (the bench's buffer manager model fails on any free of an error pointer).
   * - S3
     - A cfg reset alone cleared the held address and data while the core side could still sample them, and a
       core reset alone could make a toggle handshake repeat the last write.
     - serious
     - Four-phase handshake. The held address and data are not reset, the core side captures them once when
       the synchronized request rises, and the cfg side takes no new request until the core's acknowledge has
       fallen. A core reset can only perform again a request that the host still holds, with the same data.
     - ``reset_cfg`` (cfg reset in each cycle of a transfer), ``reset_core`` (core reset during a transfer),
       ``reset_both``.
   * - S4
     - Order among cells of a rewritten group is free for longer than the write itself, until the cells
       looked up before it have left, so software that took ``ctl_ack`` as the end of the window could be
       surprised.
     - minor
     - The interface specification states the window, and the ``EMPTY`` register lets software drain an
       input before rewriting a group.
     - ``table`` (rewrite with a long queue behind, order rule checked), ``control`` (``EMPTY``).

Findings after sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Error notice pointer untrusted and unchecked. The interface specification called the pointer of a
       parity notice untrusted, and the bench took any pointer on such a notice, so a drop FIFO that gave the
       notice another entry's pointer passed every run.
     - minor
     - The interface specification defines the pointer as bits 16:0 of the descriptor as it was checked, for
       the buffer manager's error log and never to be freed. The model and the bench's buffer manager fail a
       parity notice whose pointer is not that of a corrupted descriptor.
     - ``drops`` (parity notices of heads, next descriptors and RAM entries on every input),
       ``make bench-bad-pointer``, which must fail on the RTL patched by
       ``tests/cases/drop_fifo_error_pointer.patch``.
   * - T2
     - Mutant survivors: drop FIFO error pointer, bypass at an advance edge, age gate reset term, clock-gate
       enables. The default draw at sign-off left 4 of 30 and 4 of 20 survivors, answered in Verification
       without a test or a proof.
     - minor
     - The two drop FIFO mutants are caught since T1. The bypass at an advance edge of input 1, the age gate's
       reset term and ``landing_next[1]`` of the queue state are proved to change no output. Clock-gate
       enables stuck at 1 are recorded as power only.
     - Sign-off mutants at commit dc155f9, 28 of 30 and 17 of 20 caught. The proofs and the remaining
       survivors are in Verification, section Survivors.
   * - T3
     - The RAMs' typical-only timing was derated by 1.10 and 0.90 at SS and FF alike, and their setup and hold
       checks not at all. With the kit's flip-flop ratios (1.48 at SS, 0.71 at FF) the signed-off layout
       missed setup by 63 ps on 112 endpoints, all from a descriptor RAM's read data through the parity check,
       and hold at the RAM pins by 11 ps.
     - serious
     - Derates of 1.55 late and 0.67 early on the RAMs' delays, 1.65 on their setup and 1.63 on their hold
       checks, at every corner and in both modes (plan, Derates of the RAMs). The queue manager registers
       the read data before its parity check, and a read lands two cycles after it is issued.
     - Run 007 (setup, hold and the views at SS and FF), ``enqueue`` and ``drops`` for the new refill timing.
   * - T4
     - The floorplan stage sized the L from the netlist's cell area on every run, so any later RTL change
       moved the outline that the RTL freeze had fixed.
     - minor
     - The die and core polygons of the freeze are settings, drawn whatever the netlist. The floorplan check
       holds the die to them and the utilization to 46% within one point.
     - ``scripts/floorplan_check.py`` (frozen outline, utilization), the sign-off goal on the die area.
   * - T5
     - ``scan_en`` was held by case analysis in both modes and false-pathed for the repairs, so its
       transition to every scan flip-flop and clock gate's test enable was timed nowhere, and its
       port had no buffer.
     - serious
     - ``scan_en`` is free in ``shift``, timed from ``core_clk`` within the 10 ns period, and seen by the
       repairs with a zero input delay. It has a port buffer of its own.
     - Run 007 (shift mode at SS and FF, the port-buffer check of sign-off).
   * - T6
     - The abstract LEF obstructed the whole bounding box on every layer, so the buffer manager could not be
       placed in the notch or reach the ``deq_`` pins. Freed of the notch, it still covered the pins on their
       own layer and left no M4 track at the notch's vertical edge.
     - serious
     - The abstract covers only the L, states it by an OVERLAP polygon, and cuts each pin out of its layer's
       obstruction by the wide-metal spacing.
     - ``make abstract``, ``make notch-route`` (run 006).
   * - T7
     - The timing models left the 5% on-chip variation out of their clock-to-output and clock tree arcs, so a
       parent timed the outputs up to 29 ps optimistic.
     - serious
     - The views scale those arcs by the cells' derates after the model is written.
     - ``make model-check`` (run 005, every port group within 2 ps of the flat block at SS and FF).

Findings on ECO 1
-----------------

These findings concern the plan of release 1.1 (plan, Release 1.1: ECO 1), before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change patched only RTL and bench, while the locked model still reset ``THRESHOLDS`` to
       0x00401004 and kept the counters free-running, so the first register check and every age-level
       comparison would fail. With the model patched, the bench knows a counter access's core edge only
       within a window, so a clear that loads 0 instead of that edge's increment would pass.
     - serious
     - The model is patched with the RTL and the bench. The counting rule is checked inside the block by an
       assertion bound to the control core's counters, active in a run that drops descriptors in every cycle
       around counter reads.
     - ``eco/model.patch`` with the RTL and bench patches. The counter check bound into ``mcs_control_core``
       (``tb/mcs_counter_check.sv`` of the ECO bench) in ``drops``, run by sign-off's extra bench
       (``bound_drops``) and by ``make eco1-bound``. ``make eco1-bad-clear`` must fail ``drops`` on
       ``tests/cases/eco1_clear_ignores_increment.patch``, at the bound check and at the pins.
   * - E2
     - A clear by a separate write loses the drops between the read and the write (up to 64 in the 4 slots
       that the write takes to reach the core), and a ``cfg_rst_n`` that discards the write's acknowledge
       makes the host clear again later, losing more.
     - serious
     - Clear on read, at the edge at which the core side captures the read data, so every drop is counted
       once. A ``cfg_rst_n`` that discards a counter read's acknowledge loses that read's count, as the
       interface specification and the integration notes state.
     - ``drops`` (a drop in every cycle around 32 reads of each counter, reads plus final count equal to the
       drops), ``reset_cfg`` (reads of either counter cut by ``cfg_rst_n``), ``reset_core`` (counter reads
       across a core reset), and ``make eco1-bad-models``, which must fail on models that keep a cut read's
       count or keep the counts over a core reset.
   * - E3
     - Repairs at zero setup margin, as in the 1.0 ECO stage, would upsize a 1.0 gate or flip-flop on a
       counter path, and legalization would move it between locked neighbours, failing the frozen placement
       and, for a flip-flop, the frozen clock tree.
     - serious
     - Repairs see every 1.0 cell as don't-touch and can only buffer and size new cells. A 1.0 cell that
       timing needs resized would be excepted by name with its path as the reason, and none was needed.
     - ``signoff run signoff/mcs_eco1.toml`` frozen check (10 of 10) and goals on cells added, removed,
       resized and moved; the list of added cells and rerouted nets in the ECO run record.

900 MHz grade
-------------

The third review worked the plan of the 900 MHz grade against its budgets and at its limits, with the
requirements, both limits files and the records and constraints of the released design. A run of the locked 1.1
bench at the grade's clock added G5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The setup work was scoped to paths within 88 ps of the base period, but the period falls by 139 ps, so
       every endpoint with less base slack fails. ``core_rst_n`` had +115 ps in run 005 and is short at 1.111
       ns, and no lever reached it.
     - serious
     - The worklist is the routed 1.1 database timed at 1.111 ns with the grade's constraints, port and reset
       paths included, before any layout work.
     - Run 013: 1,378 endpoints below zero by path class, resets included (29, worst -15.1 ps), with the lever
       planned for each. Runs 014 and 015 close them.
   * - G2
     - The base grade's constraints scale every port budget with the period, and its reset budgets are in the
       project's configuration, so the grade would time ``core_rst_n`` at 356 ps and take 44 ps from the chip's
       reset controller.
     - serious
     - The grade's locked limits hold the six budgets, resets included, all absolute. The grade's constraints
       read the port budgets at the base period, so they stay in picoseconds in the functional mode.
     - Sign-off's ``sdc`` and ``slack`` checks of ``signoff/mcs_900.toml`` against the grade's limits. The
       grade's functional SDC as written with the views and read back (``make grade900-views``) holds 400 ps on
       ``core_rst_n`` and 625 ps on the arrival inputs.
   * - G3
     - The drop-in check froze ports, pins, pin order and outline only, so a grade that widened or moved the
       M8 and M9 straps would pass and meet the chip's M9 and feed points differently from the bump file.
     - serious
     - ``[frozen]`` also keeps layers V7, M8, V8 and M9, the bump file is the base grade's, and the grade's
       abstract has the base grade's pins and supply shapes exactly.
     - Sign-off's ``frozen`` check of ``mcs_900`` against the routed 1.1 DEF, and ``make abstract-compare`` in
       the own checks, which fails on any difference of pins or supply shapes and lists the rest.
   * - G4
     - The 1.1 design description sets ``core_clk`` to 1.25 ns, so sign-off would run the bench and the power
       workload at that period, and power and IR would fail at the grade's SDC or read 11% low.
     - serious
     - The grade has its own design description, ``grade900/design.json``, with ``core_clk`` at 1.111 ns, and
       the full bench runs at that clock before layout work.
     - Sign-off's ``bench``, ``gatesim`` and ``power`` checks of ``mcs_900``, and ``make grade900-bench`` (run
       012).
   * - G5
     - At 1.111 ns the locked bench passes 11 of 12 runs, and ``drops`` stops at its 20,000-cycle watchdog
       after 19,224 cycles at 1.25 ns, because its counter reads are paced by ``cfg_clk``. The model's
       counter-read window rests on the same clock ratio.
     - serious
     - The grade patches only limits that follow from the clock ratio, each derived from the two periods. The
       watchdogs scale by 1.25 ns over the run's period. The counter-read window is kept, since no run failed
       on it.
     - ``make grade900-bench`` (``drops`` in 20,520 cycles of a 22,503 limit), ``make grade900-bench-locked``,
       which must see the locked bench stop ``drops`` at 20,000 cycles, and the verification notes, Bench at
       the 900 MHz grade.

Spare cells and ECO 2
---------------------

The fourth review worked the plan of release 1.3 (plan, Release 1.3: spare cells and ECO 2) against the 1.1
interface and bench, the 900 MHz grade and the spare report's own rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan took 0x407 as never used by 1.1 software. The 1.1 interface lets software write unlisted
       addresses, and the 1.1 bench's control run writes 0xFFFF_FFFF to 0x407 and expects 0. On ECO 2 that
       stops all 16 inputs, the read returns 0x0000FFFF and the drain times out.
     - serious
     - The interface specification states that a write to 0x407 is no longer ignored. The bench patch tests
       0x407 as a register (write, read back, clear, every input takes cells again) and uses 0x408 as the
       unlisted address, with the reason in the bench.
     - The control run and the ``input_disable`` run on the ECO 2 sources, at RTL and on the final netlist
       (sign-off's ``bench`` and ``gatesim`` of ``mcs_eco2``, run 019).
   * - M2
     - Spare flip-flops chosen by distance alone: the two ``cfg_clk`` spares sit beside the control core's
       write nets, so one bit of ``INPUT_DISABLE`` lands on ``cfg_clk``, loads only when a ``cfg_clk`` edge falls
       in the one-cycle write strobe, and adds two unconstrained crossings.
     - serious
     - ``flow/eco2.tcl`` takes flip-flops only among the sinks of the ungated tree of the register's own clock,
       traced to the clock port through buffers, inverters and clock gates, and stops on any other.
     - The spare map of the ECO stage, which gives the clock of each flip-flop used (run 018), sign-off's
       ``crossings`` check and the ``input_disable`` run on the final netlist of ``mcs_eco2`` (run 019).
   * - M3
     - The 900 MHz grade has the same abstract, bumps and ``CONFIG`` value but no ``INPUT_DISABLE``, so
       software that writes bit ``i`` of 0x407 there and polls ``EMPTY`` waits forever.
     - serious
     - ``CONFIG`` bits 15:8 read ``REVISION`` 0x01 on release 1.3 and 0 on releases 1.0 to 1.2. Software reads
       it before using ``INPUT_DISABLE``, and the integration notes say which layout has the register.
     - The control run's ``CONFIG`` check on the ECO 2 sources, and the locked 1.1 bench, which still expects 0,
       passing on the 900 MHz grade (sign-off's ``bench`` of ``mcs_900``, run 019).
   * - M4
     - The spare report failed on any spare whose inputs are not tied, but spare flip-flops have clock, SE and
       SI connected by design, and after ECO 2 the used spares are no longer tied, so it failed on every
       spare flip-flop of ``mcs_spare`` and on every spare the ECO used.
     - serious
     - A spare is judged as built by kind: a gate's inputs on tie cells, a flip-flop's D on a tie cell, SE on
       ``scan_en``, SI on its chain and clock on the ungated tree of its clock. After an ECO only unused spares
       are judged, and used ones are listed.
     - The spare report on ``mcs_spare`` and ``mcs_eco2`` and its failure on a bad copy with a spare gate input
       moved off its tie (``make spare-report spare-report-bad``, runs 017 and 018).

Gated RAM clocks
----------------

The fifth review worked the plan of release 1.4 (plan, Release 1.4: gated RAM clocks) against the released
RTL, RAM models and wrappers, the kit's RAM and sequential Liberty, the workload run and sign-off's power rules.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power estimate took the access rates of sustained traffic, but sign-off averages over the whole
       workload run of 5,392 cycles with traffic in about 1,200. A goal of 100 mW would then pass with ten of
       the 20 gates held open.
     - serious
     - Power is judged in the measuring phase (sign-off's ``[power]`` window), against release 1.3's power in
       the same window measured before any layout work, with a goal 20% below it. Assertions show that each
       macro's clock rises exactly in its ``ce`` cycles, and each RAM's clock-pin power is compared with its
       access count.
     - The baseline run on the 1.3 layout (run 020); sign-off's power of ``mcs_lp`` with its goal and the table
       of each RAM's clock-pin power (``make lp-ram-power``, run 022); the assertions in every bench run on the
       RTL and their bad copies (``make lp-assertions-bad``).
   * - P2
     - The design's gate wrapper is an ``ICGx1``, which drives a RAM's clock pin with 385 ps of slew at SS
       against the macro's 227 ps limit, and the tree builder adds no buffer to a one-sink net.
     - serious
     - The RAM gate is an ``ICGx4`` in a wrapper of its own (``mcs_ram_clock_gate``), placed beside the macro's
       clock pin, and the enable and balance hazards are taken from that cell.
     - Sign-off's electrical, slack and gating checks of ``mcs_lp`` at SS and FF, and the enables' timing on the
       placed and routed layout (``make lp-ram-timing``, run 022).
   * - P3
     - The bench's unknown checks were claimed to show that no register loads read data in a wrong cycle, but
       with the clock gated by ``ce`` the RAM model never sees an edge without ``ce``, and a late load takes a
       stale word with good parity.
     - minor
     - Claim dropped. RTL assertions state that the landing, classified and table-read registers load only in
       the cycle after their own read.
     - The assertions in every bench run on the RTL, each seen to fail on a copy that loads a cycle early or
       late (``make lp-assertions-bad``).

The compact outline
-------------------

The sixth review worked the compact L of release 1.5 (plan, Release 1.5: the compact outline) through its
budgets and limits against the requirements, the locked limits of the compact outline and of the 800 MHz grade,
and the released floorplan, pin, power grid, spare-site, bump and notch-route scripts with their run records:
outline, utilization, macro fit by region, pins by edge, notch route, bumps and drop, the power goal and the
spare set.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first run was to use 1.1's settings on the compact L, but the macro stage gives the four north pairs
       of the northwest arm 87.7 um between the pin keep-outs, and eight RAMs (71.4 um) leave 5.4 um for each
       of three channels against 6.05 um. It stops before placement, and the run records nothing.
     - serious
     - The first run changes the outline and the least macro setting that lets the pairs fit (the keep-out from
       17.28 to 16.2 um), and its record says so. The floorplan is then designed from that run's congestion and
       paths.
     - The first run's record with its macros, overflow by region, congestion map, worst placed paths and
       picture (run 024), and the floorplan drawn from it (run 025).
   * - C2
     - The rise in demand per track was put at 12%, taking capacity down by a fifth with the core. The 20 RAMs
       block M1 to M4 in both outlines and do not shrink, so the area open to M2 to M4 falls by 27% (28% in the
       northwest arm) and demand per track there rises by about 23%.
     - serious
     - The estimate is restated with the RAM area held out, and the first run's overflow is judged region by
       region against it.
     - Demand per track and overflow by region against release 1.4's placement (``make
       compact-bare-congestion``, runs 024 and 025). It rose by 32.6% on M2 to M4, more than the 23%, since wire
       length did not fall, and the global route still ended without overflow.
   * - C3
     - The abstract comparison compares size and every pin shape exactly and fails on any new outline. With no
       ``[frozen]`` table nothing holds the M8 straps and the V7 and V8 arrays that the plan keeps.
     - minor
     - A mode of the comparison for a new outline: pins by name, layer, edge and order, M9 shapes by width and
       pitch, and M8, V7 and V8 held to 1.1's width and pitch from the DEFs.
     - The comparison on the compact layout and its failures on bad inputs, a pin moved to another edge and a
       strap pitch changed (``make compact-abstract-compare compact-abstract-compare-bad``, run 026).
   * - C4
     - The spare-site script sizes the set from the cells of its input database. A placed database has about 7%
       fewer cells than a routed one, so the set falls to about 1.36% of the final count before the floors.
     - minor
     - The set is sized at 1.5% of release 1.4's routed count (70,633 cells), given in the compact settings.
     - The spare report on the compact layout with spares as a share of its final cells (``make
       compact-spare-report``, run 026).
   * - C5
     - The die goal reads only the bounding box, so a rectangle of 261.792 by 163.620 um passes it, and the
       floorplan check and the notch route take the polygon and the 46% from 1.1's settings.
     - minor
     - ``flow/settings_compact.tcl`` carries the polygon and the utilization figure, and both checks read it.
     - The floorplan check on the compact layout and its failure on the floorplan with the notch filled in
       (``make compact-floorplan-bad``), and the notch route on the compact abstract (run 026).

The 900 MHz grade on the compact L
----------------------------------

The seventh review worked the grade of release 1.6 (plan, Release 1.6: the 900 MHz grade on the compact L)
through its timing budget, the RAM gate hazards at the faster clock, the power goal, static drop, utilization,
the Vt floor, the spare set, the 1.2 grade's constraints on the 1.4 netlist, and the release run's time and
memory, against the locked limits of the grade beside those of the 900 MHz grade and the compact outline, and
the run records of the 1.2 grade and of releases 1.4 and 1.5. It found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The plan put the critical grant path in the region whose demand per track rose most on the compact L,
       while the matching core rose least, the worst placed paths of 1.5 were the drop FIFO of input 14, and
       the 1.2 grade's worst class was the RAM address. A placement lever aimed at the matching core works
       where there is most headroom.
     - minor
     - The region claim is dropped, and the worklist's path classes set the order of the levers.
     - The worklist on release 1.5's routed database at 1.111 ns by path class (``make compact900-worklist``,
       run 029). The queue state was worst (-84.6 ps), then the control core, the RAM address, the grant
       matrix and the drop FIFO, all on logic depth in RVT, and the first lever closed every class (run 030).
   * - K2
     - The plan gave the deficit as 69 ps from sign-off's +70.1 ps, while the worklist and the hazard tables
       are the flow's, which read +54.4 ps on the same layout.
     - minor
     - Both figures are stated. The worklist and the levers are judged in the flow's figures, the closure in
       sign-off's.
     - The worklist's record with both timers' figures on release 1.5 (run 029): -84.6 ps in the flow, against
       the -85 ps expected.
   * - K3
     - The power goal allowed 1% for the repairs of a faster layout, citing whole-run figures of ungated
       layouts in which the standard cells take about 11 of 134 mW, so the cited figure cannot show what the
       repairs cost.
     - minor
     - The allowance is measured on the released 1.1 and 1.2 layouts in the window before the grade is laid
       out, and the goal is 98.23 mW plus that difference, at least 99.2 mW.
     - Sign-off's power runs on both layouts (``signoff/mcs_eco1_window.toml``, ``signoff/mcs_900_window.toml``,
       run 028): the allowance is -0.33 mW, so the goal is 99.2 mW, and sign-off's ``power_mw`` goal on the
       grade (run 030).

Review of the 4,096-group derivative
------------------------------------

The plan of release 1.7 was reviewed against the requirements, the whole plan, the locked limits of the
derivative beside the base grade's, the records of releases 1.4 and 1.5 and the kit's views of the new macro.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan put each 84 um table macro beside its own inputs' arrival pins. The west column between the
       south pin keep-out (17.28 um) and the north row's halo (133.92 um) holds one macro, the north row cannot
       shift east to free it, and the southeast arm's core is 82.89 um tall.
     - serious
     - Both copies stand side by side in the west arm's lower half, pin edges toward their classifiers, with
       pin channels. The plan says which copy leaves its arrival pins and what its lookup path costs.
     - The first placement and global route (run 032): copy 1 leaves its pins, and its lookup reaches the macro
       58.5 ps later than copy 0's with over 600 ps of slack, the demand per track by region, the congestion map
       and the placed picture by unit.
   * - T2
     - The write was to take the first free cycle after the read. With the inputs idle, a read in cycle 3
       lands in cycle 4 and enters the merge register only at its end, so a write in cycle 4 stores the merge
       register's previous word, and 14 groups of the word take another word's bitmaps on every set-up write.
     - serious
     - The write is looked for from the second cycle after the later of the two reads, and the longest table
       access is restated from that rule.
     - ``table_quiet`` (writes with ``ARRIVAL_ENABLE`` low, every word read back and every group looked up in
       both copies), which fails on the planted write in the cycle after the later read
       (``tests/cases/table4k_write_after_read.patch``).
   * - T3
     - With copy 0 idle and copy 1 at full load, copy 0 writes early and copy 1 after its forced read and
       write. Both resets together between the two writes drop the request on both sides, and the copies then
       give inputs 0 to 7 the new bitmap and inputs 8 to 15 the old one until software rewrites the word.
     - serious
     - Both copies write in one common cycle, so a reset stops both writes or neither. The interface
       specification gives the outcome of each reset and of both together in each cycle.
     - ``table_reset_core``, ``table_reset_cfg`` and ``table_reset_both`` (a reset in every core cycle of a
       read-modify-write, cells of inputs k and k+8 compared afterwards, and an access right after each reset),
       which fail on a copy whose copy 1 lands a write in reset
       (``tests/cases/table4k_reset_write_lands_copy1.patch``).
   * - T4
     - The derivative reused the base settings, whose floorplan check holds utilization to 46% +- 1 and whose
       macro list, by which halos and RAM straps find macros, lacks the 256x256.
     - minor
     - The derivative has its own settings with its measured utilization and the reason, and names the new
       macro wherever macros are found by master.
     - The floorplan check at 58.5% on the derivative's placement, which fails with the base settings (run
       032), and sign-off's supply connection check on the routed layout (run 033).

Not reviewed
------------

Static IR drop was not reviewed in any round, because the bump pitch that feeds the grid is set in the
plan document.
