Release 1.3: the whole run
===========================

Release 1.3 adds two project checks to release 1.2 and changes no design,
constraint or layout file:

* ``make check-view-corners``: each level's SS, TT and FF timing views hold
  their own corner's delays, periods and conditions
  (``runs/view_corners.rst``);
* ``make check-timing`` times each corner in a session of its own, as
  sign-off does, and writes its reports under ``build/checks/timing/ss``
  and ``build/checks/timing/ff`` (``runs/timer_correlation.rst``).

Both ran for the first time inside a whole ``make signoff`` in this run.

The run
-------

``make signoff SIGNOFF_THREADS=8`` ran in a clean worktree of ``e8180c7``
with an empty build folder, on a machine of 15 cores and 48 GB with the tool
versions of ``tools/README.rst`` and sign-off 1.6d, from 15:11 to 16:51 on
2026-12-22: 5,393 s in all. ``make handoff`` took 21 minutes of it, the
partition's sign-off 30, the top's 33 (of which its drc check took 30) and
the project's checks and netlist simulations 16.

Every DEF that the earlier whole runs compared is byte-identical again: the
partition's route and final DEFs and the top's final DEF have the sha256
``44c7f89f...``, ``ed0fce8c...`` and ``c36d0a7b...`` of release 1.2's runs.
``runs/signoff.csv``, which both sign-off runs rewrite with ``--record``,
came out unchanged. The summary that the make target printed::

   signoff: summary after 5393 s
   signoff:   handoff: passed
   signoff:   top-sources-check: passed
   signoff:   signoff-lane_quad: passed, SIGNOFF PASS lane_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff:   signoff-base_dft: FAILED, SIGNOFF OPEN base_dft (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff:   check-slvt: passed
   signoff:   check-skew: passed
   signoff:   check-timing: passed
   signoff:   check-ir: passed
   signoff:   check-view-corners: passed
   signoff:   signoff-netlist-sims: passed
   signoff:   quad-scan-sim: passed
   signoff:   top-scan-sim: passed
   signoff:   fourstate: passed
   signoff: FAIL in signoff-base_dft

The make target exits 1, since the top is SIGNOFF OPEN on its DRC item
(``signoff/pending``, ``base_dft:drc``). The lock check is not applicable in
a worktree that has no locked limits beside it; ``signoff run --only lock``
of each level from the main checkout at ``f8346aa`` passed (2 of 2 items at
each level).

The sign-off runs are ``lane_quad-signoff-13`` and ``base_dft-signoff-12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_quad
     - base_dft
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, drc alone
   * - Setup at SS
     - +0.046 ps (mission and lanetest), +26.9 ps wrapper
     - +5.2 ps
   * - Hold at FF
     - +9.27 ps
     - +10.96 ps
   * - Clock skew
     - 39.5 ps
     - 68.4 ps (its own registers)
   * - Static IR drop at the workload
     - 0.415% (2.91 mV)
     - 1.170% (8.19 mV)
   * - Power at the workload
     - 39.86 mW (SRAMs 12.71 mW)
     - 174.65 mW with the partitions
   * - Die area
     - 19,463.7 um2
     - 115,598.9 um2
   * - Cells placed
     - 56,761
     - 15,249

The top's drc item, from the run's log::

   OPEN  drc          3 of 4 items passed, 1826 s
           fail rule/M4.W.5: 96 of 'Min. horizontal width of M4 : 44nm' at (568.94, 84.94) in base_dft, (568.97, 84.94) in base_dft, (570.72, 84.94) in base_dft and 93 more; stock blocks have none [open: ...]
           note: the deck ran on 242 of the die's 1210 windows; --seed draws others

The mutants check of the top passed at 96.7% of all and 90.0% of control
mutants by the design's own bench alone; its two survivors are mutants 99
and 100, the equivalent ones of ``runs/mutants.rst``.

The project's checks
--------------------

This run's project checks and netlist simulations are the run
``release-1.3-checks``. The views' corner check printed, for the
partition::

   views: SS view at 0.63 V and 100 C, the kit's SS cells at 0.63 V and 100 C
   views: TT view at 0.7 V and 25 C, the kit's TT cells at 0.7 V and 25 C
   views: FF view at 0.77 V and 0 C, the kit's FF cells at 0.77 V and 0 C
   views: lane_quad: 37416 delay, period and pulse-width tables at SS, TT and FF, 6812 of them clock to output
   views: PASS every arc of lane_quad falls from SS to TT to FF and lies at FF within 0.9 of SS, and each view is at its corner's conditions

and of the top, whose views give the same three conditions::

   views: base_dft: 122644 delay, period and pulse-width tables at SS, TT and FF, 24944 of them clock to output
   views: clock to output with the largest FF/SS ratio: tsv_rep_valid[14] from wrck (cell_fall): SS 910.2, TT 697.3, FF 578.1
   views: PASS every arc of base_dft falls from SS to TT to FF and lies at FF within 0.9 of SS, and each view is at its corner's conditions

Flat timing, one corner a session (worst negative slack of each mode, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - mission
     - +3.9
     - +26.1
     - +39.0
     - +9.3
   * - lanetest
     - +3.9
     - +26.1
     - +39.0
     - +9.3
   * - wrapper
     - +47.1
     - +26.1
     - +227.8
     - +9.3
   * - shift
     - +874.8
     - +26.1
     - +1361.8
     - +8.5

Where ``runs/timer_correlation.rst`` (section "One corner a session") gives
the same figure, read on the same layouts before this run, it matches.

Flat IR at 1.25 times the power: 1.98% on VSS and 1.75% on VDD, both at
``u_quad1``, against 3%; every SRAM counted above its figure (3.155 to
3.198 mW), so both are bounds (``sram_power``). Skew through the hierarchy:
core_clk 72.3 ps at SS and 57.7 ps at FF, wrck 48.9 and 31.9 ps, against
100 ps; within a partition 25.6 ps at most. SLVT share 22.8% of 242,293
cells. All as in release 1.2's runs.

SRAM power, tried again
-----------------------

The partition's ``power/instances.tsv`` of this run gives each 256x128 3.169
mW (3.198 mW in channel 3), of which 3.040 mW is internal power and 0.129 mW
leakage, against its figure of 2.4 mW; the top's flat IR script read the
256x64 and the 2048x39 at 3.155 mW each, against 1.2 and 2.0 mW.
``power.macro_mw`` of sign-off 1.6d still adds to each instance's own power
(its help, section on the power check's settings), so the ``sram_power``
row stays as it is.

What was not run
----------------

No layout changed, so no layout-tool run or ECO is part of this release. The
lock check ran apart from the whole run, as said above.
