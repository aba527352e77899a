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
