009: bench at QUEUES 4 and 5
============================

The sizing parameter ``QUEUES`` allows 3 to 5, and the block is built and signed off at 3. The bench had not run
at 4 or 5 since the refill read data was registered (run 007), which changed the queue manager that every queue
goes through. This run repeats it on the locked RTL, model and bench of commit c35aea7, unchanged in release 1.0.

Method
------

``make bench-queues`` runs ``scripts/bench_queues.py``, which copies ``rtl/``, ``model/`` and ``tb/`` into
``build/bench_queues/q4`` and ``q5`` and sets ``QUEUES`` in two places of each copy, the default of ``mcs_top``
and the bench's own constant, since the bench may not override a parameter. It fails unless each setting is found
exactly once. The model takes the value from the bench. Each copy gets a design description that names its
files and is otherwise ``design.json``, and a configuration that includes the locked limits and the shared
sign-off settings. ``signoff run ... --only design,bench`` then judges each copy with its own ``--out`` folder,
so the 12 runs are built, run and read exactly as at sign-off. The script fails unless both checks pass.

Result
------

Both values passed, with the script of commit 00500ff::

    QUEUES = 4
      PASS  design       14 of 14 items passed, 6 s
      PASS  bench        16 of 16 items passed, 43 s
    QUEUES = 5
      PASS  design       14 of 14 items passed, 6 s
      PASS  bench        16 of 16 items passed, 38 s
    bench at QUEUES passed: 4, 5

The whole target took 84 s on 4 cores. The figures below are sign-off's, from ``report.json`` of each copy, and
those at 3 from the sign-off run at commit c35aea7 given in the verification notes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``QUEUES`` = 3
     - ``QUEUES`` = 4
     - ``QUEUES`` = 5
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Simulated cycles per run
     - 3,726 to 15,616
     - 3,726 to 15,704
     - 3,189 to 15,736
   * - Simulation time, all runs
     - 7.2 s
     - 7.9 s
     - 9.3 s
   * - Match interval and latency (cycles)
     - 8 and 8
     - 8 and 8
     - 8 and 8
   * - ``drops``: refills issued with two notices waiting, held by notices
     - not recorded (at least 8 required), 0
     - 10, 0
     - 10, 0

The ``drops`` run still reaches the refill limit at both values, so the case that the bench was written for at
three queues is not lost to the other class hash and queue depth.

Bad case
--------

``make bench-queues-bad`` runs the same script at 4 with ``tests/cases/refill_hold_limit_one.patch`` applied to
the copy, which stops refill reads above one waiting notice instead of two. The target passes only when the
bench fails ``drops``, and it did::

    FAIL  bench        15 of 16 items passed, 44 s
    fail run/test=drops: BENCH FAIL, after: ERROR drops: cycle 12834 (slot cycle 0): xbar_valid expected
         0020 seen 0000
    bench at QUEUES FAILED: 4

Unchecked
---------

At 4 and 5 only the design and bench checks ran. Coverage, mutants and gate simulation did not, and neither did
synthesis, layout or equivalence, so nothing is known of timing or area at these values since run 001. The
refill hold proof of the verification notes ran at 3 only.
