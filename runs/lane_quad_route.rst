lane_quad, clock tree and routing
=================================

These runs take the placed lane_quad of commit ``b0072af`` (the placement
database of ``make quad-place``, 54,037 cells, setup WNS -1.4 ps on
placement wires) through the clock tree and global routing with
``make -o build/lane_quad/place.odb quad-route``. The flow files of these
stages were not yet committed. The run stopped at global routing, and the
partition cannot be routed in detail as its floorplan stands, because no pin
of the turned SRAMs can be reached. No final DEF, GDS or timing views exist
yet. Every figure here is at SS with 5% derates, or at FF where marked, and
the SRAM paths are estimates, since the fakeram views are typical only.

Clock tree
----------

Both trees are built of BUFx12 on M5, with their skew bounded to 40 ps, so
that every register on a port path stays inside sign-off's 5% of the
period from the mean arrival. The four SRAM clock pins are taken off the
net before the tree is built and hung afterwards on the leaf net of the
register tree nearest to each of them, 6 to 23 um away. The constraints
are then read again with the tree built, and setup and hold are repaired
at SS and FF together, with a hold margin of 6 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers
     - Latency at SS (ps)
     - Skew at SS (ps)
     - Latency at FF (ps)
     - Skew at FF (ps)
   * - core_clk
     - 244
     - 258 to 280
     - 21.3
     - 159 to 183
     - 24.5
   * - wrck
     - 88
     - 231 to 258
     - 26.8
     - 151 to 169
     - 18.1

The skew is the spread of the registers' arrivals, each taken midway
between its early and late value, and stays well inside the 80 ps of the
specification. The repair after the tree added 1,159 setup buffers and
1,820 hold buffers, most of the latter on scan paths at FF.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Clock groups WNS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - 54,037
     - -1.4
     - -367
     - -1.4
     - -5.9 (SS, ideal clocks)
   * - clock tree
     - 57,061
     - -236.9
     - -163,202
     - -39.3
     - 4.6
   * - global routes
     - 58,657
     - -322.5
     - -198,535
     - -135.9
     - 3.9

Two kinds of path pull the figures down once the tree is built, and the
flow repairs neither.

The worst path in both stages runs from ``core_rst_n`` to the lane
outputs, under ``set_max_delay 889 -ignore_clock_latency -from $resets``.
The reset's input delay is written as ``{*}$core 0``, and with the tree
built ``at_mean_arrival`` turns that into a reference pin whose arrival,
about 300 ps, stands in the external delay, where ``-ignore_clock_latency``
does not remove it::

   0.0  298.2 v input external delay
   0.0  298.2 v core_rst_n (in)
   ...
  14.5  713.5 ^ phy_tx[380] (out)
 889.0  889.0   max_delay
-413.0  476.0   output external delay
                -237.5   slack (VIOLATED)

Sign-off reads the same path on the trial layout below at -166 ps. In an
OpenROAD session on sign-off's own database and parasitics of that layout,
with the reset delays given as ``-clock core_clk`` and ``-clock wrck``
without a reference pin, the path meets with 107 ps to spare. The same
pattern, a port timed against a reference pin and ending under a
crossing's ``-ignore_clock_latency`` bound, costs the paths from ``phy_rx``
and ``tsv_rx`` into the boundary and capture registers of the other clock
(-96 ps in mission mode and -128 ps in wrapper mode at sign-off on the trial
layout).

The lane pass-through (the clock groups column) falls from -1.4 ps to
-39 ps after the tree, because the layout tool derates the reference pin's
latency late at the input and early at the output, with no reconvergence
credit. OpenROAD, which sign-off runs, takes the same arrival at both ends,
and read the tree's DEF at -7 ps in a session of its own. On the global
routes each lane input inverter drives about 50 fF in place of 15 fF, since
the crossings over the SRAM band detour, and the lanes fall to -136 ps::

   52.5   64.1   15.2  747.0 ^ u_channel_3.u_path.g_input[92].u_phy.u_port/Y (INVx8_ASAP7_75t_SL)
    2.7   81.4  118.9  866.0 v u_channel_3.u_path.g_gate[7].g_place[8].g_tsv_later.u_tsv.u_own/Y (NOR2x2_ASAP7_75t_SL)
                        -136.2   slack (VIOLATED)

