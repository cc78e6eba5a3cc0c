CI time with parallel branches
==============================

``make ci`` used to run its seven steps one after another. The last green
run before this change, on commit ``03d5c73``, took 2,064 s from an empty
build, and an earlier commit had taken 1,602 s. The aim is 1,200 s. Two steps
made up most of the time. The function checks took 863 s, nearly all of it
in mutants, and the partition's early sign-off took 806 s.

Cause
-----

Neither long step needs the other. The function checks need no layout, and
the top's synthesis treats the partition as a black box, so only the
partition's own checks wait for its placement.

The partition's early sign-off was also slower than its four cores allow.
Sign-off audits the exceptions of each mode once, at SS, and the other
corners of that mode wait for that audit. With ``-j 4`` three of its four
workers belong to the first mode, so only two audits run at a time. In the
run on ``03d5c73`` the audits of mission and lanetest ran side by side for
5 min 35 s and 5 min 47 s, and wrapper (5 min 51 s) and shift (1 min 39 s)
followed. The top's
early run has the same pattern on a smaller scale.

Fix
---

``mk/ci.mk`` now runs two branches side by side on 4 threads each:

* the function checks of base_dft
  (``lock,design,bench,mutants,coverage``), and
* lane_quad through placement, followed by the placement checks on planted
  faults, equivalence after placement and early sign-off.

Make runs the two branches with ``-j 2 -k``. At most two steps of 4 threads
are therefore running at any time, every step runs to its end, and CI fails
if any step failed. When placement fails, make does not run the three
partition steps after it and lists them as not remade. The top's synthesis
and early sign-off follow on all 8 threads. With 8 cores its early run audits
mission, lanetest and wrapper at the same time.

The checks and their inputs are the same as before. Every step still writes
its timed line and verdict to ``build/ci/steps.txt``, now followed by the
total. Its output goes to its own log in ``build/ci/`` (``function.log``,
``quad_place.log``, ``faults.log``, ``quad_equiv.log``,
``early_lane_quad.log``, ``top_synth.log``, ``early_base_dft.log``). The
console shows the last line of each log, or its last 40 lines when the step
fails.

Results
-------

Both runs after the change were made on commit ``a800a22`` with the new
``mk/ci.mk`` on top of it, by ``.ci/run`` in a fresh worktree with an empty
build folder. Other jobs shared the machine. The one-minute load average
was between 16 and 25 on 15 cores for most of run A, and between 3 and 21
(13.5 on average) in run B, so run A is slower in every step.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, ``03d5c73`` (s)
     - Run A (s)
     - Run B (s)
   * - function checks of base_dft
     - 863
     - 1,292
     - 828
   * - lane_quad through placement
     - 47
     - 111
     - 43
   * - lane_quad placement checks on planted faults
     - 27
     - 44
     - 22
   * - lane_quad equivalence after placement
     - 11
     - 18
     - 8
   * - lane_quad early sign-off
     - 806
     - 1,293
     - 858
   * - base_dft synthesis
     - 3
     - 2
     - 3
   * - base_dft early sign-off
     - 307
     - 187
     - 134
   * - **total**
     - **2,064**
     - **1,655**
     - **1,068**

Every step passed in all three runs. The figures of the checks are the same
in all three (lines and branches 100%, mutants 96.7% and control mutants 85%,
84,456 timed endpoints in lane_quad, 17 and 26 exceptions). In run B the
partition's branch (931 s) was the longer one. Its audits of mission and
lanetest took 6 min 40 s and 6 min 56 s side by side. The top's three audits
took 68 s to 70 s together, with shift following in 20 s.

What was not checked
--------------------

No serial run was made on ``a800a22``, so the before column comes from a
different commit and another load on the machine. The lock check found no
locked limits beside the worktree to compare with and reported N/A, as it did
in the run on ``03d5c73``.

Failure handling was tested on a scratch build folder. With the sign-off
command replaced by ``false``, the function step failed at once, the
partition's branch ran to its end and CI failed. With synthesis replaced by
``false``, placement failed, its three checks were not run and CI failed.

Running the partition's early sign-off before its fault and equivalence
checks would take those two steps off the longer branch when the function
checks end first. That came next, in the section below.

Early sign-off on 8 threads
---------------------------

