017: the spare set and the base layers
======================================

``mcs_spare`` is release 1.1's function laid out anew from synthesis on the 1.1 floorplan with the spare set of
the plan (plan, Release 1.3: spare cells and ECO 2). ``make spare-sites`` drew the 48 cluster sites and the
``cfg_clk`` pair from the routed 1.1 layout and wrote their reach, and ``make spare-base THREADS=8`` at commit
dc9794a laid the base out. The first sign-off run failed because each tie net had its tie cell's name, which the
sign-off netlist reader takes for a second declaration (``Cannot add cell spare_c000_tie0``). The tie nets were
renamed ``spare_cNNN_low0`` and ``low1`` (commit 4c09614), and the layout was built again with the same timing.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Stage, own timing
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Standard cells
     - RVT share
   * - Detailed placement, ideal clocks
     - +50.3
     -
     -
     - 64,107
     - 87.5%
   * - Clock tree, after repair
     - +14.0
     - +35.2
     - +14.8
     -
     -
   * - Global route, after repair
     - +39.8
     - +43.5
     - +15.0
     -
     -
   * - Detailed route
     - +52.1
     - +39.5
     - +12.3
     -
     -
   * - Routed ECO stage (7_eco), functional mode
     - +52.1
     - +43.3
     - +15.1
     - 70,017
     -

The base closed as 1.1 does, in one pass and with no change to the flow's settings. The stages placed all
1,011 spare cells fixed, 2.3 um2 a cluster on two rows, and scan stitching took the 98 spare flip-flops into the
chains, 755 or 756 flops in each ``core_clk`` chain and 129 in the ``cfg_clk`` chain. Chain 6 ends on a spare
flip-flop (``spare_c007_ff1``).

The spare report on the routed base (``make spare-report-base``) passes with every spare as built:

.. code-block:: text

    1011 spares in 48 clusters plus spare_cfg
    largest distance from a standard cell to a complete cluster 54.90 um (_086893_ to spare_c037)
    area 111.3 um2, 1.09% of the standard-cell area
    leakage 0.157 uW at TT (25 C, 0.7 V), 2.02 uW at SS (100 C, 0.63 V)
    clock sinks added: 96 on core_clk (of 12,102), 2 on cfg_clk (of 129)

Its bad copies fail each with its own line: input A of ``spare_c000_nand20`` moved onto a neighbour's output
net, SE of ``spare_c000_ff0`` moved onto the tie net, the DEF cut in half and a garbled line. The generator's
reach (``spare/reach.txt``) is 56.5 um from the drop counters' centre to the sixth cluster, which an ECO of ECO
1's 88 gates needs, and 129.2 um from the worst logic cell, at the south-west corner, to the eighth, which 16
flip-flops with four gates each need.

Own checks
----------

Every own check of the 1.1 layout passed on ``mcs_spare`` but one: ``vt-mix``, ``outline``, ``abstract``,
``notch-route`` (clean), ``scan-shift`` (17 chains, 12,211 flops, 788 shift cycles), ``four-state`` and the
clock reports, and ``make abstract-compare`` against the 1.1 abstract found 982 pins and 53 supply shapes equal
and no other difference. Leakage of the standard cells (``make spare-leakage-table``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Layout, corner
     - Cells (uW)
     - Sequential
     - Logic
     - Clock
     - RAMs (uW)
   * - ``mcs_eco1``, TT
     - 12.4
     - 3.5
     - 5.2
     - 3.8
     - 2,578.0
   * - ``mcs_spare``, TT
     - 12.9
     - 3.5
     - 6.2
     - 3.1
     - 2,578.0
   * - ``mcs_eco1``, SS
     - 155.3
     - 46.4
     - 70.1
     - 38.9
     - 2,578.0
   * - ``mcs_spare``, SS
     - 159.1
     - 46.7
     - 80.3
     - 32.1
     - 2,578.0

The model check missed: every ``core_clk`` output of the slow timing model reads 1.6 to 2.0 ps less setup slack
than the flat block, and ``scan_out[3]`` 2.002 ps less, against the check's 2 ps::

    model_compare: MISS: slow scan_out setup: model 302.3 ps, block 304.3 ps, -2.0 ps beyond 2

The model errs on the safe side for setup. The 1.1 layout and the 900 MHz grade read 1.0 to 1.6 ps low on the
same groups, and the cause of the offset was not found. The miss stays listed.

Sign-off
--------

The layout was signed off on the working build of commit 71ea85a with ``signoff run signoff/mcs_spare.toml
--record``, which wrote its figures into ``runs/signoff.csv``::

    SIGNOFF PASS mcs_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns=0.061014 hold_slack_func_SS_ns=0.0434 hold_slack_func_FF_ns=0.014142
    setup_slack_shift_SS_ns=1.013769 power_mw=119.38 ir_drop_pct=1.81 placed_cells=70035
    cell_area_um2=10260.1 clock_skew_ns=0.020376 clock_slew_ps=34.2

``equiv`` and ``rtl`` compared the final netlist with scan held off. The unused spare flip-flops feed only scan
inputs there, so neither check reported them. The ``frozen`` check held ports, pins, pin order, outline and
the V7 to M9 mesh to the routed 1.1 DEF.
