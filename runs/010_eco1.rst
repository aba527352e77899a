010: ECO 1 on the routed 1.0 database
======================================

ECO 1 makes ``ZERO_DROPS`` and ``PARITY_DROPS`` clear on read and changes the reset value of ``THRESHOLDS``
to 0x00200802 (plan, Release 1.1: ECO 1). It was made by ``make eco1 THREADS=8`` at commit 08d8278 on the
routed 1.0 database, ``build/mcs/7_eco.odb``, which the same build had rebuilt from a clean build folder. The
1.0 DEF is identical to that of run 008::

    sha256 e3a9727d19c91c48753d203706a35fba6675fef00f9b191d3955e824db16d143  build/mcs/7_eco.def

``runs/release_1_0.sha256`` holds that checksum, and ``make release-1.0-rebuilt`` compares it in the own checks.
With one digit of the checksum changed, ``sha256sum -c`` reported ``FAILED`` and exited 1.

Patch and stage
---------------

The stage ``flow/eco1.tcl`` connected 88 gates between the old next state and the D pin of the 64 counter
registers and six ``THRESHOLDS`` registers, and placed each beside its register with every 1.0 cell locked.
The repair then added one buffer (``load_slew11963``) on the inverted output of ``access_addr[0]``, whose
SDFHx1 missed the slew limit with three new gates to drive. No
1.0 cell was resized, moved or removed, so no ``[frozen]`` exception was needed. From ``eco1_changes.txt``::

    cells added 89, 1.0 cells resized or moved 0, removed 0
    nets routed again 183
    router markers 640, of them 640 at ports on the notch
    wiring faults 0
    antenna violations 0

.. list-table::
   :header-rows: 1
   :widths: 40 15

   * - Cell
     - Added
   * - AND2x2
     - 61
   * - AO22x1
     - 7
   * - INVx1
     - 6
   * - AND3x1
     - 4
   * - OR2x2
     - 3
   * - AND4x1, NAND2x2, NOR2x1
     - 2 each
   * - NOR3x1, BUFx2 (repair)
     - 1 each

The 183 nets routed again are the 89 new nets, the 70 old next-state nets now ending on a new gate, and 24
inverted register outputs and reset-tree nets that gained a load. The whole stage took 13 s on 8 threads.

The first try named each new net after its cell. The layout wrote that, but the netlist reader of sign-off's
logic checks refuses a cell and a net of one name, and equivalence stopped on ``eco1_address_0``. Nets now end in
``_out``. The patch also avoids the XOR cells, whose fast-corner Liberty was taken to lack the A to Y arc. It has
that arc, and the tools notes give the cause of the wrong reading.

Timing of the changed registers
-------------------------------

From ``eco1_paths_before.txt`` and ``eco1_paths_after.txt``, the stage's own timing with the flow's constraints
and the extracted parasitics (the worst path to any changed register):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before (1.0)
     - After (1.1)
   * - Setup, SS
     - +95.0 ps, ``parity_drops[0]`` to ``parity_drops[31]``
     - +54.4 ps, ``parity_count[0]`` to ``parity_drops[31]``
   * - Hold, FF
     - +43.0 ps, ``zero_drops[23]`` to itself
     - +34.4 ps, ``parity_count[1]`` to ``parity_drops[1]``

The AND2 at the D pin costs the counters' upper bits about 40 ps of their setup margin, and the new increment
path of ``PARITY_DROPS`` is the shortest to a changed register. Neither comes near the block's worst paths, so
the block's figures stay those of 1.0.

Sign-off
--------

``signoff run signoff/mcs_eco1.toml --record`` at commit 08d8278 ended in ``SIGNOFF PASS`` and wrote the
figures of ``mcs_eco1`` into ``runs/signoff.csv`` beside those of ``mcs``::

    PASS  bench        16 of 16 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  frozen       10 of 10 items passed, 422 s
    PASS  gatesim      24 of 24 items passed, 547 s
    PASS  lvs          7 of 7 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  rtl          7 of 7 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mcs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in ports, pins, pin order, outline, clock tree, placement, or on V7, M8, V8
and M9, and gave cells_added 89, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 183. The
equivalence check compared the layout with the reference netlist synthesized from the patched copy, and the
rtl check with the patched RTL. An earlier run of the layout, timing and logic groups alone had failed power
and IR only because the 1.0 model, which the patches had not yet reached, expected the old thresholds in the
workload (``xbar_valid expected ffff seen dfff``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (run 008)
     - 1.1 (this run)
   * - Setup WNS, func SS
     - +51.0 ps
     - +51.0 ps
   * - Hold WNS, FF and SS
     - +13.9 ps, +40.7 ps
     - +13.9 ps, +40.6 ps
   * - Static IR drop, VDD (estimate)
     - 2.11%
     - 2.11%
   * - Power, typical (estimate)
     - 119.5 mW
     - 119.5 mW
   * - Placed standard cells, taps, macros
     - 67,419, 6,110, 20
     - 67,508, 6,110, 20
   * - Cell area
     - 10,119.4 um2
     - 10,127.4 um2
   * - Die area (bounding box)
     - 53,617.5 um2
     - 53,617.5 um2
   * - ``core_clk`` skew, mean insertion at SS
     - 26 ps, 261 ps
     - 26 ps, 261 ps
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - Mutants, all modules and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Match interval and latency
     - 8, 8 cycles
     - 8, 8 cycles

Not applicable or unchecked
---------------------------

Antenna rules are not applicable, since the kit has none. No block is hardened below this one (levels), no
project-specific fault is listed (faults) and no committed view is compared with a rebuilt one (rebuilt). The
bound counter check runs in an extra bench, which sign-off counts below a release only, and as the own check
``make eco1-bound``. The RAMs' timing, power and IR figures are estimates, and the RAMs are black boxes in DRC and
LVS, as in 1.0.
