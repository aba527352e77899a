022: gated RAM clocks, the layout ``mcs_lp``
============================================

``mcs_lp`` is the ECO 2 copy with ``lp/rtl.patch``, synthesized and laid out anew on the 1.1 floorplan with the
spare set of release 1.4 and the 20 RAM gates (plan, Release 1.4: gated RAM clocks). ``make lp-layout
THREADS=8`` at commit dab4cee took 1 minute 43 seconds from the placed database to the routed ECO stage, and
closed in one pass. The only fix on the way was in the hazard table's script, which first took the clock buffer
that the tree builder put behind each gate for the macro.

Sources and function
--------------------

The patch changes five RTL files (148 lines added, 24 removed, ``make lp-scope``) and no model, bench or
design description. Synthesis gave 20 ``ICGx4`` gates and the same 12,162 registers in its register record as the ECO 2 copy. The
locked bench passes on the new copy at RTL in the simulator (12 runs) and in sign-off's ``bench`` and
``gatesim`` (16 and 24 items). Coverage is 99.6% of lines and 99.5% of branches, and mutants 28 of 30 and 17
of 20, as for release 1.3. The assertions of the patch held in every run, and each failed on its bad copy
(``make lp-assertions-bad``)::

    four-state check FAILED: workload: ERROR: ...u_ram: macro clock rose in a cycle with ce 0
    four-state check FAILED: workload: ERROR: ...: landing register loaded without a read of the RAM
    four-state check FAILED: workload: ERROR: ...g_read_check[5]: classified register 5 loaded without its lookup in the cycle before
    four-state check FAILED: table: ERROR: ...: table read register loaded without a table read in the cycle before

The workload's measuring phase and each RAM's accesses come out the same on the new copy as on the ECO 2 copy
(``make lp-power-window``).

Closure
-------

Each gate sits on the nearest free sites outside its macro's halo, 2.86 to 3.11 um from the clock pin
(``flow/ram_gates.tcl``). The tree builder balanced the tree through the gates and put one clock buffer behind
each. The RAM clock pins arrive 4.1 to 14.1 ps before the registers' mean at SS, against 19.5 to 20.9 ps in
``mcs_spare``, and the mean insertion rose from 254.5 to 283.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12

   * - Stage, own timing
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Standard cells
   * - Detailed placement, ideal clocks
     - +69.2
     -
     -
     - 63,694
   * - Clock tree, after repair
     - +7.0
     - +34.5
     - +14.9
     -
   * - Global route, after repair
     - +47.7
     - +42.3
     - +15.0
     -
   * - Detailed route
     - +56.9
     - +37.2
     - +11.7
     -
   * - Repair on the routed database
     - +56.9
     - +42.7
     - +15.1
     - 70,633
   * - Sign-off
     - +70.7
     - +43.0
     - +13.2
     - 70,633

Hazards of the plan
-------------------

``make lp-ram-timing`` times each RAM's three hazards with the functional constraints and their RAM derates,
each corner in a session of its own. The table gives the worst of the 20 RAMs. The placed layout is timed with
ideal clocks, so its gate enables have the gate's delay in hand and its macro hold is before hold repair.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Worst of 20, ps
     - Placed SS
     - Placed FF
     - Routed SS
     - Routed FF
   * - gate enable at the gate's clock pin, setup
     - +209.1
     - +706.7
     - +115.0
     - +678.5
   * - gate enable, hold
     - +226.0
     - +103.0
     - +279.6
     - +133.0
   * - address, data, ``we`` and ``ce`` into the macro, setup
     - +136.7
     - +482.4
     - +56.9
     - +427.9
   * - the same, hold
     - +8.7
     - -34.2
     - +111.9
     - +15.8
   * - read data into its registers, setup
     - +282.8
     - +587.9
     - +270.5
     - +582.5
   * - the same, hold
     - +136.5
     - +135.9
     - +81.2
     - +104.3

The enables needed nothing: the worst, ``write | read_issue`` of input 8, meets the gate's setup by 124.5 ps at
SS in sign-off's own timing, and hold of the 20 enables is at least +132.1 ps at FF there. The macro inputs'
hold at FF was repaired at the clock tree stage, as in every earlier layout. Shift needed nothing either: the
gates are open in shift, and shift setup is +1,027 ps at SS.

Sign-off
--------

``signoff run signoff/mcs_lp.toml -j 8`` on this layout passed 29 checks. The only failure was ``record``,
because ``runs/signoff.csv`` had no row of ``mcs_lp`` yet. ``signoff run signoff/mcs_lp.toml --record -j 14`` on
the same layout then ended in ``SIGNOFF PASS`` (29 passed) with the same figures and wrote the 16 rows
(36.7 minutes beside other work, at most 26.8 GB).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``mcs_eco2`` (1.3)
     - ``mcs_lp`` (1.4)
   * - setup at SS (func, shift)
     - +43.6, +1,013 ps
     - +70.7, +1,027 ps
   * - hold at SS, FF
     - +43.1, +14.1 ps
     - +43.0, +13.2 ps
   * - static drop VDD, VSS
     - 1.77%, 1.81% (whole run)
     - 1.26%, 1.20% (window)
   * - ``core_clk`` skew, clock-pin slew at TT
     - 20 ps, 34 ps
     - 24 ps, 33.3 ps
   * - standard cells, RVT share
     - 70,035, 96.4%
     - 70,633, 97.4%
   * - frozen against the routed 1.1 layout
     - (against ``mcs_spare``)
     - 8 of 8: ports, pins, pin order, outline, V7, M8, V8, M9

