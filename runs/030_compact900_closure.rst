030: the compact 900 MHz grade, closed on the first lever
=========================================================

Run 029 showed every failing class on logic depth in RVT, so the first lever was the threshold voltage. ``make
compact900-layout THREADS=8`` laid the grade out from synthesis on 1.5's floorplan and macro placement, under
the grade's constraints, with RVT and LVT open to synthesis and to every repair and with all slack above the
routed margin given back to RVT and smaller cells on the global routes (``flow/settings_compact_900.tcl``). The
spare sites came from the grade's own placement without spares (``make compact900-spare-sites``): 54 clusters
sized on 1.4's routed count, against 53 in 1.5, since the faster netlist spreads over more tiles.

The first try stopped in placement. The placer's repair put a ``CKINVDCx16`` inverter on ``scan_en`` in front of
the SE pin of input 13's landing clock gate, and the scan stitching, which follows ``scan_en`` through buffers
and pairs of ``INV`` cells, took the gate as off ``scan_en``::

    Error: place.tcl, 9 scan_stitch: clock gate g_input\[13\].u_queue_manager.u_landing_gate.u_cell has SE off scan_en

The stitching now counts ``CKINVDC`` cells as inverters. No earlier layout has one on ``scan_en``, so their
stitching and DEFs are unchanged. With that, the run reached the routed ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage, own timing at SS
     - 1.5 at 1.25 ns (ps)
     - Grade at 1.111 ns (ps)
     - Hold FF (ps)
     - RVT share
   * - Synthesis, ideal clocks and wires by fan-out
     -
     - -70.9
     -
     -
   * - Detailed placement, ideal clocks
     - +63.4
     - +27.7
     - not timed
     - 80.9%
   * - Clock tree, after repair
     - +5.7
     - +16.4
     - +15.0
     -
   * - Global route, after repair and recovery
     - +45.5
     - +20.5
     - +15.1
     -
   * - Detailed route
     - +54.4
     - +21.8
     - +7.1
     -
   * - Routed ECO stage, functional mode
     - +54.4
     - +21.8
     - +15.1
     - 88.8%

The flow's timing closed with 21.8 ps to spare, so the clock, placement and RTL levers were not taken.

Sign-off
~~~~~~~~

