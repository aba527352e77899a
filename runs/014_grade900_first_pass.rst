014: first pass of the 900 MHz grade
====================================

Run 013 showed that every failing class but the resets fails on logic depth in RVT, so the first lever was the
threshold voltage. This run, ``make grade900 THREADS=8`` at commit 431d0c1, laid the grade out from synthesis
with the base grade's flow and floorplan, under the grade's constraints, with RVT and LVT open to synthesis and
to every repair, as they are in the base grade. The ECO copy's RTL is the grade's. Nothing else differed.

Synthesis, with ideal clocks and wires by fan-out, ended at -66.8 ps against the base grade's -53.2 ps at 1.25 ns,
with 59,557 cells against 57,150. The floorplan stages gave the base grade's pins and supply mesh
exactly: the PINS and SPECIALNETS sections of the grade's DEF equal those of the routed 1.1 DEF, M7 to M9
included.

The placer's timing repair put an inverter pair on ``scan_en`` (``rebuffer4300`` INVx2 and ``rebuffer4690``
INVx1, LVT) and the scan stitching stopped, since it followed ``scan_en`` through buffers only. It now follows
inverters in pairs and takes an odd count as off ``scan_en``. With that, the run reached the routed ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage, own timing at SS
     - Setup WNS (ps)
     - Setup fails
     - Hold FF (ps)
     - RVT share
   * - Detailed placement, ideal clocks
     - +4.6
     - 0
     - not timed
     - 79.1%
   * - Clock tree, after repair
     - -937.2
     - 128
     - +13.3
     -
   * - Detailed route
     - -895.5
     - 128
     - +11.6
     -
   * - Routed ECO stage, functional mode
     - +117.5
     - 0
     - +15.1
     - 63.6%

The 128 failing endpoints were all ``scan_en`` into the ``cfg_clk`` registers and clock gates, in the layout's
constraints, which leave ``scan_en`` free. At 1.111 and 5 ns the clocks have no common edge for many periods, so
a path from ``core_clk`` into ``cfg_clk`` gets a few picoseconds, and the repairs chased those paths on every
stage. At the base grade's 1.25 and 5 ns the edges line up every four periods and the paths were never seen.
The functional mode holds ``scan_en`` at 0 and passed with +117.5 ps.

Fix for the next run: the grade's layout constraints bound ``scan_en`` into ``cfg_clk`` to one ``core_clk``
period, which the shift mode, with both clocks at 10 ns, leaves far behind. That bound is in the layout's
constraints alone, and sign-off's modes do not read it.

The result left 53 ps of setup slack that the grade does not need on its worst path and far more on most others,
and 36% of the standard cells in LVT. The plan recovers spare slack to RVT at the end. A trial on this run's
global-route database, with ``repair_timing -recover_power 100`` and a 10 ps setup margin, took the RVT share from
63.6% to 83.0% and the setup WNS at global route from +111.0 to +21.6 ps, with hold at FF unchanged at +14.9 ps.
The recovery goes into the global-route stage of the next run, after the setup repair and before the hold
repair.
