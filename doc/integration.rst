Integration notes
=================

You integrate Yungas-DFT as one hard block, ``base_dft``, which contains four
placed copies of the partition ``lane_quad``. It fills the base die's strip
between the PHY and the TSV field and connects the lanes of 16 channels on its
north and south edges. Its outline is derived in ``doc/spec.rst``
(Floorplan), the design is described in the rest of that document, and the
behaviour at the ports and registers in ``doc/interface.rst``.

Hand-off views
--------------

``make handoff`` builds both levels from their sources to GDS and writes the
views that you integrate into ``build/handoff/base_dft/`` and
``build/handoff/lane_quad/`` (``make handoff HANDOFF=DIR`` writes them under
``DIR`` instead). Logs and working files go to ``build/handoff/work/``.
Nothing is copied into the repository. You need the base_dft set for the
chip. The lane_quad set is the one that base_dft was built and timed with, and
you need it for flat timing and for reference.

Every view is written from the level's final database (``final.odb``, the
layout of ``final.def`` that sign-off reads). The partition's abstract, timing
views and mode constraints are copies of those in ``build/lane_quad/views/``,
which the top's own stages read. ``make quad-handoff`` and ``make
top-handoff`` write one level each.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - base_dft
     - lane_quad
     - Content
   * - ``base_dft.gds``
     - ``lane_quad.gds``
     - Layout merged with the kit's cell layouts, which the merge reads from
       the platform in ``$FLOW_HOME`` at run time. The base_dft layout contains
       the lane_quad layout four times. The SRAMs and the fuse array are cells
       with their LEF view only.
   * - ``base_dft.lef``
     - ``lane_quad.lef``
     - Abstract with every layer in use blocked, pins as under Ports
   * - ``base_dft_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``lane_quad_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the routed block with the arcs of every mode
   * - ``base_dft.v``, ``base_dft.pg.v``
     - ``lane_quad.v``, ``lane_quad.pg.v``
     - Final netlist with scan, without and with the ``VDD`` and ``VSS``
       pins. Fill, decap and tap cells are left out of both.
       ``base_dft.v`` instantiates ``lane_quad`` four times.
   * - ``base_dft_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``lane_quad_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics extracted from the routed block. The base_dft files hold
       the top's own wires.
   * - ``base_dft_mission.sdc``, ``_lanetest.sdc``, ``_wrapper.sdc``,
       ``_shift.sdc``
     - ``lane_quad_mission.sdc`` and the same three others
     - Constraints of each mode, written against the routed block, so that
       each port budget counts from the block's built clock tree
   * - ``base_dft.scan``, ``base_dft_scan.order``
     - ``lane_quad.scan``, ``lane_quad_scan.order``
     - Scan chains and the shift order of every flop (see Scan)
   * - ``rfuse_64x16.lef``, ``rfuse_64x16_ss.lib``, ``_tt.lib``, ``_ff.lib``
     -
     - The fuse array's views, written by the project (``views/``)

Each Liberty and SPEF file is written in a session of its own corner, because
a view written with several corners loaded takes another corner's figures:
with the layout tool of this flow, the first library's voltage and
temperature and the slow corner's minimum clock period.
``make check-view-corners`` checks each level's three views for it
(``runs/view_corners.rst``). The Liberty views are timed from constraints
without a driving
cell on the clock ports, so your clock tree's delay to the block's clock pins
is counted once, in your own timing. The setup and hold checks at the ports
include the block's derate of 5% (10% on the SRAMs), but the delays of the
arcs do not, so derate them in your own timing as you do other cells. The kit
has one set of extraction rules, so the three SPEF files of a level hold the
same wires under different corner names. For flat timing you read
``lane_quad_<corner>.spef`` once for each of ``u_quad0`` to ``u_quad3``.

SRAM timing in these views rests on the typical-only fakeram views and is an
estimate. Two kinds of macro must be replaced at chip assembly. The fuse array
``rfuse_64x16`` is a black box, for which the project writes a LEF, Liberty
at three corners and a simulation model, and its GDS is left empty for the
production fuse macro. The fakeram SRAMs are the kit's abstract memories, and
production memories must take their footprints and pins.

Ports
-----

