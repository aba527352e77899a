Interface specification
=======================

Antigorite-MCS schedules the crossbar of one switching pipe. Sixteen inputs deliver cell descriptors, each
a buffer pointer and a multicast group ID. The block looks up the group's 16-bit fanout bitmap, queues the
descriptor in one of ``QUEUES`` fanout-class queues of its input, and makes one crossbar match every
8-cycle slot. Each match configures the crossbar for one slot and returns a dequeue notice for every input
that sends a cell. This page defines everything that can be seen at the ports and registers of release 1.3,
the current interface. Its changes from releases 1.0 and 1.1 are listed at the end, together with the 900 MHz
grade of release 1.2, which keeps the function of release 1.1. The implementation plan is in the plan
document.

Conventions
-----------

A cycle is one period of ``core_clk``; it ends at a rising edge, where registers take their next value.
"At the end of cycle t" means at that edge. A transfer on a valid/ready pair happens at an edge where
valid, ready and the interface's reset input (high when not in reset) are all sampled high. Bit ``i`` of a
per-input vector belongs to input ``i``; field ``i`` of a packed bus is ``[W*i +: W]``. Input ``i`` has the
local index ``k = i mod 8`` and belongs to classifier copy ``i / 8``.

The parameter ``QUEUES`` (3 to 5, 3 as built) sets the queues per input. Each queue holds at most
``DEPTH = 256 / QUEUES`` cells (integer division, 85 as built). There are ``HEADS = 16 * QUEUES`` queue
heads, numbered ``h = QUEUES * i + q`` for queue ``q`` of input ``i``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Scheduler clock, 800 MHz, or 900 MHz in the 900 MHz grade.
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Synchronous reset of the scheduler, active low.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Control port clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - Synchronous reset of the control port, active low.
   * - ``arr_valid``
     - in
     - 16
     - core_clk
     - A descriptor is offered on input ``i``.
   * - ``arr_ready``
     - out
     - 16
     - core_clk
     - Input ``i`` takes a descriptor at this edge if one is offered.
   * - ``arr_pointer``
     - in
     - 16 x 17
     - core_clk
     - Buffer pointer of the offered descriptor.
   * - ``arr_group``
     - in
     - 16 x 10
     - core_clk
     - Multicast group ID of the offered descriptor (0 to 1023).
   * - ``deq_valid``
     - out
     - 16
     - core_clk
     - A dequeue notice for input ``i`` is presented in this cycle.
   * - ``deq_last``
     - out
     - 16
     - core_clk
     - The buffer is finished and may be freed.
   * - ``deq_error``
     - out
     - 16
     - core_clk
     - The descriptor failed its parity check and was dropped.
   * - ``deq_pointer``
     - out
     - 16 x 17
     - core_clk
     - Pointer of the notice.
   * - ``xbar_valid``
     - out
     - 16
     - core_clk
     - Output ``o`` takes a cell in this slot.
   * - ``xbar_input``
     - out
     - 16 x 4
     - core_clk
     - The input that output ``o`` is connected to.
   * - ``ctl_req``
     - in
     - 1
     - cfg_clk
     - Control request, four-phase handshake.
   * - ``ctl_write``
     - in
     - 1
     - cfg_clk
     - The request is a write.
   * - ``ctl_addr``
     - in
     - 12
     - cfg_clk
     - Word address of the register.
   * - ``ctl_wdata``
     - in
     - 32
     - cfg_clk
     - Write data.
   * - ``ctl_ack``
     - out
     - 1
     - cfg_clk
     - The request is done.
   * - ``ctl_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``ctl_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs. Chains 0 to 15 are clocked by ``core_clk``, chain 16 by ``cfg_clk``.
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs. Low in the RTL, which has no chains.

Every output is driven straight from a register. Every input is captured by a register before any logic,
except the two resets and ``scan_en``.

Slot timing
-----------

