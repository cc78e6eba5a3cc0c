base_dft timing by mode: repair pins, lane captures and clock slew
=================================================================

The whole sign-off run ``base_dft-signoff-4`` (``runs/base_dft_signoff.rst``)
left three timing faults that belong to the constraints or the clock tree
rather than to the lanes themselves: the repair pins in wrapper access, the
lane inputs into the compare captures in wrapper access, and the clock slew at
one register. The fixes below were run on a new top layout (``w_top``) built
from the placement of ``base_dft-final-5`` through the clock tree, routing and
fill, on the partition's views of ``lane_quad-route-6``. Sign-off took
``--only slack,clocks`` on that layout (``w_so_2``) and ``--only slack`` on
route-6 for the partition (``w_lq_1``).

Repair pins
-----------

In wrapper access the top and the partition counted the repair pins among the
TSV lanes on ``wrck``. The pins are driven by ``lane_repair_send`` on
``core_clk``, so each path crossed from ``core_clk`` to ``wrck`` and fell
under the one-period crossing bound, which ignores clock latency. The
partition's view then brought its own 255 ps tree into the data arrival::

   0.6478 0.6478 ^ u_quad2/tsv_rep_valid[3] (lane_quad)
   0.0185 0.6663 ^ lane_port_tsv_rep_valid_11/Y (BUFx6f_ASAP7_75t_SL)
          0.8890   max_delay
         -0.3550   output external delay
         -0.1335   slack (VIOLATED)

The boundary register has no cell on the repair pins, the sender runs on
``core_clk`` in every mode but scan, and the DRAM dies sample the pins on the
stack's core clock. Both levels now time the repair pins on ``core_clk`` with
the TSV budget in mission, test run and wrapper access (355 ps at the top, and
at the partition 355 ps plus its port buffer at the top), and on ``wrck`` at
4 ns in scan shift. The pins now also have a hold check in wrapper access,
which the crossing had cut. The design specification (Timing budgets) and the
interface specification (Repair pins) state this. The crossing entries for the
repair pins in wrapper access were removed at both levels, and the
partition's entry for the resets' pass-through no longer names the repair
pins, because no crossing is left there.

Lane inputs into the compare captures
-------------------------------------

In wrapper access the lane inputs count from the mean arrival of ``wrck`` and
reach the partitions' compare captures on ``core_clk`` under a bound of one
core period that keeps the latency at both ends. The same path in mission
mode had 55.8 ps of slack. The 68.7 ps between the two is the offset between
the mean arrivals of the two trees at the top (498 ps on ``wrck`` against
431 ps on ``core_clk`` at SS, before derates). The clocks are asynchronous, so
that offset sets no time between a launch and a capture::

   0.5282 ^ u_packet_port.status_register[0]$_DFFE_PP_/CLK   (wrck reference)
   0.9487 ^ u_quad1/phy_rx[263] (lane_quad)                  data arrival
   1.0764 ^ u_quad1/core_clk (lane_quad)                      capture, 187 ps of top tree
  -0.0129   slack (VIOLATED)

The neighbouring dies' boundary cells launch the lanes on ``wrck`` and hold
them for a ``wrck`` period or more, and the compare captures take them only
while a run is loaded or running. The bound now counts its core period from
each tree's own mean arrival: the constraints add the offset of the launching
tree's mean arrival over the capturing tree's, measured with sign-off's
``mean_clock_arrival``, and a session with several corners takes the least of
them. The same rule applies the other way in mission and test runs, where
mission traffic reaches the boundary captures on ``wrck``, and there it
tightens the bound. On ``w_top`` the bounds came out at 968.3 ps (wrapper) and
809.7 ps (mission) at SS, and at 945.0 ps and 833.0 ps at FF.

Clock slew
----------