Routing
-------

Global routing ends without overflow, but 11.8% of the die asks for more
than detailed routing can fill, all of it over the SRAM band, at most 127%
near (132, 31) um. The run stops at the judgement of the global routes,
since the clock groups lost 97 ps against the tree's figure, over the 2% of
the period allowed. Detailed routing on the same database stops before
it starts::

   [ERROR DRT-0073] No access point for u_channel_0.u_bitmap.u_sram.u_mem/rd_out[0] (fakeram_256x128).

None of the 1,068 signal pins of the four SRAMs can be entered. Each pin is
a 24 nm square on M4 at the SRAM's edge, under an M1 to M4 obstruction that
covers the whole macro, so it can only be entered along its own M4 row from
outside the edge. Turned by 90 degrees, every pin faces a vertical track,
and the V4 landing (46 nm along M4) does not fit on it.

A trial in a scratch copy of the tree, not in the repository, tested three
changes one after the other: a run-time copy of the SRAM's LEF with each
signal pin 48 nm long along its edge, the M6 straps moved by half a pitch
off the SRAM pin edges, and the M5 straps opened for 0.4 um on each side of
those edges. Its clock tree and repairs used a hold margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Trial step
     - SRAM pins without access
     - Detailed route
   * - the project's floorplan
     - 1,068
     - does not start
   * - pins 48 nm long
     - 204
     - does not start
   * - M6 straps off the pin edges
     - 87
     - does not start
   * - M5 straps opened at the pin edges
     - 0
     - 5,377 markers after two starts, not closing

Every marker left lies over the SRAM band, in two kinds.

.. list-table::
   :header-rows: 1

   * - Markers
     - Where
   * - 1,072 shorts and 535 spacing faults on M4
     - at each SRAM signal pin, between the via landing and the SRAM's
       obstruction and supply stripes
   * - 1,988 shorts on M5 and 415 cut spacing faults on V5
     - along the six M6 straps over the SRAMs, where the stacked vias of
       the SRAM grid meet the wires that cross the band

The longer pins are therefore not a fix, and turned SRAMs of this kit
cannot be routed. The SRAMs must stand upright, with their pin edges
facing west or east, or be given a view of the team's own whose pins and
obstruction allow a turned placement. Either change is to the floorplan
and the SRAM views. The SRAM grid's stacked vias under every M6 strap also
crowd the wires that cross the band.

Trial sign-off timing
---------------------

``signoff run signoff/lane_quad.toml --only
slack,electrical,clocks,sdc,constrained,exceptions`` was run in the scratch
copy on the trial's unclosed route, with the configuration's DEF and GDS
pointed at the trial's (36 minutes). It is not a sign-off of the partition,
but it shows what the timing checks see on a routed layout of this
floorplan. The verdict was SIGNOFF FAIL: clocks, sdc, constrained and
exceptions passed, and slack and electrical failed.

