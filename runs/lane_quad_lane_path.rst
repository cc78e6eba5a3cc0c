lane_quad, lane pass-through at placement
=========================================

Each mission lane now crosses the partition through four inverting stages,
every one of them a cell that the RTL instantiates and the flow places: an
INVx8 at the input pin, a NOR2 that takes the lane with its select, a NOR3
that joins the own and neighbour terms with the test term, and an INVx6 that
drives the output pin. The gate stands 20 um inside the output edge, so the
88 um between the two pins is split between the input and output inverters.
Unless a section says otherwise, the figures are from ``make quad-timing`` at
SS with 5% derates on placement estimates, before the clock tree. The before
run is commit ``dd4c738`` (``FAIL_COUNT_WIDTH`` 2), and the after runs are
the working tree on the same constraints.

Cause
-----

The first placement put each lane's cells wherever wire length was least.
Along a straight line from pin to pin every position costs the same wire, so
the long stretch landed on whichever cell happened to drive it, often a BUFx3
or the AO221x1 itself. In ``lane_quad-place-2`` the worst lane is:

::

   Delay   Time   Description
     7.6  379.6 v tsv_rx[329] (in), 14.6 fF on the pin's net
    46.6  426.2 v input793/Y (BUFx3_ASAP7_75t_SL), 40 um from the pin
    17.9  444.1 v rebuffer5122/Y (BUFx6f_ASAP7_75t_SL), fan-out 4
    28.4  472.5 v _42612_/Y (AO221x1_ASAP7_75t_SL)
    23.6  496.1 v output1333/Y (BUFx3_ASAP7_75t_SL)
     0.8  496.9 v phy_tx[329] (out)     slack -45.9

Three more causes showed once the cells stood at their pins:

* The estimate took every signal wire at the platform's mean of 32 ohm/um.
  The crossings run on M5 (19 ohm/um), and timed as such a lane gains 9 ps.
* The selects and test terms reached the lane gates with edges of 65 to
  130 ps from far away, and the timer gives a gate's output the slowest edge
  of all its inputs, so the lane's own edge slowed by 3 ps in mission mode
  and 6 ps in test modes.
* Each PHY lane's selects equal those of the TSV lane beside it, and
  synthesis shared them, so 486 select nets ran from one edge to the other
  over the SRAMs on M5, the only vertical layer there.

Fix
---

RTL (``lane_path``, ``lane_channel`` and three cell wrappers):

* ``lane_input_cell`` inverts each lane input at its pin with an INVx8 and
  hangs one INVx1 on it for the compare and boundary captures, so the
  crossing carries only the two lane gates and that tap.
* ``lane_gate`` and ``lane_gate_single`` build the gate as NOR2, NOR3 and
  INVx6 (SLVT), with a BUFx2 beside it for each select and the test term.
  The chain is the same function as the AO221 for every input. The
  simulations take the cells from their models, since the RTL instantiates
  them directly.
* ``lane_channel`` keeps a second remap register for the PHY side's
  selects, so that each edge decodes its own.

Flow (``flow/lane_quad/lanes.tcl``, ``place.tcl``, ``setup.tcl``): before
global placement the lane cells are fixed in rows near their pins (input
cells and taps in the two edge rows, gates from 20 um inside the output
edge), left alone by repair, and their long nets are given M5 and M6, which
the estimate then uses. A second round of setup repair after legalizing
closes the paths whose repair buffers legalizing had moved out of the full
lane rows (-43.4 ps before that round and -3.3 ps after it, in the run that
still had the gates at the output pins).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (place-2)
     - After (place-4)
   * - layout WNS / TNS (ps)
     - -51.4 / -23,632
     - -1.4 / -367
   * - mission WNS / TNS (ps)
     - -45.9 / -22,131
     - -0.6 / -95
   * - lanetest WNS (ps)
     - -46.1
     - -1.4
   * - wrapper WNS (ps)
     - -50.1
     - +28.5
   * - shift WNS (ps)
     - +1,270
     - +1,131
   * - lane outputs below zero, mission
     - 768
     - 305
   * - cells placed, taps included
     - 46,484
     - 54,037
   * - core area (um2), utilization
     - 17,424, 56.2%
     - 19,132, 55.0%
   * - SLVT share of placed cells, taps aside
     - 10.2%
     - 14.3%

