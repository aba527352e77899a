011: release 1.1
================

Release 1.1 was built from a clean checkout of commit 31cfa74, beside the locked limits, in an empty build
folder, by ``make signoff THREADS=8``. That rebuilt the 1.0 flow from synthesis to its ECO stage, the ECO 1 copy
and its reference netlist, the ECO 1 stage and the views of the ECO layout, ran the project's own checks, and
then ``signoff run signoff/mcs.toml`` and ``signoff run signoff/mcs_eco1.toml``. ``signoff run
signoff/mcs_eco1.toml --release`` followed on the same build. The later commits of the release change documents
only.

``make signoff`` took 56 min 4 s and the release run 25 min 22 s, on 15 cores with the continuous-integration
script of the same commit running beside them (24 of 24 steps passed, 15 min 50 s).

The routed 1.0 database rebuilt bit for bit. Since run 010 no input of the layout has changed (flow, constraints,
RTL and the RTL patch; only the model and bench patches and the make file did), and the DEF of the ECO stage came
out with the same checksum here at 8 threads and in a working build at 4; run 010 recorded no checksum of it::

    sha256sum -c runs/release_1_0.sha256
    build/mcs/7_eco.def: OK
    sha256 2668f3f1aa41ca64deb1b9f92c37b00dc0a15b1b6d16ba02228ac434304382e6  build/mcs/8_eco1.def

Own checks
----------

The own checks ran on the ECO layout in ``make signoff`` ahead of the sign-off command, and every one passed::

    vt_mix: PASS                           (RVT share 97.4% of 67508 standard cells)
    floorplan_check: PASS                  (floorplan and placed)
    abstract_check: PASS
    model_compare: PASS, every group within 2 ps
    notch routing: clean
    scan_shift_check: PASS: 17 chains, 12113 flops, 782 shift cycles
    four-state check passed                (reset_both, drops)
    four-state check passed                (eco1-bound: drops, reset_cfg with the bound counter check)
    Verdict: EQUIVALENT (exit 0)           (eco1-equiv, 13 s)
    build/mcs/7_eco.def: OK                (release-1.0-rebuilt)

Sign-off
--------

``make signoff``, both configurations::

    SIGNOFF PASS mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mcs_eco1.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  design       14 of 14 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  frozen       10 of 10 items passed, 347 s
    PASS  gatesim      24 of 24 items passed, 418 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 469 s
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  rtl          7 of 7 items passed, 870 s
            note: not a full proof: 3 of 37680 compare points rest on 20000 random cycles
            (u_control.u_core.parity_count[1], u_control.u_core.parity_count[2], u_control.u_core.parity_count[3])
    PASS  drc          3 of 3 items passed, 884 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran, since this checkout stood beside the locked files. ``record`` compared the figures with
those of ``runs/signoff.csv``, written in run 010, and passed, so they were not recorded again. The figures of
this run, from its own summary line:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (``signoff/mcs.toml``)
     - 1.1 (``signoff/mcs_eco1.toml``)
   * - Setup WNS, func SS
     - +50.96 ps
     - +50.96 ps
   * - Hold WNS, worst corner
     - +13.85 ps
     - +13.85 ps
   * - Power, typical (estimate)
     - 119.52 mW
     - 119.54 mW
   * - Cell area
     - 10,119 um2
     - 10,127 um2
   * - Die area (bounding box)
     - 53,618 um2
     - 53,618 um2
   * - Wire length
     - 518,730 um
     - 519,170 um
   * - Timed endpoints, excepted
     - 63,891, 316
     - 63,891, 316
   * - Bench cycles of the workload
     - 5,400
     - 5,392
   * - Match interval and latency
     - 8, 8 cycles
     - 8, 8 cycles

The 1.1 workload runs 8 cycles shorter because the bench reads the counters with the 1.1 rules. The summary
line gives no IR drop, coverage or mutant figures; the checks ``ir``, ``coverage`` and ``mutants`` passed, and
run 010 gives their values.

Not applicable or unchecked
---------------------------

Antenna rules are not applicable, since the kit has none. No block is hardened below this one (levels), no
project-specific fault is listed (faults) and no committed view is compared with a rebuilt one (rebuilt). The
bound counter check runs in an extra bench, which the release run does not judge; ``make eco1-bound`` ran it.
Sign-off's RTL check rests 3 compare points on random cycles, for which the project's equivalence proofs stand
in (verification notes, Release 1.1). The RAMs' timing, power and IR figures are estimates, and the RAMs are
black boxes in DRC and LVS, as in 1.0.