Lane buses are numbered channel by channel. The port behaviour is given in
``doc/interface.rst``. Budgets are the time outside the block, at SS.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Width
     - Direction
     - Edge and layer
     - Budget
   * - TSV lanes
     - ``tsv_rx``, ``tsv_tx``
     - 1,536 each
     - in, out
     - north, M5
     - 355 ps on ``core_clk`` (on ``wrck`` in wrapper mode)
   * - TSV repair
     - ``tsv_rep_data``, ``tsv_rep_valid``
     - 16 each
     - out
     - north, M5
     - 355 ps on ``core_clk``
   * - PHY lanes
     - ``phy_rx``, ``phy_tx``
     - 1,536 each
     - in, out
     - south, M5
     - 400 ps on ``core_clk`` (on ``wrck`` in wrapper mode)
   * - clocks and resets
     - ``core_clk``, ``wrck``, ``core_rst_n``, ``wrstn``
     - 1 each
     - in
     - spine, south, M5
     - see Clocks and resets
   * - 1500 serial port
     - ``wsp_wsi``, ``wsp_select_wir``, ``wsp_shift_wr``,
       ``wsp_capture_wr``, ``wsp_update_wr``, ``wsp_wso``
     - 1 each
     - in, ``wsp_wso`` out
     - spine, south, M5
     - 4 ns on ``wrck``
   * - test controls
     - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - spine, south, M5
     - 4 ns on ``wrck``, static within a mode
   * - scan
     - ``scan_in``
     - 18
     - in
     - spine, south, M5
     - 4 ns on ``wrck``
   * -
     - ``scan_out``
     - 18
     - out
     - ``[7:0]`` and ``[16]`` west, the others east, M4
     - 4 ns on ``wrck``
   * - supply
     - ``VDD``, ``VSS``
     -
     - inout
     - M9, under the bumps
     -

In scan shift every pin, the lanes and repair pins included, is timed at 4 ns
on ``wrck``. Each lane's PHY pin and TSV pin are at the same x. The two
partitions west of the spine are placed mirrored (MY), so that every
partition's link edge faces the spine. Along the north and south edges the
channels therefore run from west to east in this order: 3 to 0, 7 to 4, the
spine, 8 to 11, 12 to 15, and within a mirrored partition the lane positions
run from high to low toward the east.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - What you supply
   * - ``core_clk``
     - The core clock, 889 ps, balanced with the block's registers as
       ``doc/spec.rst`` describes under Clock tree and skew
   * - ``wrck``
     - The wrapper clock, at most 100 MHz, asynchronous to ``core_clk``. In
       scan it clocks every register, through the spine's clock multiplexer.
   * - ``core_rst_n``
     - Active low, asynchronous assertion with or without a running clock.
       Its release is synchronized inside the block and takes effect on the
       second rising edge of ``core_clk``.
   * - ``wrstn``
     - Active low, as ``core_rst_n``, on ``wrck``
   * - ``test_mode``
     - 0 in operation, 1 for scan. It bypasses the reset synchronizers, so
       that scan controls both resets from their pins.
   * - ``scan_en``
     - 0 except during scan shift

Hold both resets low at power-up while the clocks start, then release
``wrstn`` and after it ``core_rst_n``. A reset of either domain alone is
allowed at any time, and its outcomes are listed in ``doc/interface.rst``
(Resets). After every release of ``core_rst_n`` the block loads the remap from
the fuses, and the lanes stay unrepaired until ``remap_loaded`` is set on the
233rd or 234th rising edge of ``core_clk``. Start mission traffic on a
repaired stack only after that. Packets are refused until ``core_ready`` is
set.

Only a reset of both domains can cut a fuse program strobe at the array.
While a program sequence runs, don't assert ``core_rst_n`` while ``wrstn`` is
low, and don't assert both resets together, because the block can't tell such
a reset from power-up and gates the strobe off at once. A reset of one domain
alone lets a launched strobe finish, and a core reset stops the sequence
between rows.

Modes and constraints
---------------------

Use the SDC of the mode that you time. Each holds these values by case
analysis, and ``doc/spec.rst`` (Modes) gives the reasons.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``test_mode``
     - ``scan_en``
     - Boundary drive
     - Use
   * - mission
     - ``base_dft_mission.sdc``
     - 0
     - 0
     - off
     - lanes pass through
   * - lanetest
     - ``base_dft_lanetest.sdc``
     - 0
     - 0
     - off
     - at-speed lane test after stacking
   * - wrapper
     - ``base_dft_wrapper.sdc``
     - 0
     - 0
     - on (``WS_EXTEST``)
     - EXTEST and wrapper access
   * - shift
     - ``base_dft_shift.sdc``
     - 1
     - free
     - not held
     - scan shift and capture on ``wrck``

