Release 1.2 runs
================

Release 1.2 widens the partition's lane ECO and adds its slew step
(``runs/lane_quad_lane_path.rst``), and the flat timing check takes the
top's mean arrivals and reference registers as sign-off does
(``runs/timer_correlation.rst``). The runs below were made on a machine of
15 cores and 48 GB, by ``make signoff SIGNOFF_THREADS=8`` in clean worktrees
with empty build folders: the layout's stages at 4 threads, each sign-off
run at 8.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it is
     - Result
   * - ``lane_quad-route-9``, ``base_dft-final-10``
     - ``6e2473d``
     - ``make handoff`` inside ``make signoff``, with the ECO's span widened
       by 12 um
     - route stage byte-identical to the later run's; ECO 0 router markers;
       layout tool +0.5 ps setup at SS, +6.2 ps hold at FF
   * - ``lane_quad-signoff-9``
     - ``6e2473d``
     - whole sign-off of route-9 in that run
     - SIGNOFF FAIL: electrical (one scan input at 336 ps of slew against
       320 ps) and slack (every item passed, and sign-off reported the
       lane's pending row as no longer needed)
   * - ``base_dft-signoff-8``
     - ``6e2473d``
     - the top's whole sign-off in that run
     - stopped after 700 s, once the partition's failure was understood;
       slack (96 of 96), electrical, IR, macros, LVS, grid and parasitics
       had passed
   * - ``lane_quad-route-10``, ``base_dft-final-11``
     - ``b3e2862``
     - ``make handoff`` inside ``make signoff``, with the ECO's slew step
     - partition final DEF byte-identical to the trial of the slew step;
       layout tool +0.5 / +6.2 ps (partition), +5.0 / +0.7 ps (top)
   * - ``lane_quad-signoff-10``
     - ``b3e2862``
     - the partition's whole sign-off in that run, 2,025 s
     - **SIGNOFF PASS**, 27 checks
   * - ``base_dft-signoff-9``
     - ``b3e2862``
     - the top's whole sign-off in that run, after the partition's
     - SIGNOFF OPEN on drc alone (96 markers of M4.W.5 at the turned fail
       log's stubs); levels passes
   * - ``checks-b3e2862``
     - ``b3e2862``
     - the project's checks in that run
     - every check passes but ``check-timing``: shift-mode hold at FF
       -1.6 ps on five lane-input ends at ``u_quad3``'s boundary captures

The whole ``make signoff`` of ``b3e2862`` took 5,680 s and ended::

   signoff:   handoff: passed
   signoff:   top-sources-check: passed
   signoff:   signoff-lane_quad: passed, SIGNOFF PASS lane_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff:   signoff-base_dft: FAILED, SIGNOFF OPEN base_dft (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff:   check-slvt: passed
   signoff:   check-skew: passed
   signoff:   check-timing: FAILED
   signoff:   check-ir: passed
   signoff:   signoff-netlist-sims: passed
   signoff:   quad-scan-sim: passed
   signoff:   top-scan-sim: passed
   signoff:   fourstate: passed
   signoff: FAIL in signoff-base_dft check-timing

The lock check reads N/A in a worktree, which has no copy of the locked
limits beside it. ``signoff run ... --only lock`` in the repository's own
checkout passed at both levels (2 of 2 items each).

The partition
-------------

.. code-block:: none

   lane_quad-signoff-10
   PASS  electrical   25 of 25 items passed, 633 s
   PASS  slack        87 of 87 items passed, 635 s
         output_setup/mission/SS: 4.6e-05 ns, phy_rx[62] to tsv_tx[63]
         setup/mission/SS:        0.045364 ns, lnk_up_run_delay[1] to u_link.start_left_q[2]
         hold/mission/FF:         0.009272 ns, u_channel_1.remap_q[12] to u_channel_1.remap_q[13]/SI
   PASS  ir           2 of 2 items passed   VDD 0.347 % (2.43 mV), VSS 0.415 % (2.91 mV) at clkbuf_0__009223_ (185.868, 25.92)
   PASS  power        4 of 4 items passed   39.86 mW on test=workload, lanetest, TT
   PASS  clocks       29 of 29 items passed  skew 39.5 ps, slew 49.6 ps at TT
   PASS  mutants      2 of 2 items passed    100 % and control 100 %
   PASS  coverage     3 of 3 items passed    lines 100 %, branches 99.6 %
   SIGNOFF PASS lane_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst lane output meets its 82 ps share by 0.05 ps. The aim of 3 ps on
the worst lane is not met at the partition: 115 of its 768 lane outputs are
under 3 ps.

The top
-------

.. code-block:: none

   base_dft-signoff-9
   PASS  slack        96 of 96 items passed
         output_setup/mission/SS: 0.005239 ns, phy_rx[44] to tsv_tx[45]
         setup/mission/SS:        0.01179 ns, phy_rx[321] to u_quad0/phy_rx[321]
         setup/wrapper/SS:        0.039682 ns, tsv_rx[417] to u_quad1/tsv_rx[33]
         hold/shift/FF:           0.010963 ns, tsv_rx[1279] to u_quad3/tsv_rx[127]
   PASS  ir           VDD 1.051 % (7.36 mV), VSS 1.170 % (8.19 mV) at u_quad1 (342.102, 53.277)
   PASS  power        174.6 mW on test=workload, lanetest, TT, the partitions at their own run's power
   PASS  clocks       skew 68.4 ps, slew 43.4 ps at TT
   PASS  mutants      100 % and control 90 %
   PASS  levels       build/signoff/lane_quad/report.json says PASS
   OPEN  drc          3 of 4 items passed
         rule/M4.W.5: 96 of 'Min. horizontal width of M4 : 44nm' at (568.94, 84.94) and 95 more
   SIGNOFF OPEN base_dft (not signed off): 27 passed; open: drc

Port to port the worst lane meets 109 ps by 5.2 ps at SS (``phy_rx[44]`` to
``tsv_tx[45]``), which meets the aim of 3 ps at the top. The deck draws a
sample of the die's windows, and this layout's sample holds 96 of the
stubs' markers where release 1.1's held 76; the cause is the same
(``runs/base_dft_fail_log_access.rst``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - ``check-timing``
     - **fail**
     - mission and lanetest: setup +3.9 ps at SS, hold +9.3 ps at FF;
       sampled lanes +7.7 to +16.4 ps setup, +38.3 ps hold or more;
       wrapper: setup +41.0 ps, hold +9.3 ps; shift: setup +874.8 ps,
       hold at FF **-1.6 ps** (TNS -3.7 ps) on five ends
   * - ``check-slvt``, ``check-skew``, ``check-ir``
     - pass
     - as printed by the run; see ``README.rst``
   * - ``signoff-netlist-sims``, ``quad-scan-sim``, ``top-scan-sim``,
       ``fourstate``
     - pass
     -

The flat check's misses in shift mode at FF::

   u_quad3/u_channel_1.u_boundary.shift_q[62]/D   -1.57   from tsv_rx[1279]
   u_quad3/u_channel_3.u_boundary.shift_q[0]/D    -1.27   from tsv_rx[1440]
   u_quad3/u_channel_1.u_boundary.shift_q[64]/D   -0.45
   u_quad3/u_channel_1.u_boundary.shift_q[68]/D   -0.33
   u_quad3/u_channel_2.u_boundary.shift_q[120]/D  -0.08

These are the lane inputs' capture branches of the east partition, the ends
of the earlier shift-mode hold finding at the outer partitions' boundary
captures. The input budget counts from the
top's reference arrival of wrck (281.4 ps at FF). The capture register's
clock comes at 348.4 ps with the late derate, 67.0 ps after the reference,
and with 8 ps of uncertainty and 6.2 ps of hold time the capture asks
81.2 ps of the path, where the top's port cell, the partition's port
inverter, tap, HB3xp67 delay cell and scan multiplexer take 79.6 ps. Sign-off reads the same end at
+11.0 ps, through the partition's FF view, which holds the partition's own
tree inside its hold constraint; the flat check times that tree with the
top's derates and no common-path credit against the input budget. Release
1.1's layouts read +2.6 ps in the same check. The partition's wires
changed with the wider ECO, and the top was rebuilt on its new views, so
its clock tree changed too; which of the two cost the 4 ps was not
separated.

Two changes were tried against this miss:

* **The top's clock** (``base_dft-cts-x``, a scratch build from
  ``b3e2862``'s placement). The clock tree stage hung each partition's wrck
  pins two buffers nearer the root instead of one, to bring the outer
  partitions' boundary captures earlier. The upper tree then carried the
  partitions' pin wires: the spine's wrck latency at FF rose from 370 to
  405 ps, the partitions' registers came later (352 to 421 ps against 340 to
  382 ps), and setup at SS fell to -19.5 ps after the tree and -12.2 ps
  after routing (+5.0 ps on ``base_dft-final-11``). The run was stopped
  before the fill stage and the change was not kept.
* **The check's reference** (commit ``a7a2abc``). The flat check counted the
  input budgets from a register that the mean over the flat netlist chose,
  10.3 ps earlier at FF than the one sign-off takes at the top. The check
  now takes the top's mean arrivals and reference registers as sign-off
  does, and reads +7.2 ps on the same end where sign-off reads +11.0 ps
  (``runs/timer_correlation.rst``). No layout changed.

The layouts and the design files of release 1.2 are those of ``b3e2862``;
the whole run of ``a7a2abc`` below repeats them from a clean checkout with
the changed check.

The release run
---------------

``make signoff SIGNOFF_THREADS=8`` ran once more in a clean worktree of
``a7a2abc`` with an empty build folder and took 5,868 s. Its route, ECO and
final DEFs of both levels are byte-identical to those of ``b3e2862``'s run
(sha256 ``44c7f89f...``, ``ed0fce8c...`` and ``c36d0a7b...`` for the
partition's route and final and the top's final), and every figure of both
sign-off reports is the same but the bench's simulation time::

   signoff:   handoff: passed
   signoff:   top-sources-check: passed
   signoff:   signoff-lane_quad: passed, SIGNOFF PASS lane_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff:   signoff-base_dft: FAILED, SIGNOFF OPEN base_dft (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff:   check-slvt: passed
   signoff:   check-skew: passed
   signoff:   check-timing: passed
   signoff:   check-ir: passed
   signoff:   signoff-netlist-sims: passed
   signoff:   quad-scan-sim: passed
   signoff:   top-scan-sim: passed
   signoff:   fourstate: passed
   signoff: FAIL in signoff-base_dft

The runs are ``lane_quad-signoff-11``, ``base_dft-signoff-10`` and
``release-1.2-checks``. The flat check's figures: mission and lanetest setup
+3.9 ps at SS and hold +9.3 ps at FF; wrapper setup +20.1 ps; shift hold
+7.2 ps at FF; sampled lanes as in ``b3e2862``'s run. Flat IR 1.98% on VSS
and 1.75% on VDD at ``u_quad1``, at 1.25 times the power. Skew and SLVT share
as in ``b3e2862``'s run.

The make target exits 1, since the top is SIGNOFF OPEN on its DRC item
(``signoff/pending``, ``base_dft:drc``).

The run on a new machine
------------------------

The machine was replaced (Debian 13.6 in place of the earlier image, 15
cores and 48 GB as before; the same versions of the four tools in
``tools/README.rst`` and of the sign-off command, 1.6d). ``make signoff
SIGNOFF_THREADS=8`` ran in ``/work/main`` at ``5aa0d24`` (release 1.2's
files, with only records changed since ``c887a9c``) with an empty build
folder and took 7,080 s. The route, ECO and final DEFs of both levels are
byte-identical to the release run's (sha256 ``44c7f89f...``, ``ed0fce8c...``
and ``c36d0a7b...``), and so are the sign-off figures::

   signoff:   handoff: passed
   signoff:   top-sources-check: passed
   signoff:   signoff-lane_quad: passed, SIGNOFF PASS lane_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff:   signoff-base_dft: FAILED, SIGNOFF OPEN base_dft (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   signoff:   check-slvt: passed
   signoff:   check-skew: passed
   signoff:   check-timing: passed
   signoff:   check-ir: passed
   signoff:   signoff-netlist-sims: passed
   signoff:   quad-scan-sim: passed
   signoff:   top-scan-sim: passed
   signoff:   fourstate: passed
   signoff: FAIL in signoff-base_dft

The lock check, not applicable in the release run's clean worktree, ran here
and passed at both levels, so each level counts 28 checks passed. The runs
are ``lane_quad-signoff-12`` (setup +0.046 ps, hold +9.27 ps, IR 0.415%,
39.86 mW) and ``base_dft-signoff-11`` (setup +5.2 ps, hold +11.0 ps, IR
1.170%, 174.6 mW, 96 markers of M4.W.5 in 242 of 1,210 windows). The
project's checks gave the release run's figures. On these databases the new
views' corner check (``runs/view_corners.rst``) and the flat timing check
one corner a session (``runs/timer_correlation.rst``) were run after this
run, from the commits that add them.
