Verification
============

The testbench (``tb/``) and its reference model (``model/``) were written from the interface specification. The
model is cycle-exact wherever the specification fixes the timing, and the bench compares ``arr_ready``,
``xbar_valid``, ``xbar_input`` and every notice against it in every cycle. Control accesses cross between
asynchronous clocks, so the bench keeps one copy of the model for each edge at which an access could take
effect and drops each copy as soon as the pins contradict it. A buffer-manager model checks that every cell
is finished exactly once, that cells of one queue leave in order, that every parity notice carries the pointer
of a descriptor that was corrupted, and that no such pointer is ever freed.

The model refills a queue as the interface specification gives it in section Queues. A read in cycle ``r``
lands at the end of cycle ``r+2`` and is pending for its queue from cycle ``r`` until it lands, so an arrival
for that queue in between is written to the RAM. The model of the earlier one-cycle refill still passed every
run of the bench as it then stood on the current RTL, because a refill that lands one cycle later is seldom
seen at the pins. The run of five corrupted RAM entries in ``drops`` is built so that it is, and that model
now fails it.

The refill rule also holds a read while more than two of the input's drop notices are waiting, that is found at an
earlier edge and not yet presented at the pins. The model counts a zero-bitmap drop from the edge that ends its
dispatch cycle ``k+2``, two edges before the end of cycle ``k+4``, from which the specification counts it. The
difference cannot be seen, because neither count exceeds two in a cycle in which a read could be issued. An input
gains at most one notice a slot from the classifier and one every third edge from a landing, and its notice port
takes one from the buffer at every edge except the one that ends cycle 7, so the hold never acts on this RTL
(proved under Refill hold proof). The model counts the refills that it holds for notices and those issued with
exactly two notices waiting. ``drops`` requires the second and prints the first, which was 0 in the run below.

``EMPTY`` in the model is the specification's. Bit ``i`` is clear while input ``i`` has a cell in its input
register, its lookup, its classified register, on its way to a queue or in a queue, and a read must return the
value that follows one of the edges at which a copy of the model may take the access, from the first edge after
``ctl_req`` rises to ``ctl_ack``. No bit is left open. In release 1.4 the value passes two registers on its way to
the read data, the inputs' status and the control core's ``EMPTY``, so a read returns the state three edges before
the edge at which the core side captures it. On the mended RTL ``empty_sweep`` finds the edge whose state a read
returns 6 or 7 cycles after ``ctl_req`` rises at 1.25 ns and 7 or 8 at 1.111 ns, with the phase of the clocks, and
about 13 and 15 before ``ctl_ack``. That edge is therefore always one of the copies' edges.

A table write in the model is made in both copies in one cycle. It is the first cycle, from the first in which the
access is pending, in which no lookup of either copy reads the word's macro, or the ninth when each of those cycles
has one, and the lookups of that cycle on the macro wait a slot. A read looks at the lookups of copy 0 alone. A
core reset clears the access, so a write cut in or before its cycle leaves both copies unchanged. After a core
reset the model takes no access for 8 cycles. A copy takes an access one or two edges after the core side does, so
this hold ends that much earlier than the RTL's. With the checker's window of 14 cycles for an access that the host
gave up at a cfg reset, the hold keeps a write cut by both resets from being performed again, provided that the
core reset starts after the cfg reset's edge and lasts at least 6 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Case
   * - ``workload``
     - All 16 inputs saturated with random multicast groups; prints the match interval and latency.
   * - ``iterations``
     - Heads first matched in iteration 2 and in iteration 3, back-to-back dequeues of one queue.
   * - ``enqueue``
     - An enqueue in every cycle of the slot into empty, head-only, head-and-next and RAM-backed queues, and
       while the queue's refill read is pending. Inputs 5 and 13, which enqueue in cycle 1, then send one cell a
       slot behind a small backlog, so that the cell arrives while the refill read of cycle 0 is in flight, once
       with the RAM part otherwise empty and once behind other RAM entries (at least 10 of each are required).
   * - ``drops``
     - Zero-bitmap groups in mid-traffic, parity errors through ``INJECT`` on heads, next descriptors and RAM
       entries, and through every entry of the notice buffer. Four and then five corrupted RAM entries behind a
       head that leaves. With five, the good entry is read in cycle 7 of the next slot and its queue is not
       matched in the slot after, which a one-cycle refill would have matched. On inputs 0, 8, 3 and 13, seven
       corrupted RAM entries and a good one behind a leaving cell while the input drops a zero-bitmap cell in every
       slot, so that refills are issued with two notices waiting (at least 8 are required). On inputs 0 and 8 the
       good entry is read in cycle 5 at that limit and lands in time for the next match. With the limit lowered to
       one notice, in the model or in a copy of the RTL, the run fails at the first of these refills.
   * - ``table``
     - Table writes during saturation, forced table cycles, group rewrites in mid-traffic.
   * - ``full``
     - A queue filled to its depth, refused dispatches, more than one depth of cells through one queue.
   * - ``levels``
     - Ages past each threshold, matches at level 3.
   * - ``control``
     - Register reset values, read and write, unlisted addresses, ``EMPTY``, ``CONFIG``.
   * - ``reset_core``, ``reset_cfg``, ``reset_both``
     - Each reset alone in mid-traffic and in each cycle of a control transfer, both together, each at its
       minimum length, and an access in the first cycle after each reset.
   * - ``random``
     - Random traffic, table writes and register accesses.
   * - ``empty_sweep``
     - One cell on an input with empty queues, taken in each core cycle from 12 before the rise of ``ctl_req`` of
       an ``EMPTY`` read to 2 after the latest edge that the read may sample, 9 after ``ctl_req`` at 1.25 ns and
       10 at 1.111 ns, and once after ``ctl_ack``, on one input of each local index from both copies while seven
       others keep output 0 busy. The bit must be clear when the cell is held through the whole read and set when
       it comes after it.
   * - ``table_reset_sweep``
     - Both resets in each core cycle from 6 to 29 after ``ctl_req`` of a table write that waits 8 cycles for
       the copy whose every lookup reads its macro, with the other copy idle, on a word of each macro. Then
       ``ARRIVAL_ENABLE`` from the first ``cfg_clk`` cycle after the resets, cells of both groups on inputs ``k``
       and ``k+8``, which must reach the same outputs, and a read of the word, which must match them.

Sign-off runs every run on the RTL, on the synthesized and the final netlists from random and all-ones
starts, and under mutation. The four-state check (``scripts/four_state_check.py``) runs ``reset_both`` and
``drops`` in four states and fails on any unknown control output after reset. ``make bench-bad-pointer`` runs
the same two on the RTL with the drop FIFO of ``tests/cases/drop_fifo_error_pointer/``, which gives a parity
notice from the RAM the pointer of the last arrival, and passes only when ``drops`` fails on that pointer.

Results
-------

The figures below come from ``signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants`` at
commit c35aea7, the RTL of commit c2eec9a with the bench and model above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Result
     - Bar
   * - Bench runs
     - 12 of 12 passed
     - every run
   * - Simulated cycles per run
     - 3,726 to 15,616
     -
   * - Simulation time, all runs
     - 7.2 s
     - 40 s
   * - Line coverage
     - 99.6% (534 of 536)
     - 90%
   * - Branch coverage
     - 99.5% (208 of 209)
     - 90%
   * - Mutants, all modules
     - 28 of 30 caught, 2 more proved equivalent
     - 85%
   * - Mutants, control logic
     - 17 of 20 caught, 1 more proved equivalent
     - 70%

The draw and its verdicts are the same as at commit dc155f9. No drawn mutant touches the notice term of the
refill read.

The line and branch not reached are ``if (landing_next[1])`` in ``mcs_queue_state`` and its assignment,
which cannot be reached (see below).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 11
     - Head register clock gate of input 15, queue 0, enable stuck at 1.
     - Power only.
   * - 22
     - Next register clock gate of input 9, queue 0, enable stuck at 1.
     - Power only.
   * - 92
     - ``~rst_n`` stuck at 1 in the next register gate enable of input 15, queue 1, which opens the gate in
       every cycle.
     - Power only.
   * - 96
     - ``landing_good`` inverted in ``landing_next[1]`` of input 4, queue 1.
     - Unreachable, proved below.
   * - 97
     - Reset term of the age gate of input 2, head 1, removed.
     - No output can change, proved below.

A gate that is always open clocks registers whose new values are read only where the design does not use
them (a head pointer or residue while the head is empty, a next descriptor while the next register is
empty), so only power changes. The bypass at an advance edge of input 1, a survivor of the previous draw, is
not drawn now and is proved below.

Line numbers below are those of commit c2eec9a.