In run B the partition's branch (931 s) was the longer one, and its early
sign-off spent 858 s on four threads, where only two of the four modes'
audits ran at a time. ``mk/ci.mk`` now gives that step 8 threads and starts
it as soon as placement ends, ahead of the fault and equivalence checks, while
the function checks keep 4. Two runs were made by ``.ci/run`` in fresh
worktrees with empty build folders, each while whole sign-off runs shared the
machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Run C, ``aab3a5c`` (s)
     - Run D, ``e21de4c`` (s)
   * - function checks of base_dft
     - 1,079
     - 979
   * - lane_quad through placement
     - 73
     - 55
   * - lane_quad early sign-off
     - 899
     - 678
   * - lane_quad placement checks on planted faults
     - 60
     - 42
   * - lane_quad equivalence after placement
     - 30
     - 14
   * - base_dft synthesis
     - 12
     - 7
   * - base_dft early sign-off
     - 442
     - 265
   * - **total**
     - **1,533**
     - **1,251**

The one-minute load average was 13 to 17 on 15 cores through run C (two
whole sign-off runs beside it) and 5 to 8 through run D (the top's DRC beside
it). Every step passed in both. Run D also carries the test-mode bench, whose
run the mutant analysis repeats for every mutant, so the function checks are
now the longer branch.

At that point the top's synthesis and early sign-off still followed the two
branches.

The top's steps in the layout branch
------------------------------------

The top's synthesis writes the build folder that the function checks of the
same top read, so it could not run beside them as it stood. ``mk/ci.mk`` now
gives the function checks empty folders of their own for both levels' build
files (the lock and design checks pass without them), and the layout branch
(``ci-layout``) runs the top's synthesis and early sign-off after the
partition's steps, whether those passed or not. CI runs ``ci-function`` and
``ci-layout`` with ``-j 2 -k``. Both runs were made by ``.ci/run`` in fresh
worktrees with empty build folders:

.. list-table::
   :header-rows: 1

   * - Step
     - Run E, ``30f7d05`` (s)
     - Run F, ``6e2473d`` (s)
   * - function checks of base_dft
     - 1,079
     - 662
   * - lane_quad through placement
     - 71
     - 27
   * - lane_quad early sign-off
     - 896
     - 344
   * - lane_quad placement checks on planted faults
     - 52
     - 16
   * - lane_quad equivalence after placement
     - 17
     - 6
   * - base_dft synthesis
     - 7
     - 2
   * - base_dft early sign-off
     - 337
     - 122
   * - **total**
     - **1,380**
     - **662**

Run E shared the machine with a whole sign-off build and two layout runs
(one-minute load average 8 to 10 on 15 cores). Run F ran on another machine
of the same size (15 cores, 48 GB), with one layout stage of four threads
beside it (load average 4.4 to 6.9). Every step passed in both. The layout
branch took 517 s in run F, so the function checks (662 s) set the total,
and the total equals that branch's time. A later run on ``a7a2abc``, made
the same way beside the layout stages of a ``make handoff``, passed every
step in 758 s (function checks 758 s, layout branch 569 s).

A run on an idle machine (nothing else running), on ``c3c81e7`` in a fresh
clone with an empty build folder and an empty HOME, through ``.ci/run``,
passed every step in 736 s; its function checks set the total (735 s), and
the base_dft early sign-off took 143 s. That machine is the Debian 13.6 one
of ``runs/release_1_2.rst`` (section "The run on a new machine").
On the machine of release 1.3's run (15 cores and 48 GB,
``runs/release_1_3.rst``), idle too, ``.ci/run`` of ``2364630`` in a
fresh clone with an empty build folder and an empty HOME passed every step in
759 s, the function checks again setting the total, and the base_dft early
sign-off took 142 s.
Release 1.4's commit, ``fe22689``, passed every step of ``.ci/run`` the same
way in 711 s on an idle machine of the same size (15 cores, 48 GB): the
function checks set the total (711 s), the layout branch took
551 s, and the base_dft early sign-off took 128 s.
Commit ``1cc754e`` added a second step to the function branch, the bench on
planted RTL faults (``make bench-faults``). Its ``.ci/run``, in a fresh clone
with an empty build folder and an empty HOME on an idle machine of the same
size, passed every step in 847 s: the function checks took 760 s and the
planted faults 87 s, which together set the total; the layout branch took
627 s (the partition's early sign-off 413 s), and the base_dft early
sign-off 148 s.

Run F's machine is faster than run E's in every step by more than the load
explains, so the two totals do not compare one change alone.
