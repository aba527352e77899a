020: power baseline of release 1.3 in the measuring phase
=========================================================

Release 1.4 is judged on power at sustained traffic, so its goal comes from release 1.3's power in the same
window, measured on the routed 1.3 layout before any layout work of release 1.4 (plan, Release 1.4: gated RAM
clocks). ``make lp-power-window`` ran the locked bench's workload run on the ECO 2 copy with
``tests/power_window.sv`` bound in and read the measuring phase from it: 2268.75 to 3728.75 ns, 1,168
``core_clk`` cycles of the run's 5,392. The same run counted each RAM's accesses (``lp/power_window.txt``).

``signoff run signoff/mcs_eco2_window.toml --only power,ir -j 8 --out build/signoff_baseline`` then judged the
layout of release 1.3 (``build/mcs_spare/8_eco2.def``, checksum 56bd73cb…, as in run 019). The configuration
differs from ``signoff/mcs_eco2.toml`` only in its ``[power]`` window. Sign-off noted::

    note: activity is counted from 2268.75 to 3728.75 ns of the run's 6740

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure at TT
     - Whole run (run 019)
     - Window (this run)
   * - ``power_mw``
     - 119.4
     - 120.8
   * - internal
     - 49.77
     - 50.54
   * - switching
     - 3.02
     - 3.66
   * - leakage
     - 2.59
     - 2.59
   * - clock
     - 3.67
     - 3.87
   * - sequential
     - 5.10
     - 5.53
   * - combinational
     - 0.93
     - 1.57
   * - macro
     - 109.68
     - 109.83
   * - static drop
     - 1.81%
     - 1.82%

The macro class holds the 64.0 mW that the specification fixes for the 20 RAMs (``macro_mw``), their leakage
(2.58 mW) and their internal power, which is the clock pins'. ``scripts/ram_clock_power.py`` compares each RAM's
internal power from ``power/instances.tsv`` with 2.69 pJ for each of the window's 1,168 clock edges
(2.152 mW). Every RAM reads 2.157 to 2.158 mW, 0.2% to 0.3% above, and the 20 take 43.15 mW against 43.04::

    ram                                      accesses  edges expected_mw signoff_mw excess_pct
    g_copy[0].u_classifier.u_table_0              598   1168       2.152      2.157       +0.2
    g_input[0].u_queue_manager.u_ram              180   1168       2.152      2.157       +0.3
    total                                        5365             43.040     43.149

The goal of ``signoff/mcs_lp.toml`` is therefore ``power_mw`` at most 96.6 mW, 20% below 120.8 mW. The window
reads 1.4 mW above the whole run, 0.6 mW of it switching, 0.6 mW combinational and 0.4 mW sequential power of
the standard cells at full traffic. The whole-run classes are those of the release run of ``mcs_eco2`` in run
019.

Not checked here: glitch power (sign-off counts activity from a run without cell delays), and the RAM power
beyond Liberty and ``macro_mw``, both as in every earlier run. The run took 11.5 minutes and at most 2.4 GB in
one process.