Bypass at an advance edge of input 1. In ``mcs_queue_state`` every signal of the leaving case (index 1) is
used only through a selection on ``advance`` (lines 88 to 90, 138, 164, 165, 170, 177, 181 and 210), and
``advance`` needs ``last_cycle`` (lines 50 and 52). Every ``bypass[1]`` term is ANDed with ``arrival``
(line 80). In ``mcs_queue_manager`` an arrival needs ``entry_valid`` (line 77), registered from ``bus_hit``
(line 62), which needs ``bus_input`` equal to the local input (line 49). The classifier registers
``bus_valid`` from ``send`` and ``bus_input`` from ``slot_cycle - 2`` at every edge (``mcs_classifier`` lines
279, 293 to 304). For input 1 the bus is therefore valid only in cycle 4 and the arrival only in cycle 5,
because every slot counter has the same clock and reset and counts in step. Whenever ``advance`` is high,
``bypass[1]`` is low with or without the mutant.

``landing_next[1]``. A read is issued only for a queue whose head or next register is empty (line 55), and
the next register is never full while the head is empty, because a leaving head takes the next descriptor
and landings and arrivals fill the head first (lines 78, 82, 113 and 135). Nothing fills the next register
while the read is in flight. In the read cycle the entry is still in the RAM part, so an arrival is written
to the RAM (line 80). In the cycle after it the read is pending (line 80, ``mcs_queue_manager`` line 145),
and no other read is issued until the landing (``mcs_queue_manager`` line 207). ``next_valid``, which is
``head_taken[1]`` (line 69), is low at every landing, and ``landing_next[1]`` is always 0.

Age gate reset term. Without it the age and level registers of ``mcs_request`` are written only at the
cycle-7 edges (line 71). The level reaches the match only in cycle 0, out of reset and masked with
``request_valid`` (``mcs_match`` lines 168 to 173), which is ``head_valid`` and is cleared by the reset. A head
becomes valid only at an edge at which ``head_load`` is high (``mcs_queue_state`` lines 138 and 164). A load at
a cycle-7 edge writes age 0 and ``level_new`` (lines 81 to 83). A load in cycles 0 to 6 sets ``loaded``, whose
own reset is kept (lines 60 to 67), and the next cycle-7 edge writes age 1 and ``level_young`` (lines 85 to
87). Either way the level is written before the first cycle 0 in which the head is valid, and from then on it
depends only on the age since that load. The values left in these registers by a reset are never sampled, so
no output changes under any inputs, a reset of one cycle included.

Refill hold proof
-----------------

``make proof-refill-hold`` (at commit 2684744) proves by k-induction that the notice term of the refill read never holds a read in
the RTL of release 1.0, which ECO 1 leaves unchanged there. It runs ``scripts/refill_hold_proof.py``, which gives
the properties of ``proofs/refill_hold.sv`` to SymbiYosys 0.68 with Yosys 0.69 and the Yices 2.7.0 solver. The
proof reads ``mcs_queue_manager`` and every module that it instantiates from ``rtl/``, with ``QUEUES`` = 3 and
``scan_en`` held low. The kit's clock gate and the descriptor RAM have stand-ins in ``proofs/kit_models.sv``.
The clock gate is modelled by its function, a latch that is open while the clock is low followed by an AND
gate, so each ``core_clk`` cycle is two steps of the proof. The RAM returns any value at every step, and the
proof holds whatever the RAM holds.

The assertion is checked at every step after the first reset. Whenever the other terms of the read allow one
(no read in flight or landing, no early enqueue write, a queue to refill), the read is issued. The match inputs
are free, and so is the classifier's bus, with two assumptions: local input ``k`` is on the bus only in cycle
``k+3`` of the manager's slot counter, and the bus names a queue below ``QUEUES``. The ``bus`` task proves both
on ``mcs_classifier`` against its own slot counter, and in ``mcs_top`` every slot counter has the same clock
and reset. Inputs ``k`` and ``k+8`` are the same module with the same local input, so the eight local inputs
cover all 16. A cover on local input 1 shows that the assumptions still let a read issue with two notices
waiting, the limit that ``drops`` requires. The proof runs outside CI, two tasks at a time with two solver
processes each.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Task
     - Result
     - Time
   * - ``bus``
     - Proved, base case 100 steps, induction over 17 steps
     - 5 s
   * - ``hold_0`` to ``hold_7``
     - Proved, base case 100 steps (50 cycles), induction over 15 steps (inputs 4 and 5) or 17 (the rest)
     - 20 to 35 s each
   * - ``limit_1``
     - Cover reached at step 95
     - 131 s
   * - Whole target
     - ``refill hold proof: PROVED``, 10 of 10 tasks
     - 233 s

An earlier version of the script covered every local input at a depth of 140 steps. It did not reach the
cover on input 0 within those steps, after 6.5 minutes, so the target covers input 1 alone.

``make proof-refill-hold-bad`` applies ``tests/cases/refill_hold_limit_one.patch`` to a copy of the RTL, which
stops refill reads above one waiting notice instead of two, and passes only when the proof fails with a
counterexample. The bench reaches two waiting notices at a read, so this proof must fail there. It did, at
commit 2684744 in 311 s::

    hold_1     FAIL         62 s  failed assertion ... at refill_hold.sv:93.5-93.56 step 95
    hold_6     FAIL         33 s  failed assertion ... at refill_hold.sv:93.5-93.56 step 73
    limit_1    FAIL          8 s  Unreached cover statement at refill_hold: refill_hold.sv:97.5-97.61
    refill hold proof FAILED: hold_0, hold_1, hold_2, hold_3, hold_4, hold_5, hold_6, hold_7, limit_1

For local inputs 1 and 6 the base case found a read held at the limit of one notice, 47 and 36 cycles after
the first reset. For the other six the base case of 50 cycles found none and the induction failed, which the
script counts as a failure too. The ``bus`` task, which the patch does not touch, passed.

Other values of ``QUEUES``
--------------------------

``make bench-queues`` runs the bench at ``QUEUES`` of 4 and 5 through ``signoff run --only design,bench`` on
copies of the RTL, model and bench with the value set in ``mcs_top`` and in the bench, each with a design
description of its own (run 009). Every run passed at both values, and ``drops`` issued 10 refills with two
notices waiting and held none at each. ``make bench-queues-bad`` runs the same at 4 with the refill limit
lowered to one notice, and ``drops`` failed as it must. Coverage, mutants and gate simulation were not run at
these values.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``QUEUES`` = 4
     - ``QUEUES`` = 5
   * - Bench runs
     - 12 of 12 passed
     - 12 of 12 passed
   * - Simulated cycles per run
     - 3,726 to 15,704
     - 3,189 to 15,736
   * - Simulation time, all runs
     - 7.9 s
     - 9.3 s

Not checked by the bench
------------------------

- ``scan_out`` and the scan path, which ``scripts/scan_shift_check.py`` shifts on the netlist.
- ``deq_pointer``, ``deq_last`` and ``deq_error`` while ``deq_valid`` is low, and ``xbar_input`` of unmatched
  outputs in cycle 0 (only its holding in cycles 1 to 7).
- The exact cycle of a drop notice, only its order and the 24-cycle bound.
- A refill held by waiting drop notices, which this RTL never reaches (see Refill hold proof). Only the limit is
  checked, a refill issued with two notices waiting.
- The exact 8-cycle wait before a forced table cycle, which looks the same at the pins as a later pick-up of
  the request by the core side.
- The exact timing of the drop counters.
- Age saturation at 255 and threshold or ``INJECT`` writes that affect heads already in traffic.
- Core resets shorter than the specification's minimum of 4 cycles.
- ``QUEUES`` of 4 and 5 in sign-off. Only the bench has run at them, outside sign-off (see Other values of
  ``QUEUES``), without coverage, mutants or gate simulation.

Release 1.1
-----------

Release 1.1 clears ``ZERO_DROPS`` and ``PARITY_DROPS`` with a register read, at the ``core_clk`` edge that
captures the read data, where the counter loads that edge's increment alone. Writes to them are still ignored.
``THRESHOLDS`` resets to 0x00200802 (``T1`` 2, ``T2`` 8 and ``T3`` 32 slots). The RTL, model and bench of the
release are patches to those of release 1.0 in ``eco/``, which ``make eco1-src`` applies to a copy in
``build/eco1/src/``.

The model counts the drops that it finds from reset as before, and keeps the drops found up to the last clearing
read as a low and a high bound. A counter read must return one of the counts found in the last 26 cycles, less
those bounds. Once the value is seen, the bounds become the earlier ones plus that value, limited to the read's
window. A read cut by ``cfg_rst_n`` that the core side still performs leaves the bounds at its window, so its
lost count is accepted. A core reset clears the counts and the bounds. Every run that ends with a counter check
compares the sum of all counter reads since the last core reset, plus the counts lost with cut reads, with the
drop notices at the pins.

