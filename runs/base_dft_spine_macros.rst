base_dft, spine macros on the kit's own LEFs
============================================

The top routed its three spine macros, all turned 90 degrees, against
run-time LEF copies whose pins were widened by 36 nm each way. The router
closed on those copies, but the sign-off routing check reads the kit's LEFs
and failed at the top. These runs stand the remap SRAM and the fuse array
upright, reach the turned fail log's pins over stubs drawn outside the macro,
and judge the result with sign-off's routing, LVS, grid, macros and placement
checks. The flow is the working tree on top of commit ``6d7c0b0``, with the
partition's own views, final DEF and GDS, which were not rebuilt.

Cause
-----

Every pin of the kit's SRAMs is a 24 nm square on M4 under an M4 obstruction
of the whole macro. On a turned macro the router lands a library via on the
pin, and its 46 nm M4 pad runs past the real pin into the obstruction. On
the fuse array the landing crosses the pin, which leaves a shape that is no
rectangle. Sign-off counted 1,098 markers, all on M4::

    fail rules/Short/M4: 462 ... _02230_ and inst:u_spare_allocator.u_image_memory.u_mem at 535.962 18.328 um
    fail rules/Min_Area/M4: 231 ... _02230_ at 535.980 18.328 um
    fail rules/Rect_Only/M4: 168 ... _02214_ at 526.135 30.736 um

.. list-table::
   :header-rows: 1

   * - Rule on M4
     - Remap SRAM
     - Fail log
     - Fuse array
   * - Short
     - 278
     - 184
     - 0
   * - Min Area
     - 139
     - 92
     - 0
   * - Metal Spacing
     - 104
     - 71
     - 0
   * - Rect Only
     - 0
     - 0
     - 168
   * - Corner Spacing
     - 36
     - 24
     - 0
   * - Lef58EolKeepOut
     - 1
     - 1
     - 0
   * - Total
     - 558
     - 372
     - 168

Fix
---

The fuse array (R0, pins west) and the remap SRAM (MY, pins east) now stand
upright back to back on the spine's south edge, under the fail log, with
each pin edge midway between two M5 straps and every pin on an M4 track.
The router reaches their pins along the tracks, with the kit's LEFs. A
second pass of the power grid joins their M4 supply stripes to the M5
straps. The fail log keeps its place and its turn.

Each fail-log pin was tried alone, with the router's checker, against the
kit's LEF:

.. list-table::
   :header-rows: 1

   * - Access to one turned pin
     - Markers
   * - library via on the pin (the old flow)
     - 5: two shorts, spacing, min area, EOL keep-out
   * - via with pads along the pin's direction, on the pin
     - 4: short, spacing, corner spacing, min area
   * - M4 stub of 100 nm outside the edge, library via on it
     - 5: four Rect Only, spacing
   * - M4 stub of 60, 100 or 200 nm, via with pads along the stub
     - 0
   * - M4 stub alone, routed by the router
     - the route did not close: 92 Rect Only and 92 spacing on M4

A stub as wide as the pin keeps the pin and the stub one rectangle, and only
a via whose M4 pad lies along the stub keeps it so. No such via is in the
kit, and the router uses the library's vias alone. The run-time copy of the
fail log's LEF therefore gives each pin a stub of 72 nm and the M5 pad of
the design's own via, centred 48 nm outside the edge, and the router ends
on that pad. The final stage draws the 92 stubs and vias as wire after the
router's checks, since in the run-time view each via ties two shapes of one
pin together, which the wiring check counts as a loop.

Results
-------

The flow ran from floorplan to GDS in 2.5 minutes, with 0 router markers and
0 wiring faults after routing and after fill::

    flow: final: drew 92 pin stubs on u_fail_log.u_log_memory.u_mem

Sign-off, ``--only routing,lvs,grid,macros,placement``:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - routing
     - FAIL, 1,098 markers, opens and shorts clean
     - PASS, 0 markers, 0 opens, 0 shorts
   * - lvs
     - PASS
     - PASS, 0 opens, 0 shorts
   * - grid
     - PASS
     - PASS
   * - macros
     - PASS
     - PASS
   * - placement
     - PASS
     - PASS, taps within 12.4 um

The figures before come from a run of the whole command on the same final
DEF and GDS.

Timing of the final database in the layout constraints, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, SS
     - -67.2
     - -71.1
   * - setup TNS
     - -181,085
     - -193,071
   * - setup WNS, FF
     - -3.6
     - -6.2
   * - hold WNS, SS
     - 18.9
     - 15.0
   * - hold WNS, FF
     - 8.9
     - 6.3
   * - core_clk latency at the spine's registers, SS
     - 420.9 to 450.3
     - 444.0 to 473.2

The worst ends are still the mission lanes' output ports (``tsv_tx[1057]``,
``tsv_tx[1441]``). Their budgets count from the clock's mean arrival, and
the core_clk tree came out two levels deeper on the new placement, which
moved the lanes' required and arrival times by about 20 ps each. Every path
into and out of the three macros meets, with at least 81.8 ps of setup and
21.8 ps of hold slack.

Not run
-------

Only the five sign-off checks above were run on the new layout, twice, the
second time after the flow was rerun from the floorplan and gave the same
final DEF. Timing, DRC, IR drop and the rest of sign-off were not run, and
the early IR estimate in the README still rests on the old macro positions.
The partition's views were not rebuilt.

Stubs taken out again
---------------------

The whole sign-off run of the top that followed (``base_dft-signoff-3``) could
run no timing check: its extracted parasitics held 35 nets of the fail log
with an empty connection section, and the timer stopped on them::

   error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 1185507, syntax error

The stubs were drawn on top of wires that the router had already ended on the
run-time pins, often with its own via down to M4 at the same point, and the
extraction could not tie those nets to their pins. With no time left to draw
them as branches of the router's own wires, the fail log went back to the
widened run-time pins; the remap SRAM and the fuse array stay upright. The
fail log's 92 pins are listed as open in ``signoff/pending``.

