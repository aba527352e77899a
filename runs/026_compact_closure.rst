026: closure of mcs_compact
===========================

``mcs_compact`` was laid out at commit 46a4748 on run 025's floorplan. ``make compact-spare-sites`` drew the spare
sites from the placement without spares, ``make compact-layout compact-views compact-bumps`` built the layout with
spares and RAM gates, its views and the bump file, and ``signoff run signoff/mcs_compact.toml --record`` judged
it. The layout closed in one pass. Its DEF (7ddce470…) came out the same when the layout was built again from an
empty folder, and ``make compact-own-checks`` passed on it.

Spare set and RAM gates
-----------------------

The spare-site script counted 62,702 logic cells in the placement and sized the set on release 1.4's routed
count of 70,633, which gave 50 clusters, and the floors added three. The spare report of the routed layout
counts 1,116 spares (53 clusters of 21 and the cfg_clk pair with its tie) among 69,467 standard cells, 1.61%,
against 1.64% in release 1.4. Sized on the placement's own count the set would have had 45 clusters before the
floors. A change of ECO 2's size finds its 10 clusters within 55.7 um of the control core's centre and 67.1 um
of its farthest register (``compact/spare_reach.txt``).

The 20 RAM gates sit 2.86 to 3.11 um from their macros' clock pins. The tree builder balanced the tree through
them, and the RAM clock pins arrive 0.3 to 22.4 ps before the registers' mean at SS, except those of inputs 14
and 15, 0.6 ps after it.

Placement and routing
---------------------

Placed timing at SS was +63.4 ps with the spares in, against +69.2 ps for release 1.4, with no global overflow
and 0.2% of the die above what detailed routing can fill. Demand per track by region against release 1.4's
placement (``make compact-congestion``)::

    region               M2-M4 use M2-M7 use  overflow  M2-M4 vs  M2-M7 vs  cap M2-M4 demand M2-M4
    matching core            85.6%     66.7%         0     +6.9%     +7.6%     -18.8%       -13.2%
    RAM-pair channels        30.4%     25.5%         0    +25.7%    +31.9%     -32.4%       -15.0%
    northwest arm            43.4%     28.2%         0    +24.2%    +21.9%     -21.3%        -2.3%
    elbow                    35.9%     24.8%         0   +127.4%   +113.6%     -31.3%       +56.1%
    southeast arm            38.9%     25.7%        37    +31.3%    +30.4%     -24.2%        -0.5%
    die                      46.5%     32.3%        37    +33.1%    +30.9%     -25.1%        -0.3%

.. image:: ../doc/images/mcs_compact_placed.png
   :width: 640

.. image:: ../doc/images/mcs_compact_congestion.png
   :width: 488

.. image:: ../doc/images/mcs_lp_congestion.png
   :width: 544

The second map is release 1.4's placement on the same scale. The flow's own slacks at each stage, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - setup SS
     - hold SS
     - hold FF
     - overflow
   * - clock tree
     - +5.7
     - +27.9
     - +11.6
     -
   * - global route
     - +45.5
     - +37.4
     - +15.0
     - 0
   * - detailed route
     - +54.4
     - +18.4
     - +6.7
     - 0 markers beyond the 640 at the notch ports
   * - repair on the routed database
     - +54.4
     - +39.9
     - +15.1
     -

Hazards of the RAM gates
------------------------

``make compact-ram-timing`` timed the three hazards on the placed and the routed layout, each corner in a session
of its own. Worst slack over the 20 RAMs, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - placed SS
     - placed FF
     - routed SS
     - routed FF
   * - gate enable at the gate's clock pin, setup and hold
     - +149.4
     - +88.3
     - +146.8
     - +129.3
   * - address, data, ``we`` and ``ce`` into the macro, setup and hold
     - +138.8
     - -41.9
     - +82.2
     - +19.2
   * - read data into the landing, classified and table-read registers, setup and hold
     - +220.7
     - +135.9
     - +255.8
     - +102.7

In each row the SS columns give setup and the FF columns hold. The placed hold of the macro inputs is before any
hold repair, which the clock tree stage made, as in release 1.4. In sign-off's own timing the worst enable meets
the gate's setup by 157.5 ps at SS (input 8) and its hold by 127.5 ps at FF. Shift needed nothing: the gates are
open in shift, and shift setup is +1,037 ps at SS.

Sign-off
--------

