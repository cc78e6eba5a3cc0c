Static IR drop of both levels at the power virus
================================================

These runs close the top's IR drop at the power-virus workload and correct
how the SRAMs are counted. They were made on the partition of
``lane_quad-route-6`` and a top rebuilt from the layout of ``base_dft-final-5``
with the new grid, from the committed sources with the changes below. All
power and drop figures rest on the fakeram views, which are abstract and
typical-only, and are estimates.

SRAM power
----------

``lane_quad-signoff-5`` counted each 256x128 SRAM at 5.6 mW. Its Liberty gives
3.17 mW at the workload, and ``power.macro_mw`` added the specification's
2.4 mW on top, so the four SRAMs drew 22.3 mW of the partition's 49.3 mW. The
fakeram Liberty puts 1.345 pJ on each edge of the clock pin, and the SRAM clock
runs in every cycle, so 3.03 mW of the 3.17 mW is clock energy that every
clocked instance draws whatever it does. The 256x64 and the 2048x39 of the top
read 3.15 mW each in the same way.

The sign-off command cannot count an SRAM at exactly its figure.
``power.macro_mw`` adds to the Liberty part and must be above zero, and the
Liberty part alone is above every figure (3.17 mW against 2.4, 3.15 against
1.2 and 2.0). No other key of ``[power]`` sets an instance's power. Both
configurations now leave ``macro_mw`` out, so that each SRAM counts at its
Liberty power alone, the least that the command allows.
``scripts/flat_ir.py`` reads ``power/instances.tsv`` of each level and refuses
a level where an SRAM was counted below its figure. Otherwise each level's
drop bounds the drop with every SRAM at its figure, because a resistive grid
fed from fixed sources drops no less anywhere when a load draws more.

``ir_so_quad1`` ran ``signoff run signoff/lane_quad.toml --only power,ir -j 4
-D quad=build/quad_r6``. From its ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Counted (mW)
     - Figure (mW)
   * - ``u_channel_0.u_bitmap.u_sram.u_mem``
     - 3.169
     - 2.4
   * - ``u_channel_1.u_bitmap.u_sram.u_mem``
     - 3.169
     - 2.4
   * - ``u_channel_2.u_bitmap.u_sram.u_mem``
     - 3.169
     - 2.4
   * - ``u_channel_3.u_bitmap.u_sram.u_mem``
     - 3.196
     - 2.4
   * - ``u_fail_log.u_log_memory.u_mem`` (top)
     - 3.155
     - 2.0
   * - ``u_spare_allocator.u_image_memory.u_mem`` (top)
     - 3.155
     - 1.2

The partition's power fell from 49.3 to 39.7 mW (cells 27.0 mW, SRAMs
12.7 mW). Its own worst drop did not move, since it sits at clock buffers away
from the SRAMs::

   drop/VDD 0.41214 % (at most 0.6), 2.88 mV at clkbuf_leaf_9__009221_ (86.13, 36.45)
   drop/VSS 0.42543 % (at most 0.6), 2.98 mV at clkbuf_0__009223_ (185.868, 34.56)

The top's grid
--------------

``base_dft-signoff-4`` failed at 2.28% on VSS and 2.20% on VDD, at the middle
of the partitions' M6 pins between the two bump rows (``u_quad1`` at 342.1,
53.3). The sign-off solver draws a partition's whole current into the M6 pins
near its centre, so the current spreads from there through the M6-M7 vias and
M7, and M7 was a VDD and a VSS strap of 0.544 um in every 5.4 um, as over the
spine. The top routes no signal over a partition: of its 664 M7 wires in
``base_dft-final-5``, none lies over one.

Over each partition the grid now has a VDD and a VSS strap in every 1.8 um
(``flow/base_dft/pdn.tcl``), a third of the M6 pin pitch, with a via array at
each crossing with the partition's M6 pins (cut pitch 0.078 um, as before)
and with M8. At 1.8 um every core strap falls on a partition strap of its own
net, so each partition gets a grid of its own whose offset follows the core
straps over it. The rebuilt top (``ir_top``) routed with no marker, and the
layout tool's setup read -66.4 ps against -65.7 ps before (hold +6.7 ps against
+7.1 ps). Under each bump pad nine M8-M9 via arrays of 306 cuts (2,754 in
all) join the bump's three M9 straps to its three M8 straps.

