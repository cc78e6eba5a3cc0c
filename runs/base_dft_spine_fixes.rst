Spine fixes: configuration WDR capture and fuse strobe gating
=============================================================

Two faults of the spine were mended in commit ``2188d64``, and the top was
laid out again from the mended RTL. The partition was not touched, and its
databases were rebuilt byte for byte.

Configuration WDR under capture and shift
-----------------------------------------

With ``WP_CONFIG`` selected, a wrck cycle with ``wsp_capture_wr`` and
``wsp_shift_wr`` both set shifted the configuration WDR one place, because
``config_shift`` in ``wrapper_port`` had no term for the capture. The
interface specification (The 1500 wrapper, Instructions) says that a capture
leaves the register unchanged and wins over a shift. The WIR, WBY, status WDR
and WBR already let the capture win. ``config_shift`` now carries
``!data_capture``.

The bench's ``wrapper`` run has a section that shifts in
0x0123456789ABCDEF, gives one cycle of capture and shift with ``wsp_wsi`` 1,
and shifts the register out. The same cycle is given to the WBY, the status
WDR and the WBR. On the RTL before the fix::

   ERROR  configuration register holds over a capture and shift in the same cycle (8091a2b3c4d5e6f7 out, 0123456789abcdef in)

and after it::

   check  configuration register holds over a capture and shift in the same cycle (0123456789abcdef out, 0123456789abcdef in): ok

The WBY, status and WBR checks passed on both. Each was seen to fail once on
a scratch copy of ``wrapper_port`` in which the shift beat the capture for
all three. The older check of the configuration register captured without
shifting, so it could not see the fault.

Fuse strobes under a core reset
-------------------------------

``pgm_en`` and ``rd_en`` of ``rfuse_64x16`` were gated by the core reset
synchronizer's output, which clears without a clock. The array takes both as
synchronous inputs of ``clk`` (setup 80 to 100 ps, hold 30 to 37 ps at SS).
A core reset 100 ps before to 37 ps after the edge that takes a program
strobe therefore dropped ``pgm_en`` inside that window, which can burn a row
weakly. The constraints left the path unchecked, because the timer does not
follow a synchronizer's clear arc and the reset pins' exceptions covered the
rest.

The reset term is there for power-up, when the strobe and arm registers hold
any value until the first clock edge in reset. Only a reset that asserts
without a clock can hold the strobes off then. A state of those registers at
power-up can equal the state of a real strobe, so no gate can both hold off
every power-up state and let every launched strobe finish under any reset.
The gate therefore uses the one difference that the integration notes give:
both resets are low at power-up, and a reset of one domain alone leaves the
other high.

* A new synchronizer, ``u_power_up_reset_sync``, takes ``core_rst_n ||
  wrstn`` on ``core_clk``. Its output, the power-up reset, gates both strobes
  in place of the core reset. It asserts without a clock only while both
  resets are asserted, and it is released at a clock edge.
* A reset of one domain alone leaves the gate high. The strobe registers
  clear at a clock edge, so the array sees a launched strobe whole.
* A reset of both domains during a program strobe can still cut it. The
  integration notes (Clocks and resets) ask you not to give one during a
  program sequence. This is the one case left open.

Every other macro input of the spine and the partition was read. Each SRAM
input comes from a register or from the BIST engine's registers, with no
reset term. The partition's boundary update clock gate takes ``~rst_n`` as an
enable, which is a cell, not a macro input, and its registers are being
cleared by the same reset.

Tests
~~~~~

The bench cannot reach inside the design, and its reset changes only at a
falling edge of ``core_clk``. Its new run ``reset_fuse`` therefore checks the
outcome: a program sequence with a core reset in the cycle before row 32's
strobe is launched must leave row 32 blank, and with the reset in the
strobe's own cycle must burn it and reload the array as signed. On the RTL
before the fix::

   ERROR  the launched strobe of row 32 is taken whole at the edge after the reset: 32 strobes taken, row 32 holds 0000
   ERROR  STATUS reload with row 32 burned = 401, expected 1 (bits compared fff)

and after it::

   check  the launched strobe of row 32 is taken whole at the edge after the reset: 33 strobes taken, row 32 holds 5a3c: ok
   check  STATUS reload with row 32 burned = 1: ok