Under the rules of the interface specification, section Reset, a counter read in progress at a core reset is
performed again after it, and the reset clears both counters and stops arrivals until ``CONTROL`` is written.
Accesses are performed in order, so no drop is counted before the read is performed again, and the read returns
either the count that it captured before the reset or 0. The model records for each performance of a read the
core resets before it, and accepts both values. A value that only a performance before the last core reset can
have given stays out of the sums, and the bench fails a value above 0 that the candidates cannot place on one
side of the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Added for release 1.1
   * - ``drops``
     - First, zero-bitmap cells on all 16 inputs, so that both classifier copies drop a descriptor in every
       cycle. Each of 32 rounds corrupts one cell through ``INJECT``, reads ``PARITY_DROPS`` 13 to 18 cycles
       later, then ``ZERO_DROPS``, and in 8 of the rounds writes one of the counters. The counter check
       follows the drain.
   * - ``reset_cfg``
     - Last, 12 ``ZERO_DROPS`` reads and then 12 ``PARITY_DROPS`` reads cut by ``cfg_rst_n`` 1 to 6 ``cfg_clk``
       edges after the request. Every other ``ZERO_DROPS`` read is made while zero-bitmap cells are dropped.
       Before a quiet ``PARITY_DROPS`` read two corrupted cells are dropped, and before any other one a corrupted
       cell is sent that is dropped around the read. After a read cut in a quiet round the next read must return
       the whole count (the read was forgotten) or 0 (it was performed and its count lost), and for each counter
       both must occur.
   * - ``reset_core``
     - First, 16 counter reads, ``ZERO_DROPS`` and ``PARITY_DROPS`` in turn, each after zero-bitmap and parity
       drops and with a ``core_rst_n`` of 4 cycles that starts 0 to 30 cycles (in steps of 2) after ``ctl_req``
       rises. The first rounds reset before the request can reach the core side, the last after ``ctl_ack``. A
       read must return its count before the reset, or 0 when ``ctl_ack`` came after the reset. For each counter
       a read acknowledged before the reset, a read acknowledged after it with the count captured before it, and
       a read performed again must occur. After every reset both counters must read 0 and the sums must be back
       at 0. Zero-bitmap and parity drops follow the last reset, and the counter check closes the phase.
   * - ``levels``
     - First, ``THRESHOLDS`` is read back as 0x00200802. Then 48 cells that all need output 0 take every head
       and leave one a slot. At least 5 matches at each of levels 1, 2 and 3, and 5 grants decided by level,
       are required with the reset thresholds.
   * - ``control``
     - The ``THRESHOLDS`` reset value is compared with 0x00200802 itself rather than with the model's.
   * - ``iterations``
     - Writes the thresholds of release 1.0 first, since with the reset thresholds of 1.1 the run made two of
       the three matches first made in iteration 3 that it needs.

Bound counter check. ``tb/mcs_counter_check.sv`` is bound into ``mcs_control_core`` and connected to its ports
and registers only (``executing``, ``access_write``, ``access_addr``, ``zero_drop``, ``parity_count`` and the
two counters). At every edge out of reset it asserts that a counter takes that edge's increment alone when a read
of it executes, and its count plus the increment otherwise. The check decodes the read itself. It also counts the
clearing edges that carry an increment, and ``drops`` requires 32 of them for ``ZERO_DROPS`` and 3 for
``PARITY_DROPS`` where the check is bound. Sign-off's design check does not allow a bind in the design's bench,
so the bound check runs in an extra bench of ``signoff/mcs_eco1.toml`` (runs ``bound_drops`` and
``bound_reset_cfg``). Coverage runs it on the RTL and fails when an assertion fails. Mutants runs it on a flat
netlist, where the check is not bound, and a release counts neither. The design's own bench, which gate-level
simulation runs, goes without the check and prints that the clearing edges were not counted.

Bad cases. ``make eco1-bad-clear`` applies ``tests/cases/eco1_clear_ignores_increment.patch`` to the ECO copy,
where a clearing read loads 0 and loses the drops of its edge, and runs ``drops`` with the bound check through
``scripts/four_state_check.py``. It passes only when the run fails, its first error is the bound check's on
``ZERO_DROPS``, and the bench also fails at the pins on a counter read outside the model's window.
``make eco1-bad-models`` runs the bench against two wrong models, each a patch in ``tests/cases/`` applied to a
copy of the ECO model and given to ``scripts/four_state_check.py`` with ``--bench-file``. In
``eco1_model_cut_parity_read_kept.patch`` a ``PARITY_DROPS`` read clears the count only once its value is seen,
so a read cut by ``cfg_rst_n`` keeps its count. In ``eco1_model_counts_kept_in_reset.patch`` a core reset
leaves the counts. The target passes only when ``reset_cfg`` fails on the first and ``reset_core`` on the second,
each at a counter read.

The figures below come from ``signoff run signoff/mcs_eco1.toml -j 4 --only design,bench,coverage,mutants``
(``--out build/so_eco1_func2``, ``SIGNOFF PARTIAL``) and ``--only gatesim`` (``--out build/so_eco1_gatesim2``)
at commit 45e795c, after ``make eco1-src``, with the reference netlist of the release as synthesized in the main
build. The make targets below ran at the same commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Result
     - Bar
   * - Bench runs
     - 12 of 12 passed
     - every run
   * - Simulated cycles per run
     - 4,142 to 19,224 (``reset_core`` 10,638, ``reset_cfg`` 12,368)
     -
   * - Simulation time, all runs
     - 7.7 s
     - 40 s
   * - Extra bench runs with the bound check
     - 2 of 2 passed; 32 and 6 clearing edges with an increment in ``drops``
     - every run
   * - Counter reads cut by ``cfg_rst_n`` in quiet rounds
     - ``ZERO_DROPS`` and ``PARITY_DROPS`` each 3 performed, 1 forgotten
     - 1 of each
   * - Counter reads across a core reset
     - ``ZERO_DROPS`` and ``PARITY_DROPS`` each 3 acknowledged before, 3 captured before and acknowledged after,
       2 performed again
     - 1 of each
   * - Line coverage
     - 99.6% (534 of 536)
     - 90%
   * - Branch coverage
     - 99.5% (208 of 209)
     - 90%
   * - Mutants, all modules
     - 28 of 30 caught, 2 more proved equivalent
     - 85%
   * - Mutants, control logic
     - 17 of 20 caught, 1 more proved equivalent
     - 70%
   * - Synthesized netlist
     - 12 of 12 runs from three random starts and all ones
     - every run
   * - Final netlist
     - not run, the layout of release 1.1 is not in this build, so ``gatesim`` ends in an error
     - every run
   * - ``make eco1-bound``, ``make four-state RELEASE_STAGE=8_eco1``
     - passed
     - pass
   * - ``make eco1-bad-clear``
     - ``drops`` fails at the first clearing edge in the bound check, and on a counter read at the pins
     - fails
   * - ``make eco1-bad-models``
     - ``reset_cfg`` fails at cycle 11,066 (``read of 405 returned 00000000, expected 00000002``), ``reset_core``
       at cycle 257 (``read of 404 returned 00000000, expected 00000008``)
     - fails

The lines not reached and the survivors are those of release 1.0. No drawn mutant touches the counters, so their
clearing edge is tested by the bound check and the bad case alone.

The bench's checks of the sums across a core reset were seen to fail on scratch copies of the bench that added
every acknowledged count to the sums, run through ``scripts/four_state_check.py --tests reset_core``. At commit
754ab73 the cross-check of the reads left out of the sums failed at cycle 3,874 (``0 counter reads were left out
of the sums as captured before a core reset, expected 6``). With that cross-check removed as well, the run
passed, because the core reset of the next round cleared the sums before any check read them. The check that the
sums are back at 0 after every reset was added for that reason, and at commit 45e795c the copy without the
cross-check fails at cycle 1,291 (``counter reads since the core reset return 8 ZERO_DROPS and 0 PARITY_DROPS
more than were dropped``).

Equivalence of release 1.1. Sign-off's RTL check passed on both layouts with 3 of its 37,680 compare points
(``u_control.u_core.parity_count[1]`` to ``[3]``) resting on 20,000 random cycles rather than on a proof. The
project's own equivalence proofs stand in for those points. ``make equiv`` proves the placed 1.0 netlist equal
to the 1.0 RTL, in CI. ``make eco1-equiv`` proves the reference netlist of ECO 1 equal to the patched RTL (about
15 s), in CI and in the own checks, and sign-off's equivalence check compares the routed ECO with that netlist.
``make eco1-equiv-bad`` gives the same proof the RTL with the clear that ignores the increment and passes only
when it ends ``NOT-EQUIVALENT``; at commit 4c7a578 it did, on 7 compare points, in about 2 minutes. The routed ECO
netlist against the patched RTL, without the reference netlist between them, ended with no answer in the
equivalence tool (Tools, section Notes), so that direct comparison is not made.

Not checked for release 1.1:

