Fail log read address, bit 10
=============================

The fault
---------

In ``rtl/top/fail_log.sv`` line 179, the SRAM address of a read is
``read_address[11:1]``, the entry number. With ``read_address[10:1]`` the
11-bit ``memory_addr`` takes a 10-bit value, its bit 10 is 0, and a read of
entry 1024 or above returns the entry 1024 below it. Writes take their
address from ``LOG_COUNT`` and the memory test its own, so neither sees the
fault; only a ``FAIL_LOG`` read of an entry from 1024 up can show it. The
RTL is not changed.

Why no test saw it
------------------

Only the ``records`` run fills the log past entry 1023. Its 17 burst runs
were alike (every lane of every channel failing at step 5 of 12 steps, with
the same latencies), so each run wrote the same 128 records in the same
order, and entries 1024 apart were equal. The one read above 1023, entry
2047, was checked as "a record of burst run 16" by its step window (5 to
12), which every burst run shared.

The test
--------

Burst run ``r`` of ``records`` now glitches at step ``16r - 11`` and runs
seven steps more: run 1 steps 5 to 12 as before, run 2 steps 21 to 28, up
to run 17 at 261 to 268. ``CH_STEPS`` is written before each run. By the
interface specification (Fail records), a record without ``delayed`` holds
the glitch step itself, here with all twelve places of the group failing,
and a delayed one a later step of the same run. Every record of run ``r``
therefore lies in that run's window, and the windows do not overlap. The
log takes 128 records a run, so entry ``e`` holds a record of run
``e / 128 + 1``.

The test reads entry 2047 (run 16), entries 1023 and 1024 on both sides of
the SRAM's halves, and one entry from each run's block at a different
place in each (``128k + (37k + 11) mod 128`` for block ``k``). Each must
hold a record of its run's window. An address bit from 7 up that is lost
or stuck on the way to the SRAM reads another run's block and fails these
checks; bits 0 to 6 stay within a block, where the checks can't tell the
entries apart.

Results
-------

All figures are from the simulator as ``tb/run.sh`` builds it, on the tree
of commit ``f6f72b9``.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Verdict of ``records``
   * - the new bench on the RTL
     - BENCH PASS in 3.1 s (3.1 s before the change); also passes in the
       event-driven simulator (4.3 s)
   * - the new bench on the fault
     - BENCH FAIL, 10 error lines, the first
       ``ERROR  FAIL_LOG 2047 holds a record of burst run 16 (steps 245 to
       252): ch8 g7 step 124 mask fff delayed``, and ``FAIL_LOG 1024 holds a
       record of burst run 9 (steps 133 to 140): ch9 g0 step 5 mask fff``
   * - the bench of ``1641803`` on the fault
     - BENCH PASS

The sign-off command's function checks of ``base_dft`` (lock, design, bench,
coverage, mutants) on the same tree, run ``base_dft-function-1``, all
passed: bench 16 of 16 items, coverage 100% of lines and 99.8% of branches,
mutants 96.7% of all and 90.0% in control by the main bench alone, with the
same two survivors as release 1.4 (99 and 100, ``runs/mutants.rst``).

The planted fault as a check
----------------------------

``make bench-faults`` plants the fault from ``tests/bench_faults/faults.txt``
in a scratch copy of the sources and requires ``records`` to fail with an
``ERROR`` line naming a block of runs 9 to 16 (``tb/README.rst``). At commit
``1cc754e`` it reported the fault caught, 10 of 10 error lines matching, in
61 s. The script itself was seen to fail on two bad inputs: a "fault" that
leaves the line as it is (``records`` passes, so the fault is not caught)
and a fault listed on a line that holds other text (it can't be planted).
