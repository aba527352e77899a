003: first full pass to GDS and sign-off
========================================

The layout was built from clean at commit 407c041 (``make QUEUES=3 eco views``, 2 min 17 s on 8 threads) and
judged by the whole sign-off run in both modes at SS, TT and FF. The sign-off configuration was that of commit
5389321 without its crossing entries.

Flow figures by stage
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage
     - Setup WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router markers
   * - Placement (ideal clocks)
     - +70.7
     - not run
     - not run
     - 0
     - not run
   * - Detailed route
     - +42.9
     - +40.4
     - +13.3
     - 0
     - 640, all at notch pins
   * - Final, extracted
     - +64.6
     - +40.0
     - +13.0
     - 0
     - 640, all at notch pins
   * - ECO
     - +64.6
     - +40.7
     - +15.1
     - 0
     - 640, all at notch pins

The router's own check marks every pin on the notch's inner edges (DRT-9950), because it takes the notch of
the L as an obstruction next to them. The sign-off routing check and OpenROAD's check find no violation there,
and the flow counts these markers apart and fails a stage on any other marker. The ECO stage repairs only the
endpoints that miss its hold margin of 15 ps. Before it did, hold repair padded 712 buffers onto endpoints
that already met hold.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
            pass setup/func/SS: 0.072403 ns (at least 0), g_input[2].u_queue_manager.u_ram.u_macro/rd_out[6]
                 to g_input[2].u_queue_manager.g_queue[1].u_state.space$_SDFF_PP1_/D
            pass hold/func/FF: 0.014388 ns (at least 0)
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 79 crossings with no [[crossing]] entry: u_control.u_cfg.held_addr[9] (cfg_clk)
                 to u_control.u_core.access_addr[9] (core_clk), ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9721 % (at most 3), 27.8 mV at g_input[3].u_queue_manager.u_ram.u_macro
            fail drop/VSS: 3.8781 % (at most 3), 27.1 mV at g_input[3].u_queue_manager.u_ram.u_macro
    FAIL  record       (no runs/signoff.csv yet)
    SIGNOFF FAIL mcs (not signed off): 26 passed; failed: crossings, ir, record

Every other check passed: bench, coverage (99.6% of lines, 99.5% of branches), mutants (87% and 80%), gate
simulation, size, equivalence with the synthesized netlist and the RTL, structure, placement, macros, grid,
routing, power, DRC (0 violations beyond the stock markers), LVS, corners, parasitics, clocks (core_clk skew
28 ps, clock-pin slew 31 ps, port skew 15 ps), electrical, constraints and exceptions.

The crossings failure was a missing configuration: the handshake's held address, data and read data had no
scheme. They are now listed as qualified by the request and acknowledge synchronizers, which the crossing
check then verifies in the netlist. The IR failure and its fix are in run 004.

Power on the workload was 119.1 mW at the typical corner, 109.7 mW of it in the macros (their Liberty power
plus the specification's 3 and 4 mW each), so the figure is an estimate.
