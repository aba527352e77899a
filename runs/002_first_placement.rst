002: placement of the three-queue design
========================================

Commit 0b84717 at ``QUEUES`` = 3, ``make place`` with 4 threads. The flow's settings were those of the
working tree at 23:36, which differed from the commit only in the clock-tree and routing settings that
placement does not read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die bounding box
     - 292.9 x 183.1 um, notch 146.4 x 91.5 um
   * - Core area of the L
     - 36,175.5 um2
   * - Utilization at the floorplan, after the scan swap
     - 45.5% without taps
   * - Placed instances
     - 62,485 cells, 6,110 taps, 20 macros (68,615)
   * - Utilization placed
     - 46.9% of the L's core
   * - Setup WNS / TNS at SS, ideal clocks
     - +70.7 ps / 0
   * - Placement time
     - 27 s from synthesis to detailed placement

The worst ``core_clk`` path is a grant: ``u_match.head_active[17]`` (an SDFHx1 driving 12 loads with 180 ps
of slew) through an inverter of fanout 16 and a rebuffered tree into the grant arbiters, arriving at 1,112 ps
for +70.7 ps. The flop's own clock-to-output and the first two high-fanout stages take 387 ps, a third of the
cycle, so resizing that flop and cloning the level-state registers are the first remedies if the path closes
up after the clock tree.

The placed WNS meets the freeze gate of -62 ps with margin, so no RTL change was needed for timing at this
stage. Clock tree, routing and hold have not been run on this design yet.
