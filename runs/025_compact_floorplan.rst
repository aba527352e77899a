025: floorplan of the compact L
===============================

Two settings changed from run 024's record, both in ``flow/settings_compact.tcl`` at commit e1462fa (plan,
Release 1.5: the compact outline, Floorplan of the compact L). The pairs now start on the macro grid at one
pitch, a grid multiple chosen so that no channel falls under 6.048 um (``macro_pitch_on_grid``). The pitch of
24.192 um gives channels of 6.332 um, and the four north pairs need 90.4 um. The pin keep-out is 15.66 um, which
leaves 90.9 um. No pair moved. The channels carried little (29.4% of their tracks), and the southeast arm's
first-round overflow lay on one row over a RAM, which the rip-up cleared. ``make compact-bare-congestion`` laid
out the same netlist again without spares and routed a copy of its placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 024
     - This run
   * - North pairs of the northwest arm, x (um)
     - 20.304, 44.064, 67.824, 91.584
     - 20.304, 44.496, 68.688, 92.880
   * - Narrowest channel
     - 5.900 um
     - 6.332 um
   * - Placed WNS and TNS at SS
     - -3.3 and -6.5 ps
     - +20.2 and 0 ps
   * - Placed cells and taps
     - 62,858 and 5,490
     - 62,702 and 5,490
   * - Edges short after the first round, at the end
     - 34, 0
     - 35, 0
   * - Global route length
     - 665,756 um
     - 663,419 um
   * - Tightest spot, share of the die above 100%
     - 123%, 0.6%
     - 110%, 0.4%

Demand per track by region against release 1.4's placement::

    region               M2-M4 use M2-M7 use  overflow  M2-M4 vs  M2-M7 vs  cap M2-M4 demand M2-M4
    matching core            88.3%     68.8%         2    +10.1%    +11.1%     -20.5%       -12.4%
    RAM-pair channels        30.7%     25.5%         0    +26.9%    +32.3%     -32.4%       -14.2%
    northwest arm            43.5%     28.1%         0    +24.3%    +21.2%     -21.3%        -2.2%
    elbow                    35.7%     24.8%         0   +126.4%   +113.3%     -29.6%       +59.3%
    southeast arm            38.6%     25.5%        33    +30.2%    +29.6%     -24.8%        -2.1%
    die                      46.7%     32.4%        35    +33.6%    +31.2%     -25.1%        +0.0%

.. image:: ../doc/images/mcs_compact_bare_placed.png
   :width: 640

.. image:: ../doc/images/mcs_compact_bare_congestion.png
   :width: 488

The grant paths of run 024 no longer lead. The worst placed paths now end in the drop FIFO of input 14, which
sits beside the RAM pair at the east edge::

    Endpoint                                                                Required Actual Slack
    g_input[14].u_queue_manager.u_drop_fifo.entry_pointer[2][4]$_DFFE_PP_/D   1190.4 1170.2  +20.2
    g_input[14].u_queue_manager.u_drop_fifo.entry_pointer[2][7]$_DFFE_PP_/D   1191.2 1168.1  +23.1

They carry nets of fanout 17 to 28 with 150 to 174 ps of slew, which the setup repair after the tree takes up.
With no global overflow and placed timing positive, the spare sites were taken from this placement and the
layout with spares went on (run 026).