- Where the core side took a read cut by a core reset. Only in the first round of ``reset_core``, whose reset
  starts at the first ``core_clk`` edge after ``ctl_req`` rises, does the model require 0. In the other rounds a
  candidate may take the access in any cycle after the request, so the model accepts the count from before the
  reset even where the RTL cannot yet have taken the request.
- The bench's own checks of the value of a read across a core reset, which the model's check reaches first on
  every bad input tried, so they have not been seen to fail.
- A counter read performed again after a core reset with a count above 0, which needs a drop between the reset and
  the read and cannot occur.
- The clearing edges that carry a parity drop, which the 32 rounds of ``drops`` reach by their timing (6 in
  the run above) rather than by construction.
- The bound check on a netlist, where the control core is flattened.

Bench at the 900 MHz grade
--------------------------

The 900 MHz grade has the function of release 1.1 with ``core_clk`` at 1.111 ns and ``cfg_clk`` as in the base
grade. Its design description, ``grade900/design.json``, names the ECO copy's RTL and a copy of the ECO model and
bench with the grade's patch, which ``make grade900-src`` makes in ``build/mcs_900/src/``. The four-state check
passes the description's core period to the bench, and the targets below run each of the 12 runs in a check of
its own (run 012).

The bench's watchdogs count ``core_clk`` cycles and were set at 1.25 ns. Every run waits on control accesses made
on ``cfg_clk``, which take the same time at either grade, so at 1.111 ns a run takes more cycles and the locked
bench stops ``drops`` at its watchdog of 20,000 cycles. ``grade900/tb.patch`` scales each limit to the same time
at the run's core period, ``ceil(limit * 1.25 / period)``. At 1.111 ns that gives 22,503 cycles for 20,000, 13,502
for the 12,000 of ``workload`` and 18,002 for the 16,000 of ``full``, and at 1.25 ns the locked values. Each run
prints its limit. No check or stimulus is changed. The model's counter-read window of 26 cycles is left as it is,
since no run failed on it at 1.111 ns, and copies of the model with a window of 0 to 20 cycles passed every run
that reads a counter at both periods, so the runs do not show what the window's width rests on.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Result
     - Bar
   * - Locked bench at 1.111 ns, ``make grade900-bench-locked``
     - 11 of 12 passed, ``drops`` stopped by the watchdog at cycle 20,001
     - ``drops`` fails
   * - Grade bench at 1.111 ns, ``make grade900-bench``
     - 12 of 12 passed, 4,435 to 20,520 cycles (``drops`` 20,520)
     - every run
   * - Grade bench at 1.25 ns, ``make grade900-bench-base``
     - 12 of 12 passed, 4,262 to 19,224 cycles, each as with the locked bench
     - every run
   * - Bound check at 1.111 ns, ``make grade900-bound``
     - 2 of 2 passed, 32 and 5 clearing edges with an increment in ``drops``
     - every run
   * - ``make grade900-bad-clear``
     - ``drops`` fails in the bound check and at cycle 1,550 on a read of ``PARITY_DROPS``
     - fails
   * - ``make grade900-bad-models``
     - ``reset_cfg`` fails at cycle 11,539 and ``reset_core`` at cycle 289, each at a counter read
     - fails

Sign-off's design, bench, coverage, mutant and gate-simulation checks of ``signoff/mcs_900.toml`` run the same
bench at 1.111 ns (run 015). The configuration's extra bench holds the bound counter check on the grade copy.
Sign-off runs an extra bench only below a release, and the release run of 1.2 (run 016) did not judge it, so
``make grade900-bound`` runs it in the own checks.

Not checked at the 900 MHz grade:

- Seeds of the bench other than its default.
- The basis of the model's counter-read window, which no run at either period depends on, as above.
- The bench's windows in core cycles after an abandoned access (14 cycles) and after a core reset (40), which
  are unchanged and passed at 1.111 ns, but whose dependence on the clock ratio was not worked out.

Bench of ECO 2
--------------

Release 1.3 adds ``INPUT_DISABLE`` at 0x407 and ``REVISION`` in ``CONFIG`` bits 15:8 (interface specification,
sections Descriptor arrival, Registers and Changes from release 1.1). The RTL, model and bench of the release are
patches in ``eco2/`` to the ECO 1 copy, which ``make eco2-src`` applies in ``build/eco2/src/``.

The model holds ``arr_ready[i]`` low while bit ``i`` of ``INPUT_DISABLE`` is set, in the same place as
``ARRIVAL_ENABLE``, so a write takes effect at the edge at which a candidate performs it. Cells already in the
input, classified and queue registers go on as before. The register reads back bits 15:0, is cleared by a core
reset and keeps its value through a cfg reset, and ``CONFIG`` reads ``REVISION`` 0x01 above ``QUEUES``. The
model accepts a write at any edge from the request to ``ctl_ack``, so by itself it checks only that the change
comes before ``ctl_ack``. The two-edge rule is checked in ``input_disable`` against ``ARRIVAL_ENABLE``, whose
write takes the same path through the control port.

The 1.1 bench writes 0xFFFFFFFF to 0x407 in ``control`` as an unlisted address and expects 0. On ECO 2 that
write stops all 16 inputs, the read returns 0x0000FFFF and the drain at the end of the run times out. The
``control`` run now uses 0x408 as the unlisted address and tests 0x407 as a register: reset value 0, all ones
read back as 0x0000FFFF, 0x5A3CC35A as 0x0000C35A, and 0 as 0. In traffic, 0x0000FFFF stops every input for 40
cycles, and once the register is cleared each input must take a cell within 400 cycles. ``CONFIG`` must read
0x00000103 at reset, after writes of 0x7 and 0xFFFFFF00, and in ``reset_cfg``. The expected value is given
literally rather than taken from the model.

The ``input_disable`` run gives each input its own output (groups 960 to 975), except inputs 2, 5, 9 and 12,
the drained set, which send multicast cells to outputs 2, 5, 9 and 12 and overload them. Each other input then
takes exactly one cell a slot, whatever the drained set does.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase
     - Check
   * - Latency
     - 12 rounds, each on a set of 1 to 8 idle inputs while the others carry traffic: ``CONTROL`` 0 and 1, then
       ``INPUT_DISABLE`` with the set and 0, with a read back between. The cycles from ``ctl_req`` to the
       first cycle in which ``arr_ready`` of the whole set has its new value are measured. Each fall and rise
       through ``INPUT_DISABLE`` must come within 2 cycles of the one through ``ARRIVAL_ENABLE`` in the same
       round, and every change before ``ctl_ack``.
   * - Drain
     - After 24 slots of traffic on all 16 inputs, every input must take at least 23 cells in the next 24
       slots, and each input of the drained set must hold at least 8 cells. The set is disabled while it keeps
       offering, and ``EMPTY`` is read until it shows the set empty, within 3,000 cycles. 24 slots later no cell
       of the set may be left, the set must have taken no cell, and every other input must have taken a cell in
       every slot since the write, less one.
   * - Re-enable
     - ``INPUT_DISABLE`` is cleared and read back as 0, and every input must again take one cell a slot, less
       one, over 16 slots.
   * - Resets
     - 0x00008421 is written and a cfg reset of 4 cycles follows. The register must still read 0x00008421, and
       inputs 0, 5, 10 and 15 take no cell in the next 8 slots. A core reset of 4 cycles in traffic must clear
       it with ``CONTROL``, and after ``ARRIVAL_ENABLE`` is set every input must take one cell a slot, less one,
       over 16 slots. The run ends with the drain and the counter check.

The sign-off design check allows twelve runs in a design description. The bench therefore accepts several tests
in one run, separated by commas, which follow one another after one power-on reset with the sum of their
watchdogs. ``+test=control,input_disable`` keeps the design description at twelve runs.

``make eco2-bench`` runs every run of the design description in a check of its own, two at a time, and passes
when all pass. ``make eco2-bad-disable`` applies each of three patches in ``tests/cases/`` to a copy of the ECO 2
RTL and model, and passes only when ``input_disable`` fails on each with its message.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Change
     - Failure
   * - ``eco2_disable_ignores_input``
     - The disable bit of input 5 does not reach its classifier.
     - Cycle 508, the first write, ``arr_ready expected 0202 seen 0222``
   * - ``eco2_disable_late``
     - The disable reaches the classifiers three edges late. The model passes it, because the change still comes
       before ``ctl_ack``.
     - Cycle 590, ``arr_ready of inputs 0024 fell 14 cycles after ctl_req through INPUT_DISABLE and 11 through
       ARRIVAL_ENABLE``
   * - ``eco2_disable_spills``
     - Bit ``i`` also holds input ``i+1``, in the RTL and the model alike, so only the rate check can see it.
     - Cycle 4,218, ``input 3 took 0 cells in 128 slots while INPUT_DISABLE held the drained set``

