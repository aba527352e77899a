035: the EMPTY and table-write mends, laid out anew
===================================================

Two faults were found in the RTL of release 1.4's function after release 1.7's layout was frozen. ``EMPTY``
bit ``i`` read set for one cycle while input ``i``'s cell was in its lookup, because the classifier's input term
was ``~(input_full | classified_valid)`` and neither is set in the cycle after the lookup issues. In the base table
each copy wrote its own macro when its own lookups allowed, forced after 8 cycles, so the two writes could fall up
to 9 cycles apart, and both resets together between them left the copies with different bitmaps. The derivative
had the first fault only, since its table already wrote both copies in one cycle.

Mends
-----

Both mends are patches on a copy of the 1.4 sources (``fixes/``), so that the released copy and its locked
description stay as they are:

- ``fixes/empty_rtl.patch`` adds ``issue_delayed`` to the input term. The derivative applies it after its own
  patch.
- ``fixes/table_rtl.patch`` gives each copy a ``write_due`` and a ``macro_free`` flag and a shared unit,
  ``mcs_table_write``, which writes both copies in the first cycle free of lookups on the word's macro in both,
  or forces the ninth. A read stays in copy 0 with its own wait. The macro of a pending access stays enabled through
  its wait and its address follows the lookup, so the shared unit's late signal reaches only ``we``.

The model and bench followed the specification's new text (``fixes/model.patch``, ``fixes/tb.patch``, the
derivative's ``fixes/table4k_*.patch``). ``make fixes-before`` shows each new run failing on the unmended RTL:

.. code-block:: text

    empty_sweep        1.4 RTL          read of 403 returned 0000558b, expected 0000158b
    table_reset_sweep  1.4 RTL          xbar_valid expected 1200 seen 0048
    table4k            derivative RTL   read of 403 returned 000055a9, expected 000051a9
    grade              1.4 RTL, 1.111 ns read of 403 returned 000055ab, expected 000015ab
    lookup_blind       model blind to the lookup: EMPTY read ... with input 14 holding its cell at every edge

The RTL assertion of the shared unit, a write with none due, fails on ``tests/cases/lp_write_not_due.patch``, and
the four older assertions still fail on theirs on the mended copy (``make lp-assertions-bad``).

Layouts
-------

Every layout of the mended sources was made anew from synthesis on its released floorplan and settings. The
spare rule took its sites again from each new placement without spares, so the committed sites and reaches of
``mcs_compact``, ``mcs_compact_900`` and ``mcs_4k`` were regenerated (``mcs_lp``'s come from the routed 1.1
layout and did not change). Flow timing at SS and FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Layout
     - placement
     - clock tree
     - global route
     - routed repair
     - as released (routed repair)
   * - ``mcs_lp``
     - +105.4
     - +3.8
     - +36.4
     - +34.3, hold +15.0
     - +56.9, hold +15.1
   * - ``mcs_compact``
     - +39.3
     - +13.7
     - +68.1
     - +84.0, hold +15.1
     - +54.4, hold +15.1
   * - ``mcs_compact_900``
     - -35.1
     - -0.0
     - +19.7
     - +23.8, hold +15.1
     - +21.8, hold +15.1
   * - ``mcs_4k``
     - +82.9
     - +21.4
     - +54.8
     - +70.8, hold +15.1
     - +56.2, hold +14.8

The worst path of the new ``mcs_lp`` runs from input 13's landing register through its parity check to the
queue RAM's address, with four hold buffers of the routed repair on it. The placement of ``mcs_4k`` with spares
no longer reads below zero. Every own check of the four layouts passed (``lp-own-checks``, ``compact-own-checks``,
``compact900-own-checks``, ``table4k-own-checks``, with views), and the mended workload gives release 1.4's power
window and RAM accesses (``make fixes-power-window``).

The DEF checksums of the four new layouts replaced the released ones in ``runs/released_defs.sha256``:

.. code-block:: text

    bd3f8a462a5b45aa...  build/mcs_lp/7_eco.def
    4c0479819335fa15...  build/mcs_compact/7_eco.def
    3642211c0bf75e65...  build/mcs_compact_900/7_eco.def
    b803fbde138c76af...  build/mcs_4k/7_eco.def

Sign-off of the function
------------------------

``signoff run --only lock,design,bench,coverage,mutants`` gave these results on the mended descriptions:

- ``mcs_4k``: bench 16 of 16, coverage 99.7% of lines and 99.5% of branches, mutants 93.3% (28 of 30) and 85.0%
  (17 of 20), the survivors of release 1.7.
- ``mcs_compact_900`` (``--only lock,design,bench``): 16 of 16.
- ``mcs_lp`` and ``mcs_compact`` (``fixes/design.json``): the entry ``+test=random,empty_sweep`` failed under
  sign-off's simulator in ``random``'s final drain, ``cells still held after draining for 6000 cycles: pointer
  000011a3 of input 8 never finished``. The bench seeds its generator from the length of the entry's name, so
  ``random`` ran another stimulus there than alone. The same stimulus failed the same way with the 1.4 RTL and the
  1.4 bench (``+test=random,drops,table``), so the mends did not cause it.

Pin traces of both simulators, a dump of the buffer manager and a count of the cells owed to each output found
three faults of the bench and none of the RTL:

- ``random`` drew a word and its two halves as arguments of one call. Sign-off's simulator takes arguments right to
  left and the project's left to right, so the stimuli parted at cycle 1,047.
- With the stimulus of sign-off's simulator, output 11 owed 762 cells when the drain began and was busy in every
  slot, so the drain needed about 6,090 cycles against a limit of 6,000. The last cell, 0x16b4 in the 1.4 run, was
  finished with its notice 6 cycles after the limit.
