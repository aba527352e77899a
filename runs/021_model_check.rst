021: Timing models against the release 1.3 layouts
===================================================

``make model-check`` failed on both release 1.3 layouts. Every ``core_clk`` output group read 1.6 to 2.0 ps
less setup slack through the model than in the block at SS and about 1.7 ps less at FF, and ``scan_out`` at SS
fell 2.0 ps short, past the 2 ps tolerance. The check and its tolerance are those of run 005. All figures below
come from the Makefile's recipes for the views, the block tables, the model tables and the comparison, run by
hand with 4 threads and their outputs under ``build/model_dev``. The layouts are the release 1.3 ECO 2 layout
(``build/mcs_spare/8_eco2``), the release 1.3 base (``build/mcs_spare/7_eco``) and the release 1.1 layout
(``build/mcs/8_eco1``), each with its own slow and fast SPEF. The views rewritten with the unchanged
``flow/views.tcl`` came out byte for byte equal to those in the build folders.

Path through the block and the model
------------------------------------

The worst ``scan_out`` setup path at SS on the ECO 2 layout starts at
``g_input[3].u_queue_manager.g_queue[0].u_state.write_address[3]`` and ends at ``scan_out[3]``. The required
time is 959.080 ps on both sides once the block's reconvergence credit (10.205 ps) is taken off, so the whole
difference lies in the arrival. The block, then the model as built and the model with the fix::

      Cap     Slew    Delay     Time   Description
   18.071   78.681   31.948   31.948 ^ core_clk (in)
            82.260    9.443   41.390 ^ clkbuf_0_core_clk/A (BUFx16f_ASAP7_75t_L)
            45.265    1.079  657.172 ^ scan_out[3] (out)

   18.071   73.314   34.688   34.688 ^ core_clk (in)
            73.314    0.000   34.688 ^ u_block/core_clk (mcs_top)
    5.318   45.186  624.491  659.179 ^ u_block/scan_out[3] (mcs_top)

    5.318   45.186  623.542  658.229 ^ u_block/scan_out[3] (mcs_top)

The two sides part at the clock port. Its driver, the ``BUFx4_ASAP7_75t_R`` of the port budgets, takes 2.74
ps longer in the parent, and hands the model a ramp 5.4 ps faster. The rest of the difference lies in the
model's clock-to-output table. The arrival was split by timing the block again with an ideal ramp on
``core_clk`` in place of the driver, at the block's own port slew and at the parent's:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Model arrival less block arrival, worst ``scan_out`` setup path of ECO 2
     - SS (ps)
     - FF (ps)
   * - Port driver: the block's into the port wire, the parent's into the pin's lumped capacitance
     - +2.74
     - +2.77
   * - Port to output: the driver's waveform in the block against the parent's ramp
     - -1.33
     - -1.17
   * - Model table against the block, both at the parent's ramp, views as built
     - +0.60
     - +0.15
   * - The same, views with the fix
     - -0.35
     - -0.39
   * - Total, views as built
     - +2.01
     - +1.75
   * - Total, views with the fix
     - +1.06
     - +1.21

Cause
-----

Two effects add up, and neither is the scaling of run 005. That scaling was checked point by point. The
model's time unit is 1 ps and its values are printed to 0.01 ps, so rounding costs at most 0.005 ps. The
tables carry no index lines of their own, and slews are left unscaled, as the block's derates leave them. The
clock tree tables of a nominal model equal the block's latencies at every index (180.06 and 224.67 ps at a 0 ps
ramp, 194.67 and 239.00 ps at 80 ps, against 180.058, 224.674, 194.675 and 239.001 ps). The block derates
this path uniformly, since its derated arrival (624.705 ps at an 80 ps ramp and 5 fF) is exactly 1.05 times the
nominal one (594.957 ps). The block applies its net derate to the port driver (the arrival at
``clkbuf_0_core_clk/A`` stayed at 41.390 ps with the cell derates at 1.0 and fell to 39.419 ps with the net
derates also at 1.0), and the parent applies its cell derate to the same driver, both 5%. The constraints set no
clock source latency. A model written with the port drivers in the constraints came out identical to one
written without them.

The first effect is the boundary of the clock port. On the ECO 2 layout ``core_clk`` runs about 81 um from its pin
to the root buffer, and on all three layouts that wire has 1.1 to 1.2 kohm and 10.6 to 10.8 fF. In the block the
port's driver sees that wire's resistance and drives a smaller effective load, while a Liberty pin can only carry
a capacitance (13.07 fF here), so the parent's driver sees 18.07 fF lumped. The model's arcs are tabulated for an
ideal ramp at the pin. The net effect is 1.41 ps at SS and 1.60 ps at FF on this path, with the model's clock late
in both setup and hold. This is a limit of the model format and stays. It depends on the parent's driver and on
the length of that wire.

