base_dft, fail-log pin access on the kit's LEF
==============================================

The top's fail log (``fakeram7_2048x39``, ``u_fail_log.u_log_memory.u_mem``)
is 166.6 um long and lies turned (R90) along the north edge of the
105.8 um die, with its 92 signal pins facing south into the spine. Every pin
is a 24 nm square on M4 at the macro's edge, under an M4 obstruction of the
whole macro. These runs route to those pins as the kit's own LEF draws them,
which the router and sign-off now both read.

The runs took the partition's views, final DEF and GDS from
``lane_quad-route-6`` and the top's netlist from ``base_dft-final-5``, and
were not rebuilt. The flow is the tree of commit ``f6265ec`` with the changes
below in ``flow/base_dft/``. The later lane-port commits were not run with it.

Cause
-----

Turned, a pin faces the spine across the M4 tracks. The library's only M4 to
M5 via has a 46 nm M4 pad along the track, so on the pin it runs 11 nm into
the obstruction on each side. The router may not leave the pin on M4 across
the tracks either, because M4 is RECTONLY. The flow therefore read a run-time
copy of the LEF with the pins widened to 96 nm, and sign-off, which reads the
kit's LEF, counted 372 M4 markers at the pins.

The earlier stubs out of the macro broke the extraction of 35 nets for a plain
reason. Each stub was written as a patch (``RECT``) on a wire point outside
the macro, and the extraction drops patches. For those nets no wire that the
extraction reads reached the kit's pin. That run was not repeated here.

Fix
---

The router works on the kit's LEF and lands its own library via on each pin.
After the last routing step of each stage, ``set_fail_log_landings`` replaces
that landing (the via and its M4 patch) with a via of the design's own at the
same point, ``stub_via45_south``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape (nm)
   * - M4
     - 24 wide, from the pin's inner side to 71 outside the macro's edge:
       the pin and the stub are one rectangle
   * - V4
     - 24 x 24, centred 48 outside the macro's edge
   * - M5
     - 24 wide, over the same span as M4

The router's M5 wire still ends on the pin centre, so the via joins it to the
pin at one shared point and each net stays one tree, which the extraction
follows. Three more changes go with it:

* The floorplan moves the fail log by 10 nm (84.970 to 84.960 um) so that its
  pins lie on the M4 tracks. Off the tracks the router finds no entry and
  stops (``DRT-0073``, 92 pins).
* While the router works, an M4 obstruction as wide as the stub stands below
  each pin, from 50 nm outside the edge to 95 nm. It keeps other wires and
  cuts off the stub. It is removed before every check and save.
* In the final stage the library vias go back in before the routed repair,
  and the stubs after it.

The router's checker counts each stub via's M4 as one ``RightWayOnGridOnly``
marker. That rule binds right-way wires only, and the stub runs the wrong
way. Sign-off's checker passes it. ``stub_marker_count`` takes exactly those
92 markers off the flow's count, and only where the marker's box is a stub's
M4 box. On the report of the router's own landings (the second attempt below)
it takes none of the 197 markers off, so the check fails there.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - stubs drawn as net wire before the detailed route, pins 10 nm off the
       M4 tracks
     - the router stopped: no access point on 92 pins
   * - pins on the tracks, stubs drawn before the detailed route
     - the router rerouted the nets and dropped the stubs. 197 markers, the
       same as without stubs: 92 shorts, 80 spacing, 12 corner spacing,
       12 end of line, 1 end-of-line keepout
   * - stub as an M4 wire or as the M4 of a via, 72 to 120 nm long, on a
       track or off it
     - the router's checker counts ``RightWayOnGridOnly`` on every stub.
       Sign-off's checker does not
   * - landing replaced by the stub after routing, no obstruction
     - sign-off's checker: 47 pins clean, 45 with spacing, end-of-line and cut
       spacing markers where the router had its own M4 and V4 below the pin
   * - a 156 nm M4 band across the edge while routing, stubs before the routed
       repair
     - route and sign-off clean, but the repair undid every round, since its
       route counted the stubs as new markers
   * - the same band, stubs after the repair
     - 289 router markers, as the band asks the wide-metal spacing of the
       landings. The router gave up and the repair did nothing
   * - one obstruction per pin, 24 nm wide, from 30 nm outside the edge
     - 289 again, from the obstruction's own end-of-line keepout
   * - one obstruction per pin from 50 nm (the flow now)
     - 197 during routing, as for the router's own landings. The repair
       rounds run, and 0 markers are left after the stubs

