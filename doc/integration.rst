Integration notes
=================

Antigorite-MCS is delivered as one hard block, four copies on the chip, one per switching pipe. This page says
what chip integration has to provide and what it gets. Port behaviour is in the interface specification, and
the outline and budgets are derived in the plan. Figures without a run named come from the layout of release
1.0 and its sign-off run, recorded in the runs. Release 1.1 changes only the next-state logic of the drop
counters and of six ``THRESHOLDS`` bits inside the block (runs 010 and 011), so its ports, pins, outline,
clock tree and supply mesh are those of 1.0, and so are the figures below. Release 1.2 adds a second speed
grade, described under Speed grades. Release 1.3 adds the ``INPUT_DISABLE`` register to the 800 MHz grade with
ECO 2, a metal change on spare cells (layout ``mcs_eco2``), described under Draining one input. The figures on
this page were not taken on that layout.

Views
-----

``make eco1 views`` builds the 1.0 layout, applies ECO 1 to it and writes every view of release 1.1 into
``build/mcs/views/``. The target fails when one of them is missing. ``make views RELEASE_STAGE=7_eco
VIEWS_DIR=build/mcs/views_1.0`` writes those of 1.0. The abstract LEF of 1.1 is identical to that of 1.0, and
the timing models of the two differ by at most 0.12 ps in any table entry of a functional port, and by 1.5 ps
at SS on the scan ports, whose chains pass through registers whose outputs gained new loads. The cell area is
8 um2 larger.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``mcs_top.gds``
     - Layout, with the RAMs as empty cells (see Estimates).
   * - ``mcs_top.lef``
     - Abstract of the L. Obstructions over the L only, the outline as an ``OVERLAP`` polygon, signal pins on
       M4 and M5, ``VDD`` and ``VSS`` pins on the M9 straps.
   * - ``mcs_top_slow.lib``, ``mcs_top_fast.lib``
     - Timing models at SS and FF, each written in a session of its own.
   * - ``mcs_top.v``
     - Final netlist, without filler and tap cells.
   * - ``mcs_top_slow.spef``, ``mcs_top_fast.spef``
     - Parasitics at SS (maximum RC) and FF (minimum RC).
   * - ``mcs_top_func.sdc``, ``mcs_top_shift.sdc``
     - The constraints of each mode with the port budgets resolved against the built clock tree. Each reads
       alone, sourcing no other file.
   * - ``mcs_top_vt_mix.txt``
     - RVT, LVT and SLVT counts of logic, clock tree, tie, filler and tap cells, and the RVT share of the
       standard cells.

``make abstract`` checks the abstract against the final DEF and the plan's pin sides, and ``make
model-check`` times a parent of one model against the flat block at each corner.

Speed grades
------------

Release 1.2 delivers the block in two grades of one function, release 1.1's. The 800 MHz grade is the layout
of release 1.1, which release 1.3 replaces by ``mcs_eco2`` with ``INPUT_DISABLE`` added. The 900 MHz grade
``mcs_900`` keeps the function of release 1.2. It is a layout of its own at ``core_clk`` 1.111 ns, on the same
outline, pins and M8 and M9 supply mesh, so the chip places either grade in the same slot.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 800 MHz grade
     - 900 MHz grade
   * - Views
     - ``build/mcs/views/`` (``make eco1 views``)
     - ``build/mcs_900/views/`` (``make grade900 grade900-views``)
   * - ``core_clk`` period, functional mode
     - 1.25 ns
     - 1.111 ns
   * - Port and reset budgets
     - the values below
     - the same picoseconds
   * - Workload power at TT (sign-off)
     - 119.5 mW, 109.7 mW of it in the RAMs
     - 133.7 mW, 123.0 mW of it in the RAMs
   * - Standard-cell leakage at TT and SS
     - 12.4 and 155.3 uW
     - 15.6 and 184.6 uW
   * - RVT share of the standard cells
     - 97.4%
     - 92.0%

