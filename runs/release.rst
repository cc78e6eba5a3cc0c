Release 1.0 sign-off run
========================

What was run
------------

``make signoff`` ran in a clean checkout with an empty build folder. It
rebuilt both levels from their sources (``make handoff``), ran the sign-off
command whole on each level with ``--record``, then the project's own checks
and the netlist simulations. The build folder was filled in two calls of
make in the same checkout, whose commits differ only in files that no stage
of the flow reads:

* The partition's synthesis and floorplan ran at ``ce449f5``, and its
  placement through its hand-off views at ``5e64b1b``, which changed only the
  placement script (``make quad-handoff``, run ``lane_quad-route-7``).
* ``make signoff`` started at ``779a509``, which adds the top's clock-tree
  change and ``--record``, and found the partition up to date. It rebuilt the
  top (run ``base_dft-final-7``) and ran the partition's sign-off
  (``lane_quad-signoff-6``).
* Before the top's sign-off started, the checkout moved to ``9602dd9``
  (the pending list alone), and while it ran to ``37b2b4c`` (the partition's
  sign-off configuration alone, see below).

The top's final DEF of this run is byte for byte that of the trial run
``base_dft-final-6`` made from the same files.

Partition: two whole runs on one database
-----------------------------------------

``lane_quad-signoff-6`` (configuration of ``779a509``)::

   SIGNOFF FAIL lane_quad (not signed off): 26 passed; failed: sdc; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``sdc`` check failed on every lane input: the sign-off configuration
still held the lane budgets of the old 79 ps split (372 and 417 ps in, 368
and 413 ps out) after the constraints had moved to the 82 ps split derived
from the top's INVx4 port cells (366 and 411 ps in, 371 and 416 ps out,
``constraints/lane_quad/lane_quad.sdc``). Commit ``37b2b4c`` gives the
configuration the constraints' budgets, and ``lane_quad-signoff-7`` ran the
whole command again on the same database with ``--record``
(``build/signoff/lane_quad_2``)::

   SIGNOFF OPEN lane_quad (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the second run equals the first's (slack, power, drop, skew,
mutants); the table gives them once.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - ``lane_quad-signoff-6`` and ``-7``
   * - worst setup
     - -0.6 ps, one lane output: ``phy_rx[290]`` to ``tsv_tx[291]``, the
       neighbour's term across channel 3's outer strip
   * - worst hold, FF
     - +9.3 ps
   * - power at the workload
     - 39.9 mW (four SRAMs 12.7 mW as their Liberty gives them)
   * - worst static drop at the workload
     - 0.409%, 2.86 mV (limit 0.6%)
   * - clock skew, latency, slew
     - 39.5 ps, 248 ps, 49.3 ps
   * - coverage, lines and branches
     - 100% and 99.6%
   * - mutants caught, all and control
     - 96.7% and 85% (limits 85% and 70%)
   * - DRC beyond the stock markers, router markers
     - 0, 0 (the deck ran on 40 of 198 windows)
   * - cells: synthesized, placed logic
     - 48,170 and 56,761

The worst lane, from sign-off's report::

   0.4110    0.6775 ^ input external delay
   0.0056    0.6831 ^ phy_rx[290] (in)
   0.0074    0.6905 v u_channel_3.u_path.g_input[2].u_phy.u_port/Y (INVx8_ASAP7_75t_SL)
   0.0275    0.7180 ^ u_channel_3.u_path.g_gate[0].g_place[3].g_tsv_later.u_tsv.u_neighbour/Y (NOR2x2_ASAP7_75t_SL)
   0.0204    0.7384 v u_channel_3.u_path.g_gate[0].g_place[3].g_tsv_later.u_tsv.u_join/Y (NOR3x2_ASAP7_75t_SL)
   0.0150    0.7534 ^ u_channel_3.u_path.g_gate[0].g_place[3].g_tsv_later.u_tsv.u_port/Y (INVx6_ASAP7_75t_SL)
   0.0067    0.7601 ^ tsv_tx[291] (out)
            -0.0006   slack (VIOLATED)

The pin lies at x = 188.3 um, east of channel 3's SRAM, where the lane ECO
clears no M5 tracks (``flow/lane_quad/eco.tcl``); the crossing wire sets
most of the neighbour NOR2's 27.5 ps.

Mutants that survived, listed and not yet answered by a better test:

* 11 (all): ``rtl/quad/lane_link.sv`` line 281, bit 1 of the reset value of
  ``u_link.stop_left_q`` inverted.
