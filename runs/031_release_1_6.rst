031: release 1.6 from a clean checkout
======================================

Commit d974e91 was cloned beside the lock into a fresh folder with an empty build, and ``make signoff
THREADS=8`` was started under ``scripts/peak_memory.py``. It made the source copies, then built the layouts and
views in two lanes side by side, 1.0, ECO 1, the 1.2 grade, ``mcs_spare`` and ECO 2 in one and ``mcs_lp``,
``mcs_compact`` and ``mcs_compact_900`` in the other. Both lanes ended in 11 minutes. Before any sign-off,
``make released-defs`` found every earlier DEF equal to its committed checksum, and the copy of the 1.5 DEF with
one cell moved failed there alone::

    build/mcs/7_eco.def: OK
    build/mcs/8_eco1.def: OK
    build/mcs_900/7_eco.def: OK
    build/mcs_spare/7_eco.def: OK
    build/mcs_spare/8_eco2.def: OK
    build/mcs_lp/7_eco.def: OK
    build/mcs_compact/7_eco.def: OK
    build/released_defs_bad/7_eco.def: FAILED

The grade's DEF came out byte for byte as in run 030 (``build/mcs_compact_900/7_eco.def``, sha256 0be96a1e...,
and its netlist d629754e...). The sign-off runs then went one at a time in the background, ``mcs_compact_900``
first, while the six own-check sets ran beside them and passed within 12 minutes:

.. code-block:: text

    released-defs pass 0 s
    released-defs-bad pass 1 s
    compact900-own-checks pass 170 s
    compact-own-checks pass 158 s
    lp-own-checks pass 135 s
    own-checks pass 73 s
    grade900-own-checks pass 66 s
    spare-own-checks pass 110 s

Among the own checks, both compact spare sites came out as committed, and the timing models of every layout
were within 2 ps of the block. The worst group differed by 1.4 ps on 1.1, 0.4 ps on the 1.2 grade, 1.6 ps on
``mcs_spare``, 0.5 ps on ``mcs_lp``, 0.7 ps on ``mcs_compact`` and 0.8 ps on ``mcs_compact_900``. The sign-off
runs took 19 to 26 minutes each:

.. code-block:: text

    mcs_compact_900: SIGNOFF PASS mcs_compact_900: 30 passed; not applicable: antenna, rebuilt, levels, faults (1268 s)
    mcs_compact: SIGNOFF PASS mcs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1117 s)
    mcs_lp: SIGNOFF PASS mcs_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults (1283 s)
    mcs_spare: SIGNOFF PASS mcs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults (1359 s)
    mcs: SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1236 s)
    mcs_eco2: SIGNOFF PASS mcs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults (1408 s)
    mcs_eco1: SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults (1325 s)
    mcs_900: SIGNOFF PASS mcs_900: 30 passed; not applicable: antenna, rebuilt, levels, faults (1561 s)

``mcs_compact_900`` passed its ``record`` check (18 of 18 figures within 2% of run 030's), and its figures equal
run 030's: setup +36.2 ps at SS, hold +14.4 ps at FF, 98.74 mW in the measuring phase, 567,521 um of wire.
The three worst setup paths at SS and the worst hold path at FF are listed from the timing report of run 030's
sign-off, whose slacks these equal (run 030, section Worst paths at sign-off).

The checks that need a sign-off run passed as soon as their run was done (``compact900-ram-power`` and its
held-open copy, ``compact-ram-power``, ``lp-ram-power`` and theirs, and ``eco2-own-checks``), and ``make
signoff`` exited 0 after 185.4 minutes, against 222.2 minutes for seven configurations in run 027. Its whole
process tree peaked at 31.9 GB, one sign-off run with the own checks beside it. Nothing else ran on the machine.

The release run, ``signoff run signoff/mcs_compact_900.toml --release`` on the same build, passed ``lock`` (3 of 3)
and ``record`` (18 of 18 figures within their bounds) with every other check, so nothing was open. It took 20.8
minutes and peaked at 28.7 GB::

    SIGNOFF PASS mcs_compact_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 030's. The checksum of the grade's DEF was added to ``runs/released_defs.sha256`` after
this run, so the next ``make signoff`` holds 1.6 as well.
