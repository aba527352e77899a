013: the 1.1 layout at 1.111 ns
===============================

Before any layout work for the 900 MHz grade, the routed 1.1 database (``build/mcs/8_eco1.odb`` with its SS
parasitics) was timed at the grade's clock and constraints, ``constraints/mcs_900_func.sdc``, by
``make grade900-worklist`` at commit f828425. The grade's constraints keep every port and reset budget in
picoseconds. ``scripts/worklist.py`` sorts the setup endpoints below zero by their start and end points::

    stage      corner  setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
    worklist   default    -100.4    -42335.6   1378      40.2         0.0      0

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 46

   * - Path class
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Worst path
   * - Resets
     - 29
     - -15.1
     - -171
     - ``core_rst_n`` to the enable of ``g_input[8]`` entry clock gate
   * - Ports and scan
     - 0
     -
     -
     -
   * - RAM address
     - 124
     - -100.4
     - -6,189
     - ``g_input[0]`` ``landing_data[6]`` to its descriptor RAM's ``addr_in[6]``
   * - RAM read data
     - 0
     -
     -
     - read data is registered in ``landing_data`` and ``entry_descriptor``
   * - Grant matrix
     - 736
     - -77.6
     - -23,567
     - ``g_output[6]`` ``grant[46]`` to ``matched_input[2][2]``
   * - Drop FIFO
     - 364
     - -82.4
     - -8,960
     - ``g_input[8]`` ``landing_data[3]`` to ``u_drop_fifo.count[2]``
   * - Queue and request state
     - 118
     - -89.1
     - -3,236
     - ``landing_data[6]`` to ``g_queue[1].u_state.space``
   * - Control core
     - 7
     - -84.6
     - -213
     - ``parity_count[0]`` to ``parity_drops[31]``
   * - All
     - 1,378
     - -100.4
     - -42,336
     -

Hold stays at +40.2 ps at SS, and at FF the same session gives +15.0 ps, so hold does not move with the period.

The worst path shows where the time goes. It leaves ``landing_data[6]`` 138 ps after its clock pin, crosses 14
logic stages, 12 of them RVT, and then four hold buffers of 137 ps in front of the RAM pin. The RAM's clock
arrives 44 ps before the launching register's, which costs setup and buys the RAM's hold check. The grant path
has 21 logic stages, 19 of them RVT. Neither path has a long wire. The
reset misses by at most 15 ps, into 28 queue-state registers and one clock-gate enable, which the reset forces on.

Levers planned, in the order of the plan:

- Vt. All classes but the resets fail on logic depth in RVT, which LVT shortens by about a fifth, and that is
  more than the 100 ps needed. Synthesis and the repairs map to RVT and LVT at 1.111 ns, and spare slack goes back
  to RVT at the end.
- Clock. The RAM address class can take a later RAM clock only as far as the RAMs' 82 ps hold check at FF
  allows, and the hold buffers in front of the RAM pins show how little room there is. Useful skew is kept
  for what Vt leaves.
- Placement. The reset reaches its registers from the west edge, and LVT on its tree is planned first. Placement
  beside the pins is kept for what the placed report shows as a long route.
- RTL, last, for what the three above cannot close.