The results below are for the RTL patch of commit da60d5e with the model and bench above, after
``make eco2-src``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Result
     - Bar
   * - ``scripts/four_state_check.py --tests control input_disable``
     - passed, 10,414 and 5,143 cycles
     - pass
   * - ``input_disable`` latency, 12 rounds
     - 11 to 12 cycles from ``ctl_req`` through either register, falls and rises, 8 to 9 cycles before ``ctl_ack``
     - within 2 of ``ARRIVAL_ENABLE``, before ``ctl_ack``
   * - ``input_disable`` drain
     - set emptied in 801 cycles from at least 32 cells an input, the others took 124 to 125 cells in 124 slots
     - 3,000 cycles, 123 cells
   * - ``make eco2-bench``, 13 runs
     - 13 of 13 passed, 4,262 to 19,224 cycles
     - every run
   * - ``make eco2-bad-disable``
     - each case fails as in the table above
     - fails
   * - Sign-off bench, 12 runs with ``control,input_disable``
     - 12 of 12 passed, ``control,input_disable`` 14,158 cycles, 8.2 s for all runs
     - every run, 40 s
   * - Extra bench runs with the bound counter check, in coverage
     - 2 of 2 passed, 32 and 6 clearing edges with an increment in ``drops``
     - every run
   * - Line coverage
     - 99.6% (537 of 539)
     - 90%
   * - Branch coverage
     - 99.5% (210 of 211)
     - 90%
   * - Mutants, all modules
     - 28 of 30 caught, 2 more proved equivalent
     - 85%
   * - Mutants, control logic
     - 17 of 20 caught, 1 more proved equivalent
     - 70%

The sign-off figures come from ``signoff run --only lock,design,bench,coverage,mutants`` (``SIGNOFF PARTIAL``)
on a copy of ``signoff/mcs_eco2.toml`` whose design description differs from ``eco2/design.json`` only in
listing ``+test=control,input_disable`` in place of the two runs. With both runs listed apart, as in
``eco2/design.json``, the design check fails on 13 runs. The lines not reached and the five survivors are those
of release 1.0. No drawn mutant touches ``INPUT_DISABLE``, so its logic is tested by the runs and the bad cases
above.

Not checked for release 1.3:

- The edge of the core side's write itself, which the pins do not show. The latency is bounded only against
  ``ARRIVAL_ENABLE``, and the 12 rounds drift across a small part of the phases of the two clocks (the
  latency took only the values 11 and 12).
- A write to ``INPUT_DISABLE`` cut by a cfg or a core reset, and writes to it in ``random``.
- Gate-level simulation and equivalence of ECO 2, which were not run with this bench.
- The rate of an input whose output is shared, where only the model's cycle-exact comparison applies.

RAM clock gating of release 1.4
-------------------------------

Release 1.4 changes no cycle of the design, so it is judged by the locked bench of release 1.3 unchanged. With
the RAM clocks gated, a RAM keeps its last read word where the RAM model of earlier releases went unknown after
a clock edge without ``ce``, so the unknown checks no longer show a load of read data in a wrong cycle. The RTL
of the new copy therefore carries assertions, compiled in every simulation and left out of synthesis:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Assertion, outside shift
   * - each RAM wrapper
     - the macro's clock rises in a cycle exactly when ``ce`` was set at the cycle's start
   * - queue manager
     - the landing register loads only in the cycle after the RAM's read
   * - classifier
     - each classified register loads only in the cycle after its own lookup, and the table read register only
       in the cycle after a table read
   * - table write unit (mended copy)
     - a table write goes only to a cycle in which both copies have the write due

``make lp-assertions-bad`` applies one case of ``tests/cases/lp_*.patch`` to a copy of the mended RTL each and
needs its run to fail at its own assertion: a descriptor RAM's gate held open, the landing register loaded a cycle
late, a classified register loaded in its lookup's cycle, the table read register in its access's and a write
unit that ignores whether a write is due. The table read case also fails the bench's own read check of the
table. Every run of the bench
passes on the new copy, at RTL and on the final netlist, with coverage of 99.6% of lines and 99.5% of branches and
28 of 30 and 17 of 20 mutants caught, as for release 1.3 (run 022).

Not checked for release 1.4: the assertions on a netlist, where the wrappers are flattened and the assertions are
left out, and a gate held open in a cycle that no run reaches. Sign-off's power by instance stands in for the
second on the workload (``make lp-ram-power``).

Bench of the compact 900 MHz grade
----------------------------------

Release 1.6 has release 1.4's function at 1.111 ns, so its bench is the 1.4 bench with the 1.2 grade's rule for
the watchdogs (``compact900/tb.patch``): each limit set in cycles of the 1.25 ns clock is scaled to the same time
at the run's period, and a combined run such as ``control,input_disable`` sums the scaled limits of its tests.
At 1.111 ns the limits are 13,502, 18,002 and 22,503 cycles, and 45,006 for the combined run. No check or
stimulus changes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``make compact900-bench``
     - all 12 runs pass at 1.111 ns, ``drops`` in 20,520 of its 22,503 cycles
   * - ``make compact900-bench-base``
     - all 12 runs pass at 1.25 ns with the locked limits
   * - ``make compact900-bench-locked``
     - the locked 1.4 bench at 1.111 ns stops ``drops`` at its 20,000-cycle watchdog, and the 11 other runs pass
   * - ``make compact900-bound``
     - the bound counter check passes ``drops`` and ``reset_cfg``
   * - ``make compact900-bad-clear``, ``compact900-bad-models``
     - the clear that ignores the increment and both wrong counter models fail at their reads, as for the 1.2
       grade
   * - ``make compact900-power-window``, ``compact900-power-window-bad``
     - the measuring phase at 1.111 ns (2,265.144 to 3,563.960 ns, 1,168 cycles) equals the committed window and
       the configuration's, and a window that starts a cycle late fails

Sign-off's function checks of ``signoff/mcs_compact_900.toml`` passed with coverage of 99.6% of lines and 99.5%
of branches and 28 of 30 and 17 of 20 mutants caught, the figures of ``mcs_lp``. The model's counter-read window
of 26 cycles is not scaled. A read clears its counter at one ``core_clk`` edge and the checker keeps a copy of the
model for each edge at which the crossing may take it, so the window holds no time of the crossing. A probe copy
of the model, not committed, found for every counter read of the drops and reset runs the smallest window that
its check needed: none at any core period from 0.8 to 2.5 ns, and the widest surviving candidate used 15 cycles
at 1.111 ns.

Clock ratio at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~

The bench's ``cfg_clk`` has a period of 5.006 ns at both core periods, so a ``cfg_clk`` cycle holds 4.50
``core_clk`` cycles at the bench's 1.112 ns and 4.00 at 1.25 ns. A wait counted in ``cfg_clk`` cycles keeps its
time and admits 12.5% more core cycles at 1.111 ns, so it is looser on whatever the core side takes. The
checker's windows count ``core_clk`` cycles, because its ``now`` advances once in each core cycle, so they hold
11% less time and fewer ``cfg_clk`` cycles at 1.111 ns and are tighter on whatever the control port takes. The
1.6 patch changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - Wait in ``cfg_clk`` cycles
     - What it bounds
     - Longest seen, 1.25 / 1.111 ns
     - At 1.111 ns
   * - ``ctl_ack`` within 8 cycles of ``ctl_req``, register addresses
     - the whole handshake, two synchronizers and the core's access
     - 5 / 5
     - looser, 36 core cycles against 32
   * - ``ctl_ack`` within 12 cycles, group table addresses
     - the same with the table's read or read-modify-write
     - 8 / 7
     - looser, 54 core cycles against 48
   * - 8 more cycles when a cfg reset fell in the wait
     - the held request, taken again once the core's old acknowledge has fallen
     - not measured apart
     - looser
   * - ``ctl_ack`` low within 8 cycles of ``ctl_req`` falling
     - the port's own fall of ``ctl_ack``, two ``cfg_clk`` edges
     - not measured
     - unchanged, no core cycle in it
   * - no ``ctl_ack`` after 2,000 cycles
     - a hung handshake
     - not reached
     - looser, 9,000 core cycles against 8,000
   * - ``wait_cfg_edges`` before a reset in ``reset_core``, ``reset_cfg``, ``reset_both`` and the counter reads
       cut by a cfg reset (0 to 8 edges)
     - where in an access the reset falls. The ``reset_cfg`` sweep of 0 to 8 edges reaches past the
       acknowledge at both periods.
     -
     - the same ``cfg_clk`` phases, the core side in steps of 4.5 core cycles against 4