The two grades share the abstract LEF and the supply mesh. ``make abstract-compare`` finds the 982 signal pins
and the 53 supply shapes of the 900 MHz abstract equal to the 800 MHz one and no other difference (run 016). The
bump file and its feed points serve both. The GDS, netlist, Liberty, SPEF, SDC and Vt-mix report belong to their
grade and are never mixed, since the netlists differ cell by cell. The file names are the same in both
folders, so the chip's build must take all of them from one folder. The RAMs' leakage, 2.58 mW, is that of
their typical view at every corner and is left out of the leakage figures above.

At 900 MHz the static drop on the workload is 1.89% on ``VDD`` and 2.02% on ``VSS``, with the RAMs at 3.375 and
4.5 mW, fed from the same bumps. The clock enters at the
same pin, and its insertion delay is close to the 800 MHz grade's:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock, 900 MHz grade
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``core_clk``
     - 208 ps
     - 303 ps
     - 129 ps
     - 184 ps
   * - ``cfg_clk``
     - 109 ps
     - 138 ps
     - 60 ps
     - 76 ps

Its port budgets count from 239 to 280 ps at SS and 145 to 167 ps at FF for ``core_clk``, and 111 to 128 ps at
SS and 62 to 72 ps at FF for ``cfg_clk``.

Outline, notch and layers
-------------------------

The block is an L, 292.896 um by 183.060 um, with the northeast quarter from (146.448, 91.530) notched out
for the shared-buffer manager. The abstract leaves the notch free on every layer. Pins sit on the edges of the
L at the die boundary.

.. list-table::
   :header-rows: 1
   :widths: 28 14 44 14

   * - Edge
     - Layer
     - Ports
     - Pins
   * - West
     - M4
     - ``arr_*``, inputs 0 to 7 on the west arm and 8 to 15 below them
     - 464
   * - Notch, vertical edge
     - M4
     - ``deq_*`` of inputs 0 to 7
     - 160
   * - Notch, horizontal edge
     - M5
     - ``deq_*`` of inputs 8 to 15
     - 160
   * - South
     - M5
     - ``xbar_*``, ``ctl_*``, ``scan_*``, both clocks and both resets
     - 198

The abstract LEF obstructs M1 to M7 over the whole L, and cuts each signal pin out of the obstruction on its
own layer by the spacing that the layer needs next to wide metal (0.072 um on M4 and M5). It states
``USEMINSPACING OBS OFF``, so a parent's router keeps that spacing from the obstruction and can enter a pin
only on the pin itself. The L is given by a polygon on the OVERLAP layer, which the kit's technology LEF
leaves commented out. A parent reads a copy of the technology LEF with that layer restored, as
``make notch-route`` does.

The block's signals use M1 to M7 over the whole L, and M8 and M9 carry its supply mesh, so the chip routes
no signal over the L. The buffer manager in the notch must leave the routing channel along the notch edges
free, as given under Notch halo.

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps, 2 um wide, one every 10.8 um for each rail. The static IR
figure assumes that the chip feeds them from a bump array over the block:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Requirement
   * - Bump pitch
     - 43.2 um in both directions for each of ``VDD`` and ``VSS``
   * - Offset between the rails
     - ``VSS`` array shifted by 21.6 um in x and y from the ``VDD`` array
   * - Array position
     - first ``VDD`` bump at (12.6, 15.9) um in the block's coordinates
   * - Pad
     - 16 um, landing on the M9 straps of its rail below it

Fed so, the drop on the workload is 2.11% on ``VDD`` and 1.81% on ``VSS``, against a limit of 3% of each
supply. A sparser array raises the drop at the RAM rows along the north edge of the west arm and the south and
east edges of the east arm, where most of the current is drawn.

Clocks
------

Both clocks enter on M5 at the south edge, ``core_clk`` at x = 122.028 um and ``cfg_clk`` at x = 83.916 um.
The insertion delay from each pin to the register clock pins, with the block's own parasitics, is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``core_clk``
     - 212 ps
     - 301 ps
     - 123 ps
     - 178 ps
   * - ``cfg_clk``
     - 108 ps
     - 134 ps
     - 60 ps
     - 75 ps

The port budgets count from the clock arrival at one register near the mean arrival, 238 to 283 ps at SS and
139 to 163 ps at FF for ``core_clk``, and 110 to 127 ps at SS and 61 to 71 ps at FF for ``cfg_clk`` (early to
late, from ``make model-check``). The chip's clock tree balances the neighbouring blocks' registers against
these arrivals. ``cfg_clk`` and ``core_clk`` need no phase relation.

