032: first placement of the 4,096-group derivative
===================================================

The derivative's RTL (eb2579f) was synthesized and placed on the L with its own settings (4192956), without
spares, to judge the redesigned elbow before any further layout work (plan, Release 1.7, Floorplan).

Synthesis gave 59,248 cells and 12,685 registers against release 1.4's 57,788 and 12,129. The 556 new registers
are the two 256-bit merge registers, 32 group bits and 12 in the control core. The standard cells take 8,234.1
um2, 3.1% over 1.4's, and the floorplan count of 21,147.6 um2 fills 58.46% of the core.

Floorplan
---------

The two table macros stand back to back in the west column, from x 21.60 to 88.10 um and y 17.28 to 101.28
um, the bottom on the south edge's pin keep-out and 34.8 um under the north row. Copy 0 (R0) faces the west
edge across 17.28 um and copy 1 (MY) faces the open elbow, 54.0 um from the notch wall. The pair was placed
eight ways, each orientation with the bottom at 17.28, 19.44, 21.60 and 23.76 um. The worst placed slack moved
by about 30 ps with small shifts either way and decided nothing. Read data into the classified registers was
better in every sample with copy 0 on the west side (+269 ps against +217 ps for the worse copy on average),
and that side puts copy 0's lookups next to the northwest arm that they feed, and copy 1's next to the
southeast arm. Copy 1 therefore leaves its arrival pins. Its lookup reaches ``addr_in`` 58.5 ps later than copy
0's, on paths with over 600 ps of slack.

The arr_ pins keep 1.4's spans and order at a pitch of 0.334 um, with group bits 10 and 11 after bit 9 of each
input. All 520 pins outside ``arr_`` equal those of ``mcs_lp``'s pin stage. Each table macro carries 30 M5 straps
at 2.16 um, and its RAM gate stands about 3 um from its clock pin.

.. image:: ../doc/images/mcs_4k_first_units.png
   :width: 640

The classifiers (orange) line the west edge, copy 1's also in a column east of the pair. The matching core
moved about 24 um east against 1.4 (centroid x 116.3 to 140.2 um), since the pair and its pin channels took
the west arm's lower half, and the control core sits under the pair.

Timing
------

Placed slack at SS with ideal clocks, by class, against release 1.4's placement on the same L:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - ``mcs_lp``
     - ``mcs_4k``
   * - queue and request state
     - +69.2
     - +87.3
   * - grant matrix
     - +77.2
     - +111.2
   * - descriptor RAM address
     - +136.7
     - +168.8
   * - lookup, input register to table address (copy 0 / copy 1)
     - +488.6 / +518.8
     - +700.6 / +642.1
   * - table read data through the select to the classified register
     - +282.8 / +284.6
     - +318.6 / +325.4
   * - merge register through the 2:1 select to ``wd_in``
     - none
     - +880.8 / +881.2
   * - any path into ``wd_in``
     - none
     - +398.7 / +383.2

The worst path runs from input 13's slot count to its RAM read address. The 16:1 select did not cost the read
data class its margin, and the merge path has almost the whole period. 82.6% of the standard cells are RVT and
none is SLVT.

Congestion
----------

A global route of a copy of the placed database (``make table4k-congestion``), against release 1.4's placement::

    region               M2-M4 use M2-M7 use  overflow  M2-M4 vs  M2-M7 vs  cap M2-M4 demand M2-M4
    matching core            85.6%     66.4%         2     +6.8%     +7.2%     -21.0%       -15.6%
    RAM-pair channels        34.3%     26.8%         0    +41.7%    +38.9%      -8.5%       +29.7%
    northwest arm            39.2%     25.9%         0    +11.9%    +11.8%      -4.1%        +7.4%
    elbow                    36.0%     23.9%         1   +128.3%   +105.6%     -18.5%       +86.1%
    southeast arm            33.1%     21.9%        34    +11.6%    +11.4%     -13.0%        -2.8%
    die                      42.9%     29.3%        37    +22.8%    +18.9%     -12.8%        +7.1%

The first round left 12,439 tracks short on 4,965 edges, 37 after the first rip-up and none after three more
iterations. The tightest spot, 118%, is at the matching core by the notch corner, and 0.8% of the die lies above
100%. The pin channels peak at 106% (west) and 94% (east) in single 4.32 um bins. Wire length rose 14.1% to
743,260 um, most of it in the elbow, which now carries copy 1's pins and the control core.

Early sign-off of the placed DEF gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passed. The floorplan check passed at 58.46% against 58.5% +- 1, and failed as it must with the base settings
(46.0% +- 1), with a group bit moved to the upper arm, with 16 um halos and with no RAM gates.

Not checked here: spares, the clock tree and routing (run 033).
