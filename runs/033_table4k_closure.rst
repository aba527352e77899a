033: closure and sign-off of the 4,096-group derivative
========================================================

The derivative was laid out with spares and RAM gates, routed, repaired on the routed database and signed off
with record (``signoff run signoff/mcs_4k.toml --record``), from the layout of commit cf0ed39 with the make rules
of 2254608.

Spares and placement
--------------------

1.4's spare rule took 55 clusters of 21 cells from the placement without spares (64,656 logic cells, the set
sized on 1.4's routed 70,633), 1,158 spares in all. That placement had +100.9 ps at SS. With the spares the
placement read -92.4 ps, 7.4% of the period, on input 2's request state: its head registers were split between
the strip above the table pair and the elbow east of it, and their age-to-level paths ran over nets of 17 fF
with slews near 160 ps. The first placement, which judged the floorplan (run 032), was within the 5% that the
plan asks of it. The tree stage's repair recovered the split paths (+7.1 ps after repair), and no later stage
came near them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Stage, flow timing
     - Setup SS
     - Hold SS
     - Hold FF
   * - placement, ideal clocks
     - -92.4
     - not timed
     - not timed
   * - clock tree, after repair
     - +7.1
     - +16.9
     - +14.9
   * - global route, after repair
     - +60.5
     - +30.6
     - +15.0
   * - detailed route
     - +56.2
     - +22.9
     - +2.3
   * - routed repair (``7_eco``)
     - +56.2
     - +28.2
     - +14.8

The detailed route left no wiring fault and no antenna violation, beside the router's markers at the notch
ports that every released layout has.

Static drop
-----------

The first sign-off drop run put the peak over the table pair, 13.6 mV (1.94%) on ``VDD`` over copy 1 and 1.54% on
``VSS`` over copy 0, against 7.75 mV elsewhere, because each macro's 32 mW enters at its M4 pins near the macro's
middle and M6 carries it to the mesh. RAM straps at half the pitch (1.08 um) brought it to 1.79% and 1.33%. A
wider M6 (0.544 um) lowered it further, to 1.60% and 1.21%, but it moved the ends of the M5 stripes at the notch
floor, and the pin stage then spread 133 ``deq_`` pins 0.05 to 0.24 um off 1.4's places, which the abstract
compare found. M6 went back to the base width.

.. image:: ../doc/images/mcs_4k_drop_vdd.png
   :width: 580

The map gives the worst drop on ``VDD`` in each 2 um bin of the routed layout, from 0 (blue) to 14 mV (red), with
the RAMs black (``make table4k-drop-map``, from sign-off's voltages). The peak of 12.5 mV lies over copy 1's
feed point at (71.5, 59.2) um.

Sign-off
--------

``SIGNOFF PASS mcs_4k: 29 passed``, in 22.5 minutes at a peak of 27.6 GB. A ``--release`` run of the same
configuration on the same build (commit 8d58a6b) then gave ``SIGNOFF PASS mcs_4k: 30 passed``, with the lock 3
of 3 and the record 18 of 18, in 24.2 minutes at a peak of 27.8 GB. It is a trial: the release run of 1.7 comes
after one ``make signoff`` of all nine configurations from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Sign-off
   * - Setup at SS, func and shift
     - +66.1 ps, +1,047 ps
   * - Hold at SS and FF
     - +32.9 ps, +14.0 ps
   * - Clock skew, clock-pin slew
     - 29.5 ps, 34.8 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.79%, 1.33%
   * - Power in the window, TT
     - 135.69 mW, of which 112 mW the stated RAM power
   * - Cells placed, RVT share (``scripts/vt_mix.py``)
     - 74,951, 94.3%
   * - Utilization at the floorplan and routed
     - 58.46%, 62.64%
   * - Wire
     - 620,989 um
   * - Coverage, mutants
     - 99.66% lines, 99.53% branches; 28 of 30, 17 of 20

The three worst setup paths at SS and the worst hold path at FF, from sign-off's own reports
(``make table4k-worst-paths``)::

    check  slack ps stages  RVT  LVT  class                    start -> end
    setup     +66.1     20   16    4  RAM address              u_match.served[2][10] -> g_input[2].u_queue_manager.u_ram.u_macro/addr_in[5]
    setup     +68.6     20   16    4  RAM address              u_match.served[2][10] -> g_input[2].u_queue_manager.u_ram.u_macro/addr_in[7]
    setup     +69.7     19   15    4  RAM address              u_match.served[2][10] -> g_input[2].u_queue_manager.u_ram.u_macro/addr_in[4]
    hold      +14.0      1    1    0  control                  g_copy[0].u_classifier.g_input[2].held_bitmap[2] -> g_copy[0].u_classifier.g_input[1].held_bitmap[2]/SI

The worst setup paths run from the grant matrix's served flags to input 2's RAM address, as in 1.4's RAM address
class. The worst hold path is a scan link between two classified registers.

RAM hazards
-----------

Worst of the 18 RAMs in ps, from ``make table4k-ram-timing``. The macro inputs include the merge register's path
to ``wd_in``, and the read data the lookup's 16:1 select.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Hazard
     - Placed SS
     - Placed FF
     - Routed SS
     - Routed FF
   * - gate enable, setup and hold
     - +204.5, +215.8
     - +723.1, +92.6
     - +163.3, +278.0
     - +691.2, +132.4
   * - macro inputs, setup and hold
     - +132.8, +3.1
     - +423.9, -38.4
     - +56.2, +127.6
     - +436.5, +18.6
   * - read data, setup and hold
     - +304.9, +136.4
     - +585.4, +135.9
     - +208.6, +62.1
     - +552.1, +92.4

The placed input hold misses at FF come before any hold repair and were repaired at the tree stage, as in
the released layouts.

Own checks
----------

Every own check of ``mcs_lp`` passed on the derivative (``make table4k-views table4k-own-checks``): Vt mix, the
floorplan check at 58.46% and 62.64%, the abstract, the model check within 2 ps, the notch route (clean, 320
pins), scan shift (17 chains, 12,797 flops), four-state, the clock reports, the spare report with its bad cases,
the RAM timing tables, and the last netlist proved equal to the RTL copy. The abstract compare found the 518
pins outside ``arr_`` and the 53 supply shapes equal to 1.4's, and failed as it must on the 32 new group pins
without ``--except`` and on a moved ``deq_`` pin with it. The 496 ``arr_`` pins lie along the west edge in 1.4's
order with each input's group bits 10 and 11 after bit 9 (``make table4k-pin-order``, added after this run), and a
copy with two of them swapped fails. Each RAM's clock-pin power is within +0.0 to +1.7% of
2.69 pJ an access (``make table4k-ram-power``). Both table macros are enabled on every cycle of the window, since
a lookup is due in every cycle at full load.

Power and leakage against release 1.4 in the same 1,168 cycles of the workload's measuring phase, at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW)
     - ``mcs_lp``
     - ``mcs_4k``
     - Change
   * - Total
     - 87.34
     - 135.69
     - +48.35
   * - Stated RAM power
     - 64.0
     - 112.0
     - +48.0
   * - Standard cells
     - 10.76
     - 11.37
     - +0.61
   * - Leakage
     - 2.59
     - 2.34
     - -0.25

Nearly all of the rise is the 32 mW stated for each table macro. Cell leakage at TT is 15.5 uW against 12.2
(``make table4k-leakage-table``), from the 556 new registers, their select and more LVT cells, and the RAMs' own
leakage falls from 2,578.0 to 2,320.2 uW with two macros in place of four.

Not checked here: the release run (make signoff of nine configurations).
