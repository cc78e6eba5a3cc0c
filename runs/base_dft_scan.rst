base_dft, scan shift through the routed hierarchy
=================================================

These runs shifted a pattern through the 18 chains of the routed top, with
its four partitions taken from the routed partition netlist, with
``make top-scan-sim``. The inputs were ``build/base_dft/route.v`` and
``build/lane_quad/route.v``, with each level's ``place.log`` as the flow's
chain report. The scripts are the working tree on top of commit ``3a2d22b``.

Cause
-----

The top's netlist instantiates ``lane_quad`` four times, and the chain
tracer read one flat module only. It found no element behind
``scan_in[0]`` to ``scan_in[15]``, and the simulator stopped at the four
instances because it had no ``lane_quad`` module. The tracer also compared
the clock net of a lockup latch with that of the flop before it by name.
Clock tree synthesis splits a tree into leaf nets, so every lockup latch of a
routed netlist failed that comparison (chain 17 at the top, chains 4 to 7 in
the partition).

::

    scan trace: FAULT chain 17: lockup scan_lockup_1_0 is not clocked with the flop before it
    scan trace: FAIL 35 faults, see build/scan/base_dft/chains.rpt
    netlist.v:62727: error: no module, interface, program or primitive is named lane_quad

Fix
---

The tracer now takes the partition's netlist with ``-module`` and its flow
report with ``-module-report``. It traces each chain of ``lane_quad`` once,
port to port, and follows a top chain into an instance at its ``scan_in`` bit
and out at the ``scan_out`` bit that the partition's chain reaches. Every
chain of every instance must be on exactly one top chain. The top's flow
reports the spine's chains as 0 and 1, so ``-report-chains`` names them as
top chains 16 and 17. The expected length of a top chain is the top's own
flops plus each partition chain as its own report gives it. Lockup latches
are compared by the root of their clock tree.

::

    scan trace: chain 0: 2174 flops, 0 lockup latches, 0 inverters between them, through u_quad1 chain 0, u_quad0 chain 0
    scan trace: chain 11: 2176 flops, 0 lockup latches, 0 inverters between them, through u_quad2 chain 3, u_quad3 chain 3
    scan trace: PASS 18 chains hold all 36343 scan flops (1539 in base_dft, 8701 in each of 4 lane_quad)
    scan: PASS fuse array: no strobe in test mode
    SCAN PASS: 18 chains

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``make top-scan-sim``
     - trace FAIL (35 faults), simulator stops at ``lane_quad``
     - PASS, 18 chains, 12 s
   * - ``make top-scan-sim-fault``
     - (none)
     - chain 3 cut in ``u_quad2`` alone, caught by the trace and in top
       chain 11 alone by the simulation, 28 s
   * - ``make quad-scan-sim`` on the routed partition
     - trace FAIL (4 lockup faults), simulation PASS
     - PASS, 8 chains, 6 s
   * - ``make quad-scan-sim-fault`` on the routed partition
     - (not run)
     - caught by the trace and in chain 3 alone, 11 s

The top chains hold 2174 or 2176 flops (0 to 15) and 769 and 770 flops (16
and 17). Every top chain leaves true except chain 16, which leaves inverted.

Not checked
-----------

The simulation runs without the cells' specify blocks, so it shows the order
and polarity of each chain but not its timing. Shift timing, hold between
the partitions included, is left to the flat timing check in shift mode. The
top's flow reports no length for chains 0 to 15, so the top's own flops on
them (none) are taken as traced. The sign-off command and ``make signoff``
were not run.
