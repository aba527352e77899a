018: ECO 2 in metal on the spare cells
======================================

ECO 2 adds ``INPUT_DISABLE`` at 0x407 and ``REVISION`` in ``CONFIG`` (interface specification, Changes from
release 1.1) to the routed ``mcs_spare`` database without adding, removing, moving or resizing a cell.
``flow/eco2.tcl`` (``make eco2-layout THREADS=8``) builds the change from spare cells in the control core's
access registers' terms, rewires them off their tie cells, destroys the wires of every net whose pins changed and
routes those nets again on M1 to M7 with the fill in place. The logic, in spare kinds:

- decode of 0x406 and 0x407 from the inverted outputs of ``access_addr``: four NAND2 and two NOR2 for the
  register page, a NAND2 across it, NOR2, INV and NAND2 for the low bits, and a NOR2 for each address;
- the write strobe, a NAND2 of the 0x407 decode and ``executing`` with ``access_write``, low in the write
  cycle, and the read terms of 0x406 and 0x407 outside a table access;
- 16 spare SDFHx1 of the ungated ``core_clk`` tree, each with INV, NOR2, AO21 and an AND2 with the core reset
  in the last gate;
- a gate for each input's ``ready`` and an OR2 and NOR2 for each read-data bit, with one more OR2 for
  ``REVISION``.

The mapping took eight runs of the stage. Each was judged on the flow's own timing at SS after the detailed
route, on the layout's timing constraints with ``scan_en`` free:

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Mapping
     - Setup SS (ps)
     - Failing ends
     - Cause
   * - 1: each function on the nearest spare of its kind in program order, flip-flops midway between
       their ``ready`` register and write data bit, no buffers
     - -789.0
     - 20
     - X1 gates driving 100 to 200 um, and the 16-load decode nets on one NAND2x1 (338 ps on one stage)
   * - 2: flip-flops beside their write data, read-back on AO21, a spare buffer on each net over 80 um or 8
       pins
     - -52.9
     - 3
     - the ``ready`` AND on the D pin of copy 1's ``ready`` registers, which had +26.6 to +29.9 ps before
       the change, and on spares 100 um away
   * - 3: ``ready``'s gate on the factor pin of the cell that drives ``ready`` alone (C1 of its OA331, the
       enable term, off the ``full_next`` path), gates on ``ready`` and read data reserved first
     - -97.3
     - 18
     - the decode lost its nearby AND2s and spread over nine clusters
   * - 4: a NAND and NOR decode without AND2, mapped before the reservations
     - -66.0
     - 14
     - the next-state gates far from their flip-flops
   * - 5: flip-flops only in clusters that still hold their next-state gates, the core reset in the last gate
       from the reset net nearest the flip-flop, read-back on NOR2 and OR2
     - -5.8
     - 1
     - ``parity_drops[31]`` from ``access_addr[5]``, a path of the base, longer by the new decode wire; sign-off
       passed its setup but failed slew on 18 pins of the write strobe, 33 pins over 246 um on one buffer
   * - 6: buffer trees, one spare buffer for each 60 um square of far loads
     - -127.1
     - 1
     - buffers taken from clusters up to 120 um away
   * - 7: buffers only from spares within 30 um, address pairs with the least slack on the nearest NAND2s
     - +29.7
     - 0
     - 32 slew misses, the write strobe without a buffer in reach
   * - 8: AND2 and OR2 spares with both inputs on one net as buffers as well
     - +30.2
     - 0
     -

Run 8 is the stage as committed. It used 184 spares of 1,011 (16 flip-flops, 40 NOR2, 36 AND2, 35 OR2, 17
INV, 16 AO21, 10 buffers, 9 NAND2, 5 OA21), rerouted 281 nets, and ended with the 640 stock markers at the notch
pins only, no wiring fault and no antenna violation. Every cell, fill included, kept its master, place,
orientation and status, which the stage checks before routing. All 16 flip-flops trace to the ``core_clk`` port
through clock buffers only, as the spare map ``build/mcs_spare/reports/eco2_map.txt`` lists, and none of the two
``cfg_clk`` spares was a candidate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flow's own timing
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Slew misses
   * - Routed ``mcs_spare`` (7_eco)
     - +52.1
     - +43.3
     - +15.1
     - 0
   * - ``mcs_eco2`` (8_eco2), run 8
     - +30.2
     - +43.2
     - +15.0
     - 0

The spare set carried the change without a new base. Its cost showed in the mapping: the control core sits in
the south-west corner tile, whose 1.1 logic is 12.7% of its rows, so the tile holds one cluster and the change's
gates came from up to 240 um away (``buffer_input_disable_4_0``), with ten buffers to drive them.

Timing on the flow's parasitics and on sign-off's
--------------------------------------------------

``make eco2-slack`` times the change's 48 ends (the 16 flip-flops, the 16 ``ready`` registers and read-data
bits 0 to 15) in the flow's timer twice, once on the flow's SPEF and once on sign-off's. On the run-8 layout,
with sign-off's SS parasitics from ``signoff run signoff/mcs_eco2.toml --only timing,frozen,equiv``::

    setup worst flow     70.7 ps  sign-off     99.6 ps  sign-off minus flow +4.7 to +33.0 ps over 48 ends

Sign-off reads the change's ends 5 to 33 ps better than the flow, so the flow's figure is the pessimistic one
here too, and the mapping was judged on it. The same run passed ``equiv`` (6 of 6), ``frozen`` (10 of 10:
base layers, ports, pins, pin order, outline, clock tree and the V7 to M9 mesh, and no cell added, removed,
moved or resized), ``parasitics``, ``electrical`` and ``slack`` (36 of 36).

Sign-off, spare report and masks
--------------------------------

The layout was signed off on the working build of commit 71ea85a with ``signoff run signoff/mcs_eco2.toml
--record``, which wrote its 16 figures into ``runs/signoff.csv``::

    SIGNOFF PASS mcs_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns=0.043649 hold_slack_func_SS_ns=0.043127 hold_slack_func_FF_ns=0.014062
    setup_slack_shift_SS_ns=1.013039 power_mw=119.38 ir_drop_pct=1.81 cells_added=0 cells_removed=0
    cells_resized=0 cells_moved=0 nets_rerouted=293 placed_cells=70035 clock_skew_ns=0.020205

The ``frozen`` check held base layers, fill, clock tree, ports, pins, pin order, outline and the V7 to M9 mesh
to the routed base. ``crossings`` passed with the 79 crossings of 1.1, so no ``INPUT_DISABLE`` bit landed on
``cfg_clk``, and the bench's control and ``input_disable`` runs passed on the final netlist in ``gatesim``.
``make eco2-slack`` on sign-off's parasitics of this run gave the figures above, and at FF::

    hold  worst flow     25.9 ps  sign-off     25.4 ps  sign-off minus flow -7.3 to -0.2 ps over 48 ends

The spare report (``make eco2-spare-report``) passes on the ECO layout, judging the 827 unused spares as built
and listing the 184 used ones with what each drives: 51 in the north-west arm, 125 in the south-west and 8 in
the east arm. Whole unused clusters are left in 28 places, and the farthest standard cell is 169.6 um from one.

``make mask-layers`` compared the two GDS files layer by layer: 12 of 41 layers differ, M2 to M7 and V1 to V6,
and every layer below M1 is equal. M1 holds 169 more shapes with the same union.