The longest waits for ``ctl_ack`` are those that ``control,input_disable`` prints, from ``make compact900-bench``
and ``make compact900-bench-base``. The two windows of the checker (``mcs_checker`` in the bench package):

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Window
     - What it bounds
     - At 1.111 ns
   * - 14 core cycles after the host abandons an access at a cfg reset
     - how late a model may still perform the abandoned access. The core side can take it only while its request
       is still in the core's synchronizer, about 2.25 core cycles (half a ``cfg_clk`` cycle) for the reset to act
       and 2 more for the request to fall, against 2 and 2 at 1.25 ns.
     - tighter, 15.6 ns (3.1 ``cfg_clk`` cycles) against 17.5 ns (3.5), and too loose at both periods
   * - 40 core cycles after the acknowledge of an access during which a core reset fell
     - how late a model may perform again an access that the reset let be performed again. The core side takes
       no request for 8 core cycles after the reset, and its request falls 2 core cycles after the port raises
       ``ctl_ack``, which comes 2 ``cfg_clk`` cycles (9.0 core cycles against 8.0) after the core's acknowledge.
     - tighter, 44.4 ns (8.9 ``cfg_clk`` cycles) against 50 ns (10), and too loose at both periods

A probe copy of the testbench, not committed, printed every ``take`` of the core side that came while the host
was not waiting for an acknowledge. In ``reset_cfg`` and ``reset_both`` the core took an abandoned access 0 or 1
core cycle after the abandon (7 takes at 1.111 ns, 9 at 1.25 ns), and no run took an access after its
acknowledge. Probe copies of the bench package with either window set to 0 passed ``reset_cfg``, ``reset_both``,
``reset_core``, ``control,input_disable`` and ``random`` at both periods. The runs therefore need neither
window, and the checker would accept a core that performed an abandoned access up to 14 cycles late, or an
acknowledged one again up to 40 cycles after its acknowledge. Both are open items of release 1.6.

Not checked at the compact 900 MHz grade: the bench runs its clock at 1.112 ns, since half of 1.111 ns rounds to
0.556 ns at its 1 ps resolution, as for the 1.2 grade. The waits of the bench were not changed to find their own
limits, except the two windows above. Only seed 1 was run.

Bench of the 4,096-group derivative
-----------------------------------

The derivative's bench is the 1.4 bench with the derivative's model and bench patches (``table4k/model.patch``
and ``table4k/tb.patch``), run at a ``core_clk`` of 1.25 ns against the bench's ``cfg_clk`` of 5.006 ns. The
two windows of its checker are derived below instead of copied from the 1.4 bench.

Every run of the 1.4 bench is kept. Their table word ``w`` lands on word ``(1229 w + 389) mod 2048``, so their
groups spread over all 4,096 IDs and all 16 places in a macro word. ``CONFIG`` is expected at 0x000C0103, and
0x800, 0xC00 and 0xFFF left the list of addresses not listed, since they are table words now. The bound on
``ctl_ack`` is 12 ``cfg_clk`` cycles for a table read and 14 for a table write. The model keeps up to 256 timing
candidates, and a cell may carry up to four bitmaps, because back-to-back writes to one group broke the 1.4
limits of 128 and two. The new runs ride on the 1.4 runs' entries, since sign-off takes 12 at most.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives and checks
   * - ``table_traffic``
     - 96 table writes at changing load. It must reach writes starting in all 8 slot cycles, forced reads in
       each copy, reads of the two copies in different cycles, forced and waited writes, lookups of the word just
       before and after its write, and 14 distinct write positions.
   * - ``table_pair``
     - both groups of one word written by back-to-back accesses, then the neighbouring word
   * - ``table_quiet``
     - ``ARRIVAL_ENABLE`` low, 256 words (32 macro words) written, read back, and every group looked up in both
       copies (review item T2)
   * - ``table_alias``
     - 64 words written through 0x000 + w and read through 0x800 + w and the reverse. 0xA00 + w and 0x200 + w
       must stay apart.
   * - ``table_reset_core``, ``table_reset_cfg``, ``table_reset_both``
     - 48 rounds each, one reset in each core cycle from ``ctl_req`` to past the acknowledge. Cells of inputs
       ``k`` and ``k+8`` in the same cycle must agree, the word must read old or new (new after a core reset
       alone), and a control access and a lookup follow right after each reset (T3).

All 12 runs pass, and sign-off's bench check ran all 16 runs with the bound counter check (run 033). The
workload prints a match interval of 8 cycles and a latency of 8. Coverage is 99.66% of lines and 99.53% of
branches, and the bench catches 28 of 30 mutants over all modules and 17 of 20 in control logic (run 033). The
five survivors are those of release 1.4 listed under Survivors, three clock gate enables and two shown unable to
change an output. Every mutant drawn in the table, commit and control code was caught.

Each planted fault fails the run meant to catch it (``make table4k-bad-cases``, ``make table4k-window-cases``):

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Fault (``tests/cases/``)
     - Run
     - Message
   * - the write in the cycle after the later read (T2), ``table4k_write_after_read``
     - ``table_quiet``
     - read of 828 returned 00800040, expected 08000010
   * - a forced write that leaves copy 1 unchanged, ``table4k_forced_write_one_copy``
     - ``table_traffic``
     - drop notice on input 9 with none due
   * - the merge register kept for the same macro word, ``table4k_merge_kept_same_macro``
     - ``table_pair``
     - unknown control output
   * - 0x200 to 0x3FF decoded as table, ``table4k_alias_decode_wide``
     - ``table_alias``
     - read of 203 returned ffffffff, expected 00000000
   * - copy 1's macro not held idle in reset, ``table4k_reset_write_lands_copy1``
     - ``table_reset_both``
     - xbar_valid expected 2400 seen 6400
   * - a write cut by a core reset acknowledged unperformed, ``table4k_retry_acked_unwritten``
     - ``table_reset_core``
     - xbar_valid expected 4000 seen 0400
   * - the request seen 8 core cycles late, ``table4k_request_seen_late``
     - ``table_reset_cfg``
     - read of 404 returned 00000018, expected 00000022..00000024
   * - the request kept 2 ``cfg_clk`` cycles after the acknowledge, ``table4k_request_kept_after_ack``
     - ``table_reset_core``
     - arr_ready expected 0000 seen ffff

The locked 1.4 bench cannot drive the derivative's 192-bit ``arr_group``. Neither simulator stops at
elaboration, and Verilator warns only of the width. The run fails at cycle 1,966 with ``unknown control output``,
and ``make table4k-bench-locked`` checks that message. The bench was not changed to get round it.

Weaknesses of the derivative's bench:

* The pair check of ``table_reset_*`` has never failed first, because the model finds a copy mismatch at the
  crossbar before it.
* No planted fault was caught in the cfg reset rounds of ``table_reset_cfg``. An acknowledge that ignores a busy
  table and a start cancelled by a falling request both passed, since a 4-cycle cfg reset cannot reach them.
* The merge register fault shows at the pins as unknown values, because lanes never written are restored, and
  not as a wrong bitmap.
* ``table_quiet`` covers 256 of the 2,048 words and ``table_alias`` 64 of 512, to keep the runs short.
* The model lets a cut access be taken again after both resets, and does not hold the core side off for 8
  cycles after a core reset.
* A late take is caught only where it changes a compared output: with the request seen 6 cycles late, takes 6
  and 7 cycles after an abandon passed.
* Only seed 1 was run.

Checker windows
~~~~~~~~~~~~~~~

Each window gives the last step of the checker at which a timing candidate may begin an access, counted in
``now`` from the step at which the window opens. The step that runs at a falling ``core_clk`` edge models the
rising edge half a cycle later. The bounds follow from these rules of the interface specification:

* A reset acts at the first edge of its own clock at which it is sampled low, so the port drops its request to
  the core side at the first rising ``cfg_clk`` edge after the host drives ``cfg_rst_n`` low.
* The core side sees that request through a two-flop synchronizer, so it can still take the request at the
  core edge at which the synchronizer's output falls. That edge is at most 2 core cycles (2.5 ns) after the
  request falls, for every phase of the two clocks. A fall just before an edge that the first flop misses adds
  only the flop's sampling window, which changes no count below.
* A table access is pending from the third cycle after the take, so a candidate begins it at the second edge
  after the take. A register access begins at the first, so the table access sets both bounds.
* A request is pending until the port raises ``ctl_ack``, and the port drops its request to the core side at
  that edge. The core side can repeat an access after a core reset only while that request is still up. The
  8-cycle settle after the reset only delays such a take, so it does not widen the bound.

The host gives up an access at a falling ``cfg_clk`` edge, where the checker opens the abandon window, and it
sees ``ctl_ack`` at a falling edge, where the window after the acknowledge opens at the next core step.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 60

   * - Window
     - Old
     - Bound
     - Reasoning
   * - after the host abandons an access at a cfg reset
     - 14
     - 5
     - The reset acts 2.503 ns after the abandon, the core side may take the request up to 2.5 ns later, and
       the candidate begins a table access 2.5 ns after that, 7.503 ns (6.0 cycles) in all. With the abandon
       anywhere within its core cycle, the last step that models an edge in that time is the fifth.
   * - after the acknowledge of an access during which a core reset fell
     - 40
     - 1
     - The request falls with the rise of ``ctl_ack``, 2.503 ns before the host sees it. The last take is
       then 0.003 ns before the acknowledge and the last begin 2.497 ns after it, so the step after the one
       that opens the window is the last.

