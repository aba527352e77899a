028: power basis of the compact 900 MHz grade
=============================================

The grade's goal on ``power_mw`` allows for its repairs what the one faster layout already built cost: the
standard-cell power of the 1.2 grade in the workload's measuring phase at 1.111 ns, less 9/8 of release 1.1's at
1.25 ns, both on the released layouts (plan, Release 1.6: the 900 MHz grade on the compact L). Both layouts
were judged by sign-off's power run before any power figure of the new grade was read.

Each layout's phase comes from its own bench at its own period. ``scripts/power_window.py`` now passes the
design description's ``core_clk`` period to the workload run (``+period_ns``), as sign-off's bench runs do; at
1.25 ns that is the bench's default, so release 1.4's window file is unchanged. ``make
compact900-power-basis-window`` read the phases and held each window configuration to its phase::

    power window: 2268.750 to 3728.750 ns, 1168 cycles, 1 configurations agree
    power window: 2265.144 to 3563.960 ns, 1168 cycles, 1 configurations agree

The same 1,168 ``core_clk`` cycles fall in both windows. ``signoff/mcs_eco1_window.toml`` and
``signoff/mcs_900_window.toml`` are the release configurations of 1.1 and of the 1.2 grade with only a
``[power]`` window added. ``signoff run CONFIG --only power -j 4 --out build/power_basis/NAME`` ran both side by
side (440 and 461 s, 2.2 GB each) on ``build/mcs/8_eco1.def`` (2668f3f1...) and ``build/mcs_900/7_eco.def``
(f00e089e...)::

    note: activity is counted from 2268.75 to 3728.75 ns of the run's 6740
    note: activity is counted from 2265.14 to 3563.96 ns of the run's 6263.9

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure at TT, in the window
     - 1.1 at 1.25 ns
     - 1.2 grade at 1.111 ns
   * - ``power_mw``
     - 120.98
     - 135.41
   * - clock
     - 4.152
     - 4.270
   * - sequential
     - 5.452
     - 6.114
   * - combinational
     - 1.550
     - 1.832
   * - macro
     - 109.826
     - 123.191
   * - standard cells (all but macro)
     - 11.154
     - 12.216

Nine eighths of 1.1's standard-cell power is 12.548 mW, so the 1.2 grade's repairs cost -0.33 mW in the window.
The grade's recovery to RVT and smaller cells on the global routes (run 015) more than paid for its LVT cells
and hold buffers at the faster clock. The goal is therefore 98.23 - 0.33 = 97.90 mW, below the floor of 1%
above the scaled figure, and the floor stands: ``power_mw`` at most 99.2 mW in ``signoff/mcs_compact_900.toml``.

Not checked here: glitch power, since activity comes from a run without cell delays, and RAM power beyond
Liberty and ``macro_mw``, as in every earlier run.
