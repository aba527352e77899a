029: the 1.5 layout at 1.111 ns
===============================

Before any layout work for the compact 900 MHz grade, the routed ``mcs_compact`` database
(``build/mcs_compact/7_eco.odb`` with its SS parasitics, DEF 7ddce470...) was timed at the grade's clock and
constraints, ``constraints/mcs_900_func.sdc``, by ``make compact900-worklist``. ``scripts/worklist.py`` now
has a class for the enables of the RAM clock gates, ahead of the RAM address class::

    stage      corner  setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
    worklist   default     -84.6    -11019.1    678      39.9         0.0      0

The flow read +54.4 ps on this layout at 1.25 ns (run 026) and sign-off +70.1 ps, so the worklist's -84.6 ps is
the flow's figure less the 139 ps that the grade takes. Sign-off's timing would read about -69 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 46

   * - Path class
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Worst path
   * - Resets, ports and scan
     - 0
     -
     -
     -
   * - RAM gate enable
     - 0
     -
     -
     - 1.5's hazard table gives +146.8 ps at 1.25 ns, so +7.8 ps at the grade's clock
   * - RAM address
     - 40
     - -56.8
     - -806
     - ``g_input[2]`` ``landing_data[0]`` to its RAM's ``addr_in[3]``
   * - RAM read data
     - 0
     -
     -
     -
   * - Grant matrix
     - 414
     - -54.8
     - -6,449
     - ``u_match.head_level_1[40]`` to ``g_output[2]`` ``grant[6]``
   * - Drop FIFO
     - 152
     - -47.5
     - -2,262
     - ``g_input[6]`` ``entry_descriptor[0]`` to ``u_drop_fifo.entry_pointer[2][10]``
   * - Queue and request state
     - 61
     - -84.6
     - -1,233
     - ``g_input[4]`` ``landing_data[0]`` to ``g_queue[1].u_state.space``
   * - Control core
     - 11
     - -57.5
     - -270
     - ``access_write`` to ``zero_drops[31]``
   * - All
     - 678
     - -84.6
     - -11,019
     -

Every class fails on logic depth in RVT. The worst path leaves ``landing_data[0]`` 369 ps after the edge and
crosses 23 stages, 18 of them RVT, most of them a chain of full adders into the space count. The drop FIFO's
worst path is RVT throughout (18 stages), the control core's too (24 stages). The RAM address path has 20 stages,
11 of them RVT, with its hold buffers in front of the pin. No class fails on a long wire, and the resets, which
failed in the 1.2 grade's worklist (run 013), pass here. Hold stays at +39.9 ps at SS.

Half as many endpoints fail as on the 1.1 layout at the same clock (678 against 1,378) and the worst by 16 ps
less (-84.6 against -100.4). Release 1.4's function added the RAM gates and the input disable, and its layout
on the compact L already carries 3.9% LVT cells.

Levers planned, in the order of the plan:

- Vt. Synthesis and every repair map to RVT and LVT at 1.111 ns, and spare slack on the global routes goes back
  to RVT and smaller cells, as in the 1.2 grade (run 015). LVT shortens a stage by about a fifth, which covers
  the 85 ps on the worst path.
- Clock. Only if the Vt pass leaves one-sided paths. The RAM gates' enables must not see an earlier gate clock.
- Placement. The queue-state and drop FIFO registers beside their RAM pairs, if the placed report shows them
  far apart.

Wire and skew of 1.5
~~~~~~~~~~~~~~~~~~~~

On the compact L the routed wire rose by 1.2% (532,002 against 525,645 um) where a tenth less was expected, and
sign-off's ``core_clk`` skew rose from 24 to 33 ps (run 026). ``make compact-wire-classes`` sorts every routed
net of both DEFs into classes by name and connectivity. Its sums equal the router's totals within 1 um on each
layer, and it fails on a DEF without a ``NETS`` section (``make compact-wire-classes-bad``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 15 15

   * - Net class
     - 1.4 (um)
     - 1.5 (um)
     - Change
     - Share of the rise
   * - Queue manager and request
     - 209,125
     - 221,843
     - +6.1%
     - +200%
   * - Drop FIFO
     - 17,113
     - 20,542
     - +20.0%
     - +54%
   * - Scan chain
     - 21,335
     - 23,083
     - +8.2%
     - +28%
   * - RAM read data
     - 18,853
     - 14,786
     - -21.6%
     - -64%
   * - Port nets
     - 17,761
     - 15,677
     - -11.7%
     - -33%
   * - RAM inputs
     - 8,919
     - 7,038
     - -21.1%
     - -30%
   * - Grant matrix
     - 149,709
     - 147,989
     - -1.1%
     - -27%
   * - ``core_clk`` tree
     - 28,309
     - 27,496
     - -2.9%
     - -13%
   * - All nets
     - 525,645
     - 532,002
     - +1.2%
     - +100%

The nets bound to the outline shrank as expected: the RAM data by a fifth and the port nets by 12%. The logic of
each input grew instead. The queue managers carry twice the whole rise and the drop FIFOs half of it, more than
half of that in inputs 13 and 14 of the southeast arm. Placed wire rose by 1.5% as routed wire did, so the cause
is the placement. In 1.4 about a third of the free core held no cells, while on the compact L the cells at 60.2%
placed fill the core to both arms' ends against the placement density of 0.62, and each input's logic lies
farther from its RAM pair. That last point rests on the placement pictures and was not tested by a re-placement.

``make compact-clock-latency`` times both trees at SS with their SS parasitics. The spread at the register clock
pins is 22.4 ps in 1.4 and 32.6 ps in 1.5. The earliest sinks of 1.5 are input 2's drop FIFO and queue state in
the northwest arm (242.4 ps), the latest input 15's queue state at the east end of the southeast arm
(274.9 ps). The ``core_clk`` pin stands at the same place relative to the notch in both, but the southeast arm
now holds registers to its east end, 224 um from the pin against 213 um. The tree builder drove three top
branches from a root buffer 64 um inside the block, against 1.4's one buffer at the elbow feeding two matched
halves, so the level-4 arrivals already differed by 24.4 ps (5.6 ps in 1.4). It met its own limit of 40 ps
(``clock_max_skew``) with 34.8 ps and stopped there. Clock wire fell by 2.9%, so the skew comes from the tree's
shape, not its length. Why the builder chose three top branches is not in its log.

For the grade both bear on the same paths: the queue state and the drop FIFOs lead the worklist, and the skew
falls across them. The grade's first pass rebuilt the tree under the same limit and came out at 24.3 ps
(run 030), so no clock lever was taken.