* 98 and 105 (control): ``rtl/quad/lane_path.sv`` line 90,
  ``pattern_word[j - 1]`` stuck at 0 in the shifted pattern term of
  ``tsv_test``: no bench run checks a shifted test pattern on those two lane
  positions.
* 104 (control): ``rtl/quad/lane_channel.sv`` line 317, ``read_only`` stuck
  at 0 in ``write_refused``.

Top
---

``base_dft-signoff-5``::

   SIGNOFF FAIL base_dft (not signed off): 26 passed; failed: drc; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: the held-word bound below (-6.2 ps, 4 of 6,792 endpoints);
       every other setup and hold path of the four modes meets, hold by
       +8.3 ps at FF, and every lane meets 109 ps port to port
   * - drc
     - fail: 76 markers of M4.W.5 (minimum horizontal width of M4, 44 nm)
       at the turned fail log's stub vias, in the 242 of 1,210 windows that
       the deck drew
   * - levels
     - open: it read the partition's first report (``lane_quad-signoff-6``,
       FAIL on sdc); the second reads OPEN
   * - ir
     - pass: 1.05% on VDD (7.36 mV) and 1.17% on VSS (8.19 mV) at
       ``u_quad1``'s M6 pins, (342.1, 52.9), against 1.8%
   * - power
     - pass: 174.7 mW with the four partitions at their own runs' power, of
       which the top's own cells and SRAMs 15.3 mW
   * - clocks
     - pass: skew 57.8 ps, slew 45.2 ps (the 66 ps pin of
       ``base_dft-signoff-4`` is gone)
   * - routing, lvs, parasitics
     - pass, the fail log reached on the kit's own LEF
   * - coverage, mutants
     - pass: lines and branches 100% and 100%; mutants 96.7% of all and 80%
       in control
   * - everything else
     - pass: lock, size, structure, design, placement, rtl, crossings,
       equiv, bench, grid, corners, electrical, macros, gatesim, exceptions,
       constrained, sdc, goals

The top's outline is 1,092.2 x 105.84 um, 115,599 um2, within the goal of
115,600 um2.

Mutants that survived at the top, listed and not yet answered by a better
test: 28 (all; ``rtl/common/reset_sync.sv`` line 25, ``test_mode`` stuck at 0
in the bypass of ``u_quad2.u_core_reset_sync``), 95 (``rtl/quad/lane_path.sv``
line 90, the shifted pattern term again), 97 (``rtl/top/command_engine.sv``
line 195, ``take`` inverted), 99 (``rtl/common/reset_sync.sv`` line 14,
``sync_stage1`` stuck at 1) and 100 (``rtl/quad/lane_bitmap.sv`` line 98,
the clear of ``partial_q`` on a load).

