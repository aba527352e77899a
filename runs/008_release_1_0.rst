008: release 1.0
================

Release 1.0 was built from a clean checkout of commit a2ffc22 in an empty build folder, with an empty home
folder, by ``make signoff THREADS=8``. That rebuilt every stage from synthesis to the ECO stage and the views,
ran the project's own checks and then ``signoff run signoff/mcs.toml``. ``signoff run signoff/mcs.toml
--release`` followed on the same build. The later commits of the release change documents only.

``make signoff`` took 32 min 56 s. Its final DEF is identical, byte for byte, to the one of run 007, so the
figures of run 007 are the release's.

Own checks
----------

The own checks ran in ``make signoff`` ahead of the sign-off command, and every one passed::

    vt_mix: PASS
    floorplan_check: PASS                  (floorplan: frozen outline, 45.91% of the L)
    floorplan_check: PASS                  (placed: pins, macros, layers, 17 scan chains)
    abstract_check: PASS
    model_compare: PASS, every group within 2 ps
    notch routing: clean
    scan_shift_check: PASS: 17 chains, 12113 flops, 782 shift cycles
    four-state check passed

The clock reports of every mode and corner passed the library's slew limit.

Sign-off
--------

``make signoff``::

    PASS  slack        36 of 36 items passed, 600 s
    PASS  ir           2 of 2 items passed, 983 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/mcs.toml --release``::

    PASS  slack        36 of 36 items passed, 617 s
    PASS  ir           2 of 2 items passed, 1052 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a checkout that has no copy of the locked files beside it. In the working
checkout ``signoff lock`` passed on the same limits.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Release 1.0
   * - Setup WNS, func SS
     - +51.0 ps
   * - Hold WNS, FF and SS
     - +13.9 ps, +40.7 ps
   * - Static IR drop, VDD and VSS (estimate)
     - 2.11%, 1.81%
   * - Power, typical (estimate)
     - 119.5 mW
   * - Placed standard cells, taps, macros
     - 67,419, 6,110, 20
   * - Die area (bounding box)
     - 53,617.5 um2
   * - ``core_clk`` skew, mean insertion at SS
     - 26 ps, 261 ps
   * - Mutants, all modules and control
     - 28 of 30, 17 of 20

Not applicable or unchecked
---------------------------

Antenna rules are not applicable, since the kit has none. No block is hardened below this one (levels), no
project-specific fault is listed (faults), no committed view is compared with a rebuilt one (rebuilt) and
nothing is frozen (frozen). The RAMs' timing, power and IR figures are estimates, and the RAMs are black boxes
in DRC and LVS.