- ``random`` left ``withdraw_percent`` at 10, so in ``drops`` after it a corrupted cell was offered and taken back,
  ``INJECT`` stayed armed and the test waited until the watchdog, in both simulators. The 26 cells that a longer
  drain seemed to keep were ``drops``' zero-bitmap cells in flight.

The mended bench draws each value in a statement of its own, in the order of sign-off's simulator, sizes the
drain's limit from the busiest output's backlog (10 cycles a cell plus 200, never below 6,000) and sets
``withdraw_percent`` back to 0 after ``random``. In scratch copies, ``random,drops,table`` then passed on the 1.4
RTL under both simulators with the same pins, and so did seeds 2 to 8 under sign-off's simulator.
With the mended bench, ``signoff run signoff/mcs_lp.toml --only lock,design,bench,coverage,mutants`` passed every
check: bench 16 of 16, coverage 99.6% of lines and 99.5% of branches, mutants 93.3% (28 of 30) and 85.0% (17 of
20), the survivors of release 1.4. ``mcs_compact`` shares its description. Every run of the project simulator's
benches passed again (``fixes-bench``, ``table4k-bench``, ``compact900-bench``, ``fixes-before`` and the power
windows).

Sign-off of the mended layouts
------------------------------

``signoff run signoff/NAME.toml --record -j 8`` ran on each mended layout in turn, on one build, with the
after-checks of each run following it, all on the sources of commit da6b995 (commits from 73c927b to da6b995 change
only documents and records). ``mcs_lp`` ran first, and da6b995 records it. Every run ended ``SIGNOFF PASS`` and
wrote its figures to ``runs/signoff.csv``; ``record`` is not applicable in a run that writes it, so each count is
one below a release run's. Setup is at SS, hold at FF, power in the measuring phase of the workload run, drop the
static drop on VDD:

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 16 10 10 16

   * - Layout
     - Passed
     - Setup (ps)
     - Hold (ps)
     - Power (mW), goal
     - Drop
     - Wire (um)
     - Time, peak
   * - ``mcs_lp``
     - 29
     - +43.9
     - +13.9
     - 87.45, at most 96.6
     - 1.26%
     - 522,373
     - 33.2 min, 25.2 GB
   * - ``mcs_compact``
     - 28
     - +95.5
     - +14.5
     - 87.70, at most 88.2
     - 1.29%
     - 533,861
     - 30.9 min, 19.8 GB
   * - ``mcs_compact_900``
     - 29
     - +39.4 at 1.111 ns
     - +14.1
     - 98.21, at most 99.2
     - 1.46%
     - 555,962
     - 31.0 min, 21.3 GB
   * - ``mcs_4k``
     - 29
     - +84.3
     - +13.3
     - 135.43, no goal
     - 1.79%
     - 603,411
     - 34.0 min, 24.2 GB

Against the released layouts' records, setup gains 25.5 ps on ``mcs_compact``, 3.2 ps on ``mcs_compact_900`` and
18.2 ps on ``mcs_4k`` and loses 26.8 ps on ``mcs_lp``; power moves by +0.11, +0.10, -0.53 and -0.26 mW in that
order (``mcs_lp``, ``mcs_compact``, ``mcs_compact_900``, ``mcs_4k``). ``mcs_compact`` has no frozen item, as in
release 1.5. The verdict lines:

.. code-block:: text

    SIGNOFF PASS mcs_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcs_compact_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcs_4k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The after-checks on these runs passed: the RAM clock-pin power of each layout with its held-open bad copy
(``lp-ram-power``, ``compact-ram-power``, ``compact900-ram-power``, ``table4k-ram-power``, each with ``-bad``), and
``table4k-worst-paths`` and ``table4k-drop-map-bad``. No release run of the mended layouts from a clean checkout
has been made.

Release bars of the mended layouts
----------------------------------

``signoff run signoff/NAME.toml --release -j 8`` then ran on each in turn, from a clean clone of commit e0a316e
(which holds the four records) beside the lock, on the build of the record runs, whose DEFs equal the checksums in
``runs/released_defs.sha256``. Each passed with the lock and the record 18 of 18; the run of ``mcs_lp`` shared the
machine with CI:

.. code-block:: text

    SIGNOFF PASS mcs_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_compact_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 38.8, 33.1, 31.2 and 37.5 minutes at peaks of 25.9, 20.5, 21.9 and 22.7 GB. A release run of
``make signoff`` from a clean checkout, which rebuilds every layout and signs off all nine configurations, has not
been made of the mended layouts.

Equivalence budget
------------------

CI on commit 73c927b failed one step, ``eco1_equivalence_bad``: the proof of the ECO 1 reference netlist against
the RTL with the clear that ignores the increment ended INCONCLUSIVE, where it must end NOT-EQUIVALENT. The checker
had given 540 s of its 600 s budget to the search for a relation and found no run that shows the difference at a
port. The same job ended the same way at 4 threads beside a sign-off run, and so did the job of commit d974e91, so
nothing in the sources had changed it. With a budget of 1,200 or 2,400 s the job found the difference at
``ctl_rdata[0]`` in 426 s on 3 threads, and ``make eco1-equiv-bad`` passed in 633 s; ``eco1-equiv`` still proves
the unmutated RTL in 18.6 s. The equivalence jobs now have 2,400 s (d0c94fd). CI on a clean clone of commit
e0a316e, with an empty home and a release run of ``mcs_lp`` beside it, then passed every step, 90 of 90 in 2,344 s,
``eco1_equivalence_bad`` in 220 s.
