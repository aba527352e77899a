007: RAM derates, scan enable timing and the frozen outline
============================================================

The layout of run 004 signed off with the RAMs derated by 1.10 late and 0.90 early and their setup and hold
checks as the typical Liberty gives them, with ``scan_en`` held by case analysis in both modes, and with an
outline that the floorplan stage sized again from each netlist. This run closes the block again with all
three fixed at their cause.

RAM derates
-----------

The RAMs' derates now come from the kit's flip-flop ratios between corners (plan, Derates of the RAMs):
1.55 late and 0.67 early on their delays, 1.65 on their setup checks and 1.63 on their hold checks. Timed
with them, the routed layout of run 004 missed setup at SS on 112 endpoints and hold at FF on 227, in the
layout's own reports of ``make eco-reports``::

    stage      corner  setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
    func       default     -63.4     -2300.0    112      40.5         0.0      0     (SS)
    func       default     378.0         0.0      0     -10.5      -721.3    227     (FF)

Every setup miss started at a descriptor RAM's ``rd_out``, whose clock-to-output grew from 240 to 338 ps, and
ran through the parity check of the landing read into the queue state's space flag, the drop FIFO and the
RAM's own address. The hold misses were at RAM input pins, whose hold requirement grew from 50 to 82 ps.

The queue manager now registers the read data in the cycle after the read and checks its parity in the cycle
after that (commit c2eec9a), so a read in cycle ``r`` lands at the end of cycle ``r+2``. A read in flight
counts as pending for its queue's enqueue rules, and the next read waits for the landing. A refill read
lands six cycles before the next advance can need it, so matching keeps one match every 8 cycles and a
latency of 8. The interface specification changed with it (section Queues, Refill), and the model and the
bench followed. The new flip-flops (608) left the utilization in the frozen L at 45.91%. The repairs then
met hold at the RAM pins with the new requirement.

Scan enable
-----------

``scan_en`` is now free in ``shift`` and timed from ``core_clk``, with 4.0 ns of the 10 ns shift period
outside the block. Two attempts failed before that:

- Timed from both clocks, the shift mode missed hold by 104.5 ps at SS and 87.0 ps at FF on 938 and 1,810
  endpoints. A ``scan_en`` arrival counted from the ``cfg_clk`` mean arrival (51 ps at FF) was checked
  against ``core_clk`` registers clocked at 196 ps.
- For the repairs, a maximum input delay of -4.75 ns, which would have left the tree the shift mode's 6 ns at
  the 1.25 ns period, was taken by the timer as the earliest arrival too, so the flow's hold check missed by
  4.7 ns on 12,331 endpoints. The repairs now see a zero input delay, which asks for 1.25 ns and keeps the
  same hold bound.

Sign-off's electrical check then found ``scan_en`` with no port buffer (``port_buffers: 1 ports meet logic
with no buffer or pad between: scan_en``), because the port buffering of the placement stage passes over an
input that the functional constraints hold constant. The placement stage now buffers it by name (commit
2ae3373).

Outline
-------

The die and core polygons of the RTL freeze are now settings, and the floorplan stage draws them whatever the
netlist. The floorplan check holds the die to them and the utilization to 46% within one point, and
sign-off's goal holds the bounding-box area to 53,617 to 53,618 um2.

Result
------

``signoff run signoff/mcs.toml --only logic,layout,decks,timing,goals`` and ``--only function`` on the layout
of commit 2ae3373, before and after, against run 004:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 004 (b513ddf)
     - Run 004 layout, new derates
     - Run 007
   * - Setup WNS, func SS
     - +42.1 ps
     - -63.4 ps (layout report)
     - +51.0 ps
   * - Hold WNS, SS and FF
     - +37.5 ps, +14.1 ps
     - +40.5 ps, -10.5 ps (layout report)
     - +40.7 ps, +13.9 ps
   * - ``scan_en`` timed
     - no
     - no
     - shift mode, both corners
   * - Static IR drop, VDD and VSS
     - 1.61%, 1.81%
     -
     - 2.11%, 1.81%
   * - Power (typical, estimate)
     - 119.1 mW
     -
     - 119.5 mW
   * - Placed standard cells
     - 67,504
     -
     - 67,419
   * - Utilization of the L at the floorplan
     - 45.96%
     -
     - 45.91%
   * - Scan flip-flops
     - 11,505
     -
     - 12,113
   * - Mutants, all modules and control
     - 26 of 30, 16 of 20
     -
     - 28 of 30, 17 of 20

The worst setup path now starts at the registered read data and ends at the RAM's address pins, with the
RAM's setup check of 83 ps::

    setup/func/SS 0.050959 ns (at least 0), g_input[0].u_queue_manager.landing_data[6]$_DFF_P_/QN to
        g_input[0].u_queue_manager.u_ram.u_macro/addr_in[6]
    hold/func/FF 0.013851 ns (at least 0), g_copy[1].u_classifier.queue_space_q[22]$_DFF_P_/QN to
        g_input[13].u_queue_manager.g_queue[1].u_state.next_descriptor[31]$_D...

The VDD drop rose to 2.11% at a ``core_clk`` buffer at the north edge of the west arm, (47.1, 177.4) um, beside
the RAM row. The goals check failed in the layout run only because the match interval and latency come from
the bench, which that run left out; the function run measured them at 8 and 8.

Unchecked
---------

The derates are assumptions about RAMs that the kit does not characterise, so every figure that rests on
them stays an estimate. The bench has not been run at ``QUEUES`` of 4 or 5 since the refill change.
