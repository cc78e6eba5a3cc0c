Power-virus load
================

The power virus is the testbench run ``workload``: a lane test on all 16
channels at 1.125 GHz, PRBS31 on both sides of all 1,536 lanes and bins of two
steps. Sign-off's power check takes it from ``virus_start_ns`` to
``virus_end_ns`` (61,493 to 63,271 ns, 2,000 cycles of steady state). The
design specification (Power and IR drop) gives the activity that this window
reaches and why no other state draws more. The SRAM figures are estimates,
since the fakeram views are abstract and characterized at the typical corner
only.

Selecting a window
------------------

The ``[power]`` tables of ``signoff/lane_quad.toml`` and
``signoff/base_dft.toml`` take the run and the window from ``[vars]``, which
default to the workload. You select another window of the same netlist with
its own output folder, for example the memory test::

   signoff run signoff/lane_quad.toml --only power -D power_test=test=bist \
       -D power_from=bist_start_ns -D power_to=bist_end_ns --out build/signoff/lane_quad_bist

.. list-table::
   :header-rows: 1

   * - Run
     - Window figures
     - What the window holds
   * - ``test=workload``
     - ``virus_start_ns``, ``virus_end_ns``
     - 2,000 cycles of the lane test on all channels
   * - ``test=bist``
     - ``bist_start_ns``, ``bist_end_ns``
     - the first 5,120 cycles of the passing memory test, while all 18
       SRAMs run March C-
   * - ``test=wrapper``
     - ``wrapper_start_ns``, ``wrapper_end_ns``
     - PRELOAD and EXTEST, two shifts of the 3,072-cell boundary register
       on ``wrck`` with their capture and update

The testbench prints the two pairs that the workload did not have. In the
memory test the first poll of the status register now waits in two parts, so
that the window ends when the 256-entry SRAMs finish. Both runs pass in
Verilator with the new figures (``bist_start_ns`` 87,520 and ``bist_end_ns``
92,071; ``wrapper_start_ns`` 5,734 and ``wrapper_end_ns`` 67,284). Note that
the testbench holds ``core_clk`` low during long boundary register shifts to
save simulation time, so the wrapper window leaves out the core's idle clock
power.

Results
-------

Measured on the release layouts (``runs/release.rst``), each window with
``--only power`` and its own output folder, and the workload by the whole
runs ``lane_quad-signoff-6`` and ``base_dft-signoff-5``. The top's figure is
its own cells and SRAMs; the partitions count there only as their timing
views' power, which is none, and their own runs give theirs.

.. list-table::
   :header-rows: 1

   * - Level and window
     - Power
     - Output folder
   * - lane_quad, workload
     - 39.9 mW (four SRAMs 12.7 mW as their Liberty gives them)
     - ``build/signoff/lane_quad``
   * - lane_quad, memory test
     - 18.9 mW
     - ``so_quad_bist``
   * - lane_quad, wrapper access
     - 1.07 mW
     - ``so_quad_wrapper``
   * - base_dft, workload
     - 15.3 mW
     - ``build/signoff/base_dft``
   * - base_dft, memory test
     - 9.97 mW
     - ``so_top_bist``
   * - base_dft, wrapper access
     - 0.45 mW
     - ``so_top_wrapper``

The workload draws more than either other window at both levels. The
memory test runs all 18 SRAMs but leaves the lanes and comparators idle,
and the wrapper window shifts the boundary register on ``wrck`` at 100 MHz
with ``core_clk`` held low by the testbench, so it leaves out the core's
idle clock power; the top's memory-test figure holds its two SRAMs and the
BIST engine, which the workload does not run.

At 1.25 times the workload
--------------------------

Static drop scales with current, so these are the workload's drops of
``ir_so_quad1`` and ``ir_so_top1`` (``runs/base_dft_ir.rst``) times 1.25. The
flat figure is ``scripts/flat_ir.py`` (``make check-ir``), which adds the
partition's own worst drop to the top's worst drop at each copy's pins, on
each rail. Because both levels count every SRAM above its figure, and the
script checks that, its result bounds the drop with the SRAMs at their
figures.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Worst place
     - Share
   * - lane_quad
     - 0.52%
     - 0.53%
     - clock buffers at (86.1, 36.5) and (185.9, 34.6)
     - 0.75%
   * - base_dft
     - 1.32%
     - 1.47%
     - ``u_quad1``'s M6 pins (342.1, 53.3)
     - 2.25%
   * - flat
     - 1.83%
     - 2.00%
     - inside ``u_quad1``
     - 3%

Each rail draws 255 mA at the workload from 23 bumps, 11.1 mA a bump on
average, as read from sign-off's ``ir/NET.current.csv`` at the source points.
The most loaded bumps lie over the partitions' centres, where sign-off's solver
draws each partition's current:

.. list-table::
   :header-rows: 1

   * - Rail
     - Most loaded bump
     - Workload
     - 1.25 x
     - Vias M8 to M9 under the pad
   * - VDD
     - (112.6, 27.4), over ``u_quad0``
     - 45.3 mA
     - 56.7 mA
     - 9 arrays, 2,754 cuts
   * - VSS
     - (979.6, 78.4), over ``u_quad3``
     - 47.1 mA
     - 58.9 mA
     - 9 arrays, 2,754 cuts

At 6.3 ohm a cut the via arrays under a pad take 0.14 mV at 58.9 mA. Current
density was not checked.

The per-level drops and bump currents above come from the trial runs named
there, on the grid and partition power that the release layout keeps; the
release run's own drops are in ``runs/release.rst``.
