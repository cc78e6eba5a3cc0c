lane_quad, lane ECO
===================

This ECO runs on the routed database and leaves the RTL and the stages before it unchanged.
``flow/lane_quad/eco.tcl`` reads ``route.odb`` and writes ``eco.odb`` (``make quad-eco``). The
fill stage still starts from ``route.odb``: the ECO was run only on route-3, not on the routed
partition that was signed off (route-6), and it leaves the lanes open, so it is not yet part of
the flow. The runs here used a copy of ``lane_quad-route-3``
in a scratch build folder. Sign-off's figures come from ``signoff run ... --only
slack,electrical,clocks`` on the final DEF of that copy. The trial figures were taken in an
OpenROAD session with sign-off's own extraction (the kit's rules and its cut resistances), the
mission constraints, SS, OCV and propagated clocks. That session gave -4.51 ps and -320.5 ps on
route-3, the same as sign-off.

Cause
-----

Each lane crosses the partition in four stages: the input pin's INVx8, a crossing of about
50 um on M5, a NOR2 and the NOR3 join in the gate rows, and an INVx6 with an output stretch of
about 37 um. The 79 ps share leaves that chain no margin. On route-3 the lanes took 78.3 ps on
average from the input's external delay to the output's. The worst lane took 83.5 ps::

   0.0280 0.6954 ^ ...g_place[6].g_phy_functional.u_phy.u_neighbour/Y (NOR2x2_ASAP7_75t_SL)   slew in 40.6 ps
   0.0203 0.7157 v ...g_place[6].g_phy_functional.u_phy.u_join/Y (NOR3x2_ASAP7_75t_SL)      pin B

Three things made up the misses:

* The join. 681 of the 768 worst paths came through the neighbour's NOR2 into pin B of the
  NOR3, and the own term takes pin A, which is faster. A least-squares fit over all lanes put
  the neighbour path 5.4 ps behind the own path. Of that, the NOR3 pin accounts for about 1.6 ps
  each way.
* Coupling on M5. Coupling makes up 62% of a crossing's wire load (5.4 of 8.8 fF) and 58% of an
  output stretch's (3.4 of 5.9 fF), and two thirds of it is to nets other than lanes. A fF of
  coupling costs 1.46 ps on a crossing and 1.04 ps on an output stretch. The failing lanes
  carried about 6 fF on their crossings against 5 fF on the others.
* Jogs beside the SRAM pin edges. The worst crossing (``tsv_rx[295]``) steps 5.3 um aside over
  its length: 51 um of M5, 11 um of M6 and 41 cuts, 12.1 ps against 9.7 ps for a straight one.

