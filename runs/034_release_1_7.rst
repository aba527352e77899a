034: release 1.7 from a clean checkout
======================================

Commit cb5c127 was cloned beside the lock into a fresh folder with an empty build, and ``make signoff
THREADS=8`` was started under ``scripts/peak_memory.py``. It made the source copies, built the routed ``mcs_lp``,
``mcs_4k`` and the derivative's views first, and started the derivative's sign-off while the other layouts and
views were built in two lanes, 1.0, ECO 1, the 1.2 grade, ``mcs_spare`` and ECO 2 in one and ``mcs_lp``,
``mcs_compact`` and ``mcs_compact_900`` in the other. The layouts ended in 1,095 s. The derivative's DEF came out
byte for byte as in run 033 (``build/mcs_4k/7_eco.def``, sha256 b4f01095...). Before the other sign-offs,
``make released-defs`` found every earlier DEF equal to its committed checksum, and the copy of the 1.5 DEF with
one cell moved failed there alone::

    build/mcs/7_eco.def: OK
    build/mcs/8_eco1.def: OK
    build/mcs_900/7_eco.def: OK
    build/mcs_spare/7_eco.def: OK
    build/mcs_spare/8_eco2.def: OK
    build/mcs_lp/7_eco.def: OK
    build/mcs_compact/7_eco.def: OK
    build/mcs_compact_900/7_eco.def: OK
    build/released_defs_bad/7_eco.def: FAILED

The own-check sets ran beside the sign-off runs and passed:

.. code-block:: text

    layouts pass 1095 s
    released-defs pass 1 s
    released-defs-bad pass 2 s
    table4k-own-checks pass 129 s
    compact900-own-checks pass 195 s
    compact-own-checks pass 145 s
    lp-own-checks pass 119 s
    own-checks pass 62 s
    grade900-own-checks pass 53 s
    spare-own-checks pass 110 s

The checks that read a sign-off run passed as soon as their run was done: the derivative's RAM power and its
held-open copy, its worst paths and the bad drop map, and the RAM power checks of ``mcs_compact_900``,
``mcs_compact`` and ``mcs_lp`` with theirs. The sign-off runs:

.. code-block:: text

    mcs_4k: SIGNOFF PASS mcs_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults (1883 s)
    mcs_compact_900: SIGNOFF PASS mcs_compact_900: 30 passed; not applicable: antenna, rebuilt, levels, faults (1573 s)
    mcs_compact: SIGNOFF PASS mcs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1439 s)
    mcs_lp: SIGNOFF PASS mcs_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults (1799 s)
    mcs_spare: SIGNOFF PASS mcs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1815 s)
    mcs: SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1822 s)
    mcs_eco2: SIGNOFF PASS mcs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults (1743 s)
    mcs_eco1: SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults (1682 s)
    mcs_900: SIGNOFF PASS mcs_900: 30 passed; not applicable: antenna, rebuilt, levels, faults (2038 s)

``mcs_4k`` passed its ``record`` check (18 of 18 figures within 2% of run 033's), and its figures equal run
033's: setup +66.1 ps at SS, hold +14.0 ps at FF, 135.69 mW in the measuring phase, the same wire length, 59,230
synthesized cells. ``eco2-own-checks`` passed after ``mcs_eco2``'s run (513 s).

Beside the release run the machine also laid out, simulated and partly signed off the mended layouts of run 035
with up to 8 threads of its own, so the times of this run are longer than run 031's and are not comparable.
``make signoff`` exited 0 after 268.1 minutes, and its whole process tree peaked at 30.2 GB.

The release run, ``signoff run signoff/mcs_4k.toml --release -j 8`` on the same build, passed ``lock`` (3 of 3)
and ``record`` (18 of 18 figures within their bounds) with every other check, so nothing was open. It took 49.3
minutes and peaked at 25.1 GB, while CI ran on a clean clone of the mended main beside it::

    SIGNOFF PASS mcs_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 033's. Release 1.7 is commit cb5c127. Its DEF's checksum is kept with those of 1.4 to 1.6
as released in ``runs/released_defs_1_7.sha256``, since later commits build the mended layouts (run 035).
