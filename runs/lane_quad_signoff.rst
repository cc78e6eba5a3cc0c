lane_quad sign-off
==================

These runs take the routed partition through the sign-off command whole, with
its power and IR at the power-virus workload. Figures are sign-off's unless a
line says otherwise.

First whole run
---------------

``lane_quad-signoff-3`` ran ``signoff run signoff/lane_quad.toml`` on the
database of ``lane_quad-route-3`` (commit ``ca73e8a``). The verdict was
SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - coverage
     - 86.9% of lines, 83.6% of branches
     - The partition's configuration ran only ``test=workload``, with the
       fuse array's black box, so the memory test, the repair and the bin
       tests never reached the partition.
   * - mutants
     - 19 of 30, 9 of 20 in control
     - The same single test.
   * - crossings
     - 5,102 to 12,062 crossings a mode with no entry
     - The configuration listed none. In shift mode the partition had two
       clocks of 10 ns, although the spine feeds wrck into both clock pins.
   * - ir
     - 0.659% on VDD (4.61 mV), 0.658% on VSS, against 0.6%
     - See below.
   * - exceptions
     - two exceptions without a reason
     - The constraints were edited while the run was going, and the check
       reads the file when it ends, so it looked at the wrong lines.
   * - slack
     - -4.5 ps, mission and lanetest at SS, 297 of 939 lane outputs
     - The lanes' share, listed in ``signoff/pending``.
   * - record
     - no row in ``runs/signoff.csv``
     - The run was not made with ``--record``.

Every other check passed: drc (0 violations beyond the 24,024 markers of
rules that stock blocks break too), lvs, equiv, rtl, gatesim, routing,
electrical, clocks, sdc, constrained, corners, power (40.2 mW, of which
12.7 mW in the SRAMs' own views).

IR drop
-------

The worst drop sat at clock buffers at the ends of rows beside the SRAM
halos::

   fail drop/VDD: 0.65871 % (at most 0.6), 4.61 mV at clkbuf_0__009223_ (186.03, 24.03)
   fail drop/VSS: 0.65786 % (at most 0.6), 4.6 mV at clkbuf_leaf_18_core_clk (76.032, 51.84)

Each SRAM pin edge lies midway between a VDD and a VSS strap, 1.344 um from
each, so the strap outside the pin edge stands over the 2 um halo, where no
rails run. That net's rails then reached from the row ends up to 4.7 um to
its next strap, against 2.7 um elsewhere, and the clock buffers placed at the
row ends drew their current along them. A map of the drop in 10 um bins
showed the hot spots in the bins just outside the four pin edges and nowhere
else, with a median drop of 0.44 mV and 2.0 mV at the 99th percentile.

The power grid now adds one M5 strap of that net 0.3 um inside the rows
beside each pin edge (``flow/lane_quad/pdn.tcl``): VSS beside channels 0 and
1 and VDD beside channels 2 and 3. The rebuilt partition, ``lane_quad-route-4``,
routed with no marker and no antenna violation, with the same timing as
route-3 (-41.8 ps by the layout tool's timer, -5.3 ps at FF before fill).

The SRAMs' power for IR now follows the specification's 2.4 mW each, added
by ``power.macro_mw`` on top of their views' own 3.2 mW, so the second run
analyses more SRAM current than the first.

Second whole run
----------------

``lane_quad-signoff-4`` ran the same command with ``--record`` on
``lane_quad-route-4`` (commit ``d81ae23``, with the SRAM edge straps and the
shift-mode clock). Coverage passed (100% of lines, 99.6% of branches) once
the configuration ran all eleven bench tests with the fuse array's model.
Three checks still failed:

* mutants could not run: with no mutant on, ``test=bist`` failed in the
  check's model of the partition, which wrote the part-select
  ``placed_fail[4 * quad_id +: 4]`` of ``lane_link`` as a select with a
  negative base that its simulator reads as base 0. The RTL now places the
  bits with a shift, proved equal to the old source (commit ``e7c4f45``).
* crossings: no entry was listed yet. The entries came next
  (``runs/crossings.rst``).
* ir: VDD passed, and VSS reached 0.610% (4.27 mV) at a lane input cell in
  the north-east corner, at the east row ends, 5.0 um from the last VSS
  strap (4.0 um at the west edge). The power grid now adds a strap at every
  row end whose net has none within half a pitch, the core's edges included
  (commit ``a8a8fdf``).

Slack read -7.1 ps on the lanes, against -4.5 ps on route-3.

Third whole run
---------------

``lane_quad-signoff-5`` ran on ``lane_quad-route-6``, built from commit
``a8a8fdf`` (the netlist of the RTL before ``e7c4f45`` is byte for byte the
same as that of the frozen RTL), with the configuration of commit
``1b6b5ed``::

   SIGNOFF OPEN lane_quad (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-3)
     - signoff-5 (route-6)
   * - worst static drop at the workload
     - 0.659% VDD, 4.61 mV at a clock buffer beside an SRAM halo
     - 0.425%, 2.98 mV (limit 0.6%)
   * - power, of which the SRAMs
     - 40.2 mW, 12.7 mW
     - 49.3 mW, 22.3 mW (2.4 mW each added)
   * - coverage, lines and branches
     - 86.9% and 83.6%
     - 100% and 99.6%
   * - mutants caught, all and control
     - 63% and 45%
     - 96.7% and 90%
   * - crossings without an entry
     - 5,102 to 12,062 a mode
     - 0 (12,830 crossings listed)
   * - worst setup, SS
     - -4.5 ps, 297 lane outputs
     - -3.8 ps, 197 lane outputs, and -0.1 ps on ``lnk_dn_rec_slot``
   * - worst hold, FF
     - +8.6 ps
     - +8.7 ps
   * - clock skew, latency, slew
     - 26 ps, 264 ps, 53 ps
     - 40 ps, 255 ps, 54 ps
   * - DRC beyond stock markers, routing markers
     - 0, 0
     - 0, 0

The worst drop sits at 2.98 mV, and with 1.25 times the power the partition
takes 0.53% of its 0.75% share. The lanes stay open: the lane takes about
83 ps from the input's external delay against the 79 ps share, and the
worst ones are those beside the SRAM pin edges.

Not checked here: flat timing and flat IR (``make check-timing``,
``make check-ir``), which need the top's whole run too.
