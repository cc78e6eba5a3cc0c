Layout timer against sign-off on the port budgets
=================================================

The port budgets of both levels count from the clock arrival at one reference register
(``at_mean_arrival`` in the constraints). On the lanes of ``lane_quad-route-6`` the layout tool read
-39.1 ps where the sign-off run ``lane_quad-signoff-5`` read -3.8 ps, and the flat timing check read
the top's lanes at -55 to -62 ps where ``base_dft-signoff-4`` read -10 ps. Every stage's repair and
report worked on the wrong figure.

Cause
-----

Sign-off takes the reference pin's late arrival at both ends of a setup check: at the input's
launch and at the output's capture. The layout tool takes the late arrival at the launch and the
early arrival at the capture, so a path from an input to an output pays the spread between the
two, which is the 5% derates on the whole clock path to that pin. On route-6 at SS the spread at
the mission reference (``u_channel_0.u_compare.capture_q[0]``) is 34.1 ps::

   report_arrival, layout tool, route-6 with sign-off's SS parasitics
   (core_clk ^) r 227.9095:261.9681

   sign-off (lane_quad-signoff-5), tsv_rx[367] to phy_tx[366]
   0.2738 ^ u_channel_2.u_bitmap.old_q[125]$_DFFE_PP_/CLK   (launch reference)
   1.1628 ^ u_channel_2.u_bitmap.old_q[125]$_DFFE_PP_/CLK   (capture reference, 0.889 + 0.2738)

The two tools pick their reference register each from their own reading of the tree
(``u_channel_0.u_compare.capture_q[0]`` here), which moves a path from a register to an output by
a picosecond or two and leaves a path from pin to pin alone.

A path from a register to an output pays the same spread once. Inputs into registers are timed
alike by both.

Fix
---

``flow/common/reference.tcl`` is sourced by each level's layout settings and by the flat timing
check ahead of their constraints. It takes every output budget with a reference pin, once the
clock tree is built, and moves its setup value by the pin's late less early arrival in the SS
scene. The spread is measured again after every new set of parasitics (estimate, extraction or a
SPEF), so each stage's repair and reports see sign-off's figure. Hold budgets stay as written,
which leaves the layout's hold at outputs the more pessimistic by the spread at FF. The budgets of
the further modes that a stage reads for its repair scenes are also left as written, since a value
set again later would land in the session's own mode.

Agreement
---------

The same database (``lane_quad-route-6``, ``final.odb``) and sign-off's own SS parasitics of
``lane_quad-signoff-5``, mission constraints, in the layout tool, against sign-off's slack of the same
ends (ps):

.. list-table::
   :header-rows: 1

   * - Output (from)
     - Sign-off
     - Layout, before
     - Layout, after
   * - ``phy_tx[366]`` (``tsv_rx[367]``)
     - -3.81
     - -38.50
     - -2.85
   * - ``phy_tx[278]`` (``tsv_rx[279]``)
     - -3.24
     - -37.78
     - -2.13
   * - ``phy_tx[284]`` (``tsv_rx[285]``)
     - -3.04
     - -37.60
     - -1.95
   * - ``tsv_tx[322]`` (``phy_rx[321]``)
     - -2.51
     - -37.34
     - -1.69
   * - ``tsv_tx[101]`` (``phy_rx[100]``)
     - -2.29
     - -36.92
     - -1.27
   * - ``tsv_tx[56]`` (``phy_rx[55]``)
     - -2.07
     - -36.91
     - -1.26
   * - ``u_link.up_rec_data[2]`` D (``lnk_dn_rec_slot``), mission
     - not in the worst list
     - 3.45
     - 3.45

The layout tool now reads the lanes 0.8 to 1.1 ps better than sign-off, in the same order, where it
read them 34 to 35 ps worse. The input into a register is unchanged, as it should be. The remaining
picosecond was not traced further; the setup margin of the repairs (3 ps) covers it.

Hold at the outputs
-------------------

The flat timing check took the same reference the other way round for hold:
the launch at an input from the early arrival at the reference pin and the
capture at an output from the late one, where sign-off counts one arrival. On
the release netlists it read the lane pass-through's hold at -4.6 ps in
wrapper mode and -2.2 ps in mission mode at FF, where sign-off read both
levels met. The check now moves each output's hold budget by the spread that
its reference pin has at FF (``reference_hold`` in
``flow/common/reference.tcl``, set by ``scripts/linked_design.tcl``). The
flow's repairs keep the hold budgets as written, which leaves them the more
pessimistic.

