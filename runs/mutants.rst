Surviving mutants of the release runs
=====================================

The release runs (``lane_quad-signoff-6`` and ``base_dft-signoff-5``) left
four mutants alive in the partition and five at the top. Each was read from
``mutants/mutants.csv`` of its run and answered with a check in the bench, or
shown to be equivalent. The checks were seen to fail on their mutants in a
scratch copy of the RTL with the mutations switched on one at a time by a
plusarg and limited to the instance that the sign-off names. That copy was
built with the final bench by ``tb/run.sh`` in the simulator. These are not
the sign-off command's own mutated netlists, whose analysis runs in the next
whole runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run saw it
     - Answer (run)
     - First failing line on the mutant
   * - partition 11: ``lane_link.sv:281``, bit 1 of the stop delay's reset
       value inverted
     - only channels 0 to 2, all in one outer partition, were stopped; the
       mutant stops the outer partitions two cycles late and the inner ones
       on time
     - channel 8, in an inner partition, is stopped too and its stop cycle
       compared with channels 0 to 2 (``bins``)
     - ``ERROR ch8 stopped after 42 steps with latency 6, the stop reaching
       every channel in one cycle``
   * - partition 104: ``lane_channel.sv:317``, channel 3's ``read_only``
       stuck at 0
     - read-only writes were tried only on each partition's third channel
     - a write of channel 7's ``CH_STATUS`` must be refused (``packets``)
     - ``ERROR write ch7 CH_STATUS = 7: response error 0 data 0, expected
       error 1``
   * - partition 98: ``lane_path.sv:90``, channel 0's shifted word bit 3
       stuck at 0
     - no partition's first channel was tested through a repair of group 0
     - channel 8 tested through a repair of group 0 (``patterns``)
     - ``ERROR ch8 CH_STICKY[0] = 8, expected 0``
   * - partition 105 and top 95: ``lane_path.sv:90``, channel 2's shifted
       word bits 65 and 70
     - no third channel was tested through a repair of group 5; in the
       ``repair`` run channel 2's group 5 cannot be repaired and is masked
     - channel 2 tested through a repair of group 5 (``patterns``)
     - ``ERROR ch2 CH_STICKY[2] = 80000002, expected 80000000`` (105),
       ``... = 80000040 ...`` (95)
   * - top 97: ``command_engine.sv:195``, the payload's take condition
       inverted
     - the wrapper side never changed its copy of a packet while the core
       still used it
     - the core clock is held four edges after a ``CH_REMAP`` write's
       update while the wrapper reset is clocked in, and the write must land
       with its own data or not at all (``reset_wrapper``)
     - ``ERROR the held CH_REMAP write lands once with its own data, or not
       at all (1 sends, 00000000 last)``
   * - top 28: ``reset_sync.sv:25``, ``u_quad0``'s test-mode bypass select
       stuck at 0
     - the bench ties ``test_mode`` to 0
     - see below
     - see below
   * - top 99: ``reset_sync.sv:14``, ``u_quad1``'s wrapper reset
       synchronizer stage 1 stuck at 1
     - equivalent in every defined mode
     - none
     - none
   * - top 100: ``lane_bitmap.sv:98``, ``u_quad1`` channel 0's partial
       flag not cleared at reset or a run's start
     - equivalent in two-state simulation and in silicon
     - none
     - none

The hold of the core clock in the ``reset_wrapper`` run is allowed, since the
two clocks are asynchronous. The check also accepts a write that is not taken
at all, because the specification promises a take only within eight core
cycles and three wrck edges. On the RTL the write is taken and lands with
0x40.

One-line faults found outside the sign-off command's set are planted by
``make bench-faults`` from ``tests/bench_faults/faults.txt``; the first, the
fail log's read address losing bit 10, is described in
``runs/fail_log_read_address.rst``.

Equivalent mutants
------------------

Mutant 99 only makes ``wrap_ready`` of ``u_quad1`` rise one wrck edge early,
between the first and second edges after ``wrstn`` rises. In that window the
boundary drive is still held off by the top's own synchronized reset, and the
WIR is already reset to BYPASS, so the boundary cells take no update. A
difference would need ``scan_en`` at 1 with ``test_mode`` at 0, which is no
defined mode. In test mode the synchronizer is bypassed.

Mutant 100 leaves the partial flag as it was at a reset or a run's start. A
run can only start while the channel is idle, and ``busy`` clears only once
the bitmap is idle, which needs the flag at 0; the flag can only be set during
a run. A core reset lasts at least two clock edges, and after the first every
register that blocks the partial read is reset, so the read clears the flag at
the second. The only difference is an unknown value after power-up in a
four-state simulator; the sign-off bench runs two-state.

Mutant 28
---------

A check that drives ``test_mode``, stops wrck during EXTEST and releases the
core reset caught the mutant (``ERROR EXTEST drive returns on every channel at
the core reset's release in test mode, without a clock (379 wrong)``). With
``test_mode`` a live input of the main bench, the test clock multiplexer stays
in the compiled model and every run became about three times slower (91 s of
CPU for the eleven runs against 34 s), past the bench's 40 s budget. The check
therefore goes into a bench of its own, built with ``test_mode`` live
(``BENCH_TEST_MODE``, ``tb/run.sh --test-mode``), which
``signoff/base_dft.toml`` lists under ``[[extra_bench]]``. Its one run,
``reset_bypass``, passes on the RTL in 1.1 s with 22 checks and fails on the
mutant (``ERROR EXTEST drive returns on every channel at the core reset's
release in test mode, without a clock (386 wrong)``, channels 8 to 11). The
coverage exclusion of the bypass line was removed, since that bench reaches
it. The sign-off command leaves an extra bench out at a release, where the
main bench alone binds.

Results in the sign-off runs
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 runs
     - Release 1.1 runs
   * - lane_quad, all and control
     - 96.7% and 85% (``lane_quad-signoff-6``)
     - 100% and 100% (``lane_quad-signoff-8``)
   * - base_dft, all and control
     - 96.7% and 80% (``base_dft-signoff-5``)
     - 100% and 90% (``base_dft-signoff-6``); 96.7% and 90% by the main
       bench alone

The top's survivors in ``base_dft-signoff-6`` are 99 and 100, the two
equivalent mutants above.

Bench time
----------

The eleven runs of the main bench took 33.0 s of CPU before the new checks
and 34.1 s after (``patterns`` +0.7 s, ``bins`` +0.5 s), timed back to back
under the same load.