Both bounds hold only for these two periods, since each adds a time in ``cfg_clk`` to times in ``core_clk``.
A probe copy of the testbench, not committed, printed each take of the core side in ``reset_cfg,table_reset_cfg``
and ``reset_core,table_reset_core``. In the derivative's RTL an abandoned access was taken at most 1 cycle after
the abandon, and no access was taken after its acknowledge, so the bounds hold with a margin on this RTL.

``make table4k-bench`` passes all 12 runs with the new windows. ``reset_core,table_reset_core`` ends in 24,631
cycles instead of 25,007, because the bench's settle between steps of a test waits for every window to close.
``make table4k-bad-cases`` fails each of its six planted faults at its own message.
``make table4k-window-cases`` applies two faults that only the windows catch, and needs each run to fail with
the new windows and to pass with the windows of release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Planted fault
     - Run
     - With the new windows, and with 14 and 40
   * - ``table4k_request_seen_late``. The core side sees the request 8 core cycles late, so it takes an
       abandoned access up to 9 cycles after the abandon.
     - ``reset_cfg,table_reset_cfg``
     - fails at cycle 11,959 with ``read of 404 returned 00000018, expected 00000022..00000024``, and passes
   * - ``table4k_request_kept_after_ack``. The port keeps its request to the core side 2 ``cfg_clk`` cycles
       after it raises ``ctl_ack``, so after a core reset the core side takes an access again up to 8 cycles
       after its acknowledge.
     - ``reset_core,table_reset_core``
     - fails at cycle 9,174 with ``arr_ready expected 0000 seen ffff``, and passes

A late take is caught only when it leaves a trace that the runs observe. With the request seen 6 cycles late
instead of 8, the core side still took abandoned accesses 6 and 7 cycles after the abandon, beyond the bound,
and the run passed, since none of those accesses changed what the bench compares.

Bench of the mended copy
------------------------

The mended copy is release 1.4 with two RTL mends, ``EMPTY`` counting a cell in its lookup and the base table
writing both copies in one common cycle (``make fixes-src``, ``build/fixes/src/``). Its model and bench are those
of release 1.4 with ``fixes/model.patch`` and ``fixes/tb.patch``, which hold the model's ``EMPTY`` and table write
given at the top of this page and the two new runs. The bench of the 900 MHz grade is this bench with
``compact900/tb.patch`` (``build/fixes/compact900/src/``, described by ``fixes/compact900.json``), so it runs both
new runs at 1.111 ns. The derivative takes the ``EMPTY`` mend alone. ``fixes/table4k_model.patch`` gives its model
the same ``EMPTY``, and ``fixes/table4k_tb.patch`` adds the same ``empty_sweep`` to its bench. Its model keeps its
own commit and holds no access off after a core reset.

In the design descriptions the new runs ride on existing entries. ``fixes/design.json`` and
``fixes/compact900.json`` list ``+test=reset_both,table_reset_sweep`` and ``+test=random,empty_sweep``, and
``table4k/design.json`` lists ``+test=random,empty_sweep``, so each description keeps 12 entries. A new run shares
the watchdog of its entry, which is the sum of the limits of the entry's two tests.

``empty_sweep`` keeps three cells for output 0 in each of inputs 2, 4, 6, 9, 11, 13 and 15, so that a swept cell
waits behind older heads for at least two slots after it is queued. Each round waits until the swept input is
empty, raises ``ctl_req`` at a known falling ``cfg_clk`` edge and offers the cell a set number of core cycles from
that edge. The bench derives the sweep from the core period that it reads and from its ``cfg_clk`` period. The
request passes two ``cfg_clk`` registers, the second 1.5 ``cfg_clk`` cycles after ``ctl_req`` rises, and the read
returns the state of one of the two edges from half a core cycle before that time to one and a half after. The
later of the two is 7 cycles after ``ctl_req`` at 1.25 ns and 8 at 1.111 ns, and the runs found the edge 6 or 7
and 7 or 8 cycles after ``ctl_req``, with the phase of the clocks. The offsets run from 12 cycles before
``ctl_req`` to 2 after the later edge, with one more 5 cycles after the cycle in which the host sees ``ctl_ack``
5 ``cfg_clk`` cycles after ``ctl_req``. That is 12 before to 9 after and 26 after at 1.25 ns, and 12 before to 10
after and 28 after at 1.111 ns. Each offset is taken on inputs 8, 1, 10, 3, 12, 5, 14, 7 and 0 in turn, 207
rounds at 1.25 ns and 216 at 1.111 ns.

The rounds of an offset start in one slot cycle, so that the inputs in order of local index meet the read at
every cycle of their slot. A round waits for a falling ``cfg_clk`` edge in the slot cycle of its offset's first
round or one later, since at 1.25 ns the ``cfg_clk`` edges slip one core cycle later every 833 core cycles, and
input 0 comes again last for the cycle passed over at a slip. At 1.25 ns the first edge served in every round of
the run. At 1.111 ns a ``cfg_clk`` cycle holds 4.5 core cycles, so successive rounds would otherwise raise
``ctl_req`` in different slot cycles, and a round waits up to 16 edges for its own.

A round ends with its read. A cell still there then leaves during a later round, and the next swept cell waits
behind it for output 0. A read has its cell held throughout when the cell was taken before ``ctl_req`` rose and
left only after the edge at which the host saw ``ctl_ack``. When each round waited for its cell to leave, as in
the earlier bench, a probe copy found about a third of the cells taken before ``ctl_req`` leaving within 8 cycles
of ``ctl_ack``, most of them after it at 1.25 ns and all before it at 1.111 ns, where the read takes 2 or 3 more
core cycles. Input 1 then had its cell held throughout in only 4 reads at 1.111 ns.

For each edge from 3 cycles after ``ctl_req`` to 3 after the later edge that the read may sample, 10 at 1.25 ns and
11 at 1.111 ns, the run counts the rounds in which the model had the cell in each stage at that edge, and it needs
all five stages at every such edge. Among the reads with the cell held throughout it needs every stage up to 6
cycles after ``ctl_req`` and the lookup up to 7, since such a cell has left its input register by then. It also
needs 8 reads with the cell held throughout and one with the cell after ``ctl_ack`` on each input. The runs below
had 10 to 12 reads with the cell held throughout on each input at 1.25 ns and 9 to 12 at 1.111 ns, and at each
period one such read with the cell in its input register 6 cycles after ``ctl_req`` and in its lookup 7 after.

``table_reset_sweep`` writes 0x10000200 to word 201 (groups 402 and 403, outputs 9 and 12) before each round and
0x00400008 (outputs 3 and 6) in it, while inputs 8 to 15 send the zero-bitmap group 10 in every slot and inputs 0
to 7 are idle. The same 24 rounds follow on word 456 with group 600 on inputs 0 to 7. Round ``r`` starts the cfg
reset at the falling ``cfg_clk`` edge ``r / 4 + 1`` cycles after ``ctl_req`` and a core reset of 6 cycles ``r % 4``
core cycles after that edge. The host asks for ``ARRIVAL_ENABLE`` during the cfg reset, so that ``ctl_req`` rises
again as ``cfg_rst_n`` does. Run alone on the mended RTL, the rounds whose core reset fell up to 20 cycles after
``ctl_req`` kept word 201 and the later ones wrote it, 15 and 9 rounds, and word 456 was kept up to 19 cycles, in
14 rounds. The write's cycle at the end of its 8-cycle wait is therefore the 20th or the 19th after ``ctl_req``,
with the phase of the clocks. After ``reset_both`` in its entry the run kept word 201 in 14 rounds and word 456 in
15 at 1.25 ns, and each word in 13 at 1.111 ns. A probe copy of the bench found one timing candidate left after the
resets in every round. A probe copy of the model without the hold after a core reset kept a candidate that
performed the write again in every round that kept the word, and the run passed, so without the hold the run would
accept a write performed again.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make fixes-bench``
     - 12 of 12 runs pass in 4,262 to 19,513 cycles, ``random,empty_sweep`` in 19,513 and
       ``reset_both,table_reset_sweep`` in 13,882, in 20 s for all runs one after another
   * - ``make compact900-bench``
     - 12 of 12 runs pass at 1.111 ns in 4,435 to 23,793 cycles, ``random,empty_sweep`` in 23,793 of its 45,006
       and ``reset_both,table_reset_sweep`` in 14,983 of its 45,006, in 22 s
   * - ``make table4k-bench``
     - 12 of 12 runs pass in 5,592 to 30,586 cycles, ``random,empty_sweep`` in 19,685, in 25 s
   * - ``make fixes-before``
     - each case below fails at its message, in 6.3 s for the five checks
   * - ``make fixes-run RUN=empty_sweep``, ``RUN=table_reset_sweep``
     - 10,438 and 9,380 cycles, in 2.2 s and 1.9 s for the whole check at 4 threads, compilation included.
       ``empty_sweep`` alone at 1.111 ns takes 15,577 of its 22,503 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Case of ``make fixes-before``
     - Run
     - Failure
   * - 1.4 RTL with the mended bench
     - ``empty_sweep``
     - cycle 4,839, ``read of 403 returned 0000558b, expected 0000158b``, input 14 with its cell in its lookup 6
       cycles after ``ctl_req``
   * - 1.4 RTL with the mended bench
     - ``table_reset_sweep``
     - cycle 1,321, ``xbar_valid expected 1200 seen 0048``, in round 6 on word 201, where copy 0 sends the new
       bitmaps and the model has neither copy written
   * - 1.4 RTL with the grade's bench at 1.111 ns, in a copy of ``fixes/compact900.json`` with the files of
       ``lp/design.json``
     - ``empty_sweep``
     - cycle 8,208, ``read of 403 returned 000055ab, expected 000015ab``, input 14 with its cell in its lookup 8
       cycles after ``ctl_req``
   * - derivative RTL without the ``EMPTY`` mend, with its bench
     - ``empty_sweep``
     - cycle 4,651, ``read of 403 returned 000055a9, expected 000051a9``
   * - 1.4 RTL with the mended bench and a copy of its model that leaves the lookup out of ``EMPTY``
     - ``empty_sweep``
     - cycle 4,847, ``EMPTY read 558b with input 14 holding its cell at every edge of the read``, the bench's own
       check