One lane of each kind in channel 0, group 0, mission mode (ps):

.. list-table::
   :header-rows: 1

   * - Kind
     - Path
     - Before
     - After
   * - plain
     - ``phy_rx[0]`` to ``tsv_tx[0]``
     - -23.1
     - +6.7
   * -
     - ``tsv_rx[0]`` to ``phy_tx[0]``
     - -29.0
     - +5.9
   * -
     - ``tsv_rx[1]`` to ``phy_tx[0]``
     - -32.8
     - +1.0
   * - shifted
     - ``phy_rx[5]`` to ``tsv_tx[5]``
     - -29.4
     - +1.2
   * -
     - ``phy_rx[4]`` to ``tsv_tx[5]``
     - -26.8
     - -0.5
   * -
     - ``tsv_rx[5]`` to ``phy_tx[5]``
     - -30.4
     - +2.7
   * -
     - ``tsv_rx[6]`` to ``phy_tx[5]``
     - -27.2
     - +1.3
   * - spare
     - ``phy_rx[11]`` to ``tsv_tx[11]``
     - -27.6
     - +4.7
   * -
     - ``phy_rx[10]`` to ``tsv_tx[11]``
     - -28.6
     - -0.3
   * -
     - ``tsv_rx[11]`` to ``phy_tx[11]``
     - -17.3
     - +5.2

The worst lane after the fix, ``lane_quad-place-4``:

::

   Delay   Time   Description
     5.3  377.3 ^ tsv_rx[357] (in), 4.7 fF on the pin's net
     9.9  387.2 v g_input[69].u_tsv.u_port/Y (INVx8), crossing 16.7 fF
    27.3  414.5 ^ g_place[8]...u_phy.u_neighbour/Y (NOR2x2), 11.3 of it wire
    20.7  435.2 v g_place[8]...u_phy.u_join/Y (NOR3x2)
    13.8  449.0 ^ g_place[8]...u_phy.u_port/Y (INVx6)
     2.6  451.6 ^ phy_tx[356] (out), 20 um on M5      slack -0.6

Neighbour paths are the worst, about 1.5 ps behind own paths, because they
enter the NOR3 on its B pin. With the gate rows moved to the output pins
(``lane_quad-place-5``, the same netlist and floorplan, placed by the flow's
scripts in a scratch copy) the mission WNS is -4.3 ps, so the 20 um split is
worth 3.7 ps.

Other paths
-----------

.. list-table::
   :header-rows: 1

   * - Path, worst of mission and wrapper
     - Before (ps)
     - After (ps)
   * - ``u_link.dn_req_addr`` to ``u_link.local_data_q``
     - +3.9
     - +28.5
   * - ``u_link.dn_req_wdata`` to ``lnk_dn_req_wdata``
     - -2.0
     - +37.1
   * - ``core_rst_n`` to the lanes
     - -44.3
     - +33.6
   * - ``wrstn`` to the lanes
     - -50.1
     - +32.7
   * - registers to the lanes (reset synchronizers, remap)
     - +9.5
     - +27.1

The reset paths had run through the shared select logic into lane gates that
could stand anywhere. Each now ends at a local select buffer at a fixed gate.

Routing check
-------------

Global routing of the placed databases in a scratch session (M2 to M6, the
long lane nets kept to M5 and M6) tells whether the lane structure can be
routed. It is no part of the flow yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing edges
     - Die over capacity
     - Worst lane on routed estimates (ps)
   * - place-2
     - 0
     - 5.5%
     - -82.0
   * - place-3 (selects shared between edges)
     - 11 on M5, over the SRAMs
     - 16%
     -
   * - place-4
     - 0
     - 10.6%
     - -23.3

What remains
------------