Each scheduler unit counts cycles of the slot from 0 to 7. The count is 7 while ``core_rst_n`` is low, so
the first cycle after the reset ends (the cycle after the first edge at which ``core_rst_n`` is sampled
high) is cycle 0 of slot 0. The slot boundary of slot ``n`` is the start of its cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - The request matrix samples every head as it stands in this cycle (valid, residue bitmap, level).
   * - 1 to 6
     - Grant and accept of iterations 1, 2 and 3, one cycle each.
   * - 7
     - At the end of the cycle the match is applied to the heads and registered at the output ports.
   * - 0 of the next slot
     - ``xbar_valid``, ``xbar_input`` and the match notices on ``deq_*`` are at the pins for this cycle.

A match therefore reaches the pins 8 cycles after its slot boundary, and a new configuration follows
every 8 cycles.

Descriptor arrival
------------------

Each input has an input register for one descriptor. ``arr_ready[i]`` is high in a cycle exactly when the
arrival enable (``CONTROL.ARRIVAL_ENABLE``) is set, bit ``i`` of ``INPUT_DISABLE`` is clear and input ``i``'s
input register is empty in that cycle. The register is empty after reset. A transfer at the end of cycle
``t`` fills it from cycle ``t+1``, so ``arr_ready[i]`` is low in cycle ``t+1``.

``ARRIVAL_ENABLE`` gates all inputs, and ``INPUT_DISABLE`` stops single ones. A disabled input takes no new
descriptor, but the cells that it already holds in its input register, classified register and queues are
looked up, dispatched, matched and delivered as usual, with their notices. The input therefore drains, and
``EMPTY`` bit ``i`` shows when it holds no cell. The other inputs are not affected.

Input ``i`` looks up its group in cycle ``k`` of the slot. In cycle ``k`` the lookup issues when the input
register is full, the input's classified register is empty, and the cycle is not taken by a table access
(see the rule of group table against lookup under `Registers`_). The input register is then empty from
cycle ``k+1``. In cycle ``k+1`` the table returns the bitmap, and the descriptor enters the classified
register at the end of that cycle.

In cycle ``k+2`` the classified descriptor is dispatched:

- A zero bitmap is dropped. It produces a drop notice with ``deq_last`` set and ``deq_error`` clear, is
  counted in ``ZERO_DROPS`` and uses no queue space.
- Otherwise its class ``c`` is the hash of the bitmap (below). When queue ``c`` of the input has space the
  descriptor is sent to the queue manager. When it has none, the descriptor stays in the classified
  register and is dispatched again in cycle ``k+2`` of each later slot. While it waits no lookup issues for
  that input, so the input register stays full and ``arr_ready[i]`` low.

A descriptor sent in cycle ``k+2`` is enqueued at the end of cycle ``e = (k + 4) mod 8``, two cycles later.
The cell's pointer, bitmap and an even parity bit over both form the 34-bit descriptor (bits 16:0 pointer,
32:17 bitmap, 33 parity). A dispatch in cycle ``t`` judges space from the queue's occupancy after the edge
that ended cycle ``t-2``. That cannot miss the input's previous enqueue, because an input sends at most one
descriptor per slot.

Class hash. With ``b`` the bitmap, ``f = b[3:0] ^ b[7:4] ^ b[11:8] ^ b[15:12]`` and the class is
``f mod QUEUES``.

Queues
------

A queue holds its cells in arrival order. The oldest is the head, held with its residue bitmap (the
outputs that the cell still has to reach) in registers. The second oldest is in the next-descriptor
register, and the rest are in the input's descriptor RAM. Occupancy counts all three and is at most
``DEPTH``.

Enqueue at the end of cycle ``e``. The rules are applied to the queue's state after every other change at
that edge (an advance, a read landing):

1. If the queue is empty and no read of its RAM is pending, the cell becomes the head, with its bitmap as
   residue.
2. Otherwise, if the next-descriptor register is empty, the RAM part is empty and no read is pending, the
   cell goes to the next-descriptor register.
3. Otherwise it is written to the RAM behind the queue's other RAM entries.