``make fuse-strobe`` runs the RTL in the simulator with the reset at chosen
times and watches ``pgm_en`` and ``rd_en`` at the array. A core reset 300 ps
and 50 ps before the edge that takes row 32's strobe, and 50 ps before the
edge that takes a read strobe of the load, must leave every change of either
strobe on a rising edge of ``core_clk``. Both resets together must gate the
strobe off at once. All 12 checks pass. ``make fuse-strobe-fault`` plants the
old gate in a copy of ``fuse_sequencer``, and all three core reset cases
fail::

   fuse_strobe: FAIL core reset 50 ps before the edge that takes row 32's strobe: 1 changes of pgm_en or rd_en at the array away from a rising edge of core_clk, the first at 4453.954 ns
   fuse_strobe: FAIL core reset 50 ps before the edge that takes a read strobe: 1 changes of pgm_en or rd_en at the array away from a rising edge of core_clk, the first at 4741.424 ns
   fuse_strobe: the planted fault was caught in all three core resets

Timing of the strobes
~~~~~~~~~~~~~~~~~~~~~

The top's timing script writes ``final.fuse_strobes.rpt`` in mission mode.
Every path into ``pgm_en`` and ``rd_en`` starts at a register on
``core_clk``: ``fuse_armed``, ``program_strobe``, ``read_strobe`` and the
power-up synchronizer. With the clear arcs followed for that report alone,
both reset pins reach the strobes only through the power-up synchronizer
(``base_dft-final-12``):

.. list-table::
   :header-rows: 1

   * - Path into the strobes
     - Worst slack (ps)
   * - setup at SS, from registers on ``core_clk``
     - +505.7
   * - hold at FF, from registers on ``core_clk``
     - +46.7
   * - ``core_rst_n`` or ``wrstn`` through the power-up synchronizer, against
       the resets' 1,778 ps bound
     - +1,228.4

Layout
------

The top's sign-off on this layout is OPEN on its DRC item alone, as before
(``base_dft-signoff-14``, ``runs/release_1_4.rst``), with setup +5.2 ps,
1.171% of IR drop and 174.76 mW. A first whole run (``base_dft-signoff-13``)
also failed the crossings check, because the new synchronizer had no reset
entry in ``signoff/base_dft.toml``; ``913d457`` adds it.

The top was run again from synthesis with the partition's views as they
were (``base_dft-final-12``, from ``make handoff`` at ``2188d64``). The
partition's route and final DEFs came out byte-identical to release 1.3's
(``44c7f89f...`` and ``ed0fce8c...``). The change adds two synchronizer flops
and the gate's inputs. No ECO was used, because a new run of the top is as
short as one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_dft-final-11`` (release 1.3)
     - ``base_dft-final-12``
   * - synthesized cells, registers
     - 12,431 (the same synthesis of the older RTL), 1,565
     - 12,416, 1,567
   * - setup, the layout's own timing at final (ps)
     - +5.0
     - +5.0
   * - hold, the layout's own timing at final (ps)
     - +0.7
     - -4.5, ``tsv_rx[7]`` to ``phy_tx[6]`` against the layout SDC's port
       budget at FF
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

The layout's own hold figure counts the lane outputs' budget from one
register's clock arrival, and sign-off reads the same path at +36.6 ps
(``output_hold/mission/FF`` in ``base_dft-signoff-14``). Sign-off's worst
hold is now +6.4 ps, the removal check from ``core_rst_n`` to the new
synchronizer's first flop in shift mode at FF, where the synchronizers are
bypassed and the reset pin is an input on the wrck tree (release 1.3:
+10.96 ps, ``tsv_rx[1279]`` into ``u_quad3``, now +11.5 ps).

What was not run or checked
---------------------------

* The bench's reset falls 444 ps before the edge, and zero-delay simulation
  can't show a strobe inside the array's setup window. The window is left to
  the timing figures above.
* No check reads a cut read strobe's effect, because the fuse model counts no
  reads. ``make fuse-strobe`` checks the read strobe's timing only.
* A reset of both domains during a program strobe cuts it, as designed and
  listed above.