* The lanes miss the 79 ps share by up to 0.6 ps in mission mode and 1.4 ps
  in lanetest and layout modes, where the test term also switches. Against
  the plan's chain, the input inverter, crossing and output inverter take
  37 ps (44 planned), but the gate takes 36 ps where the plan had 16 ps for
  one AOI221. An AOI221 gate was about 6 ps slower than the NOR2 and NOR3 in
  a one-lane model with the same wires. Every um of partition height costs
  about 0.45 ps, and the partition is 88 um tall against 74 um planned, so
  closing with margin needs a partition near 80 um or a new split of the
  top's 109 ps. The port budgets derived in
  ``constraints/lane_quad/lane_quad.sdc`` were checked against the Liberty
  tables and are left as they are.
* On global-route estimates the lanes lose about 23 ps, since the crossings
  take 25 fF there against 17 fF at placement. Whether the router keeps them
  straight on M5 has not been checked.
* The placed cell count grew by 7,553. The lane cells are 6,784 of the new
  total (about 18 a lane position), and the second remap register with its
  decode added about 2,500 in synthesis.
* Checked: ``signoff run --early`` on the placed DEF of place-4 passed
  (lock, taps, exceptions, constrained, SDC). The synthesized netlist is
  equivalent to the RTL, with the cell wrappers read either way. The lane
  restructure alone was proven equivalent to the RTL of ``dd4c738``. With
  the second remap register that check needs a reset sequence, and it
  ended without an answer after 1,390 s. The base_dft bench passes its
  mission, wrapper and patterns tests. Its repair, reset_core and
  reset_wrapper tests fail the same checks with the lane RTL of
  ``dd4c738``.
* Not run: clock tree, routing and sign-off timing. Hold on ideal clocks
  (-5.9 ps) says little.

A wide rule on the slow lanes' crossings
----------------------------------------

Sign-off's worst lanes on the release layout (``lane_quad-signoff-7``) sit at
-0.6, +0.3, +0.3, +0.5 and +0.9 ps. Of the 82.6 ps of the worst one,
``phy_rx[290]`` to ``tsv_tx[291]``, 8.9 ps is the RC delay of the M5 crossing
from the input's port cell to the neighbour's NOR2 across the partition, and
the NOR2 sees a 33 ps slew at its end. A wider wire on that run would cut
both. M5's width table allows 24 or 120 nm, and a wire over 25 nm wide needs
72 nm of spacing.

The trial gave the 244 lane nets that the lane ECO clears (every lane under
its 3 ps margin) a rule of 120 nm width and 72 nm spacing on M5, took their
wires up and routed them again in the ECO stage, without the reserved tracks,
on a copy of the build with the capture-branch change in. The detailed router
still had 20,650 violations at its fourth iteration, so the run was stopped
there. The cleared tracks of the ECO stay the lanes' only routing help.

The structure has no faster cell left: every lane cell is SLVT, the NOR2 and
NOR3 are the largest of their kind, the lane takes the NOR2's faster pin A,
and swapping the two pins of ``u_neighbour`` on this lane read 0.27 ps
against 2.14 ps in a layout-tool session, so pin A stays.

Sizes of the port cells on the worst lane, in a layout-tool session on the
route-8 database with its own parasitics and the same wires (mission mode,
SS, slack of ``phy_rx[290]`` to ``tsv_tx[291]`` in ps):

.. list-table::
   :header-rows: 1

   * - Input port cell
     - Output port cell
     - Slack
   * - INVx8 (as built)
     - INVx6 (as built)
     - 2.14
   * - INVx11
     - INVx6
     - 0.79
   * - INVx13
     - INVx6
     - -0.75
   * - INVx8
     - INVx8
     - 1.22
   * - INVx11
     - INVx8
     - -0.13

A larger input cell loads the top's INVx4, and a larger output cell loads
the NOR3, by more than either gains, so the built sizes stay.

Clearing beside the outer SRAM columns
--------------------------------------