Timing
------

Every port is registered inside the block next to its pin. The neighbouring blocks must meet the
complementary share of each period. For example the ingress pipes get 625 ps of the 1.25 ns ``core_clk``
cycle to deliver ``arr_*`` to the west edge, and the buffer manager has 810 ps to take ``deq_*``. In the
900 MHz grade the budgets stay in picoseconds, so the ingress pipes get the same 625 ps of the 1.111 ns cycle
and the buffer manager has 671 ps. Each port
is assumed to be driven by a cell no weaker than ``BUFx4_ASAP7_75t_R`` and to see at most 5 fF of load.

The Liberty views hold the block's clock insertion delay and its on-chip variation of 5% early and late in
every arc, so the parent sets no derate on the block. Clock uncertainty is not in the views and is the
parent's to set. A parent that times a port against the block's clock pin adds to the port's budget the
clock arrival at the reference register, late for a setup launch or a hold capture and early for a setup
capture or a hold launch. The views then match the flat block to within 2 ps at every port group, except
that the block takes a reconvergence credit at its outputs that a model cannot, so the views are pessimistic
there by up to 16 ps.

Notch halo
----------

The buffer manager keeps its cells 2.16 um away from both notch edges. That strip is its routing channel to
the 320 ``deq_`` pins, which are entered from the notch side on their own layer, M4 on the vertical edge and
M5 on the horizontal one. ``make notch-route`` places a flip-flop for each ``deq_`` net in rows 2.16 um inside
the notch and routes them through the abstract. In run 006 every pin had an access point and the route ended
with no overflow, no router marker and no open.

Reset and bring-up
------------------

Both resets are synchronous to their own clocks and must meet the plan's input budgets, 400 ps on
``core_clk`` and 1.0 ns on ``cfg_clk``. ``core_rst_n`` must be low for at least 4 ``core_clk`` cycles and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, with the clocks running. They may be applied in either
order or together.

1. Hold ``core_rst_n`` and ``cfg_rst_n`` low for at least 4 cycles of their clocks.
2. Write every group of ``GROUP_TABLE`` that traffic will use.
3. Set ``THRESHOLDS`` if the reset values do not suit the traffic.
4. Set ``CONTROL.ARRIVAL_ENABLE``. The inputs take descriptors from then on.

To rewrite a group whose cells must stay in order, clear ``ARRIVAL_ENABLE`` for the inputs' sources (or stop
them), wait until ``EMPTY`` shows the inputs drained, write the group, and enable arrivals again.

Draining one input
------------------

From release 1.3 one input can be stopped while the others keep sending, for example to take one ingress
pipe out of service:

1. Read ``CONFIG`` and check that ``REVISION`` (bits 15:8) is 0x01.
2. Set bit ``i`` of ``INPUT_DISABLE`` (0x407). ``arr_ready[i]`` is low by the time ``ctl_ack`` rises.
3. Poll ``EMPTY`` until bit ``i`` is set. The cells that input ``i`` held have then been delivered or dropped
   with their notices.
4. Clear bit ``i`` to let the input send again.

``ARRIVAL_ENABLE`` still gates all inputs, so an input takes descriptors only while it is set and the input's
bit is clear. A core reset clears ``INPUT_DISABLE`` and a cfg reset leaves it as it is. Note that a write to
0x407 is no longer ignored, as the interface specification, Changes from release 1.1, sets out.

Only one layout has the register:

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - Layout
     - Release
     - ``core_clk``
     - ``INPUT_DISABLE``
     - ``REVISION``
   * - ``mcs_eco2``
     - 1.3
     - 800 MHz
     - yes
     - 0x01
   * - ``mcs_900``
     - 1.2
     - 900 MHz
     - no
     - 0
   * - ``mcs_eco1``
     - 1.1
     - 800 MHz
     - no
     - 0
   * - ``mcs``
     - 1.0
     - 800 MHz
     - no
     - 0

On a block that reads ``REVISION`` 0, 0x407 reads 0 and a write to it is ignored. Software then drains an
input by stopping its ingress pipe at the source, or clears ``ARRIVAL_ENABLE`` and drains all of them.