Results
-------

The flow ran from floorplan to GDS in its own build folder, and once more
from the floorplan after the last edit to the scripts, which gave the same
final DEF. The route stage reports::

    flow: route: 92 of 92 fail-log pins given the stub landing
    flow: route: 0 router markers, 0 wiring faults, 0 antenna violations

In the route stage the repair on the routed wires kept its first round, as
in ``base_dft-final-5``.

Sign-off with ``--only routing,parasitics,lvs``:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``base_dft-signoff-4``)
     - Stubs as patches (``base_dft-signoff-3``)
     - After
   * - routing
     - fail, 372 M4 markers at the fail log
     - pass
     - 0 violations, 0 of 22,041 signal nets open, 0 shorts
   * - lvs
     - pass
     - pass
     - pass, 0 of 22,043 nets open, 0 shorts
   * - parasitics
     - pass
     - fail, 35 nets unconnected
     - pass, 0 of 21,871 loaded nets without parasitics at SS, TT and FF

The routing check's one failed item is the pending row
``base_dft:routing``, which it asks to remove because nothing fails under it.

Timing of the final database in the layout constraints, in ps, against
``base_dft-final-5``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, SS
     - -65.7
     - -66.5
   * - setup TNS
     - -182,807
     - -185,133
   * - setup WNS, FF
     - -2.4
     - -2.9
   * - hold WNS, SS
     - 17.2
     - 16.5
   * - hold WNS, FF
     - 7.1
     - 6.6

Not run
-------

Only the three sign-off checks above were run. Slack, DRC, IR and the rest
of sign-off were not. In scan shift the flow's own timing of the final
database gives -25.2 ps of hold at SS and -36.8 ps at FF, against -5.4 and
-19.9 ps in ``base_dft-final-5``. The worst ends are the lane inputs into the
partitions (``u_quad3/tsv_rx[288]``), the miss that ``base_dft-signoff-4``
left open, which moved with the new placement and clock trees. The routed
repair of the final stage undid its one round on them, as it did before.

Why no M4 access to a turned pin passes both rule sets
-------------------------------------------------------

The release run (``base_dft-signoff-5``) counted 76 markers of M4.W.5 at the
stubs. The flow's KLayout deck measures every M4 shape across its vertical
edges (``m4.width(44.nm, projection)`` on edges at 90 degrees), so any M4
shape narrower than 44 nm in x breaks it, wherever it runs. The kit's pins
are 24 nm squares, and the fail log has no layout of its own, so the deck
sees only the design's metal on them. The constraints that any M4 on such a
pin must then meet are these:

.. list-table::
   :header-rows: 1

   * - Rule
     - Source
     - What it asks of the M4 on a pin
   * - M4.W.5
     - the flow's KLayout deck
     - 44 nm or more in x, over the whole shape the pin belongs to
   * - width table (0.024, 0.12, 0.216 um)
     - the kit's technology LEF, read by the router
     - a wrong-way M4 run 24 or 120 nm wide, never 44
   * - RECTONLY
     - the kit's technology LEF
     - the pin and the design's M4 on it merge into one rectangle
   * - the macro's M4 obstruction
     - the kit's macro LEF
     - no M4 of the design inside the macro but over the pin itself

A rectangle that contains the 24 nm pin and is 120 nm wide runs 48 nm into
the obstruction on each side. A rectangle that stays within the pin's
24 nm in x inside the macro is 24 nm wide where the pin is, which M4.W.5
flags. A wider shape outside the edge only, abutting the pin, merges with it
into a T, which RECTONLY flags. A via straight down from M5 onto the pin
needs an M4 pad 11 nm past its 24 nm cut on two sides, which again leaves the
pin's width or enters the obstruction. So with the kit's LEF and the flow's
deck as they are, every M4 access to a pin that faces the tracks breaks one
of the four, and the only way out is a placement in which the pins face
along the M4 tracks. The same holds for the memory itself: a macro of this
kit whose pins and wiring sit on its own M4 tracks would, turned, run that
M4 the wrong way at under 44 nm, so the turned orientation that the LEF
allows is outside the deck's rules for any such macro, by this reasoning
(no macro layout exists here to check it). The fail log is 166.6 um long, and the die is 105.84 um
high, so it cannot stand upright inside the locked outline. The item stays
open with the 76 markers of the release layout.