.. list-table::
   :header-rows: 1

   * - Item
     - Worst figure
   * - output_setup/mission/SS
     - -166 ps, ``core_rst_n`` to ``phy_tx[176]``
   * - output_setup/wrapper/SS
     - -197 ps, ``core_rst_n`` to ``phy_tx[282]``
   * - setup/mission/SS
     - -96 ps, ``phy_rx[255]`` to ``u_channel_2.u_boundary.shift_q[127]``
   * - setup/wrapper/SS
     - -128 ps, ``tsv_rx[312]`` to ``u_channel_3.u_compare.capture_q[24]``
   * - output_setup/mission/TT and FF
     - -28 ps and -19 ps, ``tsv_rx[70]`` to ``phy_tx[69]`` and ``phy_tx[70]``
   * - hold/wrapper/FF
     - -7 ps, ``phy_rx[87]`` to ``u_channel_0.u_boundary.shift_q[175]``
   * - hold/shift/SS, TT and FF
     - -8, -16 and -17 ps, ``core_rst_n`` to the removal check of
       ``u_core_reset_sync.sync_stage1``
   * - electrical, slew at SS
     - 22 pins over 320 ps, the worst 395 ps
   * - clocks
     - passed: skew 31 ps, port skew 18 ps against 44 ps, clock slew 44 ps
       at TT against 60 ps, latency 255 ps

Both hold misses are in modes that the flow's own constraints do not time.
Wrapper mode times the lanes on wrck, and shift mode times the resets as
plain inputs on wrck, while the flow holds the lanes on core_clk and takes
the resets' hold checks off.

Not run
-------

- Detailed routing of the project's database, fill, the final DEF, GDS,
  LEF, Liberty, SPEF, netlist and the SDC of each mode. The scripts for
  them (``flow/lane_quad/finish.tcl``, ``views.tcl``, ``modes.tcl`` and
  ``flow/common/gds_merge.py``) were run only on the trial layout.
- Sign-off on the project's configuration: it fails at once, since
  ``build/lane_quad/final.def`` does not exist. The whole sign-off run was
  not started.
- DRC, LVS, IR drop and power.

The cell count already stood over the ceiling of 50,000 at placement, and
the tree and its repair add about 4,600 more.

Repeating the run
-----------------

``make quad-route`` builds the clock tree and routes, and stops with the
judgement above. ``build/lane_quad/cts.figures`` and ``grt.figures`` hold
the figures, and ``grt.judged.rpt`` the paths.

Upright SRAMs
-------------

These runs take the partition to a routed, filled database with GDS and
timing views, on a floorplan that stands the SRAMs upright. The first,
``lane_quad-route-2``, is commit ``02c7d1a`` built from a clean synthesis by
``make quad-final quad-gds quad-views quad-image``. The second,
``lane_quad-route-3``, is the working tree on top of it, which keeps a buffer
at every port and routes once more where a marker is left. Unless a line says
otherwise, the figures are the layout tool's at SS, or at FF where marked.

Cause
~~~~~

No pin of a turned ``fakeram_256x128`` can be entered, as the sections above
show, so the partition cannot be routed as long as its SRAMs are turned. The
logic has grown to a core 87.5 um high, in which the 84 um SRAMs fit upright.
The trial sign-off also named three constraint faults. The resets' input
delay ``{*}$core 0`` took a reference pin, whose tree latency stood in the
delay of a path bound by ``set_max_delay -ignore_clock_latency``. The lane
inputs met the same pattern on their way into the other clock's registers.
And hold in wrapper and shift modes was repaired by nothing, since the flow
times only its own layout mode.

Fix
~~~

Floorplan (``flow/lane_quad/floorplan.tcl``, ``pdn.tcl``, ``setup.tcl``):

* The SRAMs stand in two back-to-back pairs, channel 0's (R0) beside channel
  1's (MY) and channel 2's (R0) beside channel 3's (MY), each pin edge toward
  its own channel's lanes. Every lane pin stays off the SRAM columns and 4 um
  from a pin edge, 2 um beyond the halo, and each channel's 194 pins share
  the free M5 tracks of its own span.
* The M5 straps come as a VDD and a VSS strap every 5.376 um, and every pin
  edge lies midway between two of them. The macro grid joins the M5 straps
  to the SRAMs' M4 stripes by single vias, with no stack over a pin edge.
* The placement checks hold each SRAM to its channel's orientation and every
  pin of the partition to an access point. The planted faults are now a
  mirrored SRAM and a turned one.

