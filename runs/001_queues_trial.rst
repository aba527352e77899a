001: queues per input from the first synthesis
==============================================

The full RTL was synthesized at 1.25 ns on the RVT and LVT libraries at SS for each allowed number of queues
per input, and each netlist was placed on an L outline sized for 46% utilization, with the scan swap and the
chain stitching in the flow. The RTL was the working tree that became commit b73391d.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 16 16 10 10

   * - QUEUES
     - Cells
     - Registers
     - Area (um2)
     - Die (um)
     - Placed instances
     - Util.
     - WNS (ps)
   * - 3
     - 58,602
     - 11,585
     - 15,430
     - 292.9 x 183.1
     - 68,474
     - 46.9%
     - +95.6
   * - 4
     - 71,175
     - 13,937
     - 17,298
     - 309.4 x 193.3
     - 82,954
     - 47.2%
     - +40.7
   * - 5
     - 88,089
     - 16,257
     - 19,484
     - 327.6 x 204.7
     - 101,676
     - 47.3%
     - +88.8

Placed instances count cells, taps and macros. Every value lies above the planned 50,000 instances, and three
queues come nearest, so ``QUEUES`` became 3. The flip-flop count at four queues (13,937) is about 19% over the
architecture's estimate of 11,700, mostly in the matching core, whose request matrix, head state, grants and
served masks hold about 2,800 flops.

The worst placed path at four queues ran from a request-matrix flop of the matching core through a buffer
tree to the grant registers of all 16 arbiters (+40.7 ps). The next were the descriptor RAM read through the
parity check to the queue-space register (+84 ps) and ``arr_ready`` (+290 ps).

One run on the way had shown +6.3 ps at three queues. A scan flop of the request matrix drove 15.3 fF with
188 ps of slew, and the layout could not resize it because the scan flops were on its do-not-use list. The
list now bars only ``DFFHQx4`` (which has no scan twin) and the platform's x1p and xp cells, and the same run
then gave +101.6 ps.

Not run here: clock tree, routing, hold and the fast corner.
