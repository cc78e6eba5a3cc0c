Integration notes
=================

You integrate Yungas-DFT as one hard block, ``base_dft``, which contains four
placed copies of the partition ``lane_quad``. It fills the base die's strip
between the PHY and the TSV field and connects the lanes of 16 channels on its
north and south edges. Its outline is derived in ``doc/spec.rst`` (Floorplan).
The design is described in ``doc/spec.rst``, and the behaviour at the ports
and registers in ``doc/interface.rst``.

Hand-off views
--------------

``make handoff`` builds both levels from their sources to GDS and writes the
views that you integrate. They stay in the build folders, and nothing is
copied into the repository. Each GDS is ``final.gds`` in ``build/base_dft/``
or ``build/lane_quad/``, and the other views are in the ``views/`` folder
below it. You need the base_dft set for the chip. The lane_quad set is read by
base_dft and is handed over for flat timing and for reference.

.. list-table::
   :header-rows: 1

   * - View
     - base_dft
     - lane_quad
     - Notes
   * - GDS
     - ``final.gds``
     - ``final.gds``
     - Merged with the kit's cells. The base_dft layout contains the four
       lane_quad layouts. The SRAMs and the fuse array are empty cells.
   * - LEF
     - ``base_dft.lef``
     - ``lane_quad.lef``
     - Abstract with every layer in use blocked. The pins are placed as given
       under Ports and pin sides, and ``VDD`` and ``VSS`` are on the M9
       straps.
   * - Liberty
     - ``base_dft_ss.lib``, ``base_dft_tt.lib``, ``base_dft_ff.lib``
     - ``lane_quad_ss.lib``, ``lane_quad_tt.lib``, ``lane_quad_ff.lib``
     - Timing model of the routed block with the arcs of every mode, one
       corner each
   * - netlist
     - ``base_dft.v``
     - ``lane_quad.v``
     - Final netlist with scan and without fill cells. ``base_dft.v``
       instantiates lane_quad four times, and ``lane_quad.v`` holds its
       module.
   * - SPEF
     - ``base_dft.spef``
     - ``lane_quad.spef``
     - Extracted from the routed block. One file serves every corner,
       because the kit has one set of extraction rules. The base_dft file
       holds the top's own wires, so for flat timing you read
       ``lane_quad.spef`` once for each of ``u_quad0`` to ``u_quad3``.
   * - SDC
     - ``base_dft_mission.sdc``, ``base_dft_lanetest.sdc``,
       ``base_dft_wrapper.sdc``, ``base_dft_shift.sdc``
     - ``lane_quad_mission.sdc``, ``lane_quad_lanetest.sdc``,
       ``lane_quad_wrapper.sdc``, ``lane_quad_shift.sdc``
     - The constraints of each mode from ``constraints/``, written against
       the routed block, so that each port budget counts from the block's
       built clock tree

Each Liberty file is written in a timing session of its corner alone, from
constraints without a driving cell on the clock ports. Your clock tree's delay
to the block's clock pins is therefore counted once, in your own timing. The
setup and hold checks at the ports include the block's derate of 5% (10% on
the SRAMs), but the delays of the arcs do not, so derate them in your own
timing as you do other cells. SRAM timing in these views rests on the
typical-only fakeram views and is an estimate. ``make handoff`` builds and
times base_dft with the lane_quad views of the same build, never with the
stand-in views that the top's flow uses before the partition is routed.

``make signoff`` runs ``make handoff``, then the sign-off command on lane_quad
and on base_dft, each whole, then the project's own checks: ``make checks``,
the scan shift simulations of both levels and the four-state reset
simulation. Every step runs even where an earlier one failed. The run ends
with each step's verdict, a level's as its sign-off line, and it fails unless
both levels give SIGNOFF PASS and every check passes. The sign-off reports,
among them the IR drop at the power-virus load, stand under
``build/signoff/lane_quad/`` and ``build/signoff/base_dft/``, and the
command's output beside them in ``lane_quad.log`` and ``base_dft.log``. The
netlist simulations of memory BIST and wrapper access are in
``build/checks/sims/``.