Lanes and placement (``lanes.tcl``, ``place.tcl``):

* The lane gates stand 36 um inside their output edge, and each lane cell
  takes the site within 2.5 um of its pin's x where the step aside and the
  rows further in add up to the least wire.
* Each crossing and output stretch is routed within 2 um of the span of its
  pins, first in the detailed route.
* The reset synchronizers are fixed in the middle of the core, and repair
  values 1% of the period at 20% of cell area and keeps every port buffer.

Constraints (``constraints/lane_quad/lane_quad.sdc``): the resets count from
their clock's own edge, with no reference pin, and each input on one clock
has a bound of 889 ps into the other clock's registers that keeps the tree
latency at both ends. Flow (``cts.tcl``, ``route.tcl``, ``finish.tcl``): the
stages after the tree time the wrapper and shift modes at SS and FF beside
the layout mode, and their repairs see all six scenes.

Trials
~~~~~~

The depth of the lane gates was swept on scratch placements of the same
netlist, with mission mode on placement estimates:

.. list-table::
   :header-rows: 1

   * - Gate depth (um)
     - 16
     - 20
     - 24
     - 28
     - 32
     - 36
     - 40
   * - mission WNS (ps)
     - -1.0
     - -0.4
     - 0.0
     - +0.4
     - +0.6
     - +0.8
     - +0.9

Routed scratch copies, read in OpenROAD on the layout tool's SPEF at SS in
mission mode, chose the lane pins' distance from the SRAM pin edges. At the
halo alone the SRAM's nets pushed 89 crossings more than 5 um off their
tracks, up to 44 um, before the crossings were held to their length.

.. list-table::
   :header-rows: 1

   * - Lane pins from the pin edge
     - Crossings off by over 5 um
     - Worst lane (ps)
     - Median lane (ps)
     - Lanes below zero
   * - 2 um (the halo)
     - 31
     - -4.6
     - +1.1
     - 171
   * - 4 um (chosen)
     - 9
     - -3.7
     - +0.8
     - 256
   * - 8 um
     - 2
     - -5.1
     - 0.0
     - 382

Gates at 28 um routed slightly worse than at 36 um (-5.0 and +0.7 ps). A
rule of double spacing on M5 and M6 for the 1,536 long lane nets left global
routing with overflow (59% of the die over what detailed routing can fill)
and was dropped.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (turned SRAMs)
     - route-3 (upright)
   * - cells placed, taps included
     - 54,037
     - 55,679
   * - utilization at placement
     - 55.0%
     - 55.7%
   * - placement setup WNS / TNS, layout mode (ps)
     - -1.4 / -367
     - -0.2 / -0.3
   * - worst mission lane at placement (ps)
     - -0.6
     - +0.8
   * - cells after the tree
     - 57,061
     - 59,637
   * - setup WNS / TNS after the tree (ps)
     - -236.9 / -163,202
     - -38.2 / -27,937
   * - hold WNS after the tree (ps)
     - 4.6, layout mode
     - 3.8, layout, wrapper and shift modes
   * - core_clk skew after the tree, SS / FF (ps)
     - 21.3 / 24.5
     - 47.0 / 47.7
   * - global route overflow
     - 0
     - 0
   * - die over what detailed routing can fill
     - 11.8%, at most 127%
     - 25.6%, at most 130%
   * - clock groups WNS at global route (ps)
     - -135.9
     - -53.2
   * - SRAM pins without access
     - 1,068
     - 0
   * - detailed route
     - does not start
     - 0 markers, after a second route
   * - routed setup WNS / TNS (ps)
     -
     - -41.7 / -27,413
   * - routed hold WNS, FF (ps)
     -
     - 3.7
   * - core_clk skew routed, SS / FF (ps), latency
     -
     - 34.8 / 34.4, 256 to 291 ps at SS
   * - cells routed, logic alone, SLVT share
     -
     - 60,842, 58,246, 21.0%
   * - utilization routed
     -
     - 59.6%