After route-8 the worst lanes sat beside the pin edges of the outer SRAM
columns, just outside the span between those columns' outer edges
(38.172 to 183.324 um) within which the lane ECO reserves tracks. The ECO
now widens that span by a fixed reach on each side, as far as the gate rows
at the die's ends allow (``flow/lane_quad/eco.tcl``). Clearing to the die's
edges had left 43 router markers in those gate rows (``runs/lane_quad_eco.rst``).

Three reaches were run, each as the ECO stage on the same routed partition
and judged first by the layout tool's timer and then by sign-off's slack
check on the final DEF. The 12 um run used a copy of the release 1.1 build
(route-8) on the machine of that time; its run folder did not survive that
machine. The 16 um run used the route stage of release 1.2's first whole run (``runs/release_1_2.rst``), which
rebuilt the same route stage from an empty build folder and gave the same
counts of reserved runs and moved nets for 12 um.

.. list-table::
   :header-rows: 1

   * - Reach
     - Cleared span (um)
     - Runs reserved, nets moved
     - Router markers at the end
     - Layout tool, SS setup (ps)
     - Sign-off ``--only slack``, worst lane (ps)
   * - 0 (route-8)
     - 38.172 to 183.324
     - as route-8
     - 0
     - -0.1
     - -0.6, ``phy_rx[290]`` to ``tsv_tx[291]`` (``lane_quad-signoff-8``)
   * - 12 um
     - 26.172 to 195.324
     - 811, 1,305
     - 0
     - +0.5
     - +0.046, ``phy_rx[62]`` to ``tsv_tx[63]``, output pin at x = 22.8 um
   * - 16 um
     - 22.172 to 199.324
     - 981, 1,528
     - 0 after two rounds of routing the markers' nets again
     - -1.6 (``phy_tx[329]``)
     - -1.264, ``tsv_rx[330]`` to ``phy_tx[329]``, and -0.475 on
       ``phy_tx[330]``
   * - 20 um
     - 18.172 to 203.324
     - 1,096, 1,689
     - 0 after the mend rounds
     - -1.6 (``phy_tx[331]``; ``tsv_tx[29]`` -0.7)
     - not run

Beyond 12 um the moved nets have to cross the lane gate rows at the die's
ends, and the lanes there (channel 3's ``phy_tx[329]`` to ``phy_tx[331]``
at x = 201 um) lose what the inner lanes gain. The ECO takes 12 um.

The 12 um run also left one moved net with a slew over the Liberty's limit,
which sign-off's electrical check found in that run (``lane_quad-signoff-9``) and which
the trial had not checked (it ran slack alone). The net joins a slew buffer
to a scan input in channel 2's bitmap (``net7611``, to
``u_channel_2.u_bitmap.write_data_q[43]$_DFF_P_/SI``): 158 um of wire before
the ECO and 195 um after it, 201 ps of slew at the scan input before and
345 ps after in the layout session, 336 ps at sign-off against 320 ps. The
ECO now extracts the wires after its routing rounds and routes each moved
net with a pin over 300 ps once more, with the reserved tracks open; the
lane nets stay out of that step. The stage then fails on any pin over the
Liberty's limit (``sta::max_slew_violation_count``): on the database of the
12 um run without the new step that count is 1, so the check fails there.
With the step, the same routed partition gave::

   flow: 1 moved nets over 300.0 ps of slew: net7611
   flow: 0 of them still over 300.0 ps after routing them again
   flow: eco: 0 router markers, 0 wiring faults, 0 antenna violations
   flow: check slew_limits passed: 0 pins over the Liberty's slew limit at SS or FF

and sign-off's ``--only slack,electrical`` on its final DEF passed
electrical (25 of 25 items) and every slack item; its one failed item was
the pending row of the lane, which it asked to remove. Setup +0.046 ps (the
same lane), hold +9.27 ps. The next worst lanes are ``tsv_tx[322]`` +0.50,
``tsv_tx[97]`` +0.51, ``phy_tx[5]`` +0.66 and ``phy_tx[315]`` +0.72 ps.

The aim of 3 ps on the worst lane at the partition's share is not met: 115
of the 768 lane outputs are under 3 ps. The top's port-to-port lanes meet it
(see the release 1.2 record).
