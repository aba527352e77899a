019: release 1.3 from a clean checkout
======================================

Commit 5cc7e6a was cloned beside the lock into a fresh folder with an empty build, and ``make signoff
THREADS=8`` was started. It built release 1.0, ECO 1, the 900 MHz grade, ``mcs_spare`` and ECO 2, their views
and the own checks, and every layout came out byte for byte as on the working build of runs 017 and 018:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DEF
     - sha256
   * - ``build/mcs/7_eco.def`` (1.0)
     - e3a9727d...; ``make release-1.0-rebuilt`` OK
   * - ``build/mcs/8_eco1.def`` (1.1)
     - 2668f3f1..., as in run 016
   * - ``build/mcs_900/7_eco.def`` (900 MHz grade)
     - f00e089e..., as in run 016
   * - ``build/mcs_spare/7_eco.def``
     - a2068935...
   * - ``build/mcs_spare/8_eco2.def``
     - 56bd73cb...

The sign-off runs went in two lanes beside the own checks, and the kernel killed three of them for memory
(``mcs``, ``mcs_spare`` and ``mcs_eco2``): two runs and the own checks together needed more than the
machine's 47 GB. ``make signoff`` therefore ended in an error. The three runs were repeated on the same build
with at most two sign-off runs at a time and nothing else running, ``mcs_eco2`` as its release run:

.. code-block:: text

    SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of ``signoff/mcs_eco2.toml`` passed ``lock`` and ``record`` (18 of 18 figures within their
bounds) with every other check, so nothing was open. Its figures equal those of run 018 (setup +43.6 ps at SS,
hold +14.1 ps at FF, 119.4 mW, static drop 1.81%), and ``mcs_spare`` gave those of run 017. After this run
``make signoff`` was changed to finish the own checks before its two sign-off lanes start; that form has not
yet run end to end.

Own checks
----------

Every own check of 1.0, 1.1 and the 900 MHz grade passed. On ``mcs_spare`` and ``mcs_eco2`` every own check
passed but the timing-model check, which missed as in run 017 (``scan_out`` setup at SS, model 302.3 against
304.3 ps on the base and 299.9 against 301.9 ps on the ECO, 2.0 ps against a 2 ps bound). The spare report
passed on both, its bad copies failed each with its own line, ``make mask-layers`` found the 12 masks of run
018, and the comparison of ECO 2's ends on the flow's and sign-off's parasitics gave the figures of run 018.