``signoff run signoff/mcs_compact_900.toml --record`` gave ``SIGNOFF PASS`` with 29 checks passed and wrote the
configuration's 16 figures into ``runs/signoff.csv``. A first run without ``--record`` and
without the function and layout-deck checks had passed every check it ran, with the same figures. Sign-off read
setup 14.4 ps better than the flow, against 15.7 ps on 1.5 (+70.1 against +54.4 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - ``mcs_compact`` (run 026)
     - ``mcs_compact_900``
   * - Setup at SS, func / shift
     - +70.1 ps at 1.25 ns, +1,037 ps
     - +36.2 ps at 1.111 ns, +1,034 ps
   * - Hold at SS / TT / FF
     - +38.4 / +24.3 / +14.1 ps
     - +40.8 / +23.9 / +14.4 ps
   * - ``power_mw`` in the window, TT
     - 87.60 mW (goal 88.2)
     - 98.74 mW (goal 99.2)
   * - Standard cells / macros in the window
     - 11.01 / 76.59 mW
     - 12.90 / 85.84 mW
   * - Static drop, VDD / VSS
     - 1.29% / 1.10%
     - 1.46% / 1.23%
   * - ``core_clk`` skew, clock-pin slew (TT)
     - 33 ps, 33 ps
     - 24 ps, 25 ps
   * - Cells, spares
     - 69,467, 1,116 (1.61%)
     - 72,500, 1,137 (1.57%)
   * - RVT share (``scripts/vt_mix.py``)
     - 96.1%
     - 88.8%
   * - Utilization at floorplan / routed
     - 58.3% / 62.6%
     - 59.0% / 63.7%
   * - Wire
     - 532,002 um
     - 567,521 um

The standard cells take 12.90 mW, 0.51 mW more than 9/8 of 1.5's 11.01 mW, and the total stays 0.46 mW under the
goal. The grade's routed wire is 6.7% longer than 1.5's (``scripts/wire_classes.py``): the queue managers
(+14,262 um), the grant matrix (+11,776 um), the drop FIFOs (+5,968 um) and the clock tree (+3,569 um) carry it,
where the repairs added 3,033 cells. The tree has 1,083 nets against 862 and a spread of 24.3 ps at the
registers at SS (``make compact900-clock-latency``), against 32.6 ps on 1.5, with the RAM clock pins 26 ps
before the registers' mean.

Worst paths at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make compact900-worst-paths`` read the three worst setup paths at SS and the worst hold path at FF of the
functional mode from sign-off's own timing reports of the ``--record`` run above
(``build/signoff/mcs_compact_900/timing/func``). That run's ``report.json`` has ``release`` false and its
``record`` check wrote the 16 figures of ``runs/signoff.csv``, and its slacks are those of the table above.
Stages count the cell arcs from the start point's clock pin to the end point, the launching register's own arc
included, and the Vt mix counts the same cells. The class is that of ``scripts/worklist.py``.

.. list-table::
   :header-rows: 1
   :widths: 9 30 33 14 6 8 8

   * - Check
     - Start point
     - End point
     - Class
     - Stages
     - RVT / LVT
     - Slack (ps)
   * - Setup SS
     - ``g_input[3].u_queue_manager.entry_descriptor[26]``
     - ``g_input[3].u_queue_manager.u_drop_fifo.count[2]``, D
     - drop FIFO
     - 19
     - 10 / 9
     - +36.2
   * - Setup SS
     - ``g_input[4].u_queue_manager.landing_data[15]``
     - ``g_input[4].u_queue_manager.g_queue[1].u_state.space``, D
     - queue and request state
     - 20
     - 11 / 9
     - +44.0
   * - Setup SS
     - ``g_input[3].u_queue_manager.landing_data[0]``
     - ``g_input[3].u_queue_manager.g_queue[1].u_state.space``, D
     - queue and request state
     - 19
     - 13 / 6
     - +47.9
   * - Hold FF
     - ``g_input[7].u_queue_manager.entry_descriptor[3]``
     - ``g_input[6].u_queue_manager.g_queue[0].u_state.next_descriptor[1]``, SI
     - queue and request state
     - 1
     - 1 / 0
     - +14.4

All four lie in the queue managers. The worst setup path leaves its start register through three hold buffers
(``hold9147`` to ``hold9149``), which take 138.1 ps of its arrival at SS::

    Startpoint: g_input[3].u_queue_manager.entry_descriptor[26]$_DFF_P_
    Endpoint: g_input[3].u_queue_manager.u_drop_fifo.count[2]$_SDFF_PP0_
         5    3.5615    0.0525    0.1141    0.3914 v g_input[3].u_queue_manager.entry_descriptor[26]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
         1    0.5594    0.0156    0.0549    0.4463 v hold9147/Y (BUFx4_ASAP7_75t_R)
         1    0.7233    0.0153    0.0412    0.4875 v hold9148/Y (BUFx4_ASAP7_75t_R)
         1    1.1760    0.0163    0.0420    0.5295 v hold9149/Y (BUFx4_ASAP7_75t_R)
        ...
                        0.0153    0.0000    1.2601 ^ g_input[3].u_queue_manager.u_drop_fifo.count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
        ...
                                            0.0362   slack (MET)

The two other setup paths end at queue 1's ``space`` flag of inputs 4 and 3, from the landing registers::

    Startpoint: g_input[4].u_queue_manager.landing_data[15]$_DFF_P_
    Endpoint: g_input[4].u_queue_manager.g_queue[1].u_state.space$_SDFF_PP1_
         2    1.5257    0.0411    0.0940    0.3635 v g_input[4].u_queue_manager.landing_data[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        ...
         1    0.5235    0.0130    0.0139    1.2707 v _104906_/Y (NAND2x1_ASAP7_75t_R)
        ...
                                            0.0440   slack (MET)

    Startpoint: g_input[3].u_queue_manager.landing_data[0]$_DFF_P_
    Endpoint: g_input[3].u_queue_manager.g_queue[1].u_state.space$_SDFF_PP1_
         8    5.0879    0.0913    0.1206    0.3843 ^ g_input[3].u_queue_manager.landing_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        ...
         1    0.5272    0.0221    0.0144    1.2676 ^ remap13911/Y (OAI21x1_ASAP7_75t_R)
        ...
                                            0.0479   slack (MET)

The worst hold path is a scan link, timed in the functional mode. Input 7's register drives the scan input of
input 6's register with no cell between them::

    Startpoint: g_input[7].u_queue_manager.entry_descriptor[3]$_DFF_P_
    Endpoint: g_input[6].u_queue_manager.g_queue[0].u_state.next_descriptor[1]$_DFFE_PP_
         2    2.0782    0.0213    0.0398    0.1747 v g_input[7].u_queue_manager.entry_descriptor[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0214    0.0004    0.1751 v g_input[6].u_queue_manager.g_queue[0].u_state.next_descriptor[1]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_R)
        ...
                                            0.0144   slack (MET)

The report gives four decimals, and its second hold path, the scan link from input 7's
``entry_descriptor[31]`` to input 6's queue 1 ``next_descriptor[16]``, also reads +14.4 ps. ``report.json`` names
the first at 14.386 ps. ``make worst-paths-bad`` cuts a copy of the setup report inside its last path, and the script
fails on it (``the path from line 580 ends before its slack``). The script also fails on a line it cannot read,
on a report with no path of the type asked and on fewer paths than asked.

RAM gates at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact900-ram-timing`` timed the three hazards placed and routed at 1.111 ns, each corner in a session
of its own. The worst of the 20 RAMs:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Hazard (flow timing)
     - Placed SS
     - Placed FF
     - Routed SS
     - Routed FF
   * - Gate enable, setup / hold
     - +192.0 / +209.6
     - +616.9 / +95.6
     - +91.5 / +262.9
     - +568.8 / +133.0
   * - Macro inputs, setup / hold
     - +74.2 / -1.4
     - +383.0 / -41.5
     - +58.7 / +121.6
     - +377.9 / +16.9
   * - Read data, setup / hold
     - +181.3 / +136.4
     - +473.8 / +135.9
     - +207.1 / +64.8
     - +487.5 / +95.8

The enable kept +91.5 ps at SS where the plan expected about +8 ps from 1.5's table, because the enable cones
took LVT cells. In sign-off's own timing the worst enable meets the gate's setup by 103.1 ps at SS (input 0)
and its hold by 132.5 ps at FF. The placed input hold misses are repaired at the tree stage, as in 1.4 and 1.5.

Own checks
~~~~~~~~~~

``make compact900-own-checks`` passed: spare sites regenerated equal to ``compact900/spare_clusters.txt``, Vt mix
(88.8% RVT, no SLVT), the floorplan check at the compact outline (59.0% at the floorplan within 58.3 +- 1, 17
chains of 12,239 flops), the abstract check, the model check within 2 ps (worst 0.8 ps), the notch route on the grade's
abstract (320 pins, clean), scan shift through the 17 chains, the four-state check, the clock reports, the
abstract compared exactly with ``mcs_compact``'s (982 pins and 47 supply shapes equal), the spare report with
its bad cases (1,137 spares, 1.57% of the cells) and the hazard tables. Leakage against 1.5:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Standard cells, uW
     - ``mcs_compact`` TT
     - ``mcs_compact_900`` TT
     - ``mcs_compact`` SS
     - ``mcs_compact_900`` SS
   * - All
     - 13.2
     - 18.7
     - 163.5
     - 215.2
   * - Logic
     - 6.3
     - 10.7
     - 81.4
     - 122.8

Bench
~~~~~

The grade's bench passes every run at 1.111 ns and at 1.25 ns, and the locked 1.4 bench at 1.111 ns stops the
drops run at its 20,000-cycle watchdog (``make compact900-bench compact900-bench-base compact900-bench-locked``).
The model's counter-read window of 26 cycles was examined with a probe copy of the model, not committed, that
found for each counter read the smallest window that its check needed. At core periods from 0.8 to 2.5 ns every
read of the drops and reset runs needed none, and the widest candidate that survived used 15 cycles at 1.111 ns.
The window therefore does not follow from the clock ratio, and it is not scaled.

Not checked here: the bench's clock runs at 1.112 ns, since half of 1.111 ns rounds to 0.556 ns at the bench's
1 ps resolution, as in the 1.2 grade, so the window holds the same 1,168 cycles in 0.09% more time. The bench's
waits in ``cfg_clk`` cycles and the checker's 14- and 40-cycle windows were not worked out against the clock
ratio, and passed. Glitch power and RAM power beyond Liberty and ``macro_mw`` are not counted, as in every
earlier run.