Refill. When a queue's next-descriptor register (or its head) is empty and its RAM part is not, the queue
manager reads the oldest RAM entry in the first cycle that has no enqueue write to the RAM, no other read in
flight and at most two of the input's drop notices found and not yet presented (a notice at the pins in the
read's cycle no longer counts, and a zero-bitmap drop counts from the end of cycle ``k+4``), lowest queue
number first. The last condition keeps the input's notice buffer from overflowing, since a read can add one
drop and an arrival another before the next read. The read data is registered at the end of the following
cycle and lands, after its parity check, at the end of the cycle after that: a read in cycle ``r`` lands at
the end of cycle ``r+2`` and fills the head if it is empty, else the next-descriptor register. A read is in
flight, and pending for its queue, from cycle ``r`` until it lands, so the next read is issued in cycle
``r+3`` at the earliest. A queue advanced at the end of cycle 7 is normally read in cycle 0 and refilled at
the end of cycle 2.

Parity. Every descriptor is checked when it enters a head or next-descriptor register, from an arrival or
from the RAM. One that fails is dropped: it produces a notice with ``deq_error`` set and ``deq_last`` clear,
is counted in ``PARITY_DROPS``, leaves the queue, and its place is filled by the entry behind it (a further
read in the same slot). The pointer of an error notice is bits 16:0 of the descriptor as it was checked
(from the arrival, or as read from the RAM). It is given for the buffer manager's error log and must never
be freed, because one parity bit cannot tell which field is wrong. The buffer manager recovers that buffer
by its own means.

Ordering. Cells of one queue leave in arrival order. Cells of one input in different queues can pass one
another. A cell's group is looked up once, so after ``GROUP_TABLE`` is rewritten, a cell looked up before
the write and a cell of the same group looked up after it can be in different queues. Their order is free
until the earlier cell has left. Software that needs the order kept stops arrivals, waits for ``EMPTY`` and
then rewrites the group.

Matching
--------

At cycle 0 every head ``h`` presents its valid bit, residue ``R[h]`` and level ``L[h]`` (0 to 3). The block
keeps a grant pointer ``gp[o]`` (0 to ``HEADS-1``) for each output and an accept pointer ``ap[i]`` (0 to
``QUEUES-1``) for each input, all 0 after reset. Three iterations follow. Before the first, every output is
free and every input unmatched.

Request. Head ``h = (i, q)`` requests output ``o`` when it is valid, ``R[h]`` has bit ``o``, output ``o``
is free, and input ``i`` is unmatched or matched to queue ``q``.

Grant. Each output with requests takes the highest level among them, and of the heads at that level grants
the first one at or after ``gp[o]``, counting upward and wrapping after ``HEADS-1``.

Accept. An unmatched input with grants takes the highest level among its granted queues, and of those at
that level accepts the first at or after ``ap[i]``, wrapping after ``QUEUES-1``. An input matched to
queue ``q`` accepts the grants to ``q``. The input accepts every grant to the accepted queue. Each of those
outputs becomes matched to the input, and the input is matched to the queue.

Pointer update. Only in iteration 1: an output whose grant was accepted sets ``gp[o]`` to one past the
granted head (wrapping), and an input that accepted sets ``ap[i]`` to one past the accepted queue.

Application at the end of cycle 7. For each matched input, the matched outputs are cleared from the
queue's residue. When the residue becomes zero the head leaves: the next-descriptor register becomes the
head, or the head is empty when that register is empty. In cycle 0 of the next slot, ``xbar_valid[o]`` is
high for each matched output with ``xbar_input[o]`` naming its input, and input ``i`` presents a match
notice with the head's pointer, ``deq_last`` set when the residue became zero and ``deq_error`` clear.
``xbar_valid`` is high only in cycle 0. ``xbar_input[o]`` changes only when output ``o`` is matched, and is 0
after a core reset.

An input sends at most one cell per slot, and every output carries at most one.

Age and level
-------------