``signoff run signoff/mcs_compact.toml --record`` gave ``SIGNOFF PASS`` and wrote the configuration's figures into
``runs/signoff.csv``. The first run without ``--record`` had passed every other check. Against release 1.4 (run
023):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mcs_lp`` (1.4)
     - ``mcs_compact`` (1.5)
   * - die area
     - 53,617.5 um2
     - 42,834.4 um2
   * - utilization of the L's core at the floorplan, placed and routed
     - 46.0%, 47.4%, 49.6%
     - 58.3%, 60.2%, 62.6%
   * - setup at SS, TT, FF (func)
     - +70.7, +336.0, +438.9 ps
     - +70.1, +367.7, +455.9 ps
   * - setup at SS, TT, FF (shift)
     - +1,026.9, +1,105.3, +1,145.6 ps
     - +1,037.4, +1,112.1, +1,150.0 ps
   * - hold at SS, TT, FF (func and shift)
     - +42.5, +25.4, +13.2 ps
     - +38.4, +24.3, +14.1 ps
   * - wire length, vias
     - 525,645 um, 758,457
     - 532,002 um, 744,331
   * - standard cells, RVT share
     - 70,633, 97.4%
     - 69,467, 96.1%
   * - cell area
     - 10,359 um2
     - 10,276 um2
   * - static drop VDD, VSS (window)
     - 1.26%, 1.20%
     - 1.29%, 1.10%
   * - ``core_clk`` skew, clock-pin slew at TT
     - 24.4 ps, 33.3 ps
     - 33.1 ps, 32.9 ps

The floorplan and routed figures are the floorplan check's, the placed ones the placement's area report, each
over the L's core with taps and macros. Sign-off's own utilization, over the core's bounding box, is 45.5%
against 36.2%.

Power at TT in the measuring phase, in mW:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Class
     - ``mcs_lp`` (1.4)
     - ``mcs_compact`` (1.5)
     - Change
   * - total (``power_mw``)
     - 87.34
     - 87.60
     - +0.26
   * - internal
     - 17.32
     - 17.52
     - +0.20
   * - switching
     - 3.43
     - 3.49
     - +0.06
   * - leakage
     - 2.59
     - 2.59
     - 0.00
   * - clock
     - 3.64
     - 3.86
     - +0.22
   * - sequential
     - 5.54
     - 5.53
     - -0.01
   * - combinational
     - 1.58
     - 1.62
     - +0.04
   * - macro
     - 76.59
     - 76.59
     - 0.00

The goal of 88.2 mW passes with 0.6 mW to spare, but the area recovery did not lower the power. The wire length
rose by 1.2% instead of falling, and the clock tree took 0.22 mW more, with 918 tree cells against 867 and a skew of 33 ps
against 24 ps. The static drop stayed near release 1.4's, well under the 1.6% that the plan expected, because the
RAMs draw nine tenths of the power and the bump array keeps its pitch.

.. image:: ../doc/images/mcs_compact_routed.png
   :width: 640

After sign-off, ``make compact-ram-power`` compared each RAM's clock-pin power from sign-off's power by instance
with 2.69 pJ for each access counted in the window. Every RAM lies within +0.5% to +1.7%, 9.994 mW against
9.885 mW for the 20, as in release 1.4, and the copy with the RAM of input 5 at the ungated 2.157 mW fails at that
RAM alone (``make compact-ram-power-bad``).

Own checks
----------

``make compact-own-checks`` passed: the spare sites came out as committed, Vt mix, the floorplan check at the
compact outline (floorplan and routed) and its failure on the floorplan with the notch filled, the abstract check,
the timing models within 2 ps of the block at SS and FF (worst -0.7 ps), the notch route on the compact abstract
(320 pins, clean), scan shift (17 chains, 12,237 flops, 789 shift cycles), four-state reset, clock reports,
leakage, the spare report with its bad cases, the RAM hazard tables, and the abstract comparison for a new outline
with its bad cases. The comparison holds the compact abstract to 1.1's in 17 items: 982 signal pins by name,
direction, layer and edge, their order along the west (464), south (198), notch horizontal (160) and notch
vertical (160) edges, the supply pins, M9 straps of 2 um at 10.8 um, and from the DEFs the M8 straps and the V7
and V8 arrays (26 x 7 and 17 x 18 cuts). Its test fails each bad copy at its own item: a pin moved to another
edge, two pins swapped, an M9 or M8 strap moved, a V8 array cut down.

Leakage of the standard cells against release 1.4, in uW (``make compact-leakage-table``)::

    layout/corner           cells uW sequential    logic    clock   RAMs uW
    mcs_lp/typical              12.2        3.5      5.5      3.2    2578.0
    mcs_lp/slow                154.7       46.9     74.6     33.1    2578.0
    mcs_compact/typical         13.2        3.5      6.3      3.4    2578.0
    mcs_compact/slow           163.5       47.2     81.4     34.9    2578.0

The logic leaks 0.8 uW more at TT, which is the 1,870 LVT logic cells that the repairs chose, against 982 in
release 1.4.
