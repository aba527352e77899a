023: release 1.4 from a clean checkout
======================================

Commit 65c71e1 was cloned beside the lock into a fresh folder with an empty build, and ``make signoff
THREADS=8`` was started under ``scripts/peak_memory.py``. It built release 1.0, ECO 1, the 900 MHz grade,
``mcs_spare``, ECO 2 and ``mcs_lp``, their views and the own checks. Every layout came out byte for byte as on
the working build of runs 016 to 022:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DEF
     - sha256
   * - ``build/mcs/7_eco.def`` (1.0)
     - e3a9727d...; ``make release-1.0-rebuilt`` OK
   * - ``build/mcs/8_eco1.def`` (1.1)
     - 2668f3f1..., as in run 019
   * - ``build/mcs_900/7_eco.def`` (900 MHz grade)
     - f00e089e..., as in run 019
   * - ``build/mcs_spare/7_eco.def``
     - a2068935..., as in run 019
   * - ``build/mcs_spare/8_eco2.def``
     - 56bd73cb..., as in run 019
   * - ``build/mcs_lp/7_eco.def``
     - 49e84595..., as in run 022

The four own-check sets passed before sign-off started (``own-checks``, ``grade900-own-checks``,
``spare-own-checks``, ``lp-own-checks``), among them the timing-model check of every layout with the views of
run 021. Its worst difference of any group was -1.4 ps on 1.1, -0.4 ps on the 900 MHz grade, -1.6 ps on
``mcs_spare`` and ``mcs_eco2``, and -0.4 ps on ``mcs_lp``. The sign-off runs then went one at a time, each
in about 22 minutes:

.. code-block:: text

    mcs_lp: SIGNOFF PASS mcs_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs_spare: SIGNOFF PASS mcs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs: SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mcs_eco2: SIGNOFF PASS mcs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs_eco1: SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mcs_900: SIGNOFF PASS mcs_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that need sign-off's runs passed after them (``eco2-own-checks`` with the mask compare and the
slack comparison of ECO 2's ends, ``lp-ram-power`` and ``lp-ram-power-bad``), and ``make signoff`` exited 0
after 164.7 minutes. Its whole process tree peaked at 30.1 GB.

The release run, ``signoff run signoff/mcs_lp.toml --release`` on the same build, passed ``lock`` and
``record`` (18 of 18 figures within their bounds) with every other check, so nothing was open::

    SIGNOFF PASS mcs_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 24.4 minutes and at most 27.8 GB.

Figures of ``mcs_lp``: setup +70.7 ps at SS (func), +1,027 ps (shift), hold +13.2 ps at FF and +43.0 ps at SS,
87.34 mW in the measuring phase against the goal of 96.6 mW, static drop 1.26% (VDD) and 1.20% (VSS), as in
run 022, and 70,633 placed standard cells. Its leakage table against release 1.3 (``make lp-leakage-table``), in uW of standard cells::

    layout/corner           cells uW sequential    logic    clock   RAMs uW
    mcs_eco2/typical            12.8        3.5      6.2      3.1    2578.0
    mcs_eco2/slow              159.0       46.7     80.2     32.1    2578.0
    mcs_lp/typical              12.2        3.5      5.5      3.2    2578.0
    mcs_lp/slow                154.7       46.9     74.6     33.1    2578.0


Later commits change documents and CI only. Not checked here: glitch power, the RAMs beyond their typical views,
derates and ``macro_mw``, and the analyses left to the chip, as in every earlier release.
