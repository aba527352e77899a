004: static IR fix and the passing sign-off run
===============================================

Run 003 failed static IR with 3.97% on VDD and 3.88% on VSS at the RAMs of the north edge. Power on the
workload is 119.1 mW at the typical corner, 109.7 mW of it in the 20 macros, so the supply current is
concentrated at the RAM rows, and the first mesh (M8 and M9 straps 1.6 um wide every 21.6 um of each rail) and
a bump grid that started at the south-west corner left the top of the west arm 39 um from its nearest VDD bump.

Two changes followed, both in commit b513ddf. The M8 and M9 straps went to the layers' maximum width of 2 um
and to one every 10.8 um of each rail, which also doubles the M7 step-up straps, and the bump grid (43.2 um
for each rail, VSS offset by half a pitch) was centred on the L. A 4 um strap was tried first and refused by
the grid generator (PDN-0107, 2 um maximum on M8).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - VDD drop
     - VSS drop
     - Setup WNS SS
     - Hold FF
   * - 003 (407c041)
     - 3.97%
     - 3.88%
     - +72.4 ps
     - +14.4 ps
   * - 004 (b513ddf)
     - 1.61%
     - 1.81%
     - +42.1 ps
     - +14.1 ps

Setup fell by 30 ps with the denser grid, whose M7 straps take signal tracks. The worst
path is still a descriptor RAM read through the parity check to a queue-space register.

The layout was rebuilt at b513ddf with ``make QUEUES=3 eco views`` and judged by ``signoff run
signoff/mcs.toml --record``, which wrote ``runs/signoff.csv``::

    PASS  crossings    5 of 5 items passed
    PASS  slack        36 of 36 items passed
            pass setup/func/SS: 0.042089 ns (at least 0)
            pass hold/func/FF: 0.014086 ns (at least 0)
    PASS  ir           2 of 2 items passed
            1.6084 % (at most 3), 11.3 mV at g_input[1].u_queue_manager.u_ram.u_macro (34.995, 157.248)
            1.8123 % (at most 3), 12.7 mV at g_input[15].u_queue_manager.u_ram.u_macro (277.779, 63.984)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make vt-mix outline scan-shift four-state clock-reports``)
passed: 97.7% RVT of 67,504 standard cells and no SLVT instance, 45.96% utilization of the L at the floorplan,
17 chains of 11,505 flops shifted, no unknown control output after reset, and the clock reports within the
library's slew limit at every corner.

The macros' power is their typical Liberty figure plus the specification's 3 and 4 mW, so power and IR drop
are estimates. The kit ships no layout of the RAMs, which are empty cells in the GDS and are checked by DRC
and LVS as black boxes at their LEF pins.

``make signoff`` was then run from a clean copy of commit a8ac7fa, which rebuilt every stage from synthesis to
the ECO and the views, ran the project's own checks and the sign-off command. It ended in ``SIGNOFF PASS mcs:
29 passed``, the record check included, so the rebuilt figures lie within 2% of ``runs/signoff.csv``.