Scan
----

``scripts/scan_description.tcl`` writes the scan description of each level.
It traces every chain in the final database from its ``scan_in`` port through
buffers, inverters, lockup latches and the partitions' chains to a
``scan_out`` port, and fails if a chain forks, breaks or misses a scan flop.
The description therefore shows the chains as built and routed, not as the
flow meant to stitch them. Each flop's clock tree is found by walking its
clock pin back to a clock port, through the spine's multiplexer.

The ``.scan`` file holds one record a line, with fields separated by spaces:

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``shift_enable``, ``constant``
     - the port and the value that it must hold in shift
   * - ``chain``
     - chain number, scan input, scan output, ``length`` in flops,
       ``lockups``, and ``inverting`` (1 when the bit at the scan output is
       the complement of the bit shifted in)
   * - ``segment``
     - chain number, the level or partition instance that holds it, the clock
       port whose tree clocks it, its flops, and its first and last flop
   * - ``lockup``
     - chain number, latch instance, cell and clock tree

The segments and lockup latches of a chain follow in shift order after its
``chain`` record. The ``_scan.order`` file gives every flop's chain, its
position from the scan input and its instance. In ``base_dft-final-12`` the
top has 18 chains: chains 0 to 7 pass ``u_quad1`` and then ``u_quad0``, chains 8 to 15
pass ``u_quad2`` and then ``u_quad3``, and chains 16 and 17 hold the spine's
1,539 flops. The partition chains hold 2,174 or 2,176 flops and the spine
chains 769 and 770, 36,343 in all. Partition chains 4 to 7 run on the core
tree and then, after a lockup latch, on the ``wrck`` tree, and spine chain 17
has one lockup latch. In shift mode both trees carry ``wrck``.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Each lane_quad routes M1 to M6
and brings its grid out to M6 pins. base_dft drops M7 straps onto those pins
and carries an M8 and M9 mesh, which takes power from bumps on a 48 um
checkerboard of alternating ``VDD`` and ``VSS`` that land on the M9 straps.
Your bump map must use the positions of the block's bump plan
(``signoff/base_dft_sources.toml``), because the IR analysis takes its
sources at the M9 straps under each bump. ``doc/spec.rst`` (Power and IR drop)
gives the static IR drop limits of each level and the power-virus workload
that they apply to.

Sign-off and open items
-----------------------

``make signoff`` runs these steps in order, each to its end even when an
earlier one failed, and prints each step's verdict as it ends and again in a
summary:

#. ``handoff``: both levels to GDS with the views above
#. ``top-sources-check``: the committed bump sources match the floorplan
#. ``signoff-lane_quad`` and ``signoff-base_dft``: the sign-off command, whole,
   on each level, which passes on SIGNOFF PASS alone
#. ``check-slvt``, ``check-skew``, ``check-timing``, ``check-ir``,
   ``check-view-corners``: the SLVT share, skew, flat timing, flat IR drop,
   and the corners of each level's timing views
#. ``signoff-netlist-sims``: the testbench's memory BIST and wrapper access
   runs on the netlists that sign-off wrote from both levels' final DEF, which
   fails if either netlist is older than its DEF
#. ``quad-scan-sim``, ``top-scan-sim``: the scan shift through every chain
#. ``fourstate``: the four-state reset simulation

It fails unless both levels give SIGNOFF PASS and every check passes. The
sign-off reports, among them the IR drop at the power-virus load, are in
``build/signoff/lane_quad/`` and ``build/signoff/base_dft/``, and the
command's output beside them. The netlist simulation logs are in
``build/checks/sims/``.

The block is not signed off. The README gives the status of both levels, and
``signoff/pending`` lists each open item with its figure and cause. Two items
are open:

* ``base_dft:drc``: 76 markers of the flow deck's M4.W.5 rule (44 nm M4
  width) at the stubs that reach the turned fail log's pins, in the windows
  that the deck drew (``base_dft-signoff-14``). Sign-off's routing, LVS and
  parasitics checks pass them.
* ``sram_power``: the sign-off command counts each SRAM at its Liberty power
  (3.16 to 3.20 mW) and cannot count it lower, at its figure of 2.4, 1.2 or
  2.0 mW, so every IR drop given is an upper bound.

Until the README reports the block signed off, treat the views as
preliminary.