Each head has an age, the number of cycle-7 edges since its cell became head, not counting the edge at
which it did, saturating at 255. At the end of each cycle 7 the level is set from the updated age with the
thresholds ``T1``, ``T2`` and ``T3`` of ``THRESHOLDS``: 3 when age is at least ``T3``, else 2 at least
``T2``, else 1 at least ``T1``, else 0. A head is sampled at cycle 0, so it always presents the level of its
own age.

With the reset values of ``THRESHOLDS`` the levels are reached at these ages:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Age (slots)
     - Time as head at 800 MHz
   * - 0
     - 0 and 1
     - under 20 ns
   * - 1
     - 2 to 7
     - 20 to 80 ns
   * - 2
     - 8 to 31
     - 80 to 320 ns
   * - 3
     - 32 and above
     - 320 ns and more

Notices
-------

Each input has one notice port. Match notices appear only in cycle 0 of a slot. Drop notices (zero bitmap
and parity) appear only in cycles 1 to 7, in the order in which the drops were found, within 24 cycles of
the drop. A zero-bitmap drop takes its place in this order at the end of cycle ``k+4``, and a parity drop at
the edge at which it is found. Drops of one edge come in the order zero bitmap, RAM read, arrival. A notice
is presented for exactly one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Notice
     - deq_last
     - deq_error
     - Meaning
   * - Match, cell finished
     - 1
     - 0
     - The cell has reached every output of its bitmap; free the buffer.
   * - Match, cell not finished
     - 0
     - 0
     - The cell goes to the outputs named by this slot's configuration; keep the buffer.
   * - Zero bitmap drop
     - 1
     - 0
     - The group had no outputs; free the buffer.
   * - Parity drop
     - 0
     - 1
     - The descriptor was corrupt; its pointer field as checked, for the error log, never to be freed.

Control port
------------

The control port runs on ``cfg_clk`` with a four-phase handshake:

