Clock-domain crossings of both levels
=====================================

The crossing check searches each level's final netlist in every mode and
holds each crossing to a listed scheme. At the first whole sign-off run of
lane_quad none of them was listed. The runs below were made on 2026-12-21
from commit ca73e8a, with the entries and the shift-mode clock change
described here in the working tree. lane_quad ran on its routed database of
2026-12-20 23:34 and again on the reroute of 2026-12-21 02:20, and base_dft
on the top rerouted at 02:36.

Cause
-----

Two things made up the unlisted crossings. No level had a ``[[crossing]]``
entry yet, so every reset, handshake and lane capture across the clocks was
unlisted. In shift mode the partition's constraints defined ``core_clk`` and
``wrck`` as two clocks of 10 ns, and the check takes two clocks as unrelated
unless they are declared related. Every path between the trees was therefore
a crossing, although the spine's clock multiplexer feeds ``wrck`` into the
partition's ``core_clk`` pin in that mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - lane_quad unlisted, before
     - lane_quad unlisted, after
     - base_dft unlisted, before
     - base_dft unlisted, after
   * - mission
     - 5,102
     - 0
     - 433
     - 0
   * - lanetest
     - 5,102
     - 0
     - 433
     - 0
   * - wrapper
     - 12,062
     - 0
     - 465
     - 0
   * - shift
     - 11,816
     - 0
     - 0
     - 0

The base_dft figures before the entries come from the top's netlist of
01:44, one reroute earlier. The same entries cover the netlist of 02:36.

Fix
---

In shift mode the partition now defines one clock, ``wrck``, on both clock
pins, and does not define ``core_clk``. Every register is then in one domain,
and the paths between the trees keep their setup and hold checks, as the
design specification (Modes) asks. No other constraint of the partition uses
``core_clk`` in shift mode. The top already put every register on ``wrck`` in
shift mode: with ``test_mode`` held at 1 the clock multiplexer blocks
``core_clk``, no path starts or ends on it, and the partitions' ``core_clk``
pins take only ``wrck``. The other modes keep the two clocks unrelated.

Each level lists its crossings by scheme. The check verifies the structure of
the synchronizer, reset and qualified entries, and takes the static and other
entries on their reasons.

.. list-table::
   :header-rows: 1

   * - Level
     - reset
     - synchroniser
     - qualified
     - static
     - other
   * - lane_quad
     - 2
     - 0
     - 0
     - 1
     - 8
   * - base_dft
     - 2
     - 2
     - 2
     - 0
     - 5

The largest group is listed as other on both levels. Synthesis maps the
test-mode bypass of a reset synchronizer
(``test_mode ? rst_in_n : sync_stage2``) to an OA222 or AO222 that also holds
the consensus term of the raw reset with ``sync_stage2``. With ``test_mode``
at 0 the gate reduces to ``sync_stage2``, so the function is that of the RTL,
but the raw reset reaches every register behind the synchronizer through that
term, and the reset scheme can't be verified there. Only the top's
``u_core_reset_sync`` came out as a plain AO22, whose raw input the case
analysis cuts. If the bypass were built from a kit cell inside the
synchronizer's wrapper, as the clock multiplexer is, the reset scheme would
cover these registers too.

Results
-------

lane_quad on the reroute of 02:20, ``--only sdc,constrained,exceptions,crossings``
(the same four items passed on the database of 23:34)::

    PASS  crossings    19 of 19 items passed, 100 s
    PASS  exceptions   3 of 3 items passed, 1957 s
    PASS  constrained  33 of 33 items passed, 1957 s
    PASS  sdc          39 of 39 items passed, 1960 s
    figures: timed_endpoints=84456 exceptions=17 excepted_endpoints=39570 max_delays_ns=0.889

base_dft, ``--only crossings``::

    PASS  crossings    19 of 19 items passed, 109 s

On the database of 23:34 the timing reports give the shift mode's worst
slacks, in ns, with one clock against those of the whole run with two clocks.
Setup and hold are unchanged. The reset inputs now count from a register near
the mean of both trees, which moves recovery and removal by a few tens of ps.

.. list-table::
   :header-rows: 1

   * - Check
     - SS, two clocks
     - SS, one clock
     - FF, two clocks
     - FF, one clock
   * - setup
     - 4.5701
     - 4.5701
     - 4.7666
     - 4.7666
   * - hold
     - 0.0220
     - 0.0220
     - 0.0086
     - 0.0086
   * - recovery
     - 5.6865
     - 5.6495
     - 5.8138
     - 5.7924
   * - removal
     - 0.1214
     - 0.1545
     - 0.0608
     - 0.0798

Not checked
-----------

The slack item itself was not run, nor was any timing item of the top. The
check leaves Gray coding, pulse widths, data stability and reset-domain
crossings to the testbench, and it sees no crossing inside a partition from
the top.
