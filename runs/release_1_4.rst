Release 1.4: the whole run
===========================

Release 1.4 carries two fixes of the top's spine (``2188d64``,
``runs/base_dft_spine_fixes.rst``): a capture wins over a shift in the
configuration WDR, and the fuse strobes are gated by a power-up reset that a
reset of one domain alone leaves high. The top was laid out again from the
mended RTL as ``base_dft-final-12``. The partition was not changed. The
release also adds the fuse strobe check (``make fuse-strobe``) to ``make
signoff``, the report of the paths into the fuse array's strobes to the top's
timing script, and the power-up synchronizer to the top's reset crossings.

The runs
--------

``make signoff SIGNOFF_THREADS=8`` ran twice in a clean worktree with an
empty build folder, on a machine of 15 cores and 48 GB with the tool versions
of ``tools/README.rst`` and sign-off 1.6d.

The run of ``67fc047`` (05:03 to 06:41 on 2026-12-23, 5,884 s) gave SIGNOFF
FAIL for the top (``base_dft-signoff-13``): its crossings check found four
crossings without an entry, both reset pins into the two stages of the new
power-up synchronizer, in mission, lane test and wrapper mode::

   FAIL  crossings    17 of 20 items passed, 506 s
           fail unlisted/mission: 4 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_power_up_reset_sync.sync_stage2 (core_clk), wrstn (asynchronous) to u_power_up_reset_sync.sync_stage2 (core_clk). [...]

``913d457`` lists the synchronizer in both reset entries of
``signoff/base_dft.toml``, and ``--only crossings`` on the same databases
passed 20 of 20 items. Every other step of that run passed, the partition's
sign-off (``lane_quad-signoff-15``) and every project check included.

The run of ``913d457`` is the release run:

``make signoff SIGNOFF_THREADS=8`` of ``913d457`` ran from 06:19 to 07:50 on
2026-12-23, 5,436 s in all. Every DEF came out byte-identical to the earlier
runs: the partition's route and final DEFs have release 1.3's sha256
(``44c7f89f...`` and ``ed0fce8c...``), and the top's final DEF has the
sha256 ``7a45a383...`` of ``base_dft-final-12`` and of the run of
``67fc047``. The summary that the make target printed::

   signoff: summary after 5436 s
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
   signoff:   fuse-strobe: passed
   signoff: FAIL in signoff-base_dft

The make target exits 1, since the top is SIGNOFF OPEN on its DRC item
(``signoff/pending``, ``base_dft:drc``). The lock check is not applicable in
a worktree that has no locked limits beside it. ``make signoff-lane_quad``
from the main checkout at ``9ac080d``, with the same partition databases,
gave SIGNOFF PASS with the lock check passing (``lane_quad-signoff-14``, 28
checks).

The sign-off runs are ``lane_quad-signoff-16`` and ``base_dft-signoff-14``:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_quad
     - base_dft, release 1.3
     - base_dft, release 1.4
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, drc alone
     - SIGNOFF OPEN, drc alone
   * - Setup at SS (ps)
     - +0.046 (mission and lanetest), +26.9 wrapper
     - +5.2
     - +5.2 (``phy_rx[44]`` to ``tsv_tx[45]``)
   * - Hold at FF (ps)
     - +9.27
     - +10.96 (``tsv_rx[1279]`` into ``u_quad3``, shift)
     - +6.40 (removal of ``core_rst_n`` at the power-up synchronizer, shift)
   * - Static IR drop at the workload
     - 0.415% (2.91 mV)
     - 1.170% (8.19 mV)
     - 1.171% (8.19 mV)
   * - Power at the workload (mW)
     - 39.86 (SRAMs 12.71)
     - 174.65
     - 174.76
   * - Cells placed
     - 56,761
     - 15,249
     - 15,036
   * - Synthesized cells (sign-off's count)
     - 48,170
     - 12,424
     - 12,409
   * - Markers of M4.W.5 in the deck's windows
     - 0
     - 96
     - 76

The partition's figures are those of ``lane_quad-signoff-10`` to ``-15``.
``runs/signoff.csv``, which both sign-off runs rewrite with ``--record``,
changed only in the top's figures and in the bench's wrapper window, which
moved because the bench's ``wrapper`` run has a new section.

The top's drc item, from the run's log::

   OPEN  drc          3 of 4 items passed, 1795 s
           fail rule/M4.W.5: 76 of 'Min. horizontal width of M4 : 44nm' at (570.72, 84.94) in base_dft, (570.74, 84.94) in base_dft, (572.50, 84.94) in base_dft and 73 more; stock blocks have none [open: ...]
           note: the deck ran on 242 of the die's 1210 windows; --seed draws others

The markers are those of ``runs/base_dft_fail_log_access.rst``, at the
turned fail log's pin stubs along its south edge. The deck's windows moved
with the new layout.

The top's mutants check passed at 96.7% of all and 90.0% of control mutants
by the design's own bench alone, with the same two survivors, 99 and 100
(``runs/mutants.rst``). Its coverage was 100% of lines and branches, and
100% and 99.8% by the design's own bench alone.

The project's checks
--------------------

This run's project checks and netlist simulations are the run
``release-1.4-checks``. They printed the same lines as those of the run of
``67fc047``. Flat timing, one corner a session (worst negative slack of each
mode, ps):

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
     - +40.7
     - +26.1
     - +227.0
     - +9.3
   * - shift
     - +842.4
     - +26.1
     - +1345.0
     - +6.4

Flat IR at 1.25 times the power: 1.98% on VSS and 1.75% on VDD, both at
``u_quad1``, against 3%. Every SRAM counted above its figure, so both are
bounds (``sram_power``). Skew through the hierarchy: core_clk 68.9 ps at SS
and 49.4 ps at FF, wrck 36.7 and 27.8 ps, against 100 ps; within a partition
25.6 ps at most. SLVT share 22.8% of 242,080 cells, the top's own cells
41.8%. The fuse strobe check passed its 12 checks, and the four-state check
its 18.

What was not run
----------------

No ECO was run: the top was laid out again from its RTL. The lock check ran
apart from the whole run, as said above.
