016: release 1.2
================

Release 1.2 was built from a clean checkout of commit 6a20fb0, beside the locked limits, in an empty build
folder, by ``make signoff THREADS=8``. That rebuilt the 1.0 flow, the ECO 1 copy and stage and the views of the
1.1 layout, ran the project's own checks on it, laid out the 900 MHz grade from synthesis, made its views and ran
its own checks, and then ran ``signoff run`` on ``signoff/mcs.toml``, ``signoff/mcs_eco1.toml`` and
``signoff/mcs_900.toml``. ``signoff run signoff/mcs_900.toml --release`` followed on the same build. The later
commits of the release change documents and the own checks only.

``make signoff`` took 86 min 24 s and the release run 33 min 24 s, on 15 cores.

All three layouts came out byte for byte as in the working build. The 1.0 DEF matches the release 1.0 checksum,
the 1.1 DEF that of run 011, and the grade's DEF that of run 015::

    build/mcs/7_eco.def: OK
    sha256 2668f3f1aa41ca64deb1b9f92c37b00dc0a15b1b6d16ba02228ac434304382e6  build/mcs/8_eco1.def
    sha256 f00e089ed54841405da798296f2ca9631943578a122e164fdd8dbe55052c7587  build/mcs_900/7_eco.def

Own checks
----------

Every own check passed, on the 1.1 layout and then on the grade's::

    vt_mix: PASS                           (97.4% of 67,508 and 92.0% of 70,963 standard cells RVT)
    floorplan_check: PASS                  (floorplan and placed, both grades)
    abstract_check: PASS                   (both grades)
    model_compare: PASS, every group within 2 ps   (both grades, the grade's parent at 1.111 ns)
    notch routing: clean                   (both grades)
    scan_shift_check: PASS: 17 chains, 12113 flops, 782 shift cycles   (both grades)
    four-state check passed                (reset_both, drops, and the bound counter check, both grades)
    Verdict: EQUIVALENT (exit 0)           (eco1-equiv)
    build/mcs/7_eco.def: OK                (release-1.0-rebuilt)
    abstract compare: pins 982 equal, supply shapes 53 equal, 0 other differences

The abstract compare's bad cases and the leakage table of both grades joined the grade's own checks after the
release commit. They were run on this build, where the bad cases behaved as required and the leakage table
gave the figures of the integration notes.

Sign-off
--------

``make signoff``::

    SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mcs_900.toml --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  frozen       8 of 8 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 522 s
    PASS  slack        36 of 36 items passed, 575 s
    PASS  drc          3 of 3 items passed, 962 s
    PASS  rtl          7 of 7 items passed, 965 s
            note: not a full proof: 3 of 37680 compare points rest on 20000 random cycles
            (u_control.u_core.parity_count[1], u_control.u_core.parity_count[2], u_control.u_core.parity_count[3])
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  exceptions   3 of 3 items passed, 1978 s
    PASS  sdc          21 of 21 items passed, 1980 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcs_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran, with ``signoff/mcs_900.limits.toml`` among the locked files. ``record`` compared the figures
with those that run 015 wrote into ``runs/signoff.csv`` and passed. The bench check ran the 12 runs of the
design's bench, and the configuration's extra bench with the bound counter check was not among its items, so
``make grade900-bound`` in the own checks stands for it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 (``mcs``)
     - 1.1 (``mcs_eco1``)
     - 900 MHz (``mcs_900``)
   * - ``core_clk`` period
     - 1.25 ns
     - 1.25 ns
     - 1.111 ns
   * - Setup WNS, func SS
     - +50.96 ps
     - +50.96 ps
     - +39.19 ps
   * - Hold WNS, worst corner
     - +13.85 ps
     - +13.85 ps
     - +14.22 ps
   * - Power, typical (estimate)
     - 119.52 mW
     - 119.54 mW
     - 133.71 mW
   * - Cell area
     - 10,119 um2
     - 10,127 um2
     - 10,395 um2
   * - Wire length
     - 518,730 um
     - 519,170 um
     - 540,810 um
   * - Synthesized cells
     - 57,130
     - 58,284
     - 59,537
   * - Exceptions, excepted endpoints
     - 5, 316
     - 5, 316
     - 9, 316
   * - Bench cycles of the workload
     - 5,400
     - 5,392
     - 5,633

The grade's two modes read different crossing files, while the base grade's read one, and the grade counts
nine exceptions against five. Its ``max_delays_ns`` figure, 2.361 ns, equals its functional bound of 1.111 ns and
the shift mode's 1.25 ns added.

As in release 1.1, sign-off's RTL check rests three compare points on random cycles, and ``make eco1-equiv``
proves the ECO copy's reference netlist, which the grade shares as its RTL, equal to the patched RTL. Not
judged here: the extra bench, as above, and the analyses that the integration notes leave to the chip.
