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
gates came from up to 240 um away (``buffer_input_disable_4_0``), with 36 spares as buffers to drive them (10
BUFx4f, and 18 OR2 and 8 AND2 with both inputs on the net). Two nets found no spare within 30 um and kept no
buffer (``read_6`` and ``rdata_15``).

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

Rerouted nets and used spares
-----------------------------

The stage and sign-off count rerouted nets differently. The stage counts a net when its pins changed, and
destroys its wires before the router runs: 281 nets, of them 168 new nets (one for each gate output of the
change, named ``eco2_*``) and 113 nets of the base. The 113 are the 40 tie nets of the 20 clusters used, the
output nets of the 16 flip-flops used, which also carry their scan chain, and 57 nets of the base logic. Those
57 are the outputs of the 31 registers that the decode, write strobe and read terms read (``access_addr[0]``
to ``[11]``, ``access_wdata[0]`` to ``[15]``, ``executing``, ``access_write`` and ``table_busy``), the 16 old
next-state nets of ``core_rdata[0]`` to ``[15]``, 8 nets of the core reset tree and the 2 enable nets that fed
the ``ready`` gates' C1 pins. Sign-off's ``frozen`` check counts a net when its wiring on any layer differs
between ``7_eco.def`` and ``8_eco2.def``, which gives 293. Every one of the 281 differs, and 12 more nets
whose pins did not change were moved by the detailed router while it routed the 281 (its first pass left 25
spacing and short markers on M2, M4, M5 and M6). Each of the 12 has a moved wire within 0.1 um of the new
wiring of a rerouted net:

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 14 16

   * - Net
     - Driver
     - Layers
     - Place (um)
     - Rerouted net beside it
   * - ``_007726_``
     - ``u_match.g_output[1].u_grant_arbiter.grant[34]`` QN
     - M2 to M5
     - 109.7, 61.4
     - ``eco2_disabled_8``
   * - ``_008952_``
     - ``g_input[3].u_queue_manager.g_queue[1].u_state.head_residue[3]`` QN
     - M2 to M4
     - 79.0, 85.0
     - ``eco2_disabled_5``
   * - ``_012151_``
     - ``g_copy[0].u_classifier.u_table_0.u_macro`` ``rd_out[5]``
     - M4 to M6
     - 31.0, 50.2
     - ``eco2_rdata_8``
   * - ``_019440_``
     - ``_065706_``
     - M4, M5
     - 45.7, 104.0
     - ``eco2_buffer_input_disable_1_0``
   * - ``_023663_``
     - ``_070066_``
     - M2 to M5
     - 108.6, 61.1
     - ``_000225_`` (``access_wdata[8]``)
   * - ``_028806_``
     - ``_075139_``
     - M5 to M7
     - 65.6, 83.8
     - ``eco2_read_bit_10``
   * - ``_039924_``
     - ``_086094_``
     - M5 to M7
     - 95.1, 57.1
     - ``eco2_buffer_write_7_n_0_2``
   * - ``_046962_``
     - ``_093041_``
     - M2, M3
     - 46.7, 125.6
     - ``eco2_disabled_10``
   * - ``_050646_``
     - ``_096652_``
     - M4 to M6
     - 116.8, 58.5
     - ``eco2_buffer_input_disable_11_0``
   * - ``net4184``
     - ``rebuffer4184``
     - M5 to M7
     - 115.2, 55.3
     - ``eco2_buffer_input_disable_11_0``
   * - ``net5153``
     - ``_068210_``
     - M1 to M3
     - 9.1, 117.2
     - ``eco2_ready_5``
   * - ``net528``
     - ``rebuffer528`` (``scan_en`` of the access registers)
     - M3 to M5
     - 28.1, 13.6
     - ``_000222_`` (``access_wdata[5]``)

No net was renamed or removed, and the supply nets are unchanged. Both counts were taken again from the two DEFs
with a scratch script (``build/counts_dev/net_changes.py``, not committed) that compares each net's pins and
its wiring merged along each track. It found the same 281 and 293, and the 293 names equal those that
sign-off's own reader takes from its copies of the two DEFs in ``signoff/mcs_eco2/frozen/``.

Used spares are counted as the spare cells whose inputs left their tie cell (the D pin for a flip-flop). The
stage (``eco2: 184 spares used``), the spare map and the spare report all give 184, which are 16 flip-flops
and 168 gates, one for each new net. Compared in the DEFs, exactly these 184 spare cells changed a connection.
No tie cell and neither ``cfg_clk`` flip-flop is among them, although the 40 tie nets lost loads. Other
readings of the DEFs give other figures, and only the stage's log comes to 186:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Count
     - Cells
   * - Spare cells with an input off its tie, or with any connection changed
     - 184
   * - Spare cells whose output has a load (the 82 unused flip-flops drive their scan chain)
     - 266
   * - Every cell with an input on another net (the 184, and the 16 OA331 ``ready`` gates and 16
       ``core_rdata`` registers of the base)
     - 216
   * - Spares the mapping asked for, from the stage's log (the 184 and the two buffers for ``read_6`` and
       ``rdata_15`` that found no spare within 30 um)
     - 186

The message of commit 4c09614 gives 186 spare cells. ``flow/eco2.tcl`` has not changed since that commit,
and the stage of that commit, run again on ``7_eco.odb`` into a scratch folder, reported 184 spares and 281
nets and wrote a DEF equal byte for byte to ``8_eco2.def`` (sha256 56bd73cb...). The 186 is therefore no count
of the layout. It matches the spares the mapping asked for, and the 184 with the ``cfg_clk`` pair would give it
too, although neither flip-flop was a candidate. The layout's figure is 184, and the commit message is wrong.