Release 1.3: base layers and masks
----------------------------------

Release 1.3 comes as two layouts of the 800 MHz grade. ``mcs_spare`` holds the base layers that the chip tapes
out, release 1.1's function with 1,011 spare cells in 48 clusters and one ``cfg_clk`` pair (plan, Release 1.3:
spare cells and ECO 2). ``mcs_eco2`` is the same base with ECO 2 made in metal on its spares, and it is the
layout of release 1.3. Both have the 1.1 outline, pins, pin order, V7 to M9 mesh and abstract LEF (982 pins and
53 supply shapes equal), so the bump file and the chip's slot serve them as they serve 1.1 and the 900 MHz
grade.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layout
     - Views
     - Built by
   * - ``mcs_spare``
     - ``build/mcs_spare/views/``
     - ``make spare-base spare-views``
   * - ``mcs_eco2``
     - ``build/mcs_spare/views_eco2/``
     - ``make eco2-layout eco2-views``

The file names are those of the other layouts, so the chip's build must take all views from one folder.

A chip that has taped out ``mcs_spare`` takes ECO 2 by remaking these 12 masks, the layers whose shapes differ
between the two GDS files (``make mask-layers``, run 018):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Masks
     - Layers
   * - remade
     - M2, M3, M4, M5, M6, M7 and V1, V2, V3, V4, V5, V6 (drawing)
   * - kept
     - every layer below M1 (wells, fins, gate, gate cut, active, selects, LIG, LISD, V0, SDT, LVT), M1, and V7,
       M8, V8 and M9 with the supply mesh

The script compares each layer of the flattened top cell by XOR. M1 holds 169 more shapes in the ECO layout,
but their union is the same, so its mask is unchanged. Pin and label layers are unchanged.

Release 1.4: gated RAM clocks
-----------------------------

``mcs_lp`` is release 1.3's function with each RAM's clock gated by its own enable, laid out anew for the
chip's next full-mask revision, where it takes the place of ``mcs_eco2``. Every layer changes. Software sees no
difference: the register map, reset values and ``REVISION`` (0x01) are those of release 1.3. The outline, pins,
pin order, V7 to M9 mesh and abstract LEF are those of 1.1 (982 pins and 53 supply shapes equal), so the bump file
and the chip's slot serve it unchanged. Its views are in ``build/mcs_lp/views/`` (``make lp-layout lp-views``).

At sustained traffic the block takes 87.3 mW at TT against release 1.3's 120.8 mW in the same phase of the
workload (runs 020 and 022). The chip's budget at that load falls by 33.5 mW for each of its four schedulers.
The RAM gates are open in shift, so scan and its timing at the RAM pins are as in release 1.3, and the chip's
test program needs no change.

Release 1.5: the compact outline
--------------------------------

``mcs_compact`` is release 1.4's function laid out anew on an L of 80% of 1.1's bounding box, for the chip's
revision in which each pipe's blocks give back a fifth of their area. Software sees no difference from release
1.4. It is not a drop-in: the slot, the abstract and the bumps change.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Releases 1.1 to 1.4
     - Release 1.5
   * - Die polygon (um)
     - (0, 0), (292.896, 0), (292.896, 91.530), (146.448, 91.530), (146.448, 183.060), (0, 183.060)
     - (0, 0), (261.792, 0), (261.792, 81.810), (130.896, 81.810), (130.896, 163.620), (0, 163.620)
   * - Bounding-box area
     - 53,617.5 um2
     - 42,834.4 um2
   * - Pins
     - 982 signal pins, names, layers and edges as listed in the interface specification
     - the same names, layers, edges and order, spread over the shorter edges
   * - Supply
     - M8 and M9 mesh of 2 um straps every 10.8 um, supply pins on M9
     - the same mesh
   * - Bumps
     - ``signoff/mcs.bumps.toml``, 22 VDD and 18 VSS bumps
     - ``signoff/mcs_compact.bumps.toml``, 18 of each, the same 43.2 um pitch and half-pitch offset, centred on
       the compact L
   * - Views
     - ``build/mcs_lp/views/`` for release 1.4
     - ``build/mcs_compact/views/`` (``make compact-layout compact-views``)

