024: first placement on the compact L
=====================================

Release 1.4's netlist was placed and globally routed on the compact L without spares, with nothing tuned but
the outline and the least macro setting that lets the four north pairs of the northwest arm fit (plan, Release
1.5: the compact outline). At commit fb8f254, ``make compact-bare-place`` synthesized the 1.4 copy, which gave
release 1.4's netlist byte for byte, and laid it out in ``build/mcs_compact_bare/`` with the RAM gates placed
after the pins. ``flow/settings_compact.tcl`` changed only the die and core polygons, the 58.3% utilization
figure and the pin keep-out of the macros, from 17.28 to 16.2 um. With 17.28 um the macro stage stops, because
the four pairs need 89.6 um where the keep-outs leave 87.7 um. ``make compact-bare-congestion`` then routed a
copy of the placed database and compared it with release 1.4's placement region by region.

All 20 macros were placed. The four north pairs stand at x = 20.304, 44.064, 67.824 and 91.584 um, so each
start snapped to the 0.432 um grid left channels of 5.9 um, under the 6.048 um of 1.1's rule. The floorplan
report gave 8,169.9 um2 of standard cells, 884.2 um2 of scan swap and 7,405.4 um2 of macros, and the placed
database held 62,858 cells and 5,490 taps, 59.7% of the L's core.

The global route's first routes overflowed 2,951 tracks on 1,453 gcell edges. After the first round of rip-up
34 edges were short, 32 of them on one M6 row over the RAM pair of inputs 8 and 9 (y = 19.4 to 19.95 um) and 2
in the matching core, and the further rounds ended with none. The route was 665,756 um long against 651,217 um
for release 1.4, and its tightest spot reached 123% of what detailed routing can fill, with 0.6% of the die above
100% (release 1.4: 104% and 0.1%). Demand per track by region against release 1.4's placement::

    region               M2-M4 use M2-M7 use  overflow  M2-M4 vs  M2-M7 vs  cap M2-M4 demand M2-M4
    matching core            90.5%     70.8%         2    +12.9%    +14.3%     -24.0%       -14.1%
    RAM-pair channels        29.4%     25.1%         0    +21.7%    +29.8%     -31.0%       -16.0%
    northwest arm            43.1%     28.1%         0    +23.2%    +21.4%     -20.3%        -1.8%
    elbow                    34.4%     24.2%         0   +118.5%   +108.5%     -30.8%       +51.3%
    southeast arm            39.3%     26.0%        32    +32.7%    +32.2%     -21.1%        +4.7%
    die                      46.4%     32.4%        34    +32.6%    +31.2%     -24.6%        -0.0%

The use figures count every guide box at its full length, so they read high, and only the ratios to release 1.4
are compared. The estimate of capacity held (-24.6% on M2 to M4 against -27%), but demand did not fall by a
tenth, so demand per track rose by 32.6% on M2 to M4 and 31.2% over M2 to M7, against the estimate of 23% and
18%. The matching core is found as the box of the middle 90% of its cells. It reaches into the elbow less far
than in release 1.4, which is why the elbow's demand rose by half, so the matching core and elbow are best read
together.

.. image:: ../doc/images/mcs_compact_first_placed.png
   :width: 640

.. image:: ../doc/images/mcs_compact_first_congestion.png
   :width: 488

The map shows M2 to M4 demand per track in 4.32 um bins (blue none, green half, yellow three quarters, red full
and over, grey under the RAMs). The matching core is the one hot region, as in release 1.4.

Placed timing at SS before any setup repair was -3.3 ps (TNS -6.5 ps), against +69.2 ps for release 1.4. The
worst paths ended at the grant registers of output 6 in the matching core::

    Endpoint                                                Required Actual  Slack
    u_match.g_output[6].u_grant_arbiter.grant[31]$_SDFF_PP0_/D   1196.1 1199.4   -3.3
    u_match.g_output[6].u_grant_arbiter.grant[30]$_SDFF_PP0_/D   1196.3 1199.4   -3.2
    u_match.g_output[6].u_grant_arbiter.grant[46]$_SDFF_PP0_/D   1196.2 1193.7   +2.5

Each starts at ``u_match.head_level_2[12]`` and runs through 20 cells. It goes from (81.6, 56.7) um out to a
fanout-30 inverter at (111.3, 37.8) um and back to (90.1, 24.3) um, a 30 um detour, with 166 ps of slew on the
starting register's output. Run 025 takes up the channels and the keep-out.

The picture was drawn from this run's DEF by ``flow/picture.tcl`` at 0.409 um a pixel, and the map by
``scripts/congestion_regions.py``. Neither is rebuilt by the later commits, whose floorplan differs.