The layout tool's setup figures after the tree are the 768 lanes alone: it
derates the reference pin's latency late at the input and early at the
output, as the earlier sections record. Everything else meets in all six
scenes. The tightest places of the global route lie over channel 3's SRAM
beside its pin edge and at the east edge::

   [INFO GRT-9011] Tightest area (214.3, 49.0) (216.6, 51.3) um: 130% of what detailed routing can fill; 25.6% of the die is above 100%.
   [WARNING GRT-9012] 24% of the die asks for more than detailed routing can fill, up to 144% near (180.1, 10.3) um. ...

The detailed route of route-3 left one short on M5 near (217.4, 50.2) um
after 13 rounds and the mend. A second route from those wires closed it.
route-2 closed in its first route, after 12 rounds and 17 minutes.

Sign-off timing
~~~~~~~~~~~~~~~

``signoff run signoff/lane_quad.toml --only
slack,electrical,clocks,sdc,constrained,exceptions`` on route-2 gave SIGNOFF
FAIL: electrical failed on six ``lnk_dn_rsp_rdata`` inputs whose port buffers
repair had folded into rebuilt logic, and slack stayed open on the lanes
(-4.4 ps). Repair now keeps the port buffers. On route-3:

.. list-table::
   :header-rows: 1

   * - Item
     - route-3
     - Trial on turned SRAMs
   * - verdict
     - PARTIAL: electrical, clocks, sdc, constrained and exceptions pass,
       slack open
     - FAIL: slack and electrical failed
   * - output_setup, mission and lanetest, SS (ps)
     - -4.5, 297 lane outputs of 939 ends below zero, -320 in all
     - -166 (``core_rst_n`` to ``phy_tx[176]``)
   * - ``core_rst_n`` to the lanes, SS (ps)
     - +26 mission, +7 wrapper
     - -166 mission, -197 wrapper
   * - lane input to the other clock's registers, SS (ps)
     - +73 (``phy_rx[364]`` to a boundary ``shift_q``)
     - -96 mission, -128 wrapper
   * - setup, mission at TT and FF (ps)
     - +14.0 and +23.6
     - -28 and -19
   * - hold, worst of all modes (ps)
     - +8.6, FF
     - -17, shift mode at FF
   * - clocks
     - skew 26 ps, port skew 19 ps, clock slew 53 ps, latency 264 ps
     - skew 31 ps, port skew 18 ps, clock slew 44 ps, latency 255 ps

The worst lane at SS, with 79 ps from the input's external delay to the
output's (the top's INVx4 input cell is the driving cell)::

   0.3720  0.6540 ^ input external delay
   0.0055  0.6596 ^ tsv_rx[295] (in)
   0.0078  0.6674 v u_channel_3.u_path.g_input[7].u_tsv.u_port/Y (INVx8_ASAP7_75t_SL)
   0.0280  0.6954 ^ ...g_gate[0].g_place[6].g_phy_functional.u_phy.u_neighbour/Y (NOR2x2_ASAP7_75t_SL)
   0.0203  0.7157 v ...g_gate[0].g_place[6].g_phy_functional.u_phy.u_join/Y (NOR3x2_ASAP7_75t_SL)
   0.0148  0.7305 ^ ...g_gate[0].g_place[6].g_phy_functional.u_phy.u_port/Y (INVx6_ASAP7_75t_SL)
   0.0071  0.7375 ^ phy_tx[294] (out)
          -0.0045   slack (VIOLATED)

The lane takes 83.5 ps. On placement estimates the same structure took
78.2 ps: the routed output stretch of 37 um on M5 costs 22 ps against 16 ps
estimated, and the worst lanes stand within 12 um of an SRAM pin edge, where
a few crossings still step aside. The miss is the one that the lane path
record foresaw (about 80 ps across 88 um).

