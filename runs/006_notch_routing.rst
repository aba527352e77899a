006: Parent routing to the notch pins
=====================================

A parent design was routed to the 320 ``deq_`` pins on the notch's edges through the block's abstract LEF,
to see whether a parent router reaches pins that lie under the abstract's obstruction on their own layer.
The 160 pins of inputs 0 to 7 are on M4 on the notch's vertical edge, and the 160 of inputs 8 to 15 on M5 on
its horizontal edge.

Method
------

The parent (``parent/notch_parent.v``) holds one ``mcs_top`` and nothing else. ``parent/notch_route.tcl``
fixes the block at the origin in a die equal to its bounding box (292.896 x 183.060 um), draws rows over the
notch alone, 2.16 um inside its edges, and stands in for the buffer manager with one ``DFFHQNx1_ASAP7_75t_R``
on each ``deq_`` net. Each flop is placed by the script in the nearest free row slot to its pin, at least two
sites from its neighbours, and all are clocked from a port on the north edge. The block's other pins are left
unconnected. The parent reads the kit's cell LEFs, the abstract, and a copy of the technology LEF with the
OVERLAP layer restored (``parent/tech_lef.py``). The layout tool's global and detailed routers route M2 to
M7 on 4 threads, and a whole run takes about a second. ``make notch-route`` runs it and writes
``build/notch_route/notch_route.txt``.

The report counts the notch pins that the router's access analysis leaves without an access point before
routing, the gcell edges that global routing leaves over capacity, the markers of the router's own check of
the final wiring, the wiring faults (opens by metal) and the notch nets left without wire. The target fails
unless all are zero. Where global routing overflows, the script routes again with overflow accepted, so that
the detailed route still shows what the overflow costs.

This build has no ``7_eco`` database, so the layout tool's abstract of the bounding box was written again from
``7_eco.def``, with the same command as the views stage. ``flow/abstract_lef.py`` of commit 96961c0
reproduced the views' ``mcs_top.lef`` from it byte for byte, and the fixed script then rewrote
``build/mcs/views/mcs_top.lef`` from the same input.

Cause and fix
-------------

On the abstract as built, every notch pin had an access point and the detailed route ended clean, but only
after overflow was accepted. Global routing stopped with an error on 146 gcell edges over capacity::

    pins without access point 0
    gcell edges over capacity 146 (160 tracks)
    router markers            0
    notch routing: FAIL

All 146 edges are in the gcell column from x = 145.92 to 146.49 um, which straddles the notch's vertical edge
at 146.448 um, between y = 95.76 and 178.98 um. Each has no M4 capacity and carries one or two notch nets. The
M4 obstruction over the pins leaves no track in that column. The M5 edge did not overflow.

Cutting each pin out of the obstruction by the layer's minimum spacing (0.024 um) made things worse. That
abstract was made by a one-off script and was not committed. The router takes an obstruction for wide metal,
which needs 0.072 um on M4 and M5, so it marked each pin against the obstruction 0.024 um away on both sides
(640 metal spacing markers), and no notch pin had an access point.

``flow/abstract_lef.py`` now reads the technology LEF and cuts every signal pin out of the obstruction on its
own layer, grown by the largest spacing that the layer asks, which is the spacing next to wide metal. The
abstract states ``USEMINSPACING OBS OFF``, so a parent's wire keeps that spacing from the obstruction and
fits into a cut only on the pin itself. The rest of the L stays obstructed on M1 to M7, and the obstruction
on M4 and M5 is now 628 and 362 rectangles. A scan of the final DEF found no wire or via of another net on M4
or M5 inside any of the 982 cut-outs. The scan did not count the router's metal patches.

``scripts/abstract_check.py`` holds the rule: no obstruction within a pin's clearance, the
``USEMINSPACING OBS OFF`` statement, and every layer up to M7 covered over the L by its obstruction and the
clearances. It misses on the abstract as built (983 misses) and on the new case
``tests/cases/abstract_pin_covered.lef``, and passes on the rewritten abstract with the final DEF.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Abstract
     - Pins without access point
     - Gcell edges over capacity
     - Router markers
     - Wiring faults
   * - As built, obstruction over the pins
     - 0
     - 146 (160 tracks)
     - 0
     - 0
   * - Pins cut out by 0.024 um
     - 320
     - 146 (160 tracks)
     - 640
     - 0
   * - Pins cut out by 0.072 um (fix)
     - 0
     - 0
     - 0
     - 0

With the fix, ``make notch-route`` reports no notch net without wire and ends ``notch routing: clean``. The
detailed routes are 1,477 um long with 1,767 vias, the same as on the abstract as built once overflow was
accepted.

Open and unchecked
------------------

The abstract in this build was rewritten from the DEF, not by ``make views``, whose rule now passes the
technology LEF. Only the notch pins were routed. The pins on the west and south edges have the same cut-outs
and were not routed from a parent. The routes were judged by the router's own check alone. No DRC ran on the
block's GDS merged with the parent's wiring, and no other router was tried, in particular none that takes
obstructions at minimum width. The parent has no power grid and no timing. The flops were placed by the
script, which keeps them on free row sites, and the layout tool's placement check was not run because it
reports the fixed block itself.