The failing lanes lie on the pin-edge side of each SRAM column. Those are x = 10 to 30 um (west
of channel 0's SRAM), 120 to 150 um (west of channel 2's), 180 to 220 um (east of channel 3's)
and a few at 80 um. Within 8 um of a pin edge the mean lane slack was -0.4 ps, and beyond 32 um
it was +1.6 ps.

Fix
---

The ECO does two things and moves no cell.

* **Join pins.** The NOR3 of each lane gate takes the neighbour's term on pin A and the own term
  on pin B where the neighbour's path is the later by more than 1.6 ps. The layout tool chooses
  from its own timing of both paths of each lane, so the derate on the reference clock pin that
  it counts twice drops out. This applies to 497 of the 704 two-input gates.
* **Cleared tracks.** A lane that the layout tool reads below 2 ps once the sign-off credit is
  added keeps the M5 track on each side of its output stretch, and of each crossing under the
  margin, free of other nets. The ECO places routing blockages on those tracks and takes up the
  wires of every other net that has metal there. It then routes those nets again, together with
  the swapped join nets, and removes the blockages. Each run stops a micron short of its ends
  and 3 um short of the lane gate rows. The lane and clock wires stay where they are, and a
  track that one of them holds is not reserved. The strips beyond the outer SRAM columns get no
  blockages (see below). This run reserved 1,466 runs and routed 1,892 nets again.

The route closed at the first detailed route::

   flow: 497 of 704 lane joins take the neighbour on pin A
   flow: 994 lane nets to clear on M5
   flow: 1466 M5 runs reserved beside the cleared lane nets, 1892 nets to route off them
   flow: eco: 0 router markers, 0 wiring faults, 0 antenna violations

``make quad-eco`` builds ``eco.odb`` from ``route.odb``, and ``quad-final`` reads it. The stage
took 4.6 minutes with four threads, and the fill stage after it 0.5 minutes.

Trials
------

All of these were measured on the same copy of route-3. A what-if changed the database or the
parasitics in the timing session alone, and a routed trial ran the ECO with the router.

.. list-table::
   :header-rows: 1

   * - Trial
     - Kind
     - Router markers
     - Worst lane (ps)
     - Lanes below 0
     - TNS (ps)
   * - route-3 as routed
     -
     - 0
     - -4.51
     - 297
     - -320.5
   * - input INVx11 or INVx13, output INVx8 or INVx11
     - what-if
     -
     - -5.4 to -11.4
     - 512 to 750
     - -703 to -5,087
   * - input INVx6, output INVx6
     - what-if
     -
     - -4.58
     - 275
     - -305.0
   * - NOR3x1 join
     - what-if
     -
     - -7.65
     - 698
     - -2,150
   * - lane on the NOR2's pin B
     - what-if
     -
     - -7.05
     - 636
     - -1,300
   * - every join swapped
     - what-if
     -
     - -4.81
     -
     - -224.2
   * - joins swapped by lane
     - routed
     - 1
     - -3.20
     - 215
     - -196.1
   * - 549 lane nets routed anew, first
     - routed
     - 0
     - -7.35
     - 288
     - -601.5
   * - 549 lane nets under a rule of 3 spacings on M5
     - routed
     - 2,575
     - -13.46
     - 417
     - -1,333.7
   * - cleared tracks, margin 1 ps
     - routed
     - 86
     - -2.86
     - 53
     - -30.1
   * - cleared tracks, margin 2 ps
     - routed
     - 64
     - -2.17
     - 42
     - -25.4
   * - cleared tracks, margin 2 ps, gate rows open
     - routed
     - 43
     - -1.52
     - 24
     - -9.8
   * - the same, nets through any gate rows kept
     - routed
     - 0
     - -3.84
     - 228
     - -208.4
   * - the same, nets through gate rows within 20 um of the die's edges kept
     - routed
     - 30
     - -2.99
     - 85
     - -61.3
   * - the same, 3 um from the gate rows, nets through gate rows beyond the outer SRAM
       columns kept
     - routed
     - 0
     - -4.08
     - 138
     - -144.5
   * - the same, tracks cleared between the outer SRAM columns alone (this ECO)
     - routed
     - 0
     - -2.94
     - 137
     - -129.2

Upsizing a port inverter loads the stage before it more than it gains. The top's INVx4 drives
the input inverter, and the NOR3 drives the output inverter. The fixed gate is already at its
best sizes. A wider wire is not read by sign-off. M5 takes 0.024 um or 0.12 um and up (its
width table), and the kit's extraction rules hold one width for each layer. A crossing drawn at
0.12 um extracted at 1,702 ohms and 10.90 fF, against 1,674 ohms and 10.80 fF at 0.024 um. A
spacing rule did not cut the coupling much (5.43 to 5.13 fF on a crossing), because the next
free track still couples 45% as much. Routing the lane nets again anew added jogs (M6 on the
rerouted nets from 1.1 to 2.5 um, cuts from 16 to 25), and the lanes lost about 4 ps.

Moving the lane gates 6 um or 12 um deeper, toward the input, scaled the crossings' and output
stretches' parasitics on top of the join swap. This what-if gave -2.47 ps and -2.30 ps, and
-83 ps and -54 ps of TNS. It was not applied, because it needs every lane net routed anew.

The best timing of all (-1.52 ps, 24 lanes) left 43 markers. All of them were in the north
lane gate rows at x = 0 to 20 um and 200 to 220 um, where the lane gates share the rows with
the side pins' buffers and the SRAMs' nets, and the moved nets that crossed those rows found no
new route. In further runs, three rounds that routed the nets of the markers again, the lane
gates' own nets and the lane wires among them, still left 47 to 75 markers there. This ECO
therefore leaves the lanes beyond the outer SRAM columns as routed.

Results
-------

Sign-off on the final DEF of the ECO'd copy of route-3, ``--only slack,electrical,clocks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-3 with the ECO
   * - output setup, mission and lanetest, SS (ps)
     - -4.5, 297 of 939 lane outputs below zero, -320.5 in all
     - -2.9, 137 of 939 below zero, -129.2 in all
   * - worst lane
     - ``tsv_rx[295]`` to ``phy_tx[294]``
     - ``phy_rx[367]`` to ``tsv_tx[367]``, at x = 213.5 um
   * - setup, mission, TT and FF (ps)
     - +14.0 and +23.6
     - +15.2 and +23.9
   * - setup, wrapper, SS (ps)
     -
     - +9.6
   * - hold, worst of all four modes, FF (ps)
     - +8.6
     - +8.5
   * - electrical
     - passed
     - passed, 25 of 25 items
   * - clocks
     - passed
     - passed, 29 of 29 items
   * - router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0

The worst lane now takes 81.9 ps from the input's external delay::

   0.4170 0.7007 ^ input external delay
   0.0056 0.7062 ^ phy_rx[367] (in)
   0.0077 0.7139 v u_channel_3.u_path.g_input[79].u_phy.u_port/Y (INVx8_ASAP7_75t_SL)
   0.0273 0.7412 ^ ...g_gate[6].g_place[7].g_tsv_later.u_tsv.u_own/Y (NOR2x2_ASAP7_75t_SL)
   0.0207 0.7619 v ...g_gate[6].g_place[7].g_tsv_later.u_tsv.u_join/Y (NOR3x2_ASAP7_75t_SL)
   0.0148 0.7767 ^ ...g_gate[6].g_place[7].g_tsv_later.u_tsv.u_port/Y (INVx6_ASAP7_75t_SL)
   0.0060 0.7826 ^ tsv_tx[367] (out)
         -0.0029   slack (VIOLATED)

This sign-off version reports a clock skew of 66 ps, a port skew of 40 ps against the 44 ps
limit, a clock slew of 53 ps and a latency of 266 ps. The route-3 record gave 26 ps and 19 ps
for the first two. The ECO did not move the tree. In the timing session the register clock
pins of core_clk spread over 35.0 ps before the ECO and 34.7 ps after it, with a mean of
263.7 ps and 265.6 ps. The command measured skew differently for that record, and the rebuilt
route-6 reads 40 ps.

Not met and not checked
-----------------------

- Slack stays open on the lanes. The run ended ``SIGNOFF FAIL lane_quad_eco (not signed off): 2
  passed; failed: slack`` and took 35 minutes, 33 of them in the clocks check.
- Nearly all the lanes that still miss lie beyond the outer SRAM columns (x under 38 um and over
  183 um), where no track can be cleared without leaving markers in the gate rows. The nearest
  fixes there are routing-stage ones: lane pins kept further from the outer pin edges, room in
  the gate rows at the die's ends, or the gates deeper toward the inputs before the lanes are
  routed.
- The ECO was run on a copy of route-3. The repository's partition has since been rebuilt as
  route-6, with edge straps at the SRAM pin edges and the row ends, and read -3.8 ps at
  sign-off. ``make quad-eco`` has not been run on it.
- Only slack, electrical and clocks were run. DRC, LVS, routing, antennas, IR, power, the
  equivalence of the netlist with the swapped join pins, and the views and the top were not
  checked. The GDS was not written.

Later changes
-------------

The sections above describe the ECO as first run on route-3. It has since
become a stage of the flow (``make quad-eco``, inside ``make handoff``) on
the routed partition that is signed off. Its cleared span now reaches 12 um
beyond the outer SRAM columns, and it routes once more any moved net that
its detour leaves over 300 ps of slew; the runs and figures of both changes
are in ``runs/lane_quad_lane_path.rst``.
