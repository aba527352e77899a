005: Timing models against the block
====================================

The block's Liberty views at SS and FF were timed in a parent netlist that holds one ``mcs_top`` and passes
every port straight through, with the plan's port budgets, a ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on
every port. The worst setup and hold slack of each port group was compared with the flat layout timed with its
own SPEF and the functional constraints. Each corner and each side ran in a session of its own, all under
``make model-check``. The layout is the routed ECO database (``7_eco``) of the build used here, made with the
flow of commit cdd0523 but before that commit's RAM derates entered the constraints. The block side and the
views were both timed with the current constraints, RAM derates included.

Reference of the port delays
----------------------------

The block's budgets count from the clock at one register near the mean arrival (``at_mean_arrival``), and
the block takes that register's late arrival where it launches a setup check or captures a hold check, and
its early arrival for the other two. The parent sees only the model's clock pin, so each of its port delays
adds the same arrival, read from the block at the same corner.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``core_clk`` early
     - ``core_clk`` late
     - ``cfg_clk`` early
     - ``cfg_clk`` late
   * - SS
     - 238.0 ps
     - 276.5 ps
     - 132.4 ps
     - 151.7 ps
   * - FF
     - 143.7 ps
     - 166.9 ps
     - 74.4 ps
     - 85.2 ps

The parent propagates each clock through its port driver, so the model's clock pin sees the arrival and slew
of the block's own clock port. The parent derates its drivers by 5% and sets no derate on the model. At its
outputs the block also takes back the reconvergence pessimism shared by the launching register and the
reference register, 7.4 to 15.7 ps at SS and 3.8 to 8.8 ps at FF. No model can see that register, so the
block's figures below are taken less that credit.

Cause and fix
-------------

The first comparison failed at every output group, where the model was optimistic in setup and in hold. At
the input groups it was within 0.3 ps of the block, but for the setup of ``core_rst_n`` at FF::

    slow     deq                398.0     426.2   +28.2         82.4     101.0   +18.5
    slow     scan_out           315.1     344.4   +29.3         58.4      75.5   +17.1
    fast     deq                602.8     617.5   +14.7         31.8      42.3   +10.5
    fast     core_rst_n         455.4     460.0    +4.7         53.5      53.4    -0.0

A model written from the same constraints with every derate set to 1.0 differed from the first only in its
port checks. Its clock-to-output and clock tree values stayed the same, so the model writer leaves on-chip
variation out of those arcs while the port checks carry it. The model was optimistic at the outputs by about
5% of the path from the clock pin. ``flow/views.tcl`` now scales those arcs by the
views' factors after the model is written (0.95 for the early arcs, which the writer marks with an
``sdf_cond``, and 1.05 for the late ones), and ``constraints/mcs_views.sdc`` gives the factors.

The 4.7 ps at FF on ``core_rst_n`` came from the views in the build folder, which were written before the RAM
derates. Rewritten from the current constraints, they match there too.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Largest difference, model less block
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Views as built
     - +29.3 ps
     - +20.5 ps
     - +15.5 ps
     - +11.5 ps
   * - Views rewritten with the fix
     - -0.8 ps
     - -0.3 ps
     - -0.5 ps
     - ±0.3 ps

Result
------

``make model-check`` then passed with a tolerance of 2 ps. The largest residual, 0.8 ps, comes from reading
the model's tables between their slew and load points and from its values, which are given to 0.01 ps. The
smallest fault found was 4.7 ps, so 2 ps leaves room over the residual and still catches it. Slacks are in
ps, block less reconvergence credit at the outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 8 11 11 8 11 11 8

   * - Group
     - Corner
     - Setup block
     - Setup model
     - Diff
     - Hold block
     - Hold model
     - Diff
   * - ``arr_`` inputs
     - SS
     - 320.9
     - 320.7
     - -0.1
     - 69.5
     - 69.6
     - +0.1
   * - ``arr_ready``
     - SS
     - 317.2
     - 316.9
     - -0.4
     - 119.6
     - 119.6
     - -0.1
   * - ``deq_*``
     - SS
     - 398.0
     - 397.2
     - -0.8
     - 82.4
     - 82.4
     - -0.1
   * - ``xbar_*``
     - SS
     - 448.4
     - 447.7
     - -0.7
     - 88.4
     - 88.3
     - -0.1
   * - ``ctl_`` inputs
     - SS
     - 2448.1
     - 2448.2
     - +0.1
     - 52.5
     - 52.2
     - -0.3
   * - ``ctl_`` outputs
     - SS
     - 2371.5
     - 2370.9
     - -0.5
     - 109.0
     - 109.2
     - +0.2
   * - ``core_rst_n``
     - SS
     - 115.1
     - 115.0
     - -0.1
     - 123.3
     - 123.4
     - +0.1
   * - ``cfg_rst_n``
     - SS
     - 3464.3
     - 3464.5
     - +0.1
     - 60.1
     - 59.9
     - -0.3
   * - ``scan_in``
     - SS
     - 475.3
     - 475.2
     - -0.1
     - 58.0
     - 57.7
     - -0.3
   * - ``scan_out``
     - SS
     - 315.1
     - 314.3
     - -0.8
     - 58.4
     - 58.2
     - -0.3
   * - ``arr_`` inputs
     - FF
     - 465.0
     - 464.9
     - -0.0
     - 17.5
     - 17.5
     - +0.0
   * - ``arr_ready``
     - FF
     - 462.3
     - 462.1
     - -0.2
     - 50.8
     - 50.8
     - -0.0
   * - ``deq_*``
     - FF
     - 602.8
     - 602.3
     - -0.5
     - 31.8
     - 31.7
     - -0.1
   * - ``xbar_*``
     - FF
     - 591.0
     - 590.8
     - -0.2
     - 31.7
     - 31.8
     - +0.0
   * - ``ctl_`` inputs
     - FF
     - 2524.9
     - 2525.1
     - +0.2
     - 16.4
     - 16.1
     - -0.3
   * - ``ctl_`` outputs
     - FF
     - 2498.0
     - 2497.4
     - -0.5
     - 46.5
     - 46.8
     - +0.3
   * - ``core_rst_n``
     - FF
     - 455.4
     - 455.4
     - -0.0
     - 53.5
     - 53.4
     - -0.0
   * - ``cfg_rst_n``
     - FF
     - 3656.8
     - 3657.0
     - +0.2
     - 26.3
     - 26.0
     - -0.3
   * - ``scan_in``
     - FF
     - 605.8
     - 605.8
     - -0.0
     - 19.1
     - 19.1
     - +0.0
   * - ``scan_out``
     - FF
     - 526.0
     - 525.5
     - -0.5
     - 23.4
     - 23.4
     - +0.0

The comparison fails with exit 1 on the table of the views as built, and with exit 2 on a table with a
value removed by hand. Both are kept as test cases, and CI runs them.

Open and unchecked
------------------

These figures are from a layout that predates the RAM derates. ``make model-check`` must be run again on the
final layout, and it rewrites the views first.

The machine's notes say that the model writer counts the clock port's driving cell into every arc. A view
written from the functional constraints with their drivers came out the same as one without them at SS, so
this was not seen with the installed layout tool. The views' constraints still leave the drivers out. A view
written with both corners loaded was not tried, since the flow writes one corner a session.

The scaling uses the cells' factors. An output launched by a RAM would need the RAMs' own, and the
comparison would show the difference only where such a path is the worst of its group. The integration notes
have every port registered next to its pin, which was not checked port by port. Only the functional mode was compared, ``scan_en`` has no arcs in the views, and the
minimum period and pulse width checks of the views were not compared.