The partition's release lanes, in ps, against ``lane_quad-signoff-7``. The
first column is a session of the layout tool on the final database with the
flow's parasitics and the budgets as written. The second is the check's own
script (``scripts/linked_design.tcl`` with ``CHECK_DESIGN=lane_quad``,
mission mode) on the netlist and parasitics that sign-off wrote.

.. list-table::
   :header-rows: 1

   * - Path
     - Layout tool, as written
     - Check, now
     - Sign-off
   * - ``phy_rx[188]`` to ``tsv_tx[188]``, hold at FF
     - 5.6 (its reference pin's spread is 21.3)
     - 27.26
     - 27.257
   * - ``phy_rx[290]`` to ``tsv_tx[291]``, setup at SS
     - not taken
     - 0.3
     - -0.6

On the release netlists of both levels, wrapper mode then passes at FF (worst
hold +9.3 ps, a scan path) where it failed by 4.6 ps. Shift mode kept one
real miss, ``scan_in[17]`` into the spine at -2.6 ps, which
``runs/scan_in_hold.rst`` takes up.

What was not checked here
-------------------------

* Hold at the inputs is timed as before. Sign-off's figure for an input into a
  register was not compared path by path.
* The top's figures after the fix needed the new layouts of both levels.
  They are in ``runs/base_dft_signoff.rst`` and in the sections "The top's
  mean arrivals and reference registers" and "One corner a session" below.

The top's mean arrivals and reference registers
-----------------------------------------------

Release 1.2's whole run (commit ``b3e2862``) failed the flat check on hold
in shift mode at FF: -1.6 ps on five lane inputs into ``u_quad3``'s boundary
captures, where sign-off's run on the same layouts (``base_dft-signoff-9``)
read +11.0 ps for the worst of them. The two had counted the input budgets
from different registers. The constraints take each clock's mean arrival
over the registers that the session sees, and the port budgets' reference
is the register nearest that mean (``at_mean_arrival`` in sign-off's SDC
procedures). Sign-off sees
the top's 1,566 registers and the four partitions' pins, so in shift mode it
took ``u_spare_allocator.memory_wdata[35]`` at SS and ``[39]`` at FF. The
flat check sees the partitions' registers too, twenty for each of the
top's, and took ``u_quad3/u_channel_3.u_bitmap.write_data_q[44]``, a
partition register behind the core tree, whose early arrival at FF came
10.3 ps before sign-off's reference (281.4 against 291.7 ps). The held-word
bounds of the constraints are built from the same means.

``scripts/linked_design.tcl`` now measures, after the constraints' first
reading, each clock's mean arrival over the top's own registers and the
partitions' clock pins (midway between early and late, at SS and at FF),
and the top register nearest it at both corners. On the second reading it
gives the constraints those means and that register in place of the
answers of sign-off's procedures over the flat netlist. Its means against sign-off's clock
arrival figures on the same layouts, in ps:

.. list-table::
   :header-rows: 1

   * - Clock and mode
     - Check, SS / FF
     - Sign-off, SS / FF
   * - core_clk, mission
     - 441.7 / 289.1
     - 443.5 / 290.0
   * - wrck, mission and wrapper
     - 525.9 / 346.3
     - 530.2 / 349.1
   * - wrck, shift
     - 474.4 / 310.4
     - 476.0 / 311.2

The check now takes ``u_spare_allocator.memory_wdata[35]`` in shift mode,
``u_spare_allocator.sticky[91]`` for core_clk and
``u_packet_port.config_register[30]`` for wrck in the other modes. Sign-off
took ``memory_wdata[35]`` and ``[39]``, ``old_remap[26]`` and
``status_register[35]``, each in a session of one corner.

The same paths before and after, in ps, all from ``make check-timing`` on
the databases of ``b3e2862``'s run and from ``base_dft-signoff-9``:

.. list-table::
   :header-rows: 1

   * - Path
     - Check before
     - Check now
     - Sign-off
   * - ``tsv_rx[1279]`` into ``u_quad3``'s ``shift_q[62]``, shift, hold at FF
     - -1.6
     - +7.2
     - +11.0 (to the partition's pin)
   * - ``phy_rx[44]`` to ``tsv_tx[45]``, mission, setup at SS
     - +5.9
     - +5.9
     - +5.2
   * - ``tsv_rx[417]`` into ``u_quad1``'s ``capture_q[32]``, wrapper, setup
       at SS
     - +41.0
     - +20.1
     - +39.7 (to the partition's pin)

Every mode now passes: mission and lanetest setup +3.9 ps and hold
+9.3 ps; wrapper setup +20.1 ps; shift hold +7.2 ps. The planted slow lane
still fails the check (-162.5 ps against +15.7 ps), and the skew check,
which shares the script, gives the same figures as before.

What is left between the two:

* The shift hold differs by 3.8 ps. Of that, 1.6 ps is the reference
  register at FF: the check holds both corners in one session and takes the
  register nearest the mean at both, where sign-off's FF session took the
  one nearest at FF. The rest lies between the partition's FF view and its
  flat netlist.
* The wrapper-mode held-word bound is 29.4 ps tighter in the check
  (946.3 against 975.7 ps). The constraints take the least offset between
  the two trees' means over the corners of the session, which is the FF
  offset (57.2 ps) in the check and the SS offset (86.7 ps) in sign-off's
  SS session. The check is the more pessimistic there by design of the
  constraints. Timed one corner a session, the gap is 2.4 ps (section "One
  corner a session").

One corner a session
--------------------

``make check-timing`` now times each mode in two layout-tool sessions, one
with the SS cells alone and one with the FF cells alone (``CHECK_CORNERS``
in ``scripts/linked_design.tcl``), as sign-off times each corner, and writes
each session's reports into ``build/checks/timing/ss`` and ``ff``. Two
things followed the corners of a session before:

* The held-word bound of wrapper and mission modes (``base_dft.sdc``) takes
  the least offset between the two trees' mean arrivals over the session's
  corners. With both corners loaded that was the FF offset.
* The top's reference register was the one nearest the mean at both
  corners, where each of sign-off's sessions takes the one nearest at its
  own corner.

In a one-corner session the constraints ask for the mean arrival without
naming a corner; ``linked_design.tcl`` then answers with the top's measured
mean of that corner. A first run without that answer took sign-off's
procedure's mean over the flat netlist and gave a bound of 951.5 ps; it was not kept.

The same databases as the release run of ``runs/release_1_2.rst`` (section
"The run on a new machine"), sign-off from ``base_dft-signoff-11``, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Both corners in one session
     - One corner a session
     - Sign-off
   * - wrapper, setup at SS, ``tsv_rx[417]`` into ``u_quad1``'s
       ``capture_q[32]``
     - +20.1 (bound 946.3)
     - +47.1 (bound 973.3)
     - +39.7 (to the partition's pin; bound 975.7)
   * - shift, hold at FF, ``tsv_rx[1279]`` into ``u_quad3``'s
       ``shift_q[62]``
     - +7.2
     - +8.5
     - +11.0 (to the partition's pin)
   * - mission, setup at FF, worst
     - +59.5
     - +39.0 (``phy_rx[1214]`` to ``tsv_tx[1215]``)
     - +40.8
   * - mission, setup at SS, worst
     - +3.9
     - +3.9 (``phy_rx[830]`` to ``tsv_tx[831]``)
     - +5.2
   * - shift, setup at FF, worst
     - +1,384.0
     - +1,361.8
     - +1,367.8
   * - wrapper, setup at FF, worst
     - +227.8
     - +227.8
     - +221.9

Every mode still passes, the sampled lanes read as before (setup +7.7 to
+16.4 ps at SS, hold +38.3 to +41.0 ps at FF), and the planted slow lane,
now timed in an SS session, still fails (-162.5 ps against +15.7 ps). The
skew check shares the script and keeps both corners in one session; its
figures are unchanged. The four modes take about five minutes in all, as
before.

What is left between the check and sign-off: the held-word bound differs
by 2.4 ps, the difference between the check's means (525.9 and 441.7 ps at
SS) and sign-off's (530.2 and 443.5 ps). The wrapper path now reads 7.4 ps
above sign-off's worst wrapper figure, which ends at the partition's pin on
its timing view; the shift hold reads 2.5 ps below. Both lie between the
partition's view and its flat netlist, and were not traced further.
