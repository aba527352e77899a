Implementation plan
===================

Antigorite-MCS is the multicast crossbar scheduler of one switching pipe. It takes cell descriptors from 16
inputs, keeps them in per-input fanout-class queues, and makes one crossbar match per 8-cycle slot with three
grant-accept iterations. The chip carries four copies, one per pipe. The block is closed flat on ASAP7 with RVT
and LVT cells only, at 800 MHz, at about 50,000 placed instances with 20 SRAM macros. What the ports and
registers do is defined in the interface specification. This document covers the structure, the floorplan, the
clocks, the power grid and the budgets from which they were sized.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - Contents
   * - ``mcs_classifier``
     - 2
     - Input registers of eight inputs, one copy of the group table (two ``fakeram7_256x32``, two groups a
       word), class hash, parity generation, dispatch on a registered bus to the queue managers.
   * - ``mcs_queue_manager``
     - 16
     - One ``fakeram7_256x34`` with ``QUEUES`` circular queues of ``256 / QUEUES`` words, and for each queue
       the head, its residue bitmap and the next descriptor in flops. Parity check, refill reads, notices.
   * - ``mcs_request``
     - 16
     - Age and anti-starvation level of each head of one input.
   * - ``mcs_match``
     - 1
     - Request matrix, 16 ``mcs_grant_arbiter`` and 16 ``mcs_accept_arbiter``, iteration sequencer.
   * - ``mcs_xbar_out``
     - 1
     - Crossbar configuration registers at the south edge.
   * - ``mcs_control``
     - 1
     - Control port on ``cfg_clk``, the handshake crossing to ``core_clk``, the registers.
   * - ``mcs_sram_256x34``, ``mcs_sram_256x32``, ``mcs_clock_gate``, ``mcs_sync``
     -
     - Wrappers of the macros, the integrated clock gate and the two-flop synchronizer.

``QUEUES`` sets the size most. The first synthesis at 1.25 ns counted the cells at each allowed value.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 20 32

   * - ``QUEUES``
     - Synthesized cells
     - Flip-flops
     - Placed instances
     - Queue depth (``256 / QUEUES``)
   * - 3
     - 58,602
     - 11,585
     - 68,474
     - 85
   * - 4
     - 71,175
     - 13,937
     - 82,954
     - 64
   * - 5
     - 88,089
     - 16,257
     - 101,676
     - 51

Three queues come nearest the planned 50,000 placed instances, so the block is built with ``QUEUES`` = 3.
Throughput does not depend on the value, because every slot still matches every free output that some head
requests. The queue depth grows to 85 cells, and one word of each descriptor RAM stays unused.

Slot schedule
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Matching core
     - Queue managers
   * - 0
     - Request matrix and levels load from the heads (transport only).
     - Refill read for a queue that advanced in the last slot.
   * - 1
     - Grant 1
     - Refill data lands in the next-descriptor register.
   * - 2
     - Accept 1
     -
   * - 3
     - Grant 2
     -
   * - 4
     - Accept 2
     -
   * - 5
     - Grant 3
     -
   * - 6
     - Accept 3, final match registered.
     -
   * - 7
     - Match travels to the output stage and the queue managers.
     - Residue cleared, head takes the next descriptor when the residue is empty, age updated and level
       registered, at the end of the cycle.

Cycle 0 carries only wire delay, so the request matrix can span the L. Cycle 7 carries the return wire plus the
residue clear and head select of one queue manager. Each grant and each accept takes one cycle. The
configuration reaches the pins 8 cycles after the slot boundary, inside the 9-cycle bound. A queue advanced at
any iteration is refilled by one read in cycles 0 and 1, six cycles before the next advance can need it.

Each descriptor RAM sees per slot at most one enqueue write, in the cycle ``(k + 4) mod 8`` fixed by the
input's place in its copy, and one refill read, with a further read after each parity drop. The group table of
a copy sees one lookup per cycle, input ``k`` of the copy in cycle ``k``, so lookups never collide.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 56

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_256x34``
     - 16
     - 8.93 x 42.0
     - Descriptor RAM of one input: 17-bit pointer, 16-bit bitmap and parity.
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - Group table, two macros for each of the two copies, groups ``2w`` and ``2w+1`` in word ``w``.

Both macros have one read-write port, all pins on one 42 um edge on M4, and obstructions on M1 to M4 only, so
M5 to M7 pass over them. Their Liberty is typical only, so every figure that depends on their timing is an
estimate, and the constraints derate them as the next section derives. Read data is valid only in the cycle
after a read. The queue manager registers it there and checks its parity in the cycle after, because the
RAM's clock-to-output at SS leaves too little of the cycle for the check and the queue updates behind it. A
refill read lands six cycles before the next advance can need it, so the extra cycle costs no throughput. The kit's simulation models OR a write into the old word, so the project has
its own models, in which a write replaces the word.

Derates of the RAMs
-------------------

The RAMs' Liberty gives 218 ps from clock to output and 50 ps of setup and hold at the typical corner, with
flat tables. A RAM in this process is assumed to scale between corners as the kit's own flip-flops do. The
ratios below are read at the middle entry of each table of the kit's RVT ``DFFHQNx1`` Liberty by
``scripts/corner_ratios.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Arc
     - SS / TT
     - FF / TT
   * - Clock to output
     - 1.48
     - 0.71
   * - Setup
     - 1.57
     - 0.62
   * - Hold
     - 1.42 to 1.55
     - 0.50 to 0.81

One set of derates serves every corner and both modes, since the layout tool repairs both corners in one
session. Each factor is the worse corner's ratio with the cells' 5% on-chip variation on top. Delays through
the RAMs take 1.55 late (1.48 x 1.05) and 0.67 early (0.71 x 0.95), so the RAM's clock-to-output is 338 ps for
setup and 146 ps for hold at either corner. The setup check takes 1.65 (1.57 x 1.05). The timer scales a
hold check by the early factor, and the longer hold requirement is the pessimistic side, so the hold check
takes 1.63 (1.55 x 1.05) too. The RAM pins then need 83 ps of setup and 82 ps of hold.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - Every unit but the cfg side of ``mcs_control``. Enters at the south edge below the matching core.
   * - ``cfg_clk``
     - 5.0 ns
     - 10 ns
     - The cfg side of ``mcs_control`` only, near the south edge.

The clocks are asynchronous. The only crossings are the request level from ``cfg_clk`` to ``core_clk`` and the
acknowledge level back, each through a two-flop ``mcs_sync``, with address, data and read data held stable by
the four-phase handshake and qualified by those levels. The constraints bound these paths with
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period and remove their hold checks, so the held
data settles before the synchronized level can select it.

Clock gates sit on the head, next-descriptor, age and request-matrix registers. Each gate's enable includes
every write strobe of its registers and the inverted reset of its domain, so the synchronous reset reaches the
gated registers, and ``scan_en`` drives every gate's test enable.

