Design review
=============

The plan in ``doc/spec.rst`` was reviewed against the requirements before
design work. Each row below is a case that failed in the plan as written,
worked through step by step, with the fix that the specification now carries
and the test or run that covers it. Bench runs are named by their plusargs
(``test=...``), the project's own checks by their make targets. Whether
each run passes today stands in the README and in ``signoff/pending``. The
change in row S7 turned the plan's floorplan around, so it was reviewed the
same way, from the requirements and the specification alone, and rows S8 to
S13 are that review's findings. Rows C1 to C5 are the findings of the first sign-off runs
of both levels (``lane_quad-signoff-5`` and ``base_dft-signoff-4``), worked
through the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - **R1** A spare lane in mission mode crossed an odd number of inverting
       stages and a two-level 12-input spare multiplexer. It came to 115 to
       145 ps port to port against the 109 ps budget.
     - serious
     - Repair by shifting one place toward the spare, so each output picks
       one of two neighbours. A fixed lane gate (NOR2, NOR3 and an inverter,
       placed by its output pin) with the test term precomputed, and an even
       number of inversions. The partition's share is 82 ps of the 109 ps (row C2).
     - Placed timing of a plain, a shifted and a spare lane in mission mode at
       SS at the first placement, sign-off port budgets at both levels, and
       ``test=mission`` for repaired pass-through in both directions on every lane position; ``runs/lane_quad_lane_path.rst``
   * - **R2** With the loop latency one cycle off and PRBS31, nearly all lanes
       of the stack fail within a few steps. One record per lane flooded the
       single-port fail log and needed thousands of holding flops.
     - serious
     - One record per channel, step and lane group with a lane mask. Slots
       granted by the spine to its two chains in turn. A short queue per
       channel with pending bits and a delayed flag. Overflow flag and drop
       count when the log is full.
     - ``test=records``, with all lanes of all channels failing in the same
       step, checking the log and the overflow rule against the model
   * - **R3** On a repaired stack in mission mode, a core reset cleared the
       remap, and repaired lanes fell back onto their failed TSVs until a
       command reloaded it.
     - serious
     - The remap loads from the fuse array after each core reset, before any
       packet is taken, and a status bit reports when it is loaded.
     - ``test=reset_core`` and ``test=repair``, a core reset alone during mission traffic on a
       repaired stack, checking the lanes during and after the reload
   * - **R4** A lane repaired onto its spare left the DRAM die still reading
       the failed TSV, because the remap never reached the far end.
     - serious
     - After each load the channels send their remaps on the repair pins.
     - ``test=repair``, in which the DRAM model applies the received remap and
       a lane test after repair passes with the failed TSV still failing in
       the model
   * - **R5** A core reset alone cleared the receiver's toggle while the
       packet was held, so a run start or fuse program ran again at release.
       A packet updated during core reset was accepted.
     - serious
     - Request and acknowledge cleared at both ends by either reset. A
       synchronized ``core_ready`` flag, and packets refused and flagged while
       it is low.
     - ``test=reset_core`` and ``test=reset_wrapper``, each domain reset alone in mid-packet and in
       mid-traffic, with an access in the first cycle after each reset ends
   * - **R6** In scan shift the allocator's program-enable flop toggled with
       the chain data and pulsed the fuse array at the shift rate.
     - serious
     - Program and load strobes gated by ``test_mode``, ``scan_en`` and the
       power-up reset, the program strobe also behind an arm register, held by
       case analysis. The fuse model flags any
       strobe in test mode.
     - ``make quad-scan-sim`` through the eight chains of the placed
       partition; the fuse model's check in ``make top-scan-sim`` through
       the 18 chains of the routed top and its four partitions
   * - **R7** At power-up with ``wrstn`` low and ``wrck`` stopped, the WIR
       could decode EXTEST and put boundary flops on the lanes, against the
       1500 rule on WRSTN.
     - serious
     - The lane selects are forced off by reset without a clock (extended to
       either reset by S6).
     - ``make fourstate``, both clocks stopped during reset
   * - **R8** A lane test straight after memory BIST merged the checkerboard
       left in the SRAM into the first bins and reported lanes that never
       failed.
     - serious
     - The first pass of a run through the entries merges with zero in place
       of the read data.
     - ``test=bist``, a lane test straight after BIST with the bitmap checked
       against the model
   * - **R9** The top's tree was balanced to the partitions' clock pins, so
       partition registers clocked a full partition insertion delay after the
       top's registers, far over the hierarchy's skew limit.
     - serious
     - The top balances to the partitions' registers through the clock latency
       of each partition's timing view, and skew is judged flat.
     - ``make check-skew`` at SS and FF and ``make check-timing`` on the
       signed-off databases (``release-1.4-checks``)
   * - **R10** A die two bumps tall gives each rail one bump per 4,320 um2 at
       about 1.9 W/mm2, so the top's grid could not meet the share of the IR
       limit that the plan first gave it.
     - serious
     - Split of 0.75% to the partition and 2.25% to the top at 1.25 times
       power. M8 and M9 as wide and dense as the rules allow, sources under
       each bump, and an early analysis of the top grid at its floorplan.
     - Early IR run of the top grid at its floorplan
       (``runs/base_dft_early_ir.rst``), sign-off IR of both levels
       (``lane_quad-signoff-16``, ``base_dft-signoff-14``) and ``make check-ir``
       (``release-1.4-checks``)
   * - **R11** Utilization had two meanings. The plan's figure excludes the
       macros, while the sign-off figure counts them over the core.
     - minor
     - The specification defines utilization, and the floorplan check uses
       that definition.
     - Placement checks of ``make quad-place`` in CI, and ``make check-floorplan-faults``
   * - **R12** The fail-counter width cannot size the top, and placement adds
       hold and repair buffers to the count.
     - minor
     - ``FAIL_COUNT_WIDTH`` sizes lane_quad against its count as placed, and
       base_dft is sized by its content.
     - Cell counts of the first synthesis in ``doc/spec.rst`` (Sizing
       parameter) and the placed counts in ``runs/runs.csv``
   * - **R13** SLVT port cells on all top lanes would make half of
       base_dft's cells SLVT, over the bound if it were counted per level.
     - minor
     - The SLVT bound is counted over all cells of the block, flat, with each
       level's share reported.
     - ``make check-slvt`` on the signed-off netlists (``release-1.4-checks``)
   * - **S1** At a bin size of 3 with a read-to-write distance of 3, each
       bitmap write fell on the cycle of the next read of the single-port
       SRAM.
     - serious
     - Distance of 4 cycles at a bin size of 3, with forwarding extended to
       cover it.
     - ``test=bins``, bin sizes 2 to 8 with bin counts 1 and 2
   * - **S2** A core or wrapper reset with ``wrck`` stopped left the request
       flag standing, and the last packet was replayed when the clock
       returned.
     - serious
     - Handshake flags and their synchronizers are cleared asynchronously by
       either reset.
     - ``test=reset_core`` and ``test=reset_wrapper`` with ``wrck`` stopped during each reset
   * - **S3** Scan capture (``test_mode`` 1, ``scan_en`` 0, ``wrck`` on both
       trees) was timed in no mode, because the shift mode held ``scan_en``
       at 1.
     - serious
     - The shift mode leaves ``scan_en`` free, so capture and shift are both
       timed on ``wrck`` without asynchronous groups between the trees.
     - Early sign-off of the shift mode in CI; sign-off timing of the shift
       mode at SS and FF (``lane_quad-signoff-16``, ``base_dft-signoff-14``)
   * - **S4** After a short run the bitmap still showed entries of an earlier
       run, and the last partial bin of a run was never written.
     - serious
     - The partial bin is closed at the end or stop of a run. The channel
       counts the entries written, and reads at or above the count return 0.
     - ``test=bins``, stops in mid-bin and a short run after a long one
   * - **S5** An idle flag tied to the lane test either blocked the stop
       command during a run or let bitmap and fail-log reads meet the running
       pipeline on the SRAM port.
     - serious
     - Ready means the command engine is free. During a run, stop and register
       accesses are accepted, and bitmap and fail-log reads answer at once
       with the error status.
     - ``test=packets``, accesses and refusals during a run
   * - **S6** A wrapper reset during a test run left the generators on the
       lanes, and a core reset during EXTEST left the boundary drive on.
     - serious
     - Either reset forces both lane selects off. The wrapper reset also
       stops the run and clears lane mode.
     - ``test=reset_wrapper``, ``test=wrapper`` (core reset during EXTEST) and ``make fourstate``
   * - **S7** The floorplan turned the four 256x128 SRAMs by 90 degrees to
       fit a core 74 um high. Each SRAM pin is a small M4 shape on one edge
       under an M1 to M4 obstruction, which can be entered only along its own
       M4 track from beyond that edge, so none of the 1,068 signal pins of
       the turned SRAMs had an access point and the partition could not be
       routed.
     - serious
     - The SRAMs stand upright in the grown 87.5 um core, in two
       back-to-back pairs with each pin edge toward its own channel's lanes.
       The lane pins stay off the SRAM columns and 4 um clear of each pin
       edge, and the M5 straps stand midway between pin edges. The placement
       checks hold each SRAM to its orientation and every pin to an access
       point.
     - The routed partition of ``make quad-final`` and its sign-off run
       (``runs/lane_quad_route.rst``), and ``make check-floorplan-faults``
       with a mirrored and a turned SRAM
   * - **S8** (review of S7) With the partition at 219.8 x 88.6 um, four
       partitions and four channels take 918 um and the turned fail-log SRAM
       170.6 um with the plan's 2 um halos, so the plan's die of about 970 x 90 um could
       not hold the top, and a strip of 0.7 um could not hold the lane port
       cells.
     - serious
     - The spec states the die as built, 1,092.2 x 105.8 um, and the
       28,300 um2 that it takes from the PHY.
     - ``make top-floorplan`` (die, strips and channels in its log)
   * - **S9** (review of S7) The top turns its 2048x39 and 256x64 SRAMs,
       whose pins are built like the 256x128's, so by the rule behind S7 no
       pin of them can be reached. The 2048x39 (166.6 um) cannot stand in a
       die 105.8 um high.
     - serious
     - The 256x64 and the fuse array stand upright. The 2048x39 stays
       turned and is reached on the kit's own LEF through a stub via of the
       design's own at each pin, written as the net's routed wire (row C5).
     - The top's sign-off routing, LVS and parasitics checks
       (``runs/base_dft_fail_log_access.rst``)
   * - **S10** (review of S7) The SRAMs' y position puts their pin centres
       9 nm off the M4 tracks.
     - moderate
     - None in the floorplan: the router reaches every pin.
     - The partition's sign-off routing and LVS checks
   * - **S11** (review of S7) No figure showed the pass-through closing at the
       new height of 87.5 um.
     - moderate
     - The spec points to the run records. The first routed lane took 78 ps
       pin to pin against the partition's share of 79 ps then, and the
       signed-off partition meets its share of 82 ps (row C2) by 0.05 ps on
       the worst lane output.
     - ``runs/lane_quad_route.rst``, sign-off timing of the partition
       (``lane_quad-signoff-10``)
   * - **S12** (review of S7) Figures a verifier needs were missing: strap
       widths, the edge pins' layer, the voltage of the IR percentages, the
       south edge's 192 pins, and where a mirrored copy keeps its pins on the
       top's tracks.
     - minor
     - The spec states them.
     - None: a fix of the text, in ``doc/spec.rst`` (Floorplan, Power and IR
       drop)
   * - **S13** (review of S7) The top's IR reasoning used the old die height
       and the partition power estimated before synthesis.
     - minor
     - The spec uses 48 x 105.8 um per bump and the partition power from
       sign-off's analysis.
     - Sign-off IR of both levels and ``make check-ir``
   * - **C1** The layout tool took the port budgets' reference pin early at an
       output's capture and late at an input's launch, where sign-off takes it
       late at both. The lanes read 35 ps worse in every stage than at
       sign-off, and the flat check read the top's lanes 45 to 52 ps worse.
     - serious
     - The flow and the flat check move each output's setup budget by the
       reference pin's spread, measured again with every new set of
       parasitics, and the flat check moves each output's hold budget by the
       spread at FF. On one database the lanes now read within 1.1 ps of
       sign-off at setup and 0.01 ps at hold. The flat check takes the
       constraints' mean arrivals and reference registers over the top's
       own registers and the partitions' pins, as sign-off sees the top, so
       the lane inputs' shift-mode hold reads within 3.8 ps of sign-off
       where it read 12.6 ps below; timed one corner a session, as sign-off
       times, within 2.5 ps, and the wrapper mode's held-word bound within
       2.4 ps where it was 29.4 ps tighter.
     - ``runs/timer_correlation.rst``; ``make check-timing`` on the databases
       of releases 1.1 to 1.4
   * - **C2** The top's BUFx6f lane port cells took 43.7 ps where the split
       left 30 ps, and the split itself assumed 17 ps for the locked driver
       that the top times at 3.8 ps, so the top missed 109 ps port to port by
       10 ps while the partition missed its 79 ps share.
     - serious
     - An INVx4 at every top lane port, complemented lanes at the partition
       pins (boundary capture and drive invert, the pass-through does not),
       and the split derived from the top's measured port cells: 82 ps for
       the partition. The join takes the later term on its faster pin in the
       netlist, and the lane ECO runs as a stage of the flow, clearing
       tracks up to 12 um beyond the outer SRAM columns. The partition meets
       its share by 0.05 ps and the top port to port by 5.2 ps; the 3 ps aim
       is met at the top alone.
     - Assertions in ``base_dft`` on every partition lane pin in every bench
       run; sign-off timing of both levels (``lane_quad-signoff-16``,
       ``base_dft-signoff-14``; ``runs/lane_quad_lane_path.rst``)
   * - **C3** Wrapper mode timed the repair pins against ``wrck`` although
       their sender and the DRAM dies' capture run on ``core_clk``, and the
       lanes' held-word bound paid the offset between two asynchronous trees.
       One register hung 46 um from its leaf buffer (66 ps of clock slew).
       Shift-mode hold missed by 20 ps at the partitions' boundary captures.
     - serious
     - Repair pins on ``core_clk`` in every mode but shift at both levels.
       The held-word bound counts from each tree's own mean arrival. A clock
       buffer of its own for a register over 30 um from its leaf buffer.
       Shift-mode hold: placement keeps the capture branch's HB3xp67 hold
       buffer behind each lane input's tap (repair had taken all 768 out),
       and the top hangs each partition's clock pins one buffer nearer the
       root. The lane ECO gives a lane input with under 60 ps of capture
       slack in the partition the fastest flavour after its delay cell,
       since the top reads those ends about 54 ps lower.
     - ``runs/base_dft_modes.rst``, ``runs/held_word_bound.rst``; sign-off
       timing and clocks of the top (``base_dft-signoff-6``,
       ``base_dft-signoff-14``); ``make check-timing`` in shift mode
   * - **C4** ``power.macro_mw`` added each SRAM's figure to its view's own
       power, so each 256x128 counted at 5.6 mW, and the top's grid dropped
       2.28% at the partitions' M6 pins against 1.8%.
     - serious
     - No ``macro_mw``: each SRAM counts at its view's power, which is above
       its figure, and the flat IR script refuses a level where one counts
       below it. M7 straps every 1.8 um over each partition with full via
       arrays.
     - ``runs/base_dft_ir.rst``; sign-off IR of both levels; ``make check-ir``,
       which also refuses a top that counted the partitions below their own
       run's power
   * - **C5** The turned fail log was reached over widened run-time copies of
       the kit's pins (372 M4 markers), and the earlier stubs were patches,
       which extraction drops.
     - serious
     - The kit's own LEF, and a stub via of the design's own written as each
       net's routed wire, with the SRAM on the M4 tracks. The stub breaks the
       flow's deck (76 markers of M4.W.5 in the windows of
       ``base_dft-signoff-14``), and no M4 shape on the turned pins
       meets the deck and the LEF together, so the item stays open.
     - ``runs/base_dft_fail_log_access.rst``; sign-off routing, LVS and
       parasitics of the top; ``signoff/pending``