The ``arr_`` pins on the west edge stand at about 0.31 um for each half of the 464, and the 160 ``deq_`` pins of
inputs 0 to 7 share the notch's 81.8 um vertical edge with its corner keep-outs. A parent with a flop on each of
the 320 notch pins routes clean to them through the compact abstract (``make compact-own-checks``, run 026). The
block takes 87.6 mW at TT in the measuring phase of the workload, against release 1.4's 87.3 mW, and its static
drop there is 1.29% on VDD and 1.10% on VSS with the compact bumps.

Release 1.6: the 900 MHz grade on the compact L
-----------------------------------------------

``mcs_compact_900`` is release 1.5 at 900 MHz and drops into the compact slot in place of ``mcs_compact``.
Software sees release 1.4's function and ``REVISION`` 0x01. The die polygon, the 982 signal pins in name, shape,
layer and order, the abstract LEF, the M8 and M9 mesh, the V7 and V8 arrays and the bumps
(``signoff/mcs_compact.bumps.toml``) are those of ``mcs_compact``. Sign-off's ``[frozen]`` table holds them to the
routed ``mcs_compact``, and the abstract comparison finds both abstracts equal (``make compact900-own-checks``).
The parent times ``core_clk`` at 1.111 ns with the 1.2 grade's port and reset budgets, in picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.5
     - Release 1.6
   * - ``core_clk``
     - 1.25 ns
     - 1.111 ns, ``cfg_clk`` and shift as in 1.5
   * - Views
     - ``build/mcs_compact/views/``
     - ``build/mcs_compact_900/views/`` (``make compact900-layout compact900-views``), from
       ``constraints/mcs_900_views.sdc``
   * - Power in the measuring phase, TT
     - 87.6 mW
     - 98.7 mW, at most 99.2 mW
   * - Static drop in the measuring phase
     - 1.29% VDD, 1.10% VSS
     - 1.46% VDD, 1.23% VSS


Release 1.7: the 4,096-group derivative
---------------------------------------

``mcs_4k`` takes the 800 MHz grade's place in the pipe for chips that need 4,096 multicast groups. Its outline,
supply pins, M8 and M9 mesh and bumps (``signoff/mcs.bumps.toml``) are those of ``mcs_lp``, and sign-off's
``[frozen]`` table holds the outline and the layers M8, V8 and M9 to the routed ``mcs_lp``. Every pin outside
``arr_`` keeps its name, shape, layer and place, and the abstract comparison finds the 518 such pins and the 53
supply shapes equal to 1.4's (``make table4k-abstract-compare``). Software sees release 1.4's function with a
larger table, described in the interface specification under The 4,096-group derivative.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.4
     - ``mcs_4k``
   * - ``arr_group``
     - 16 x 10, 160 pins
     - 16 x 12, 192 pins. Each input's pins stay together on the west edge in 1.4's order, with group bits 10
       and 11 after bit 9, over 1.4's spans at a pitch of 0.334 um, so every ``arr_`` pin moves along the edge.
       The chip's wires to the ``arr_`` pins must follow the new abstract.
   * - ``CONFIG``
     - 0x00000103
     - 0x000C0103, ``GROUP_BITS`` 12 in bits 19:16, by which software tells the two apart
   * - Group table
     - ``GROUP_TABLE[w]`` at 0x000 + w, w = 0 to 511
     - at 0x800 + w, w = 0 to 2047. 0x000 to 0x1FF still reach words 0 to 511, the first 1,024 groups, so base
       software runs unchanged on them.
   * - Table write
     - at most two slots more than a register access
     - at most three slots more, a read-modify-write in both copies
   * - Macros
     - 16 ``fakeram7_256x34``, 4 ``fakeram7_256x32``
     - 16 ``fakeram7_256x34``, 2 ``fakeram7_256x256``, whose layout the chip must merge as for the others
   * - Views
     - ``build/mcs_lp/views/``
     - ``build/mcs_4k/views/`` (``make table4k-layout table4k-views``)

The alias window at 0x000 to 0x1FF and the table at 0x800 to 0x9FF address the same words. A write through one
is seen through the other, and software that uses both must treat them as one table. Addresses 0x200 to 0x3FF
and 0x408 to 0x7FF are not listed, and read 0.

