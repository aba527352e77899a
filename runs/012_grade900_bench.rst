012: bench at the 900 MHz grade
===============================

The 900 MHz grade ``mcs_900`` has the function of release 1.1 with ``core_clk`` at 1.111 ns. ``cfg_clk`` stays at 5
ns, and the bench drives it at 5.006 ns at either grade. The bench takes the core period from ``+period_ns``, which
``scripts/four_state_check.py`` passes from the first clock of the design description, so the grade's description
``grade900/design.json`` runs the bench at 1.111 ns. It names the ECO copy's RTL and a grade copy of the model and
bench in ``build/mcs_900/src``, which ``make grade900-src`` patches from ``build/eco1/src``.

Cause
-----

With the locked 1.1 bench at 1.111 ns, 11 of the 12 runs passed and ``drops`` stopped at its watchdog. The
watchdogs count ``core_clk`` cycles, 12,000 for ``workload``, 16,000 for ``full`` and 20,000 for the rest, and were
set at 1.25 ns. Every run waits on control accesses, which the host makes on ``cfg_clk`` and which take the same
time at either grade, so at the faster clock the same run takes more cycles. ``drops`` took 19,224 cycles at 1.25
ns, 776 below its limit, and takes 20,520 at 1.111 ns once the limit allows it. The log of the failing run ends::

    counter reads: no counter check is bound, so the clearing edges with a drop are not counted
    ERROR drops: cycle 20001 (slot cycle 0): watchdog: test still running after 20000 cycles
    BENCH FAIL

and the check reported::

    four-state check FAILED: drops: ERROR drops: cycle 20001 (slot cycle 0): watchdog: test still running after 20000 cycles

Fix
---

``grade900/tb.patch`` scales each watchdog from its count at 1.25 ns to the same time at the run's core period,
read from ``+period_ns``::

    limit = ceil(base_limit * 1.25 / core_period)

At 1.111 ns the factor is 1.25 / 1.111 = 1.1251, which gives 22,503 cycles for 20,000 (22,502.25 rounded up),
13,502 for 12,000 and 18,002 for 16,000. At 1.25 ns the factor is exactly 1 and every limit is the locked bench's.
Each run prints the limit it applies. No check, stimulus or other limit of the bench is changed.

The model's counter-read window of 26 cycles is not patched, because no run failed on it at 1.111 ns. Scratch
copies of the grade model with the window set to 0, 1, 2, 4, 6, 8, 12, 16 and 20 cycles all passed ``drops``,
``reset_cfg``, ``reset_core``, ``random`` and ``control`` at both periods. No run depends on the window, so the
runs cannot tell whether its width rests on the clock ratio.

Result
------

The runs were made with the targets of commit 54f55db after ``make eco1-src``, each run of the 12 in a four-state
check of its own, two at a time with 4 threads each. Each target took 9 to 10 s.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Locked bench, 1.25 ns
     - Locked bench, 1.111 ns
     - Grade bench, 1.111 ns
     - Grade bench, 1.25 ns
   * - ``workload``
     - 5,392
     - 5,633
     - 5,633
     - 5,392
   * - ``iterations``
     - 6,749
     - 6,898
     - 6,898
     - 6,749
   * - ``enqueue``
     - 9,949
     - 10,328
     - 10,328
     - 9,949
   * - ``drops``
     - 19,224
     - fail, watchdog at 20,000
     - 20,520
     - 19,224
   * - ``table``
     - 7,406
     - 8,307
     - 8,307
     - 7,406
   * - ``full``
     - 4,679
     - 4,868
     - 4,868
     - 4,679
   * - ``levels``
     - 4,262
     - 4,435
     - 4,435
     - 4,262
   * - ``control``
     - 10,358
     - 11,247
     - 11,247
     - 10,358
   * - ``reset_core``
     - 10,638
     - 11,611
     - 11,611
     - 10,638
   * - ``reset_cfg``
     - 12,368
     - 12,935
     - 12,935
     - 12,368
   * - ``reset_both``
     - 4,286
     - 4,458
     - 4,458
     - 4,286
   * - ``random``
     - 7,214
     - 6,938
     - 6,938
     - 7,214
   * - Passed
     - 12 of 12
     - 11 of 12
     - 12 of 12
     - 12 of 12

Figures are simulated ``core_clk`` cycles. ``make grade900-bench-locked`` gave the second column and passes only
when ``drops`` stops at 20,000 cycles and the other 11 runs pass. ``make grade900-bench`` gave the third and ``make
grade900-bench-base`` the fourth. The first column came from the same rule run on ``eco/design.json`` with the
locked bench. Apart from ``drops`` the patch leaves every cycle count unchanged, and at 1.25 ns it leaves all 12.
``table`` grew by 12%, close to the ratio of the periods, and ``random`` fell by 4%.

``make grade900-bound`` passed ``drops`` and ``reset_cfg`` with the bound counter check at 1.111 ns. ``drops``
counted 32 ``ZERO_DROPS`` and 5 ``PARITY_DROPS`` clearing edges with an increment (32 and 3 required), and
``reset_cfg`` had 3 performed and 1 forgotten quiet read of each counter.

Bad cases
---------

The checks still fail on bad inputs at 1.111 ns with the patch. ``make grade900-bad-clear`` runs ``drops`` with the
bound check on a copy of the grade's RTL with ``tests/cases/eco1_clear_ignores_increment.patch``, as ``make
eco1-bad-clear`` does at 1.25 ns, and it failed in the bound check and at the pins::

    four-state check FAILED: drops: ERROR: .../build/mcs_900/src/tb/mcs_counter_check.sv:29: counter check: ZERO_DROPS 0 after 221 with increment 2 and clear 1
    ERROR drops: cycle 1550 (slot cycle 4): read of 405 returned 00000000, expected 00000001 (mask 00000000)

``make grade900-bad-models`` runs the two wrong counter models, and each failed at a counter read::

    four-state check FAILED: reset_cfg: ERROR reset_cfg: cycle 11539 (slot cycle 1): read of 405 returned 00000000, expected 00000002 (mask 00000000)
    four-state check FAILED: reset_core: ERROR reset_core: cycle 289 (slot cycle 5): read of 404 returned 00000000, expected 00000008 (mask 00000000)

Unchecked
---------

The grade has no sign-off configuration, so sign-off's design, bench, coverage, mutant and gate-simulation checks
have not run at 1.111 ns, and the bench has not run in sign-off's simulator there. The runs took the macro models
and the bench with the bound check from ``signoff/mcs_eco1.toml``. Every run used seed 1 only. The watchdogs of
``workload``, ``full`` and ``random`` are scaled as well, although those runs end far below their limits. The
bench's other windows in core cycles, 14 cycles after an access abandoned at a cfg reset and 40 after a core reset,
are unchanged and passed, but their basis at the new ratio was not worked out. No netlist of the grade was
simulated.