Two kinds of macro must be replaced at chip assembly. The fuse array
``rfuse_64x16`` is a black box. The project writes its LEF, Liberty and model
(``views/``), and its GDS is left empty for the production fuse macro. The
fakeram SRAMs are the kit's abstract memories, and production memories must
take their footprints and pins.

Ports and pin sides
-------------------

Lane buses are numbered channel by channel. The port behaviour is given in
``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Width
     - Direction
     - Edge
   * - TSV lanes
     - ``tsv_rx``, ``tsv_tx``
     - 1,536 each
     - in, out
     - north
   * - TSV repair
     - ``tsv_rep_data``, ``tsv_rep_valid``
     - 16 each
     - out
     - north
   * - PHY lanes
     - ``phy_rx``, ``phy_tx``
     - 1,536 each
     - in, out
     - south
   * - clocks and resets
     - ``core_clk``, ``wrck``, ``core_rst_n``, ``wrstn``
     - 1 each
     - in
     - spine, south
   * - 1500 serial port
     - ``wsp_wsi``, ``wsp_select_wir``, ``wsp_shift_wr``,
       ``wsp_capture_wr``, ``wsp_update_wr``
     - 1 each
     - in
     - spine, south
   * -
     - ``wsp_wso``
     - 1
     - out
     - spine, south
   * - test controls
     - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - spine, south
   * - scan
     - ``scan_in``
     - one a chain
     - in
     - spine, south
   * -
     - ``scan_out``
     - one a chain
     - out
     - west and east ends of the die
   * - supply
     - ``VDD``, ``VSS``
     -
     - inout
     - M9, under the bumps

The lane pins are on M5. Each lane's PHY pin and TSV pin are at the same x.
The two partitions west of the spine are mirrored. Along the north and south
edges the channels therefore run from west to east in this order: 3 to 0, 7 to
4, the spine, 8 to 11, 12 to 15. Within a mirrored partition the lane
positions also run from high to low toward the east.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - What you supply
   * - ``core_clk``
     - The core clock at the period in ``doc/spec.rst`` (Clocks and
       resets), balanced with the block's registers as described there under
       Clock tree and skew
   * - ``wrck``
     - The wrapper clock, at most the frequency in ``doc/spec.rst``, and
       asynchronous to ``core_clk``. It also clocks all registers in scan.
   * - ``core_rst_n``
     - Active low. It may assert with or without a running clock. Its release
       is synchronized inside the block.
   * - ``wrstn``
     - Active low, as ``core_rst_n``. Hold it low at power-up.
   * - ``test_mode``
     - 0 in operation, 1 for scan. It is static within a mode.
   * - ``scan_en``
     - 0 except during scan.

After ``core_rst_n`` is released, the block loads the remap from the fuses,
and the lanes stay unrepaired until ``remap_loaded`` is set (see
``doc/interface.rst``, Resets). Start mission traffic on a repaired stack only
after that.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Power enters from bumps on a
checkerboard of alternating ``VDD`` and ``VSS`` at the pitch given in
``doc/spec.rst`` (Power and IR drop), which land on the block's M9 straps.
Your bump map must use the positions of the block's top grid, since the IR
analysis takes its sources at the M9 straps under each bump. The same section
gives the static IR drop limits of each level and the power-virus workload
that they apply to.

Modes and constraints
---------------------

Use the SDC of the mode that you time, from ``build/base_dft/views/``. The
values that each mode holds by case analysis are listed in ``doc/spec.rst``
(Modes).

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Use
   * - mission
     - ``base_dft_mission.sdc``
     - Normal operation with lanes passing through
   * - lanetest
     - ``base_dft_lanetest.sdc``
     - At-speed lane test after stacking
   * - wrapper
     - ``base_dft_wrapper.sdc``
     - EXTEST and wrapper access
   * - shift
     - ``base_dft_shift.sdc``
     - Scan shift and capture on ``wrck``

Sign-off status
---------------

The sign-off status of both levels stands in the README, and each open item
stands with its figure in ``signoff/pending``. Until the README reports the
block signed off, treat the views as preliminary.