The drop markers sit on each stub's M4 outside the fail log's edge, which
runs 24 nm wide the wrong way. A trial on the same files with that M4 44 nm
wide outside the edge (``base_dft-route-8``) left 427 router markers: the
layout tool's rules take M4 only as rectangles of the widths in the kit's
width table (92 each of width table, rectangle only, wrong-way on grid and
short to the macro's obstruction, and 59 spacing), so the sign-off deck's
44 nm and the kit's LEF disagree on a wrong-way M4 stub, and the change was
not kept.

The held-word bound on the four lane inputs, from sign-off's mission report::

   0.4000    0.9016 ^ input external delay
   0.0043    0.9059 ^ phy_rx[450] (in)
   0.0087    0.9146 v u_ports1.g_lane[66].u_phy_rx/Y (INVx4_ASAP7_75t_SL)
   0.0005    0.9150 v u_quad1/phy_rx[66] (lane_quad)
             0.8129  max_delay (889 ps less the 76 ps by which the wrck mean arrival trails core_clk's)
             1.0760  u_quad1/wrck (lane_quad), 263 ps after the wrck edge
            -0.1421  library setup time (the partition's view)
            -0.0062  slack (VIOLATED)

Inside the partition that lane's capture branch runs through its tap, its
hold buffer, then a BUFx2 that repair hung on the capture net at 165 ps of
slew, and an OA222 at 103 ps: 286 ps from the pin to the boundary register,
where the partition's own run reads 74.5 ps of slack against its own clock
tree. At the top the partitions' wrck registers sample about 35 ps before
the spine's mean arrival, which the bound counts from. A BUFx4f of its own
behind each capture hold buffer was tried at placement; the placement's own
chain check then found chain 7 cut behind a lockup latch, the cause was not
found in this release, and the change was not kept.

SRAM power for IR
-----------------

Each SRAM as sign-off's power check counted it at the workload, from
``power/instances.tsv`` of each level's run, against its figure in the
specification. Sign-off counts an SRAM at what its Liberty gives (no
``power.macro_mw``), and the command can add to that but not count below it,
so every SRAM counts above its figure and the drops are bounds; the flat IR
script checks this and refuses a level where one counts below its figure
(``signoff/pending``, ``sram_power``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Counted (mW)
     - Figure (mW)
   * - ``u_channel_0.u_bitmap.u_sram.u_mem`` (256x128), in each partition
     - 3.169
     - 2.4
   * - ``u_channel_1.u_bitmap.u_sram.u_mem`` (256x128)
     - 3.169
     - 2.4
   * - ``u_channel_2.u_bitmap.u_sram.u_mem`` (256x128)
     - 3.169
     - 2.4
   * - ``u_channel_3.u_bitmap.u_sram.u_mem`` (256x128)
     - 3.198
     - 2.4
   * - ``u_fail_log.u_log_memory.u_mem`` (2048x39), top
     - 3.155
     - 2.0
   * - ``u_spare_allocator.u_image_memory.u_mem`` (256x64), top
     - 3.155
     - 1.2

The four partitions are copies of one layout and one power analysis, so the
16 SRAMs of the partitions count at the four figures above, each once in
every copy.

The project's checks
--------------------

``make signoff`` ran the project's checks on the release netlists and
sign-off's parasitics of both levels after the two sign-off steps:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - pass: 22.8% of 242,226 cells flat (partition 21.5%, the top's own
       cells 41.5%), against 28%
   * - ``check-skew``
     - pass: inside the partition 25.1 ps (core_clk, SS), 22.3 ps (FF),
       8.9 ps (wrck); flat through the hierarchy 72.0 ps (core_clk, SS),
       57.4 ps (FF), 43.2 ps (wrck, SS), against 100 ps
   * - ``check-timing``
     - fail: setup meets in every mode (mission and lane test +4.1 ps at SS,
       wrapper +31.3 ps, shift +848 ps; the link hops by 60 ps or more).
       Hold misses flat: mission -0.6 ps at SS and -2.2 ps at FF, lane test
       -0.8 and -2.2 ps, wrapper -4.5 and -4.6 ps (lane outputs), shift
       -2.6 ps at FF; the six sampled lanes read -0.4 to -1.0 ps port to
       port in the return direction
   * - ``check-ir``
     - pass: worst VSS at ``u_quad1``, 8.20 mV at its pins plus 2.86 mV
       inside, 1.97% at 1.25 times the power; worst VDD at ``u_quad1``,
       1.75%; against 3%
   * - ``signoff-netlist-sims``
     - both simulations passed (``test=bist`` in 14 s, ``test=wrapper`` in
       6 s, no error lines), but the summary marked the step failed: it
       looked for a level's verdict line in every step named ``signoff-*``.
       Commit ``8ee0b7f`` reads it for the two levels alone
   * - ``quad-scan-sim``, ``top-scan-sim``, ``fourstate``
     - pass

The summary of the run (16,232 s)::

   signoff:   handoff: passed
   signoff:   top-sources-check: passed
   signoff:   signoff-lane_quad: FAILED, SIGNOFF FAIL lane_quad (not signed off): 26 passed; failed: sdc; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff:   signoff-base_dft: FAILED, SIGNOFF FAIL base_dft (not signed off): 26 passed; failed: drc; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff:   check-slvt: passed
   signoff:   check-skew: passed
   signoff:   check-timing: FAILED
   signoff:   check-ir: passed
   signoff:   signoff-netlist-sims: FAILED, no verdict in build/signoff/netlist-sims.log
   signoff:   quad-scan-sim: passed
   signoff:   top-scan-sim: passed
   signoff:   fourstate: passed
   signoff: FAIL in signoff-lane_quad signoff-base_dft check-timing signoff-netlist-sims

After the run, the pending list names the top's DRC markers and the flat
hold misses, so the same layouts with the commits that follow give SIGNOFF
OPEN for the partition, SIGNOFF OPEN for the top once its level check reads
the partition's second report, and the netlist step passed; this was not run
again as one whole ``make signoff``.

Power windows
-------------

Each window was measured with ``signoff run ... --only power`` on the same
netlists, with its own output folder (``runs/power_virus.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Workload (power virus)
     - Memory test
     - Wrapper access
   * - lane_quad
     - 39.9 mW
     - 18.9 mW
     - 1.07 mW
   * - base_dft, its own cells and SRAMs
     - 15.3 mW
     - 9.97 mW
     - 0.45 mW