Both resets are synchronous and act at every edge at which they are sampled low. Neither is retimed inside the
block, so the reset nets are timed as data from their ports.

Scan
----

Full scan uses SDFH flip-flops, swapped for the plain ones after the floorplan and stitched by location after
the first global placement. There are 16 chains on ``core_clk``, grouped by region, and one on ``cfg_clk``. No
chain ends on the first stage of a synchronizer. Resets are synchronous, so no reset bypass is needed.

Port budgets, drivers and loads
-------------------------------

The functional budgets are the specification's. Every port is driven by a ``BUFx4_ASAP7_75t_R``, a mid-size
driver that stands for the neighbouring block's output buffer, and loaded with 5 fF, which stands for about
20 um of wire to that block's input and its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Ports
     - Input (func)
     - Output (func)
     - Reason
   * - ``arr_*``
     - 625 ps
     - 625 ps
     - Ingress pipes across the die. ``arr_ready`` returns over the same distance.
   * - ``deq_*``
     -
     - 440 ps
     - Buffer manager in the notch.
   * - ``xbar_*``
     -
     - 500 ps
     - Crossbar below the south edge.
   * - ``ctl_*``
     - 2.25 ns
     - 2.25 ns
     - Control bus on ``cfg_clk``.
   * - ``core_rst_n``
     - 400 ps
     -
     - The chip's reset controller registers the reset near the block, and the block's reset tree needs the
       remaining 825 ps less setup to reach every flop.
   * - ``cfg_rst_n``
     - 1.0 ns
     -
     - Same, on the 5 ns clock.
   * - ``scan_*``
     - 4.0 ns
     - 4.0 ns
     - 40% of the 10 ns shift period, in ``shift`` only.

In ``shift`` every port keeps its functional budget as the same share of its clock's period, so the arrival
ports have 5.0 ns, ``deq_*`` 3.52 ns, ``xbar_*`` 4.0 ns, ``ctl_*`` 4.5 ns and the resets 3.2 ns and 2.0 ns of
the 10 ns period. In ``func`` the scan ports get 40% of their chain's clock period, 0.5 ns on ``core_clk`` and
2.0 ns on ``cfg_clk``, so that they are constrained although ``scan_en`` holds them idle. Minimum delays are
0 ns, so every port keeps a hold check.

``scan_en`` is held low by case analysis in ``func`` and is free in ``shift``, where its transition is timed
to every scan flip-flop and every clock gate's test enable. It arrives 4.0 ns into the 10 ns shift period, so
its buffer tree has 6 ns, and no earlier than the mean clock arrival, so the tree must outlast the clock skew
and the flip-flops' hold time. It is timed from ``core_clk`` alone. Its paths into the ``cfg_clk`` chain then
cross between two 10 ns clocks, and the ``core_clk`` tree, the later of the two, gives them hold margin.
The layout's repairs run at the functional periods with a maximum input delay of 0 for ``scan_en``. That
leaves the tree 1.25 ns, less than the shift mode's 6 ns but several times what the tree takes, and the same
hold bound, so no exception is needed.

Timing budget of the grant
--------------------------

The grant cycle is the expected critical path. Of the 1.25 ns period, 25 ps go to uncertainty, about 20 ps to
clock derate, and 100 to 125 ps to the SDFHx1 clock-to-output and setup at SS, which leaves about 1.08 ns and
1.03 ns after the 5% data derate. In that time each output arbiter selects the highest level among 64 heads and
then the first head after its round-robin pointer. Requests for the next iteration, the level of each head as a
one-hot code and the pointer as a thermometer mask are all registered, so the cycle holds only the level
selection, two find-first searches and the final choice.

Floorplan
---------

The outline is an L, a bounding rectangle of 1.6:1 whose northeast quarter is notched out for the shared-buffer
manager. Its core is sized for 46% utilization of the L's core area, counting standard cells, taps and macros,
on the floorplan database after the scan swap. The scheduler is wire-bound, which is why the utilization is
low.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Region
     - Contents
     - Pins
   * - NW arm
     - Queue managers and request formation of inputs 0-7, their 8 RAMs at the north edge.
     - ``deq_`` 0-7 on the notch's vertical edge, ``arr_`` 0-7 on the west edge.
   * - SW quadrant
     - Both group-table copies near mid-height at the west side, the classifiers, the matching core toward
       the notch corner, control and the output stage.
     - ``arr_`` 8-15 on the west edge. ``xbar_``, ``ctl_``, ``scan_``, clocks and resets on the south edge.
   * - SE arm
     - Queue managers and request formation of inputs 8-15, their 8 RAMs at the south and east edges.
     - ``deq_`` 8-15 on the notch's horizontal edge.

The matching core sits near the centroid of the L, so the farthest head is about one arm's length away.
Macros are placed in pairs back to back, R0 or MY, with pin channels between pairs, and no macro touches an
edge that carries ports on M4. Signals route on M1 to M7. M8 and M9 carry the VDD and VSS mesh, and the
block's supply pins are on M9.

Power grid
----------