1. The host drives ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` and raises ``ctl_req``, holding all of
   them until it sees ``ctl_ack`` high.
2. The block performs the access and raises ``ctl_ack``. After a read, ``ctl_rdata`` holds the data while
   ``ctl_ack`` is high.
3. The host lowers ``ctl_req``.
4. The block lowers ``ctl_ack``. The host raises ``ctl_req`` again only after it has seen ``ctl_ack`` low.

The port samples its inputs at every ``cfg_clk`` edge. The access itself is made in the ``core_clk`` domain.
A register access takes 5 or 6 ``cfg_clk`` cycles from the edge that first samples ``ctl_req`` high to the
edge that first samples ``ctl_ack`` high, and a group table access at most two slots more. Accesses are
performed one at a time in the order that the host makes them.

Registers
---------

Addresses are word addresses on ``ctl_addr``. Reads of an address not listed return 0 and writes to it are
ignored. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000-0x1FF
     - ``GROUP_TABLE[w]``
     - RW
     - none
     - Bits 15:0 are the bitmap of group ``2w`` and bits 31:16 that of group ``2w+1``. Bit ``o`` of a bitmap
       selects output ``o``. Written to both table copies at once, read from copy 0.
   * - 0x400
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ARRIVAL_ENABLE``: inputs take descriptors.
   * - 0x401
     - ``THRESHOLDS``
     - RW
     - 0x00200802
     - Bits 7:0 ``T1``, 15:8 ``T2``, 23:16 ``T3``, ages in slots (2, 8 and 32 at reset).
   * - 0x402
     - ``INJECT``
     - RW
     - 0
     - Bits 3:0 ``INPUT``, bit 8 ``ARM``. While ``ARM`` is set, the next descriptor of input ``INPUT`` that
       is sent to a queue carries inverted parity, and ``ARM`` then clears. For tests of the parity check.
   * - 0x403
     - ``EMPTY``
     - RO
     - 0xFFFF
     - Bit ``i``: input ``i`` holds no cell: none in its input register, in its lookup, in its classified
       register, on its way to a queue or in its queues.
   * - 0x404
     - ``ZERO_DROPS``
     - RC
     - 0
     - Descriptors dropped for a zero bitmap since the last read, wrapping at 2^32.
   * - 0x405
     - ``PARITY_DROPS``
     - RC
     - 0
     - Descriptors dropped for a parity error since the last read, wrapping at 2^32.
   * - 0x406
     - ``CONFIG``
     - RO
     - 0x00000103
     - Bits 2:0 ``QUEUES``, the queues per input (3 as built). Bits 15:8 ``REVISION``, 0x01.
   * - 0x407
     - ``INPUT_DISABLE``
     - RW
     - 0
     - Bit ``i`` set holds ``arr_ready[i]`` low. Cells that input ``i`` already holds are still scheduled and
       delivered (see `Descriptor arrival`_).

RC registers are cleared by a read. A read of ``ZERO_DROPS`` or ``PARITY_DROPS`` returns the count and clears
it at the same ``core_clk`` edge, the edge at which the core side captures the read data. A drop that the
counter takes at that edge starts the new count, so every drop is counted exactly once, either in the value
read or in the new count. That holds for a parity drop that has been found but is still on its way to the
counter. A zero-bitmap drop reaches ``ZERO_DROPS`` at the end of cycle ``k+3``, and a parity drop reaches
``PARITY_DROPS`` three or four edges after the edge at which it is found. Writes to either counter are
ignored.

``REVISION`` reads 0x01 in release 1.3. Releases 1.0 to 1.2, the 900 MHz grade included, read 0 there, have
no ``INPUT_DISABLE`` and treat 0x407 as an address not listed. Software must read ``REVISION`` before it relies
on ``INPUT_DISABLE``.

Where a control access and the scheduler meet on one resource the outcome is as follows.

- Group table against lookup. Groups 0 to 511 are in one macro of each copy and 512 to 1023 in the other.
  A write is made in both copies in one common cycle, the first, from the first cycle in which the access
  is pending, in which no lookup of either copy reads the macro of the written word. After a wait of 8
  cycles both copies take the next cycle regardless, and the lookups of that cycle that read the macro wait
  one slot. A read is made in copy 0 alone, by the same rule applied to copy 0's lookups. A lookup made
  before the access's cycle reads the old bitmap and one made after it the new one, so both copies change at
  the same edge. ``ctl_ack`` rises after the access.
- Register write against the scheduler. ``ARRIVAL_ENABLE``, ``INPUT_DISABLE`` and ``INJECT`` take effect
  within two ``core_clk`` edges of the register write, before ``ctl_ack`` rises. A threshold write takes
  effect at the next cycle-7 edge after it.
- A read of ``EMPTY`` returns its value at one edge of the access, and a read of a drop counter returns and
  clears it at one edge, as given above.

Reset
-----

Each reset acts at every edge of its own clock at which it is sampled low.

``core_rst_n`` clears the scheduler: every input register, classified register, queue, head, age, pointer,
match and notice, the control registers ``CONTROL``, ``THRESHOLDS``, ``INJECT``, ``INPUT_DISABLE`` and the
drop counters, and the core side of the control handshake. Cells in the block are lost. The group table keeps
its contents. While it is low, ``arr_ready``, ``deq_valid``, ``xbar_valid`` are low, no control access is
performed and ``ctl_ack`` does not rise for a new request. A control request that is pending when
``core_rst_n`` rises again is then performed. An access that was in progress when the core reset came may be
performed a second time with the same address and data, which leaves the same result, because no write has a
side effect beyond its register and the reset has already cleared both drop counters. After the reset ends,
``arr_ready`` stays low until software sets ``ARRIVAL_ENABLE``, so no lookup reads a table that was never
written. A counter read in progress at the core reset therefore returns either the count that the access
captured before the reset or, when it is performed again, 0. The counts held at the reset are lost with it.

``cfg_rst_n`` clears the control port's handshake on ``cfg_clk``: ``ctl_ack`` goes low and any request is
forgotten on that side. The scheduler is not affected, and the control registers, ``INPUT_DISABLE`` included,
keep their values. An access that the core side has already taken is completed on the core side, and its
acknowledge is discarded. The address and data that the port holds for the core side are not reset, and the
port takes no new request until the core side's acknowledge of the old one has fallen, so a cfg reset can
neither change an access in progress nor repeat it. A request that the host holds when ``cfg_rst_n`` rises is
then taken as a new request. When the discarded acknowledge belongs to a read of ``ZERO_DROPS`` or
``PARITY_DROPS``, the read has still cleared the counter, and the count that it returned is lost.

Minimum lengths. ``core_rst_n`` must be low for at least 4 ``core_clk`` cycles and ``cfg_rst_n`` for at least
4 ``cfg_clk`` cycles, with their clocks running. Both reach every register, gated ones included, at the
first edge, and the remaining cycles flush the two-flop synchronizers of the handshake on each side. The two
resets may be applied in either order or together.

Resets during a group table write. The outcome depends on where the reset falls. A reset "in cycle ``t``" is
sampled low at the edge that ends cycle ``t``. A core reset in the write's cycle stops the write in both
copies, because the macros are held idle while ``core_rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Reset falls
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
     - both together
   * - before the core side takes the request
     - The host's request is taken after the reset and the word is written in both copies.
     - The request is forgotten unless the host holds ``ctl_req`` as ``cfg_rst_n`` rises. The table is
       unchanged in both copies.
     - The table is unchanged in both copies.
   * - from the take to the write's cycle, that cycle included
     - No copy is written. The access is performed again after the reset and writes both copies.
     - The write completes in both copies and its acknowledge is discarded.
     - No copy is written, and the access is not performed again.
   * - after the write's cycle
     - Both copies are written. The access may be performed again with the same address and data.
     - Both copies are written and the acknowledge is discarded.
     - Both copies are written and the acknowledge is discarded.

The two copies therefore never differ. A lookup or a control access may follow in the first cycle in which
the reset has ended, with the rules under `Registers`_. The core side takes no request in the first 8 cycles
after a core reset.

Scan
----

``scan_en`` selects the scan path of every flip-flop and opens every clock gate. The 16 ``core_clk`` chains
and the ``cfg_clk`` chain start at ``scan_in`` and end at ``scan_out``. The scan flip-flops have inverted
outputs, so a chain inverts its data once per stage. The integration notes list each chain's length.

Changes from release 1.0
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ZERO_DROPS``, ``PARITY_DROPS``
     - RO, count since the core reset
     - RC, count since the last read, cleared at the edge that captures the read data
   * - ``THRESHOLDS`` reset value
     - 0x00401004 (``T1`` 4, ``T2`` 16, ``T3`` 64 slots)
     - 0x00200802 (``T1`` 2, ``T2`` 8, ``T3`` 32 slots)
   * - Counter read whose acknowledge ``cfg_rst_n`` discards
     - The count stays in the counter for the next read.
     - The count is lost.

The ports, the slot timing, matching, the notices and every other register are unchanged.

Release 1.2 adds the 900 MHz grade, with ``core_clk`` at 1.111 ns and the function of release 1.1. Every
timing in ``core_clk`` cycles is the same in both grades, so times in nanoseconds, such as those of the age
levels above, are 8/9 of the 800 MHz figures in the 900 MHz grade. ``cfg_clk`` stays at 200 MHz, and a control
access takes the same time in both.

Changes from release 1.1
------------------------

Release 1.3 adds one register to the 800 MHz grade and a revision field by which software can tell it apart.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.1
     - Release 1.3
   * - ``INPUT_DISABLE`` (0x407)
     - Not listed. Reads 0, writes are ignored.
     - RW, reset 0. Bit ``i`` holds ``arr_ready[i]`` low while the input's cells drain. Cleared by
       ``core_rst_n``.
   * - ``CONFIG`` bits 15:8
     - Read 0.
     - ``REVISION``, reads 0x01.

A write to 0x407 is no longer ignored. Software that writes ones to addresses not listed, 0x407 among them,
now stops the inputs whose bits it sets there, and they stay stopped until it writes 0 to 0x407 or the core
is reset. The ports, the slot timing,
matching, the notices and every other register are unchanged. The 900 MHz grade keeps the function of release
1.2, without ``INPUT_DISABLE`` and with ``REVISION`` reading 0.

The 4,096-group derivative
--------------------------

Release 1.7 is ``mcs_4k``, a derivative with release 1.4's function and a group table of 4,096 groups, for
chips that need more multicast groups per pipe than the block's 1,024. It takes the 800 MHz grade's place in
the pipe. Everything on this page holds for it except what this section changes.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.4
     - ``mcs_4k``
   * - ``arr_group``
     - 16 x 10, groups 0 to 1023
     - 16 x 12, groups 0 to 4095. Field ``i`` is ``arr_group[12*i +: 12]``.
   * - ``GROUP_TABLE[w]``
     - 0x000 to 0x1FF, w = 0 to 511
     - 0x800 + w for w = 0 to 2047. Bits 15:0 hold group ``2w`` and bits 31:16 group ``2w+1``. 0x000 to
       0x1FF still reach words 0 to 511 (groups 0 to 1023), so software written for the base works on the
       first 1,024 groups.
   * - ``CONFIG``
     - 0x00000103
     - 0x000C0103. Bits 19:16 ``GROUP_BITS``, the width of a group ID (12). The base reads 0 there.
   * - Longest group table access
     - two slots more than a register access
     - a read as in the base, a write three slots more than a register access

The registers at 0x400 to 0x407 do not move, and every other port, the slot timing, matching and the notices
are unchanged. Addresses 0x200 to 0x3FF and 0x408 to 0x7FF are not listed.

Group table. Each copy holds the whole table in one 256-word macro of 256 bits. Group ``g`` is in word
``g[11:4]``, bits ``16*g[3:0]`` to ``16*g[3:0]+15``, so ``GROUP_TABLE[w]`` is the 32 bits from bit
``32*w[2:0]`` of word ``w[10:3]``. A lookup of input ``i`` in cycle ``k`` reads the word of its group from copy
``i / 8``, and the bitmap is selected by ``g[3:0]`` and registered at the end of cycle ``k+1``, as in the base.

A lookup is due in cycle ``k`` of a copy when the input register of the copy's input ``k`` is full and its
classified register is empty. The rules below replace the rule of group table against lookup under
`Registers`_, since a copy has one macro and every lookup of the copy reads it.

Table read. Only copy 0 is read. The read takes the first cycle, from the first cycle in which the access is
pending, in which no lookup of copy 0 is due. After a wait of 8 cycles it takes the next cycle regardless, and
that cycle's lookup waits one slot.

Table write. The macro has no write mask, so a write is a read-modify-write in both copies:

1. Each copy reads the word by the read rule above, applied to its own inputs. The two reads are independent
   and may fall in different cycles.
2. The read data arrives in the cycle after the read and is held in the copy's merge register at the end of
   that cycle. The 32 bits of ``GROUP_TABLE[w]`` are replaced by the written data on their way to the macro.
3. The write is looked for from the second cycle after the later of the two reads. Both copies write in one
   common cycle, the first in which neither copy has a lookup due. After a wait of 8 cycles both take the
   next cycle regardless, and the lookups of both copies in that cycle wait one slot.

No lookup is made in the write's cycle. A lookup made before it reads the old bitmap of the word's groups,
and one made after it reads the new one. Both copies therefore change at the same edge, and the other 14 groups of the word keep
their bitmaps. ``ctl_ack`` rises after the write. Only the control port writes the table and its accesses are
made one at a time, so no other write reaches the word between its read and its write.

Counted in ``core_clk`` cycles from the first cycle ``p`` in which the access is pending, the reads fall in
cycles ``p`` to ``p+8`` and the write in ``p+2`` to ``p+18``. ``p`` is the third cycle after the one in which the
core side takes the request. Without lookups (``ARRIVAL_ENABLE`` low, or no input holding a descriptor) both reads are made
in ``p`` and the write in ``p+2``.

Resets during a table write have the outcomes given under `Reset`_, the write's cycle being the common
cycle of step 3.

