Release 1.1 runs
================

These runs built and judged the layouts of release 1.1. The partition was
taken from the release 1.0 build at its route stage, since nothing before its
lane ECO changed, and the top was rebuilt from its floorplan on the new
partition views. A clean build of commit ``2c5f922`` then reproduced both
levels.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Layout tool, SS setup / FF hold (ps)
   * - ``lane_quad-route-8``
     - ``9a6ceae``
     - the lane ECO gives the slow capture branches the fastest flavour; one
       cell changed (``runs/held_word_bound.rst``)
     - -0.1 / +6.2, as route-7
   * - ``base_dft-final-8``
     - ``9a6ceae``
     - the top on route-8's views
     - +3.3 / -1.4 (-6.4 / -1.5 before)
   * - ``base_dft-final-9``
     - ``78d9e17``
     - the scan inputs' extra hold in the route stage
       (``runs/scan_in_hold.rst``)
     - +3.3 / -1.4
   * - ``handoff-clean-1``
     - ``2c5f922``
     - ``make handoff`` in a clean checkout with an empty build
     - every DEF of both levels byte-identical to route-8 and final-9; the
       GDS files equal in content (KLayout's layout comparison), not in
       their headers

The flow's hold figure at FF counts the port budgets' reference pin twice
and is the more pessimistic; sign-off reads the top's hold at +13.8 ps.

Sign-off
--------

The partition's whole run (``lane_quad-signoff-8``) started at commit
``2c5f922`` and the top's (``base_dft-signoff-6``) at ``e21de4c``, which adds
the test-mode bench to the top's configuration and takes the top's slack row
off the pending list. Both ran with ``--record`` at 4 threads each, side by
side. An earlier whole run of the top, at ``2c5f922``, was stopped after its
slack check passed every item and failed only on the pending row that asked
for its removal.

.. code-block:: none

   lane_quad-signoff-8
   OPEN  slack        85 of 87 items passed, 2535 s
         fail output_setup/mission/SS: -0.000647 ns (at least 0), phy_rx[290] to tsv_tx[291]; 1 of 939 endpoints miss
   PASS  mutants      2 of 2 items passed, 6136 s
   SIGNOFF OPEN lane_quad (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

   base_dft-signoff-6
   PASS  slack        96 of 96 items passed, 2255 s
   OPEN  drc          3 of 4 items passed, 7058 s
         fail rule/M4.W.5: 76 of 'Min. horizontal width of M4 : 44nm' at (568.94, 84.94) in base_dft, ...
   OPEN  levels       0 of 1 items passed, 0 s
         fail lane_quad: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN base_dft (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's power check ran 1,195 s into its run and its level check at the
start, both before the partition's run had written its report. Sign-off then
counted each partition at its view's power, which is nothing (15.3 mW for the
whole die), and its IR drop left out the partitions' current (0.92% on VDD at
a spine clock buffer). The same checks were run again on the same database
once the partition's run had ended:

.. code-block:: none

   base_dft-power-1 (signoff run --only power,ir)
   PASS  power: 174.8 mW on the run test=workload, mode lanetest, corner TT; each lane_quad counts with the 39.87 mW of its own run
   PASS  ir: drop/VDD 1.0514 % (at most 1.8), 7.36 mV at u_quad1 (342.102, 52.893)
             drop/VSS 1.1707 % (at most 1.8), 8.19 mV at u_quad1 (342.102, 53.277)

   base_dft-levels-1 (signoff run --only levels)
   OPEN  levels: fail lane_quad: build/signoff/lane_quad/report.json says OPEN

The flat IR check passed on the first top run, since it did not look at how
the top had counted the partitions. It now refuses such a run
(``scripts/flat_ir.py``, with a planted case in ``make check-ir-fault``), and
its figures below come from ``base_dft-power-1``.

Project checks
--------------

Run on the signed-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - ``check-slvt``
     - pass
     - 22.8% of 242,087 cells (partition 21.5%, top's own 42.1%)
   * - ``check-skew``
     - pass
     - flat core_clk 82.8 ps at SS and 62.7 ps at FF, wrck 39.2 and 28.2 ps;
       partition alone 25.1 ps
   * - ``check-timing``
     - pass
     - setup +4.0 ps (mission, lanetest), +43.9 ps (wrapper); hold +9.3 ps
       at FF in mission, lanetest and wrapper, +2.6 ps in shift
   * - ``check-ir`` (``base_dft-power-1``)
     - pass
     - worst 1.97% on VSS at ``u_quad1`` (8.19 mV at its pins and 2.86 mV
       inside), 1.75% on VDD, at 1.25 times the power
   * - ``signoff-netlist-sims``
     - pass
     - memory BIST and wrapper access on both signed-off netlists
   * - ``quad-scan-sim``, ``top-scan-sim``, ``fourstate``
     - pass
     - 8 and 18 chains flushed; 18 four-state checks

``make check-faults`` then passed on the same databases: the planted SLVT
cells, the delayed clock pin (skew), the slowed lane (flat timing, -162.3 ps
against +15.8 ps), the larger drop, the unreadable report and the top without
the partitions' power (flat IR), and the planted inverter (both netlist
simulations) each failed their check.

``base_dft-signoff-7`` ran the top's whole sign-off again on the same
database at commit ``28a655f``, after the partition's run had ended:

.. code-block:: none

   PASS  power        4 of 4 items passed, 1600 s     (174.78 mW; each lane_quad counts with the 39.87 mW of its own run)
   PASS  ir           2 of 2 items passed, 2103 s     (VDD 1.0514 %, VSS 1.1707 %, at u_quad1)
   OPEN  drc          3 of 4 items passed, 5798 s     (76 markers of M4.W.5)
   OPEN  levels       0 of 1 items passed, 0 s        (build/signoff/lane_quad/report.json says OPEN)
   SIGNOFF OPEN base_dft (not signed off): 27 passed; open: drc, levels

Its other checks gave the figures of ``base_dft-signoff-6``, and ``make
check-ir`` passed on it.

What was not run
----------------

A whole ``make signoff`` in one piece, which runs the partition's sign-off
before the top's, was not run on release 1.1. Its steps were run apart as
above, on databases that a clean build reproduces byte for byte.