The lower grid runs M1 and M2 rails under the rows, M5 straps every 5.4 um and M6 straps above them, with M5
straps every 2.16 um over each RAM's M4 supply pins. Sparse M7 straps step up to the M8 and M9 mesh, whose
straps are 2 um wide (the layers' maximum) every 10.8 um for each rail. The block's supply pins are its M9
straps. For static IR analysis each ``fakeram7_256x34`` draws 3 mW and each ``fakeram7_256x32`` 4 mW on top of
their Liberty power. The drop on each of VDD and VSS is at most 3% of the supply.

The RAMs dominate. On the workload the block draws 119 mW at the typical corner, 110 mW of it in the 20
macros, so the current is concentrated at the RAM rows along the north edge of the west arm and the south and
east edges of the east arm. The first mesh, 1.6 um straps every 21.6 um, dropped 3.97% at the north RAMs, and
the present one 1.61% on VDD and 1.81% on VSS.

The feed points stand for the chip's supply bumps. Each rail has a bump every 43.2 um in both directions, two
mesh pitches of the first grid, and the VSS array is offset by half a pitch in both directions, so a bump of
the other rail is 30.5 um away. That is the density of a fine-pitch micro-bump array, which a block drawing
about 3 W/mm2 of its L needs to stay within the drop limit. The array is centred on the L, and each bump is
represented by three points on every strap of its rail under a 16 um pad. ``scripts/bump_sources.py`` writes
them from the final layout into ``signoff/mcs.bumps.toml``.

RTL freeze and outline
----------------------

The RTL was frozen as of commit dbd0c66. Later RTL changes need a reason from a report, a review or a failing
test. The outline that the 46% utilization gave at that RTL is fixed with it, and the floorplan stage draws it
from ``flow/settings.tcl`` whatever the netlist. The one change since, the registered RAM read data (see
Memories), followed the RAM derates.

The die is a rectangle of 1.6:1 on the placement grid, its height the least that puts 46% of the L's core
under the standard cells, their scan swap, the taps and the macros, with the northeast quarter notched and
the core 4.32 um inside the die. The floorplan check reports the utilization that a netlist gives in the
fixed L and fails outside 45% to 47%. One point of the L's core is 362 um2, about 4% of the standard-cell
area. A netlist that moves the utilization further changes the routing margin that 46% was chosen for, and
the outline is then to be derived again rather than kept.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (um)
   * - Die polygon
     - (0, 0), (0, 183.060), (146.448, 183.060), (146.448, 91.530), (292.896, 91.530), (292.896, 0)
   * - Core polygon
     - (4.320, 4.320), (4.320, 178.740), (142.128, 178.740), (142.128, 87.210), (288.576, 87.210),
       (288.576, 4.320)
   * - Bounding-box die area
     - 53,617.5 um2
   * - Core area of the L
     - 36,175.5 um2

Release 1.1: ECO 1
------------------

Release 1.0 stays frozen, and ``make`` rebuilds its routed database bit for bit. ECO 1 is the first change
after it, made on that routed database and released as 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0
     - 1.1
   * - ``ZERO_DROPS`` (0x404), ``PARITY_DROPS`` (0x405)
     - read only, free-running
     - cleared by a read, at the edge that captures the read data
   * - ``THRESHOLDS`` (0x401) reset value
     - 0x00401004 (T1 4, T2 16, T3 64 slots)
     - 0x00200802 (T1 2, T2 8, T3 32 slots)

The RTL, model and testbench changes are patches in ``eco/``. ``make eco1-src`` applies them to a copy of the
1.0 sources in ``build/eco1/src``, which ``eco/design.json`` describes, and the copy is synthesized as the
reference netlist of the change (``build/eco1/synth.v``). Sign-off of 1.1 reads ``signoff/mcs_eco1.toml``,
which shares the locked limits, the bump file and ``signoff/mcs.common.toml`` with the 1.0 configuration.

Patch
~~~~~

No flip-flop is added, so the scan chains and the clock tree stay as built. The clear is the executing cycle of
a register read of 0x404 or 0x405, the cycle whose edge loads ``core_rdata``. At that edge a counter loads the
increment of the same edge alone, so a drop is never lost between the value read and the new count. The
patch is placed between each changed register's old next state and its D pin, because the old next state
already holds the count plus the increment and the reset. Every flop of the layout has only an inverted
output, so the gates take the inverted outputs of ``executing``, ``access_write`` and ``access_addr``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Gates
     - Count
     - Function
   * - Counter read decode
     - 6
     - ``counter_read`` = read of 0x404 or 0x405 in its executing cycle, and ``address[0]``
   * - Keep and load of each counter
     - 4
     - keep = not cleared, load = cleared and ``core_rst_n`` high
   * - ``ZERO_DROPS`` increment
     - 3
     - the two classifiers' ``zero_drop`` summed (bit 0 from NOR2 and AND2 cells)
   * - ``parity_count`` polarity
     - 5
     - inverters on the pipeline's last stage
   * - Counter bits 0 and 1 of ``ZERO_DROPS``, 0 to 4 of ``PARITY_DROPS``
     - 7
     - AO22: keep and old next state, or load and increment
   * - Upper counter bits
     - 57
     - AND2 of keep and old next state
   * - ``THRESHOLDS`` bits 1, 11, 21 and 2, 12, 22
     - 6
     - OR2 with the active-high reset, AND2 with ``core_rst_n``
   * - Total
     - 88
     -

The reset terms reuse nets of the 1.0 reset tree, of the polarity needed, with a load nearest the register. The
sign-off goals allow 100 cells added, the 88 gates and up to 12 repair buffers, and no 1.0 cell removed,
resized or moved.

The fast-corner view of the RVT XOR and XNOR cells gives each input an unconditional timing arc beside the two
conditional ones, which the slow-corner view lacks. When both corners are timed in one session the fast corner
leaves that arc out and times the conditional ones, so these cells are timed at both corners in the repairs.
Their hold slack there reads up to 7 ps high, and the least such slack on the routed 1.0 layout is 46 ps, so no
repair decision changes.

Stage
~~~~~

``flow/eco1.tcl`` reads the 1.0 routed database with its parasitics at both corners and edits only those next
state cones. New cells start at their register's place and are legalized into free sites with every 1.0 cell
locked. Repairs then see every 1.0 cell as don't-touch, so they can only buffer and size new cells. Nets whose
pins changed lose their wires and are routed again incrementally, and fill is redone around the new cells.
The stage fails on a 1.0 cell moved, resized or removed, on a router marker away from the notch pins, on an
open or an antenna violation, and it writes the list of cells added and nets rerouted to
``eco1_changes.txt``. The ``[frozen]`` table of the 1.1 configuration holds ports, pins, pin order, outline,
clock tree, placement and the M8 and M9 supply wiring to the 1.0 routed database. The views and the own checks
are made from the ECO layout (``RELEASE_STAGE`` in the Makefile), and ``RELEASE_STAGE=7_eco`` makes them from
1.0 again.

Release 1.2: the 900 MHz grade
------------------------------

The 900 MHz grade ``mcs_900`` is a second layout of release 1.1's function, beside the 800 MHz grade, which
keeps rebuilding and signing off as released. It is laid out anew from synthesis, on the same floorplan, pins
and supply mesh, so the chip places either grade in the same slot with the same abstract and bump file.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - 800 MHz grade (1.1)
     - 900 MHz grade
   * - ``core_clk`` period
     - 1.25 ns
     - 1.111 ns
   * - Port and reset budgets in the functional mode
     - shares of the period, 625, 440, 500 and 2,250 ps, resets 400 ps and 1.0 ns at 1.25 ns
     - the same picoseconds, absolute
   * - Crossing bound between the clocks
     - 1,250 ps
     - 1,111 ps
   * - Macro power for static IR
     - 3 and 4 mW
     - 3.375 and 4.5 mW
   * - Design description
     - ``eco/design.json``
     - ``grade900/design.json``
   * - Sign-off configuration
     - ``signoff/mcs_eco1.toml``
     - ``signoff/mcs_900.toml``
   * - Build folder
     - ``build/mcs``
     - ``build/mcs_900``

Everything else is the base grade's: the RTL and the locked ECO 1 patches, the 17 scan chains, clock gating,
``cfg_clk`` at 200 MHz, the shift mode at 10 ns, the RAM derates, 5% OCV and the uncertainties, no SLVT and at
least 30% RVT standard cells.

Constraints
~~~~~~~~~~~

``constraints/mcs_900_func.sdc`` creates the clocks at the grade's periods and reads ``mcs_ports.sdc`` with the
base period, because that file scales every budget by the period over 1.25 ns. The crossings have their own file
with the grade's period as the bound. The shift mode is the base grade's file. The layout's constraints
``mcs_900_flow.sdc`` leave ``scan_en`` free as the base grade's do, and bound it into the ``cfg_clk`` registers to
one ``core_clk`` period. At 1.111 and 5 ns the two clocks have no common edge for many periods, and without the
bound the repairs chase 128 ``scan_en`` paths at about -900 ps (run 014). The shift mode times those paths at 10
ns.

Timing budget
~~~~~~~~~~~~~

The grade takes 139 ps from every path. The base grade's worst setup path at SS, registered refill data to a
descriptor RAM's address, takes 1,199 ps against a 1,250 ps period (+51 ps), so it must become 88 ps faster, 7%.
Timed at 1.111 ns, the routed 1.1 layout has 1,378 setup endpoints below zero, down to -100.4 ps (run 013):
RAM addresses, the grant matrix, the drop FIFO, queue and request state, the control core's counters and 29
reset endpoints. Ports have at least 486 ps of the grade's period after their absolute budgets and do not fail.

Every failing class fails on logic depth in RVT, and LVT shortens a stage by about a fifth. The levers are
taken in the order of their cost:

1. Threshold voltage. Synthesis and every repair map to RVT and LVT at 1.111 ns. On the global routes all setup
   slack above the routed margin of 10 ps goes back to RVT and smaller cells (``recover_power_percent`` in
   ``flow/settings_900.tcl``), ahead of the hold repair. The RVT share is measured by
   ``scripts/vt_mix.py`` on the final DEF, against the floor of 30%.
2. Clock. A later RAM clock helps the RAM address paths only as far as the RAMs' 82 ps hold check at FF
   allows, and a non-default rule on the trunks cuts their delay and its OCV.
3. Placement of the worst paths' registers beside their RAMs and pins.
4. RTL, as a patch of its own on top of 1.1, only where a path report shows that the three above cannot close
   a path.

The first lever closed the grade. Runs 014 and 015 took setup at SS from -100.4 ps to +39.2 ps in sign-off
(+23.3 ps in the flow's own timing) with 92.0% of the standard cells in RVT, and levers 2 to 4 were not needed
(run 015).

Bench
~~~~~

The bench runs at 1.111 ns with a patch of the grade's own, ``grade900/tb.patch``, which scales each watchdog
from its count at 1.25 ns to the same time at the run's period (run 012, and the verification notes, Bench at
the 900 MHz grade). ``make grade900-src`` applies it to a copy of the ECO sources in ``build/mcs_900/src``.

Sign-off and views
~~~~~~~~~~~~~~~~~~

``signoff/mcs_900.toml`` includes the grade's locked limits, the base grade's bump file and the shared
``signoff/mcs.common.toml``, with the grade's own modes. The base grade's modes and reset budgets are in
``signoff/mcs.base.toml``, which only the base grade's configurations include. Its ``[frozen]`` table keeps
ports, pins, pin order and outline of the routed 1.1 DEF, with layers V7, M8, V8 and M9. The grade's views and
own checks are those of the base grade, made by ``make grade900-views grade900-own-checks`` from the grade's
routed ECO stage (``build/mcs_900/7_eco``), and ``make abstract-compare`` compares its abstract with the base
grade's. ``make signoff`` builds 1.0, 1.1 and the grade and runs sign-off on all three configurations.


Release 1.3: spare cells and ECO 2
----------------------------------

A block that has taped out is changed in metal. The base layers (wells, implants, diffusion, poly, contacts
and the cells' own shapes) are kept, and only routing and via masks are remade, which needs spare cells in the
base. Releases 1.0 to 1.2 have none, so release 1.3 has two layouts of the 800 MHz grade:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - Content
     - Sign-off configuration and start
   * - ``mcs_spare``
     - release 1.1's function laid out anew from synthesis on the 1.1 floorplan, with the spare set below
     - ``signoff/mcs_spare.toml``, outline, pins, pin order and the V7 to M9 mesh frozen against the routed 1.1
       DEF
   * - ``mcs_eco2``
     - ECO 2 on the routed ``mcs_spare`` database, in metal only
     - ``signoff/mcs_eco2.toml``, base layers, clock tree, outline, pins and mesh frozen against routed
       ``mcs_spare``, no cell added, removed, moved or resized

``mcs_spare`` is what the chip would tape out and a drop-in of 1.1, with the same abstract and bump file.
``mcs_eco2`` is release 1.3. The 900 MHz grade stays as released in 1.2.

Spare set
~~~~~~~~~

The set was fixed and committed (``flow/spare_settings.tcl``, ``spare/clusters.txt``) before the ECO 2 stage was
written, and nothing in it follows ECO 2. Its kinds are the functions that the 1.1 netlist uses most, among the
simple cells that an ECO can combine, all RVT since the base Vt cannot change later:

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - Function
     - Instances in 1.1
     - In a cluster
     - Master
   * - scan flip-flop
     - 12,113 SDFH
     - 2
     - ``SDFHx1``, the design's own kind
   * - inverter
     - 12,063
     - 3
     - ``INVx1``
   * - two-input NOR
     - 3,332
     - 3
     - ``NOR2x1``
   * - AND-OR
     - 3,016 AO21
     - 2
     - ``AO21x1``
   * - two-input AND
     - 2,128
     - 2
     - ``AND2x2``
   * - two-input OR
     - 1,895
     - 2
     - ``OR2x2``
   * - OR-AND
     - 1,382 OA21
     - 1
     - ``OA21x2``
   * - two-input NAND
     - 557
     - 2
     - ``NAND2x1``
   * - XOR
     - 422, and 199 XNOR2
     - 1
     - ``XOR2x1``
   * - buffer for a long net
     - 8,060 BUF
     - 1
     - ``BUFx4f``, LVT in every fourth cluster
   * - tie
     -
     - 2
     - ``TIELOx1``, one for each row of the cluster

The wider AND-OR and OR-AND cells that synthesis also uses often (4,466 OA332, 3,584 AO32) are left out, since
an ECO rarely needs their exact function and the cells above compose it.

A cluster has 21 cells on two abutting rows, about 4.4 um long. The 1.1 netlist has 67,508 logic cells, so 1.5%
is 1,013 cells, or 48 clusters, and one pair of ``cfg_clk`` flip-flops with a tie cell makes 1,011 spare cells.
``flow/spare_sites.tcl`` spreads the clusters over the L from the logic of the routed 1.1 layout, in tiles of
32.4 um (120 rows by 600 sites). A tile less than a quarter covered by rows (under the macros and their halos,
at the notch) gets none, every other tile with 10% logic or more gets one, and the rest go by largest remainder
in proportion to each tile's logic area, so the dense west arm and elbow get two or three clusters a tile. Each
tile's clusters sit on a sub-grid over its rows. The ``cfg_clk`` pair sits at the centre of the 127 ``cfg_clk``
flip-flops, beside the control port. ``make spare-sites`` writes the sites and their reach, which are committed
as ``spare/clusters.txt`` and ``spare/reach.txt``:

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - ECO
     - Clusters
     - Reach, to cluster centres
   * - 88 gates beside the drop counters, ECO 1's size
     - 6 of 17 gates
     - 56.5 um of the counters' centre
   * - 16 flip-flops with four gates each, anywhere
     - 8 of 2 flip-flops
     - 129.2 um of every logic cell, worst at the south-west corner

Stage ``2_6_spares`` (``flow/spares.tcl``) places the clusters after the pins and before global placement, at
the nearest pair of rows with room beside the taps, and fixes them, so that placement, the tree, routing and
fill are built around them. Every gate input and every flip-flop's D pin is on its row's tie cell, and outputs
are open. The gates, tie cells and tie nets are don't-touch, so that repairs leave them. The spare flip-flops
are not, because a don't-touch sink stops the tree builder. Their clock pins are on the ``core_clk`` or
``cfg_clk`` port net, so clock tree synthesis balances them as ordinary sinks of the ungated tree, their SE pins
are on ``scan_en``, and scan stitching takes them into the 16 ``core_clk`` chains and the ``cfg_clk`` chain by
location. An ECO that uses a spare flip-flop therefore changes neither the tree nor the chains.

The set's area is 111.3 um2, 1.1% of the standard-cell area and 0.3 point of the L's utilization, and it adds
96 sinks to ``core_clk`` and two to ``cfg_clk``. Spare cells are not logic of the function and are counted apart
from the placed-instance target.

ECO 2
~~~~~

The change request is in the interface specification (Changes from release 1.1): ``INPUT_DISABLE`` at 0x407,
whose bit ``i`` holds input ``i``'s ``arr_ready`` low, and ``REVISION`` 0x01 in ``CONFIG`` bits 15:8. The RTL, model
and bench changes are patches in ``eco2/``, applied on top of the ECO 1 copy by ``make eco2-src``, described by
``eco2/design.json``, and the patched copy is synthesized as the reference netlist (``make eco2-synth``).

``flow/eco2.tcl`` makes the change on the routed ``mcs_spare`` database:

1. The change's functions are written out in spare kinds from the access registers' inverted outputs: the
   decode of 0x406 and 0x407, the write strobe, 16 registers with their next state and the core reset in the
   last gate, a gate on each ``ready`` and the read-back into ``core_rdata``.
2. Each function goes on the nearest unused spare of its kind. A flip-flop is taken only among the sinks of the
   ungated tree of its own clock, traced to the port through buffers, inverters and clock gates, and the stage
   stops if the reference netlist's registers hang on any other clock or if a chosen flip-flop traces
   elsewhere. ``ready``'s gate goes on the factor pin of the cell that drives ``ready`` alone, which is its
   enable term off the ``full_next`` path, and wide or long new nets take spare buffers, or AND2 and OR2 spares
   with both inputs on one net, within 30 um.
3. Spare inputs leave their ties for the new nets, the wires of every net whose pins changed are destroyed, and
   those nets are routed again on M1 to M7. No cell is added, removed, moved or resized, and fill stays; the
   stage checks that before routing.
4. The stage writes a readable map (``eco2_map.txt``) with each function, its spare, a flip-flop's clock and
   the farthest pin of its output net.

The change's ends are timed on the flow's parasitics and on sign-off's (``make eco2-slack``), because with no
cell to add the mapping must be judged on the figure that binds. ``scripts/mask_layers.py`` lists the GDS layers
whose shapes differ between the two layouts, the masks that the chip remakes (integration notes, Masks of
release 1.3).

Release 1.4: gated RAM clocks
-----------------------------

Every RAM of releases 1.0 to 1.3 is clocked by the ungated ``core_clk``, and the RAM Liberty charges 1.345 pJ
on each edge of ``clk`` whether ``ce_in`` is set or not. Release 1.4 (``mcs_lp``) gates each RAM's clock by its
own enable. It has release 1.3's function exactly, and is laid out anew from synthesis as a drop-in of 1.1
with a spare set, for the chip's next full-mask revision.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - Content
     - Sign-off configuration and start
   * - ``mcs_lp``
     - the ECO 2 copy with ``lp/rtl.patch`` on its RTL, laid out from synthesis on the 1.1 floorplan with the
       spare set below and the 20 RAM gates
     - ``signoff/mcs_lp.toml``, outline, pins, pin order and the V7 to M9 mesh frozen against the routed 1.1
       DEF, goal on ``power_mw``

The model, bench and design description are the ECO 2 copy's. ``lp/design.json`` differs from
``eco2/design.json`` only in the copy's root, and ``make lp-scope`` fails on any other difference.

RAM gates
~~~~~~~~~

Each RAM wrapper holds its own gate (``mcs_ram_clock_gate``, an ``ICGx4``) in front of the macro's ``clk``,
enabled by the wrapper's ``ce`` and opened by ``scan_en``. The x1 gate of the other registers would drive
about 27 fF of pin and wire with 385 ps of slew at SS, over the macro's 227 ps limit. The enables are those of
release 1.3's ``ce_in``, the queue manager's ``write | read_issue`` and the classifier's access and lookup
terms. The table's reset term stays on ``ce_in`` alone, because it comes from the port and would make the gate's
enable late. A RAM with ``ce`` low neither reads nor writes, and every register fed by read data loads only in
the cycle after its read (landing, classified and table-read registers), so the function does not change.

With the clock stopped, a RAM keeps its last read word, so a load in a wrong cycle would take a stale word with
good parity and show no unknown. The RTL therefore asserts, in every simulation of the bench, that each macro's
clock rises exactly in the cycles with its ``ce`` set (outside shift), and that each of those registers loads
only in the cycle after its own read. The cases ``tests/cases/lp_*.patch`` break each assertion once
(``make lp-assertions-bad``).

Power goal
~~~~~~~~~~

The chip's power budget is set at sustained load, so release 1.4 is judged in the workload's measuring phase,
1,168 cycles from 32 cycles after arrivals are enabled. The locked bench fixes its times, 2268.75 to 3728.75 ns
of the run (``make lp-power-window``, ``lp/power_window.txt``), and both the baseline and ``mcs_lp`` set them
as sign-off's ``[power]`` window. The baseline is sign-off's power of the routed 1.3 layout in that window,
from ``signoff/mcs_eco2_window.toml``, which differs from ``signoff/mcs_eco2.toml`` only in ``[power]`` (run
020).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure at TT, mW
     - Whole run
     - Window
   * - ``power_mw``
     - 119.4
     - 120.8
   * - of which RAM clock pins (20 x 2.69 pJ x 800 MHz)
     - 43.0
     - 43.1

The goal is 20% below the window's baseline: ``power_mw`` at most 0.8 x 120.8 = 96.6 mW, in
``signoff/mcs_lp.toml``. Static IR is judged at the window's power, the higher of the two.

The bench run gives each RAM's accesses in the window (``lp/power_window.txt``). A group-table macro is
enabled in 570 to 598 of the 1,168 cycles (about half) and a descriptor RAM in 170 to 204 (about one in six),
5,365 accesses in all. At 2.69 pJ an access the 20 clock pins take 9.9 mW in the window instead of 43.1, so the
block should come to about 88 mW there, 27% below the baseline, before the 20 gates' own power. Over the whole
run the enable rates are 11.6% to 12.2% for the tables and 5.0% to 5.5% for the descriptor RAMs.

A gate held open costs only 2.2 mW, which the total does not reveal. The run record of ``mcs_lp`` therefore
gives each RAM's clock-pin power from sign-off's power by instance against 2.69 pJ for each access counted
(``scripts/ram_clock_power.py``), beside the assertions above.

Timing hazards
~~~~~~~~~~~~~~

The gate's enable must meet its setup at the gate's own clock pin, one gate delay (about 79 ps at SS) ahead of
the macro's. The macro's clock moves one stage down the tree into a stage that no other sink shares, so the tree
is balanced through the gates, and both sides of every RAM are timed with the RAM derates (address, data, ``we``
and ``ce`` into the macro, and read data into the landing, classified and table-read registers). In shift the
gates are open, so the shift timing of the RAM pins is that of 1.3. Each gate is placed fixed on the nearest free
sites outside its macro's halo, level with the clock pin (``flow/ram_gates.tcl``), ahead of global placement.

Spare set of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The set is release 1.3's, with a floor of clusters at the register groups that a register-map change touches,
the commonest metal ECO: four at the control core's registers and two at each classifier's table registers,
in the eligible tile nearest each group's centre and on top of the tiles' share (``flow/settings_lp.tcl``).
``make lp-spare-sites`` derives the sites and their reach from the routed 1.1 layout (``lp/spare_clusters.txt``,
``lp/spare_reach.txt``), before any layout of release 1.4. The set has 55 clusters and the cfg_clk pair.
A change of ECO 2's size (16 flops and 168 gates, 10 clusters) finds its clusters within 52.6 um of the
control core's centre and 82.6 um of its farthest register, and within 48.5 and 55.2 um of the first
classifier's table registers.

Release 1.5: the compact outline
--------------------------------

The chip's next revision gives each pipe's blocks a fifth less area. Release 1.5 (``mcs_compact``) is release
1.4's function, sources, constraints and bench laid out anew on a smaller L. It is not a drop-in of 1.1: the
chip's slot, the abstract and the bump array change with it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - Content
     - Sign-off configuration and start
   * - ``mcs_compact``
     - release 1.4's netlist laid out from synthesis on the compact L with the spare set below and the 20 RAM
       gates (``flow/settings_compact.tcl``, ``compact/compact.mk``)
     - ``signoff/mcs_compact.toml``, the locked compact limits, the compact bumps, the 1.4 power window and a
       goal on ``power_mw``, no frozen layers

Outline
~~~~~~~

The L keeps its 1.6:1 bounding box and notched northeast quarter, at the largest size on the placement grid
within 80% of 1.1's 53,617.5 um2. The die area is 42,834.4 um2 (79.9%), 4,848 sites by 606 rows, with the core
4.32 um inside. The locked limits hold only the bounding box, so ``flow/settings_compact.tcl`` carries the
polygon and the utilization figure, and the floorplan check and the notch route read both from there. The
floorplan check fails on the compact floorplan with the notch filled in (``make compact-floorplan-bad``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (um)
   * - Die polygon
     - (0, 0), (261.792, 0), (261.792, 81.810), (130.896, 81.810), (130.896, 163.620), (0, 163.620)
   * - Core polygon
     - (4.320, 4.320), (257.472, 4.320), (257.472, 77.490), (126.576, 77.490), (126.576, 159.300),
       (4.320, 159.300)
   * - Bounding-box die area
     - 42,834.4 um2
   * - Core area of the L
     - 28,524.9 um2

1.1's floorplan count (cells after the scan swap, taps and macros, 16,641 um2) fills 58.3% of this core, and
the floorplan check holds the compact layout to 58.3% within one point. The standard cells then fill about half
of what the macros and their halos leave, against about a third in 1.1.

Routing demand
~~~~~~~~~~~~~~

The 20 RAMs (7,405 um2) block M1 to M4 in both outlines, so the area open to M2 to M4 falls by 27% (28,770 to
21,120 um2), and by 28% in the northwest arm. With wire length a tenth shorter, demand per track was estimated
to rise by about 23% on M2 to M4 and 18% over M2 to M7, most in the matching core, the northwest arm and the
channels between RAM pairs. The first run judges that estimate region by region
(``scripts/congestion_regions.py``). Its demand is the length of the global route's guides along each layer's
direction, and its capacity is the area open to each layer over the layer's pitch, RAMs taken out of M1 to M4.

The first run (run 024) met the estimate of capacity but not of demand. Capacity on M2 to M4 fell by 24.6%
over the die, while wire length did not fall (the global route's 665,756 um against 651,217 um for 1.4), so
demand per track rose by 32.6% on M2 to M4 and 31.2% over M2 to M7. The rise was 12.9% in the matching core,
23.2% in the northwest arm and 32.7% in the southeast arm. The cells spread to the placement density of 1.4
in both outlines, so local wiring, which dominates the length, does not shrink with the die. The global route
still ended without overflow.

Floorplan of the compact L
~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions, the data flow and the macro rules are 1.1's (see Floorplan): pairs back to back, pins facing the
logic, no macro on an edge with M4 ports. Two settings change, both from the first run.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Setting
     - 1.1
     - Compact
     - Reason
   * - Pin keep-out of the macros from the west and notch edges
     - 17.28 um
     - 15.66 um
     - The four north pairs of the northwest arm need 71.44 um of RAM and three channels of 6.048 um, 89.6 um,
       where 17.28 um leaves 87.7 um. The first run took 16.2 um (89.9 um). The keep-out must carry about 116
       ``arr_`` pins and 80 ``deq_`` pins that face a RAM's height, which need 4.2 and 2.9 um of M3 tracks to
       turn in.
   * - Pair pitch
     - even spread, each start snapped
     - a multiple of the 0.432 um grid
     - Snapping each start in the first run left channels of 5.9 um in the northwest arm. A pitch of 24.192 um
       gives channels of 6.332 um, and the four pairs end at 110.74 um, inside the keep-out of the notch edge.

With those changes (run 025) placed setup rose from -3.3 to +20.2 ps and the tightest spot of the global route
from 123% to 110% of what detailed routing can fill, with no overflow. The first run's worst paths were grant
paths of the matching core, which detoured 30 um to a net of fanout 30. No pair was moved: the demand of the
channels stayed low (30.7% of their tracks against 88% in the matching core), and the southeast arm's first-round
overflow lay on one M6 row over a RAM pair, which the rip-up cleared.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Macros
     - Northwest arm, y = 116.64 um
     - Southeast arm and elbow
   * - Queue RAMs 0 to 7
     - pairs at x = 20.304, 44.496, 68.688 and 92.880 um
     -
   * - Queue RAMs 8 to 13
     -
     - pairs at x = 146.880, 177.984 and 209.088 um on the south edge
   * - Queue RAMs 14 and 15
     -
     - pair at (233.280, 34.560) um at the east edge
   * - Group tables
     -
     - pairs at x = 19.872 and 42.336 um, y = 38.88 um

Spare set of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

The rule is release 1.4's, with its floors at the control core's and the classifiers' table registers. The sites
come from the compact placement without spares (``make compact-spare-sites``), before the layout with spares.
A placed database has about 7% fewer cells than a routed one, so the set is sized at 1.5% of release 1.4's
routed count of 70,633 logic cells rather than of the 62,702 that the placement holds. That gives 50 clusters
before the floors and 53 with them, and the cfg_clk pair, 1,116 spares. ``compact/spare_reach.txt`` states the
reach: a change of ECO 2's size finds its clusters within 55.7 um of the control core's centre and 67.1 um of
its farthest register.

Supply and bumps
~~~~~~~~~~~~~~~~

The grid is 1.1's: the lower grid and RAM straps, and the M8 and M9 mesh of 2 um straps every 10.8 um. The bump
array keeps 1.1's pitch of 43.2 um for each rail with VSS offset by half a pitch, centred on the compact L's
bounding box: 12 columns and 8 rows of bumps at 21.6 um, 12.096 um in from the west and east edges and 6.21 um
from the south and north. Seven rows would centre too, but put one row on the notch's floor, where three bumps
would land on the edge. ``make compact-bumps`` writes the feed points into ``signoff/mcs_compact.bumps.toml``, 18
bumps on each rail. The power density rises by about a quarter under the same pitch, so the drop was expected
near 1.6%.

Sign-off and views
~~~~~~~~~~~~~~~~~~

``signoff/mcs_compact.toml`` includes ``signoff/mcs_compact.limits.toml`` (the 800 MHz limits with the compact
die area), the compact bumps, the common settings and the base grade's modes, with the 1.4 design description,
the compact netlist, the 1.4 ``[power]`` window and a goal of at most 88.2 mW (release 1.4's 87.34 mW and 1% for
the repairs of a new layout). It has no ``[frozen]`` table. The abstract comparison's mode for a new outline holds
the pins to 1.1's by name, layer, edge and order, and the M9 supply shapes by width and pitch, and holds the M8
straps and the V7 and V8 arrays to 1.1's from the DEFs. Views and own checks are those of ``mcs_lp``, with the
floorplan check at the compact outline, leakage against release 1.4's and the notch route on the compact
abstract.

Release 1.6: the 900 MHz grade on the compact L
-----------------------------------------------

The chip's next revision places each pipe's scheduler in the compact slot, and its faster product needs a
900 MHz scheduler there. Release 1.6 (``mcs_compact_900``) is release 1.5 at 900 MHz: release 1.4's function
laid out anew on the compact L under the 1.2 grade's constraints. Releases 1.0 to 1.5, the 1.2 grade among
them, stay as released.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - Content
     - Sign-off configuration and start
   * - ``mcs_compact_900``
     - the 1.4 copy's netlist at 1.111 ns on 1.5's floorplan, with its own spare sites and the 20 RAM gates
       (``flow/settings_compact_900.tcl``, ``compact900/compact900.mk``)
     - ``signoff/mcs_compact_900.toml``, the locked compact 900 MHz limits, the compact bumps, the grade's window
       and power goal, frozen against the routed ``mcs_compact``

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function is release 1.4's exactly, so ``REVISION`` stays 0x01. The RTL is the 1.4 copy, and a change to it
is the last lever, taken only as a patch of its own with its path report. The die polygon, pins, abstract,
M8 and M9 mesh, V7 and V8 arrays, bumps and macro placement are 1.5's, and the ``[frozen]`` table holds the
ports, pins, pin order, outline and the layers V7 to M9 to the routed ``mcs_compact``. The RAM gates, the 17
chains and the spare-set rule of 1.5 stay: the sites come from the grade's own placement without spares
(``make compact900-spare-sites``), sized on 1.4's routed count of 70,633 cells.

``core_clk`` runs at 1.111 ns with 25 ps of setup and 8 ps of hold uncertainty, and the port and reset budgets
keep their picoseconds, as in ``constraints/mcs_900_*.sdc`` of the 1.2 grade, which name only registers and
ports and apply to the 1.4 netlist unchanged. Shift keeps the base grade's constraints. The locked limits
``signoff/mcs_compact_900.limits.toml`` are the 900 MHz limits with the compact die goal, and count 3.375 and
4.5 mW per macro for static drop.

The design description ``compact900/design.json`` is 1.4's with ``core_clk`` at 1.111 ns. The bench patch
``compact900/tb.patch`` scales each watchdog from cycles of the 1.25 ns clock to the same time at the run's
period, by the rule of the 1.2 grade's patch, and changes no check or stimulus. The model's counter-read window
of 26 cycles is not scaled. A read clears its counter at one ``core_clk`` edge, and the checker keeps a copy for
each edge at which the crossing may take it, so the window does not follow from the clock ratio (run 030).

Power goal
~~~~~~~~~~

Release 1.5 takes 87.60 mW in its window (run 026), 2.59 mW of it leakage and 76.59 mW the macros. The dynamic
85.01 mW scaled by 900/800 gives 95.64 mW, and 98.23 mW with the leakage. A faster layout adds LVT cells, larger
drivers and hold buffers, so the allowance for them is what they cost the 1.2 grade: its standard-cell power in
its window at 1.111 ns less 9/8 of release 1.1's at 1.25 ns, both measured by sign-off's power run on the
released layouts before any power figure of the new grade was read (run 028).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Standard cells in the window (all but the macro class)
     - 1.1, 1.25 ns
     - 1.2 grade, 1.111 ns
   * - Measured
     - 11.154 mW
     - 12.216 mW
   * - 9/8 of 1.1's
     -
     - 12.548 mW

The allowance is 12.216 - 12.548 = -0.33 mW, since the 1.2 grade's recovery to RVT on the global routes more
than paid for its repairs. 98.23 - 0.33 = 97.90 mW lies below the floor of 1% above the scaled figure, so the
goal on ``power_mw`` is 99.2 mW. The window is the workload's measuring phase at the grade's period, the same
1,168 cycles, from 2,265.144 to 3,563.960 ns (``make compact900-power-window``).

Budget and levers
~~~~~~~~~~~~~~~~~

The grade takes 139 ps from every ``core_clk`` path. Sign-off read +70.1 ps on release 1.5 and the flow +54.4
ps, so the flow's worklist was expected near -85 ps. It read -84.6 ps, with 678 failing endpoints, all on logic
depth in RVT (run 029). The levers are judged in the flow's figures and the closure in sign-off's, in the order
that costs least:

1. Vt: synthesis and every repair map to RVT and LVT at 1.111 ns, and on the global routes all slack above the
   routed margin goes back to RVT and smaller cells (``recover_power_percent`` 100), as in the 1.2 grade.
2. Clock: tighter balance, and skew only where a report shows one-sided paths. A RAM gate's clock must not come
   earlier, since its enable had +146.8 ps at 1.25 ns and so +7.8 ps at the grade's clock.
3. Placement: the registers of the worst classes beside their RAMs, and the high-fanout nets of the drop FIFOs
   buffered by what the placed report shows.
4. RTL, as above.

The first lever closed the flow's timing (run 030), so the others were not taken.

Release 1.7: the 4,096-group derivative
---------------------------------------

Chips of the next family need 4,096 multicast groups per pipe, four times the block's table. Release 1.7
(``mcs_4k``) is release 1.4's function at 800 MHz with each copy of the group table in one
``fakeram7_256x256`` in place of two ``fakeram7_256x32``, on the L of the RTL freeze. Releases 1.0 to 1.6 stay
as released. The interface specification gives the derivative's ports, registers and table access in its
section The 4,096-group derivative.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - Content
     - Sign-off configuration and start
   * - ``mcs_4k``
     - the 1.4 copy with the derivative's RTL, model and bench patches (``table4k/``), on the L with its own
       settings (``flow/settings_4k.tcl``, ``table4k/table4k.mk``)
     - ``signoff/mcs_4k.toml``, the locked 4k limits, the base bumps, the derivative's window, frozen against
       the routed ``mcs_lp``

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_256x34``
     - 16
     - 8.93 x 42.0
     - descriptor RAM of each input, as before
   * - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - one table copy each, 256 words of 16 groups

Group ``g`` is in word ``g[11:4]``, bits ``16*g[3:0]`` to ``16*g[3:0]+15``. The macro has all 523 signal pins on
one 84 um edge on M4 and no write mask. Its Liberty view is typical only, like the other fakerams, so the RAM
derates of this plan apply to it unchanged. The locked constraints name only the base's macros, so
``constraints/mcs_4k_tables.sdc`` gives the new macro the same four derates and is read after the locked file
in every mode and stage. Two of the new macros take 4,181.5 um2 more than the four they replace.

The project's own simulation model (``models/fakeram7_256x256.sv``) replaces the word on a write and returns
the old word, as the other two models do.

Table access
~~~~~~~~~~~~

A table write is a read-modify-write, because the macro has no write mask. Each copy reads the word into a
256-bit merge register of its own, and the word goes back with the 32 written bits replaced by a 2:1 select per
bit on the way to ``wd_in``. The write is looked for from the second cycle after the later of the two reads,
since the read data lands in the cycle after the read and the merge register holds it only at the end of that
cycle (review item T2). Both copies write in one common cycle, so a reset stops both writes or neither and the
copies never differ (T3). A unit between the two classifiers makes that choice from each copy's merge-ready flag
and its lookup of the cycle.

The longest write takes 18 cycles from the first pending cycle, against 8 for a read, so a table write takes at
most three slots more than a register access and a read two, as the interface specification states.

Floorplan
~~~~~~~~~

The derivative keeps the L of the RTL freeze, its die polygon (53,617.5 um2 bounding), supply pins, M8 and M9
mesh and bumps, so that it takes the 800 MHz grade's place in the pipe. Every pin outside ``arr_`` keeps its
place, and each input's ``arr_`` pins stay together on the west edge in 1.4's order, the two new group bits
after the others. The derivative's floorplan count is 21,147.6 um2 (cells after the scan swap, taps and macros),
58.5% of the core, and its floorplan check holds it to that within one point. The 46% of the base fixed the
outline at the RTL freeze, and the derivative keeps the outline, so the check cannot hold it to 46%
(review item T4). ``flow/settings_4k.tcl`` names the 256x256 wherever macros are found by master, for the
libraries, halos and RAM straps.

The table macros cannot stand beside their own inputs' pins. At 84 um tall, the west column between the south
edge's pin keep-out (17.28 um) and the north row's halo (133.92 um) holds one of them, the north row cannot
move east far enough to free the column, and the southeast arm's core is 82.89 um tall (T1). Both copies
therefore stand back to back in the west column's lower half, from x 21.60 to 88.10 um and y 17.28 to 101.28
um. Copy 0 faces the west edge, below the northwest arm that its lookups feed. Copy 1 faces the elbow and the
southeast arm that its lookups feed, so it leaves its arrival pins, and its lookup reaches the macro 58.5 ps
later than copy 0's at placement, on paths with over 600 ps of slack (run 032). The descriptor RAMs keep their
places. Each table macro's M4 supply pins get M5 straps at 2.16 um, as the other RAMs do.

Power
~~~~~

For static drop each ``fakeram7_256x256`` counts 32 mW, the specification's 4 mW for a ``fakeram7_256x32``
scaled by the columns read per access (256 against 32), which is also their area ratio of 7.96. This is an
estimate, as every RAM figure here. The macros' load rises from 64 to 112 mW, most of the rise in the west arm,
and the lower grid is strengthened there if the drop map shows it. Power on the workload has no goal in the
derivative and is reported against release 1.4's in the same window.

Budget
~~~~~~

Release 1.4 signed off at +70.7 ps at SS (run 023). Two classes are new or changed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.4 on this L
     - Expected
     - Placed (run 032)
   * - read data through the 16:1 select to the classified register
     - +270.5 ps (flow, run 022)
     - over +150 ps
     - +318.6 ps
   * - merge register through the 2:1 select to ``wd_in``, in the macro-input class
     - +56.9 ps for the class (run 022)
     - the tighter of the two
     - +880.8 ps, class +302.2 ps

The 16:1 select adds two levels of 2:1 selection to the base's macro and half selects. The single-cycle grant
stays the expected critical path.
