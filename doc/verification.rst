Verification
============

The testbench (``tb/``) and its reference model (``model/``) were written from the interface specification. The
model is cycle-exact wherever the specification fixes the timing, and the bench compares ``arr_ready``,
``xbar_valid``, ``xbar_input`` and every notice against it in every cycle. Control accesses cross between
asynchronous clocks, so the bench keeps one copy of the model for each edge at which an access could take
effect and drops each copy as soon as the pins contradict it. A buffer-manager model checks that every cell
is finished exactly once, that cells of one queue leave in order and that no error pointer is ever freed.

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
       while the queue's refill read is pending.
   * - ``drops``
     - Zero-bitmap groups in mid-traffic, parity errors through ``INJECT`` on heads, next descriptors and RAM
       entries, and through every entry of the notice buffer.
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

Sign-off runs every run on the RTL, on the synthesized and the final netlists from random and all-ones
starts, and under mutation. The four-state check (``scripts/four_state_check.py``) runs ``reset_both`` and
``drops`` in four states and fails on any unknown control output after reset.

Coverage and mutants
--------------------

The runs cover 99.6% of the RTL's lines and 99.5% of its branches. The one line not reached,
``if (landing_next[1])`` in ``mcs_queue_state``, cannot be reached: a refill read is issued only while the next
register is empty, and nothing fills that register before the read lands.

The default mutant draw catches 26 of 30 over all modules and 16 of 20 in control logic. The survivors change
no output that the specification defines:

- two mutants of ``mcs_queue_drop_fifo`` change only the pointer of a parity-error notice, which the
  specification calls untrusted;
- clock-gate enables stuck at 1 cost power and change no output;
- a bypass at an advance edge of input 1, which enqueues in cycle 5 and so never meets an advance;
- the unreachable ``landing_next[1]`` logic above;
- the reset term of the age gate, which the slot counter held at 7 in reset already opens.

Not checked by the bench
------------------------

- ``scan_out`` and the scan path, which ``scripts/scan_shift_check.py`` shifts on the netlist.
- ``deq_pointer``, ``deq_last`` and ``deq_error`` while ``deq_valid`` is low, and ``xbar_input`` of unmatched
  outputs in cycle 0 (only its holding in cycles 1 to 7).
- The exact 8-cycle wait before a forced table cycle, which looks the same at the pins as a later pick-up of
  the request by the core side.
- ``EMPTY`` while a cell is between two registers, and the exact timing of the drop counters.
- The order of drops found within two cycles of each other, which the specification leaves free.
- Age saturation at 255 and threshold or ``INJECT`` writes that affect heads already in traffic.
- ``QUEUES`` other than 3 in sign-off; the bench passed at 4 and 5 in scratch copies.
