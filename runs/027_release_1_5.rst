027: release 1.5 from a clean checkout
======================================

Commit 482af8a was cloned beside the lock into a fresh folder with an empty build, and ``make signoff
THREADS=8`` was started under ``scripts/peak_memory.py``. It built release 1.0, ECO 1, the 900 MHz grade,
``mcs_spare``, ECO 2, ``mcs_lp`` and ``mcs_compact``, their views and the own checks. Every layout came out byte
for byte as on the working build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DEF
     - sha256
   * - ``build/mcs/7_eco.def`` (1.0)
     - e3a9727d...; ``make release-1.0-rebuilt`` OK
   * - ``build/mcs/8_eco1.def`` (1.1)
     - 2668f3f1..., as in run 023
   * - ``build/mcs_900/7_eco.def`` (900 MHz grade)
     - f00e089e..., as in run 023
   * - ``build/mcs_spare/7_eco.def``
     - a2068935..., as in run 023
   * - ``build/mcs_spare/8_eco2.def``
     - 56bd73cb..., as in run 023
   * - ``build/mcs_lp/7_eco.def``
     - 49e84595..., as in run 023
   * - ``build/mcs_compact/7_eco.def``
     - 7ddce470..., as in run 026

The five own-check sets passed before sign-off started (``own-checks``, ``grade900-own-checks``,
``spare-own-checks``, ``lp-own-checks``, ``compact-own-checks``). Among them, the compact spare sites came out
as committed, and the timing models of every layout were within 2 ps of the block. The worst group differed by
1.4 ps on 1.1, 0.4 ps on the 900 MHz grade, 1.6 ps on ``mcs_spare`` and ``mcs_eco2``, 0.5 ps on ``mcs_lp`` and
0.7 ps on ``mcs_compact``. The sign-off runs then went one at a time, each in about 23 minutes:

.. code-block:: text

    mcs_compact: SIGNOFF PASS mcs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mcs_lp: SIGNOFF PASS mcs_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs_spare: SIGNOFF PASS mcs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs: SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mcs_eco2: SIGNOFF PASS mcs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs_eco1: SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs_900: SIGNOFF PASS mcs_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that need sign-off's runs passed after them (``eco2-own-checks``, ``lp-ram-power``,
``lp-ram-power-bad``, ``compact-ram-power`` and ``compact-ram-power-bad``), and ``make signoff`` exited 0 after
222.2 minutes. Its whole process tree peaked at 29.8 GB. For its first 47 minutes the project's CI ran beside it
on another clean clone, with an empty home (62 passed, 0 failed).

The release run, ``signoff run signoff/mcs_compact.toml --release`` on the same build, passed ``lock`` (3 of 3)
and ``record`` (18 of 18 figures within their bounds) with every other check, so nothing was open. It took 18.5
minutes and peaked at 28.6 GB::

    SIGNOFF PASS mcs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 026's: setup +70.1 ps at SS, hold +14.1 ps at FF, 87.60 mW in the measuring phase,
532,002 um of wire and 10,276 um2 of cells.
