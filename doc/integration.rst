Integration notes
=================

Antigorite-MCS is delivered as one hard block, four copies on the chip, one per switching pipe. This page
says what chip integration has to provide and what it gets. Port behaviour is in the interface specification,
and the outline and budgets are derived in the plan.

Outline and pins
----------------

The block is an L. Its bounding rectangle is 1.6:1 with the northeast quarter notched out, and the
shared-buffer manager sits in the notch. Pins are on M4 and M5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - West
     - ``arr_*``, inputs 0 to 7 on the west arm and 8 to 15 below them
   * - Notch, vertical edge
     - ``deq_*`` of inputs 0 to 7
   * - Notch, horizontal edge
     - ``deq_*`` of inputs 8 to 15
   * - South
     - ``xbar_*``, ``ctl_*``, ``scan_*``, both clocks and both resets

The abstract LEF obstructs M1 to M7 over the whole L, and cuts each signal pin out of the obstruction on its
own layer by the spacing that the layer needs next to wide metal (0.072 um on M4 and M5). It states
``USEMINSPACING OBS OFF``, so a parent's router keeps that spacing from the obstruction and can enter a pin
only on the pin itself. The L is given by a polygon on the OVERLAP layer, which the kit's technology LEF
leaves commented out. A parent reads a copy of the technology LEF with that layer restored, as
``make notch-route`` does.

The supply pins ``VDD`` and ``VSS`` are on M9. M8 and M9 are the block's mesh, and the chip's bumps land on its
M9 straps. Signals inside the block use M1 to M7, so the chip may route over the block on M8 and M9 only.

Timing assumptions
------------------

Every port is registered inside the block next to its pin, and its budget counts from the mean clock arrival
at the block's registers. The neighbouring blocks must meet the complementary share of each period: for
example the ingress pipes get 625 ps of the 1.25 ns ``core_clk`` cycle to deliver ``arr_*`` to the west edge,
and the buffer manager has 810 ps to take ``deq_*``. Each port is assumed to be driven by a cell no weaker than
``BUFx4_ASAP7_75t_R`` and to see at most 5 fF of load.

``cfg_clk`` and ``core_clk`` need no phase relation. Both resets are synchronous to their own clocks and must
meet the plan's input budgets, 400 ps on ``core_clk`` and 1.0 ns on ``cfg_clk``.

Timing views
------------

The Liberty views, one for SS and one for FF, hold the block's clock insertion delay and its on-chip
variation of 5% early and late in every arc, so the parent sets no derate on the block. Clock uncertainty is
not in the views and is the parent's to set.

A parent that times a port against the block's clock pin must add to the port's budget the clock arrival at
the register that the budgets count from, late for a setup launch or a hold capture and early for a setup
capture or a hold launch. ``make model-check`` reads these arrivals from the block at each corner and times a
parent of one view with them. The view then matches the flat block to within 1 ps at every port group, except
that the block takes a reconvergence credit between that register and the launching one at its outputs
(3.8 to 15.7 ps in run 005), which the view cannot, so the view is pessimistic there by that much.

Bring-up sequence
-----------------

1. Hold ``core_rst_n`` and ``cfg_rst_n`` low for at least 4 cycles of their clocks.
2. Write every group of ``GROUP_TABLE`` that traffic will use.
3. Set ``THRESHOLDS`` if the reset values do not suit the traffic.
4. Set ``CONTROL.ARRIVAL_ENABLE``. The inputs take descriptors from then on.

To rewrite a group whose cells must stay in order, clear ``ARRIVAL_ENABLE`` for the inputs' sources (or stop
them), wait until ``EMPTY`` shows the inputs drained, write the group, and enable arrivals again.

The buffer manager frees a buffer on a notice with ``deq_last`` set and ``deq_error`` clear. A notice with
``deq_error`` set carries a pointer that must not be freed.

Scan
----

``scan_en`` high shifts all 17 chains at up to 100 MHz, with both clocks at 10 ns. Chains 0 to 15 are on
``core_clk`` and about 711 flip-flops long, chain 16 is on ``cfg_clk`` and 127 long. The chain report of each
build (``build/mcs/reports/scan_chains.txt``) lists the exact lengths and orders. The scan flip-flops have only
an inverted output, so each stage inverts the data.