``ir_so_top1`` ran ``signoff run --only power,ir -j 4`` on ``ir_top`` with the
partitions at the 39.7 mW of ``ir_so_quad1``. A partial run cannot hand that
figure to the top, since the command takes a partition's power only from a
whole run on the same GDS, so this run used a configuration outside the
project that includes ``signoff/base_dft.toml`` and adds
``power.macro_mw.lane_quad = 39.707``. A whole partition run and then the
top's run give the same figure from the committed files.

Both rails now pass at the workload, with 178.5 mW in all::

   drop/VDD pass 1.0529 % (at most 1.8), 7.37 mV at u_quad1 (342.102, 52.893)
   drop/VSS pass 1.1726 % (at most 1.8), 8.21 mV at u_quad1 (342.102, 53.277)

The same run failed only on the pending row ``base_dft:ir``, under which
nothing fails any more.

.. list-table::
   :header-rows: 1

   * - Grid, partition power
     - VDD
     - VSS
     - Worst place
     - Run
   * - M7 every 5.4 um, 49.3 mW
     - 2.20%
     - 2.28% (15.97 mV)
     - ``u_quad1`` M6 pins (342.1, 53.3)
     - ``base_dft-signoff-4``
   * - M7 every 5.4 um, 49.3 mW, floorplan only
     - 2.43%
     - 2.26%
     - ``u_quad1`` M6 pins
     - the sign-off solver on the floorplan's DEF
   * - M7 every 1.8 um over the partitions, 49.3 mW, floorplan only
     - 1.43%
     - 1.44%
     - ``u_quad1`` M6 pins
     - the same
   * - M7 every 1.8 um over the partitions, 39.7 mW
     - 1.05% (7.37 mV)
     - 1.17% (8.21 mV)
     - ``u_quad1`` M6 pins (342.1, 52.9)
     - ``ir_so_top1``
   * - The same grid on the release layout, 39.9 mW
     - 1.05% (7.36 mV)
     - 1.17% (8.19 mV)
     - ``u_quad1`` M6 pins (342.1, 52.9 and 53.3)
     - ``base_dft-signoff-5`` (``runs/release.rst``)

The two floorplan rows were solved by the same solver that sign-off runs, on
the floorplan's DEF with only the partitions drawing current. They show the
grid's share of the change apart from the SRAM correction.

Early analysis
--------------

``flow/base_dft/ir_early.tcl`` now gives M8 and M9 the 0.401 ohm a square that
sign-off takes, where it had the extraction rules' 8.4e-3 ohm/um at the
minimum width, and takes the partition's power from its own sign-off report
(``QUAD_REPORT``, by default ``build/signoff/lane_quad/report.json``). It adds
the case ``own_run`` with the partition at that run's whole power, which is
what sign-off's top analysis draws. On the grid of ``ir_top`` with the 39.7 mW
of ``ir_so_quad1`` it reads 5.25 mV on VDD and 5.35 mV on VSS, worst at the
port cells in the die's corners, and 2.8 to 2.9 mV at the partitions' pins.
Sign-off reads 7.37 and 8.21 mV at ``u_quad1``'s pins, so the early worst is
0.71 and 0.65 of sign-off's, and the early drop at the partitions' pins about
0.37 of it. On the old grid with 49.3 mW the early analysis read 6.8 mV
against sign-off's 16.0 mV (0.42).

The early analysis stays low because the layout tool's solver spreads a
partition's current over all its pin nodes, while sign-off's solver draws it
near the partition's centre. It ranks grids in the same order, but its drop at
the partitions' pins must be read as about a third of sign-off's, and its
percentages are of 0.63 V, not the 0.7 V at which sign-off analyses power.

Drop maps
---------

``scripts/ir_map.py`` draws the worse of the two rails at each instance from
sign-off's ``ir/NET.voltage.csv``, north up, with its ramp from no drop to the
worst along the bottom; each picture names the script in its PNG comment.
The partition's picture comes from release 1.2's run ``lane_quad-signoff-10``
(0 to 2.91 mV), whose layout every later run rebuilt byte for byte, and the
top's from release 1.4's run ``base_dft-signoff-14`` (0 to 8.19 mV).

.. image:: ../doc/lane_quad_ir.png
   :alt: lane_quad drop map, 0 to 2.91 mV

.. image:: ../doc/base_dft_ir.png
   :alt: base_dft drop map

Not checked
-----------

- No whole sign-off run has been made on the new top. Routing, DRC, LVS and
  timing of ``ir_top`` were judged only by the layout tool's own checks.
- The partition's power at the top came from a partial run through a
  configuration outside the project, as described above.
- The SRAMs are still counted above their figures at both levels, which the
  pending list carries as a fault of the command.
- Current density was not checked.