The fail log's clock pin is hung on a leaf of the register tree after the
tree is built. On ``base_dft-final-5`` it hung on
``clknet_leaf_4__02333_`` 74.8 um from the leaf buffer, and
``u_bist_controller.west_bist_start`` sat on the same leaf 45.9 um from it,
while every other register of the die lay within 24 um of its leaf buffer.
That register saw 66.0 ps at TT. The clock tree stage now gives every
register more than 30 um from its leaf buffer a buffer of its own (the tree's
BUFx12) placed beside it. On ``w_top`` that was this one register, at
47.0 um, and its clock pin saw 11.3 ps. Its latency is 15 ps above the
mean at TT. Its paths keep at least 112 ps of setup slack at SS and 34 ps of
hold slack at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``base_dft-signoff-4``
     - ``w_so_2``
   * - wrapper, repair pins, setup at SS
     - -133.5 ps (32 outputs)
     - +77.5 ps
   * - wrapper, repair pins, hold at FF
     - not checked
     - +90.8 ps
   * - wrapper, lane inputs into compare captures, setup at SS
     - -12.9 ps (7 ends)
     - +41.8 ps
   * - mission, lane inputs into boundary captures, setup at SS
     - +103.8 ps
     - +16.2 ps
   * - clock slew at ``west_bist_start``, TT
     - 66.0 ps
     - 11.3 ps
   * - worst register clock slew, TT
     - 66.0 ps
     - 43.3 ps
   * - mission lanes, port to port at SS
     - -10.0 ps (2,857 outputs)
     - -10.0 ps (2,857 outputs)
   * - shift, hold at FF
     - -20.0 ps (1,131 ends)
     - -25.5 ps (1,567 ends)

For the partition on route-6 (``w_lq_1``, with the repair pins at 368 ps,
before the partition's budgets were derived again from the INVx4 port cells),
the repair pins in wrapper access met setup by 111.2 ps at SS and hold by
83.0 ps at FF, the same as in mission mode. Every other slack figure of
``w_lq_1`` equals the partition's own sign-off run. The clocks check of
``w_so_2`` passed every item and failed only on the pending row for the clock
slew, which asks to be removed.

Crossing ends
-------------

The top's entry for the ends of the spine's chains named any source
(``*``) after one that named the end register had broken with a new
placement. A list of the spine's modules failed on this layout
(``w_so_3``), because the check refuses a name that ends no chain and only
``u_bist_controller`` ends one here. The entry now takes ``u_*``, the prefix of every RTL instance of the
spine, which no layout cell carries and which placement cannot move. The
partition's chain-end entry already names the boundary cells' ``shift_q`` and
``update_q``, the only scan flops on ``wrck`` there, so a chain that ends
elsewhere ends on ``core_clk``, which times ``scan_out`` outside shift mode,
and is no crossing.

``signoff run ... --only crossings`` passed 20 of 20 items on ``w_top``
(``w_so_4``) and 18 of 18 on route-6 (``w_lq_3``). Before the partition's
reset entry was changed it failed on route-6 (``w_lq_2``)::

   fail other/u_core_reset_sync.sync_stage2: tsv_rep_data, tsv_rep_valid: matches no crossing
   that an earlier entry has not taken

Shift-mode hold
---------------

The lane inputs into the partitions' boundary captures still miss hold at FF.
The failing ends lie in all four partitions (346 in ``u_quad0``, 433 in
``u_quad1``, 349 in ``u_quad2``, 439 in ``u_quad3`` on ``w_top``), not only
in the outer ones. The top's part is the same at every partition. On
``w_top`` at FF, ``wrck`` reaches the partitions' clock pins at 197.0 ps
(``u_quad0``), 201.1 ps, 197.9 ps and 203.3 ps (``u_quad3``), midway between
early and late in the flow's extraction, against a mean of 327.9 ps over the
registers that the port budgets count from. With the partition's own
``wrck`` tree (148 to 154 ps at FF on route-6), the boundary captures trail
that mean by about 17 to 29 ps. The mean is low in shift mode because the
core tree, which carries ``wrck`` behind the clock multiplexer, arrives
earlier than the ``wrck`` tree (304 to 342 ps against 361 ps). Against
``base_dft-final-5``, the new tree of ``w_top`` moved that mean 21 ps later at
FF (304.4 ps to 325.6 ps in sign-off) and the partitions' clock pins 25 ps
later (187.4 ps to 212.6 ps, late arrival), which moved the worst hold from
-20.0 ps to -25.5 ps. The fix on
the partition's capture branch is outside this record.

Not checked
-----------

On ``w_top`` sign-off ran slack and clocks (``w_so_2``), crossings
(``w_so_4``) and sdc, constrained and exceptions (``w_so_5``, all passed, with
``max_delays_ns`` at 23.756 against 21.978 in ``base_dft-signoff-4``). On
route-6 it ran slack and crossings. No other check was run. The layout was
built with the repair-pin and clock-tree changes but with the earlier
lane-capture bound in its layout constraints, and from the netlist of
``base_dft-final-5``, whose lane port cells are BUFx6f, not the INVx4 of the
current RTL. The ``w_top`` layout is a trial and is not the top's recorded
final layout.