The static drop counts 32 mW for each table macro, an estimate scaled from the specification's 4 mW for a
256x32 by the columns read per access.

Drop counters
-------------

In release 1.1 ``ZERO_DROPS`` and ``PARITY_DROPS`` are cleared by a read. Each read returns the drops counted
since the previous read of that counter (or since the core reset), and software adds it to a total of its own.
No drop is missed or counted twice between two reads, parity drops still on their way to the counter included.
Writes to the counters are ignored, so a counter cannot be cleared other than by reading it. Every input
dispatches at most one descriptor a slot, so ``ZERO_DROPS`` grows by at most 16 every 10 ns and cannot wrap
when it is read at least once every 2.6 s.

A ``cfg_rst_n`` that discards the acknowledge of a counter read loses that read's count, since the counter
was cleared when the core side performed the read. Software that resets the control port in the middle of an
access must accept that one count may be lost. A ``core_rst_n`` clears both counters, and a counter read
in progress at that reset returns either the count before it or 0.

Notices
-------

The buffer manager frees a buffer on a notice with ``deq_last`` set and ``deq_error`` clear. A notice with
``deq_error`` set carries the pointer field of the corrupt descriptor for the error log, and that buffer must
not be freed.

Scan
----

``scan_en`` high shifts all 17 chains at up to 100 MHz, with both clocks at 10 ns. ``scan_en`` has 4.0 ns of
the shift period outside the block and must not change before the mean clock arrival. Chains 0 to 15 are on
``core_clk`` and 749 or 750 flip-flops long, chain 16 is on ``cfg_clk`` and 127 long, 12,113 flip-flops in
all. The chain report of each build (``build/mcs/reports/scan_chains.txt``) lists the exact orders. The scan
flip-flops have only an inverted output, so each stage inverts the data.

Estimates
---------

The kit ships the RAMs with a typical Liberty view and a LEF only. The GDS holds the 20 RAMs as empty cells,
and the chip must merge their layout. DRC and LVS see them as black boxes at their LEF pins. Every figure that
rests on the RAMs' models is an estimate: the RAMs' timing at SS and FF, which the constraints derive from the
kit's flip-flops (see the plan, Derates of the RAMs), the power, in which the RAMs' typical figure and the
specification's allowance of 3 mW and 4 mW per macro make up nine tenths, and the static IR drop that
follows from it.

Analyses left to the chip
-------------------------

The block's sign-off (``signoff run signoff/mcs.toml`` in run 008) judged the block alone. The analyses below
were not part of it, and the chip must run them with the block in place.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Analysis
     - State in the block's sign-off
     - To be done by the chip
   * - Crosstalk and noise
     - Setup and hold were timed at SS and FF on the extracted parasitics by a timer without signal
       integrity analysis, so no delta delay from switching neighbours and no glitch was computed.
     - Timing with signal integrity over the block's nets and the chip's nets beside its pins, the ``arr_*``
       wires along the west edge and the ``deq_*`` wires in the notch channel in particular, and noise
       analysis of the block's inputs.
   * - Dynamic IR drop
     - Only the static drop on the workload's average power, 2.11% on ``VDD`` and 1.81% on ``VSS`` (see
       Supplies). Nine tenths of that power is the RAMs' estimate.
     - Dynamic drop with the chip's bumps, package and switching activity, with the RAMs' own current
       profiles.
   * - Electromigration
     - Not checked, on signals or supplies. The kit's technology LEF states no current density limits, and
       the sign-off's IR check does not judge current density.
     - Current density of the M8 and M9 mesh, the straps and vias that feed the RAM rows, and the clock and
       high-fanout nets, against the foundry's limits.
   * - Antenna
     - Not applicable, since the kit has no antenna rules (run 008).
     - Antenna check of the chip's nets into the block's pins under the chip's rules.
   * - DRC and LVS of a parent
     - Only the router's own check of a parent routed to the 320 notch pins through the abstract (``make
       notch-route``, run 006). The pins on the west and south edges were not routed from a parent, and no
       DRC or LVS ran on a parent with the block's GDS merged.
     - DRC and LVS of the chip with the block's GDS and the RAMs' layout merged, at every edge of the L and in
       the notch.