The second effect lies in the model writer. Its late clock-to-output tables stand above the block's own late
arrival by one amount over the whole table, while its early tables match within 0.03 ps. Shifted to the views'
factors, the amount is 0.26 to 1.04 ps at SS and 0.09 to 0.59 ps at FF on the ``core_clk`` outputs of the
three layouts, and 0.12 to 0.39 ps on the ``cfg_clk`` outputs. It also appears, smaller, in a model written
without parasitics. Its source inside the writer was not found.

Fix
---

``flow/views.tcl`` now shifts each clock-to-output table, after the scaling, so that its first point (a clock
ramp of 0 and no load beyond the pin's own) equals the block's arrival there. The arrival is timed in the same
session, with the views' constraints and the outputs' load set to 0. It stops if a table does not start at that
point, or if the block has no such path. A nominal model of ECO 2 at SS, shifted this way, matched the block at
an 80 ps ramp and 5 fF within -0.48 to +0.01 ps on all 932 late tables, the same spread as the early tables
unshifted (-0.48 to 0.00 ps), which is the error of reading the tables between their points. The clock tree
tables, the port checks and ``constraints/mcs_views.sdc`` are unchanged.

Result
------

Largest difference, model less block, of any group, in ps. Hold at both corners is unchanged, since the
early tables moved by 0.03 ps at most and the hold extremes lie at the inputs.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 14 12

   * - Layout and views
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Compare
   * - ECO 2 (``build/mcs_spare/8_eco2``), as built
     - -2.01 (``scan_out``)
     - -1.17 (``core_rst_n``)
     - -1.75 (``scan_out``)
     - -1.55 (``core_rst_n``)
     - MISS
   * - ECO 2, with the fix
     - -1.06 (``scan_out``)
     - -1.17 (``core_rst_n``)
     - -1.43 (``xbar``)
     - -1.55 (``core_rst_n``)
     - PASS
   * - 1.3 base (``build/mcs_spare/7_eco``), as built
     - -2.00 (``scan_out``)
     - -1.16 (``core_rst_n``)
     - -1.74 (``scan_out``)
     - -1.55 (``core_rst_n``)
     - MISS
   * - 1.3 base, with the fix
     - -1.05 (``scan_out``)
     - -1.16 (``core_rst_n``)
     - -1.43 (``xbar``)
     - -1.55 (``core_rst_n``)
     - PASS
   * - 1.1 (``build/mcs/8_eco1``), as built
     - -1.86 (``deq``)
     - -0.98 (``core_rst_n``)
     - -1.76 (``deq``)
     - -1.40 (``core_rst_n``)
     - PASS
   * - 1.1, with the fix
     - -0.89 (``deq``)
     - -0.98 (``core_rst_n``)
     - -1.32 (``xbar``)
     - -1.40 (``core_rst_n``)
     - PASS

With the fix the ``core_clk`` outputs read -0.5 to -1.1 ps in setup at SS and -1.0 to -1.4 ps at FF, and
``cfg_clk``'s groups stay within 0.3 ps. What remains is mostly the clock port's boundary, which also sets the
hold figures of the inputs. Release 1.1 had passed only narrowly before (-1.86 ps).

The comparison still fails a bad table. A copy of ECO 2's SS model table after the fix with ``xbar`` setup
lowered by 3 ps ends with exit 1 on ``slow xbar setup ... -3.7 ps beyond 2``, and the two tables of
``tests/cases`` give exit 1 and exit 2 as before.

Open and unchecked
------------------

The views and model-check tables in the build folders still hold the old tables. They need rewriting from the
fixed script, and ``make model-check`` itself was not run here. The grade900 layout (``build/mcs_900``) was not
checked. The setup and hold tables of the inputs were not compared point by point with the block, and were not
shifted. Their offsets (up to 1.6 ps in hold at FF) have the size and sign of the clock port's boundary
effect, which was not split out for them. That effect leaves about 0.45 ps of the tolerance free at FF. It
grows with the port wire, so a longer one in a later layout can bring the miss back, while a root buffer nearer
the pin would shorten it. Neither was tried. Only the
functional mode and a parent without parasitics of its own were compared.