The mended bench also mends three faults of the 1.4 bench, which sign-off's simulator showed on the entry
``+test=random,empty_sweep``. The bench seeds its generator from the length of the entry's name, so ``random``
runs another stimulus there than alone.

* ``random`` drew a table word, its low half and its high half as arguments of one call, and the two simulators
  take a call's arguments in opposite orders, so their stimuli parted at cycle 1,047. ``random`` and ``table`` now
  draw each value in a statement of its own, in the order that sign-off's simulator took them, and both
  simulators then give the same pins.
* ``drain`` allowed 6,000 cycles. With the stimulus of sign-off's simulator the busiest output owed 762 cells when
  the drain began and was busy in every slot, so the queues needed about 6,090 cycles to empty. The limit is now
  10 cycles a cell that the busiest output owes, plus 200, where that is more than 6,000. Every cell was finished
  in the end with its notice, and the model agreed with the pins at every cycle.
* ``random`` left ``withdraw_percent`` at 10, so a later test in the same entry could take back an offered cell.
  With ``drops`` after it, a withdrawn corrupted cell left ``INJECT`` armed and the test waited for it until the
  watchdog, in both simulators. ``random`` now sets it back to 0.

The locked 1.4 bench and the benches of earlier releases keep all three. Their sign-off entries name one test
each where ``random`` runs, so none of them met the faults in sign-off.

Weaknesses of the two runs:

* The ``EMPTY`` fault shows in few rounds. A probe copy of the bench that counted instead of failing, with the
  model that leaves the lookup out, found 2 of the 207 rounds on the 1.4 RTL at 1.25 ns that read the bit set with
  the cell held throughout, with the cell taken 1 and 2 cycles before ``ctl_req``, and none of the 216 at
  1.111 ns. Which rounds these are rests on the order of the inputs and on the bench's periods.
* At 1.111 ns the bench's own check does not find the fault. A cell taken before ``ctl_req`` is in its lookup 7
  cycles after ``ctl_req`` at the latest, while the read samples the edge 7 or 8 cycles after, and no round of the
  run had both. With the model that leaves the lookup out, ``empty_sweep`` passes on the 1.4 RTL at 1.111 ns, so at
  that period only the model's check of the read finds the fault, as in the grade's case above.
* The edge at which the RTL samples ``EMPTY`` is not seen at the pins. The offsets and the edge window follow from
  the port's registers and the two periods, and the stage counts are the model's at the edges from 3 cycles after
  ``ctl_req`` to 10 at 1.25 ns and to 11 at 1.111 ns, which hold the edges that the runs found. The sweep has been
  run at these two periods only.
* ``empty_sweep`` sweeps a cell that is queued and then matched. A cell dropped for a zero bitmap or for parity,
  a queue with a refill read in flight and ``INPUT_DISABLE`` are not swept.
* The pair check of ``table_reset_sweep`` has never failed first, because on the 1.4 RTL the model finds the
  copies apart at the crossbar before it.
* In ``table_reset_sweep`` every write waits its 8 cycles with one copy idle. No round has a write in a free cycle
  or lookups of the loaded copy on the other macro, and the last resets fall 9 or 10 cycles after the write's
  cycle. Both resets come in one order, the core reset 6 cycles long. With a core reset of 4 cycles or one ahead of
  the cfg reset the model may still perform a cut write again within its 14-cycle window. Each reset alone during a
  table write is left to ``reset_core`` and ``reset_cfg``, at one point of one write each.
* ``table_reset_sweep`` passes at 1.111 ns, but where its core resets fall against the write's cycle at that ratio
  was not worked out.
* The derivative has no ``table_reset_sweep``, and its model holds no access off after a core reset.
* A new run fails the entry that it rides on and shares its watchdog.
* Only seed 1 was run.

Continuous integration
----------------------

``make ci`` builds the source copies one after another, since their rules remove and remake each copy, and then
runs six lanes side by side. Each lane pins its count of cores for layout (``THREADS``) and sign-off (``-j``),
and the counts add up to the machine's 15. A failing step never stops another, and the last lines give each
lane's steps and time. The placed DEFs and the compact spare sites came out byte for byte alike at 2, 3, 4 and
8 threads, so a lane's count does not change what it checks. Times are those of commit ee5d9ad (below). A run on
a clean clone of commit e0a316e, with an empty home and a sign-off run sharing the machine, gave 90 passed and
none failed in 2,344 s. The equivalence jobs have a wall budget of 2,400 s: at 600 s, ``eco1_equivalence_bad``
ended INCONCLUSIVE in CI and beside a sign-off run, since the checker gave 540 s to the search for a relation (run 035, section
Equivalence budget); in this run it found the difference in 220 s.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Lane
     - Cores
     - Time (s)
     - Steps
   * - ``mcs``
     - 3
     - 917
     - 1.0 flow and placement, both equivalence proofs, early sign-off, floorplan, Vt and four-state checks, the
       bad inputs of the own checks, 1.0's function
   * - ``grade900``
     - 3
     - 1,050
     - ECO 1's bad copies, the 1.2 grade's bench stop, placement and checks, the functions of 1.2 and 1.1
   * - ``spare``
     - 2
     - 775
     - release 1.3's base placement, checks and spare report, ECO 2's bad copy, the mask compare's cases, ECO 2's
       function
   * - ``lp``
     - 2
     - 1,300
     - release 1.4's scope and window, the mended copy's placement, early sign-off, bad copies, new runs on the
       unmended RTL and window, release 1.5's spare sites, placement, checks and bad floorplan, the mended
       function
   * - ``compact900``
     - 2
     - 878
     - release 1.6's bench stop, window, spare sites, placement, checks, spare report, bad copies and function
   * - ``table4k``
     - 3
     - 981
     - the derivative's locked-bench record, planted faults and window cases, window and its bad probe, spare
       sites, placement, constraints, early sign-off, floorplan and Vt checks, placed equivalence and function

The early sign-off runs of ``mcs_900``, ``mcs_spare``, ``mcs_compact`` and ``mcs_compact_900`` moved from CI to
``make signoff`` with the derivative's lane. They judge the constraints and taps of a placed DEF, which the whole
sign-off run of each of these released layouts in ``make signoff`` judges on the routed layout, and each layout's
placement and own placed checks still run in CI. The early runs of the base layout, ``mcs_lp`` and ``mcs_4k``
stay. The compact abstract's bad cases and the order of the derivative's ``arr_`` pins against 1.4's, with its
bad case, run last, since they read the layouts of two lanes. On a clean clone of
commit ee5d9ad with an empty home and nothing else running on the machine, ``.ci/run`` passed all 85 steps in
1,310 s (21.8 min), at a peak of 12.9 GB over the whole process tree (``scripts/peak_memory.py``). The five lanes
of commit be7d426 took 1,259 s for 75 steps at a peak of 12.2 GB, and release 1.5's serial CI of 62 steps 1,872 s.
The copy of the 1.5 DEF with one cell moved needs a routed layout, so it runs in ``make signoff`` and not in CI.
