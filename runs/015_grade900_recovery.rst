015: the 900 MHz grade with recovery to RVT
===========================================

Run 014 met setup with 53 ps to spare on its worst path and left 36% of the standard cells in LVT, and its
layout constraints made the repairs chase 128 ``scan_en`` paths that do not exist in either mode. This run,
``make grade900 THREADS=8`` at commit 5f3fec3, carried both fixes: the ``scan_en`` bound in
``constraints/mcs_900_flow.sdc``, and ``repair_timing -recover_power 100`` on the global routes with the routed
setup margin of 10 ps, after the setup repair and before the hold repair (``recover_power_percent`` in
``flow/settings_900.tcl``, 0 in the base grade). The layout was rebuilt at commit 32bfcb2, after the grade's
constraints were rewritten beside the locked base files with the same values, and its DEF and synthesized
netlist came out byte for byte the same (DEF sha256 f00e089e...7587).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage, own timing
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Standard cells
     - RVT share
   * - Detailed placement, ideal clocks
     - +4.6
     -
     -
     - 65,054
     - 79.1%
   * - Clock tree, after repair
     - +16.4
     - +31.7
     - +14.5
     -
     -
   * - Global route, after repair and recovery
     - +26.0
     - +40.8
     - +15.0
     -
     -
   * - Detailed route
     - +23.3
     - +40.8
     - +11.1
     -
     -
   * - Routed ECO stage, functional mode
     - +23.3
     - +40.8
     - +15.1
     - 70,963
     - 92.0%

The recovery resized 5,854 cells, 3,223 of them to RVT, and the hold repair after it added 1,417 buffers (918 in
the base grade's same stage). The routed ECO stage added 27 hold buffers for the 35 ends that routing took below
the 15 ps margin at FF, and touched 40 cells and 80 nets in all. Routing ended with the 640 stock markers at the
notch pins only, no wiring fault and no global overflow. The clock tree is the base grade's build: ``core_clk``
inserts 208 to 303 ps at SS, against 212 to 301 ps in the base grade.

Sign-off of this layout (``signoff run signoff/mcs_900.toml``, before the constraints were rewritten) passed 27
checks. ``lock`` failed on the base grade's constraint files, which the first version of the grade's constraints
had changed, and ``exceptions`` could not read a constraint file deleted during that run. ``record`` had no row
yet. Its figures::

    setup_slack_func_SS_ns=0.039193 hold_slack_func_SS_ns=0.040564 hold_slack_func_FF_ns=0.01422
    setup_slack_shift_SS_ns=1.013744 power_mw=133.71 ir_drop_pct=2.02 cell_area_um2=10394.8
    placed_cells=70963 clock_skew_ns=0.028746 clock_slew_ps=32.9 lines_percent=99.6 mutants_percent=93.3

The layout was then signed off at commit 96ba113 with ``signoff run signoff/mcs_900.toml --record``, which
wrote the 16 figures of ``mcs_900`` into ``runs/signoff.csv``::

    SIGNOFF PASS mcs_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same figures as above, the static drop at 1.89% on ``VDD`` and 2.02% on ``VSS``, and 28 of 30 and 17 of
20 mutants caught.

Sign-off's setup slack is 16 ps above the flow's own report, +39.2 against +23.3 ps. The flow's worst path,
``g_output[4]`` ``grant[25]`` to ``g_output[14]`` ``pointer[0]``, a grant across the L, reads +34.7 ps with
sign-off's parasitics in the flow's timer, so most of the gap is extraction of the long matrix wires, and the
flow's figure is the pessimistic one. In the base grade both read +51.0 ps on a RAM address path with short
wires.

Levers 2 to 4 of the plan (the clock tree, placement and RTL) were not taken. With the first lever the grade
meets setup at SS by +39.2 ps and hold at FF by +14.2 ps in sign-off, 92.0% of the standard cells are RVT,
62 points above the floor of 30%, and the clock tree meets its skew, latency and port-skew checks as built.
A non-default rule on the trunks or useful skew would buy setup slack that the grade does not need, and skew
would spend hold slack at FF, where the worst end, between two queue-state registers, has +14.2 ps.

Vt mix of the grade, from ``scripts/vt_mix.py build/mcs_900/7_eco.def``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Cells
     - RVT
     - LVT
     - SLVT
   * - Logic
     - 65,303
     - 4,744
     - 0
   * - Clock tree
     - 8
     - 906
     - 0
   * - Tie
     - 0
     - 2
     - 0
   * - Share of the 70,963 standard cells
     - 92.0%
     - 8.0%
     - 0