Power at TT in the measuring phase, in mW, 1.3 from run 020:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Class
     - ``mcs_eco2`` (1.3)
     - ``mcs_lp`` (1.4)
     - Change
   * - total (``power_mw``)
     - 120.80
     - 87.34
     - -27.7%
   * - internal
     - 50.54
     - 17.32
     - -33.22
   * - switching
     - 3.66
     - 3.43
     - -0.23
   * - leakage
     - 2.59
     - 2.59
     - 0.00
   * - clock
     - 3.87
     - 3.64
     - -0.23
   * - sequential
     - 5.53
     - 5.54
     - +0.01
   * - combinational
     - 1.57
     - 1.58
     - +0.01
   * - macro
     - 109.83
     - 76.59
     - -33.24

The goal of 96.6 mW passes with 9.3 mW to spare. Over the whole workload run, from a scratch copy of
``signoff/mcs_lp.toml`` without its window and goal (``--only power``), ``mcs_lp`` takes 78.9 mW against release
1.3's 119.4 mW (run 019), 33.9% less, close to the plan's estimate of 79 mW. Nearly all the saving is the macros' internal power, which is
their clock pins'. ``make lp-ram-power`` compares each RAM's internal power from sign-off's power by instance
with 2.69 pJ for each access that the bench counted in the window; every RAM is within 0.5% to 1.7% above it,
so each gate passes exactly the edges of its accesses::

    ram                                      accesses  edges expected_mw signoff_mw excess_pct
    g_copy[0].u_classifier.u_table_0              598    598       1.102      1.107       +0.5
    g_copy[0].u_classifier.u_table_1              570    570       1.050      1.055       +0.5
    g_copy[1].u_classifier.u_table_0              572    572       1.054      1.059       +0.5
    g_copy[1].u_classifier.u_table_1              596    596       1.098      1.103       +0.5
    g_input[0].u_queue_manager.u_ram              180    180       0.332      0.337       +1.7
    g_input[1].u_queue_manager.u_ram              189    189       0.348      0.354       +1.7
    g_input[2].u_queue_manager.u_ram              202    202       0.372      0.378       +1.7
    g_input[3].u_queue_manager.u_ram              174    174       0.321      0.325       +1.5
    g_input[4].u_queue_manager.u_ram              191    191       0.352      0.357       +1.4
    g_input[5].u_queue_manager.u_ram              188    188       0.346      0.351       +1.5
    g_input[6].u_queue_manager.u_ram              190    190       0.350      0.356       +1.7
    g_input[7].u_queue_manager.u_ram              190    190       0.350      0.356       +1.7
    g_input[8].u_queue_manager.u_ram              182    182       0.335      0.341       +1.7
    g_input[9].u_queue_manager.u_ram              200    200       0.368      0.375       +1.6
    g_input[10].u_queue_manager.u_ram             203    203       0.374      0.380       +1.6
    g_input[11].u_queue_manager.u_ram             177    177       0.326      0.331       +1.5
    g_input[12].u_queue_manager.u_ram             170    170       0.313      0.318       +1.6
    g_input[13].u_queue_manager.u_ram             196    196       0.361      0.366       +1.4
    g_input[14].u_queue_manager.u_ram             193    193       0.356      0.361       +1.7
    g_input[15].u_queue_manager.u_ram             204    204       0.376      0.382       +1.6
    total                                        5365              9.885      9.994

A copy of the table's input with one RAM at its ungated power fails (``make lp-ram-power-bad``). The remaining
77 mW are the specification's fixed 64.0 mW for the RAMs, their 2.58 mW of leakage and about 10 mW of standard
cells, which no class of the report offers as a lever of the size of the gates; no further lever was taken.

Own checks
----------

On the routed layout and its views, ``make lp-layout-checks lp-spare-report`` passed: Vt mix (97.4% RVT, no
SLVT), outline and floorplan, abstract, abstract against 1.1's (982 pins and 53 supply shapes equal), timing
model against the block (every group within 2 ps, with the views of run 021), notch routing, scan shift (17
chains, 12,241 flops, 789 shift cycles), four-state reset, clock reports, leakage, and the spare report with its
four bad copies (1,158 spares, 55 clusters and the ``cfg_clk`` pair, 127.5 um2, all as built). The whole set
took 2.4 minutes and at most 1.5 GB. The sign-off run took 26.5 minutes at ``-j 8`` and at most 26.5 GB over
its whole process tree (``scripts/peak_memory.py``), which sets ``make signoff`` to one run at a time.

Not checked: glitch power, and the RAMs' power and timing beyond their typical Liberty, the plan's derates and
``macro_mw``, as in every earlier run.
