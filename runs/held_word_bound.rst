Held-word bound of the lane inputs at the top
=============================================

In mission and lane test modes a lane input launched on core_clk reaches the
partition's boundary captures on wrck only as a held word, bounded at one
core period from each tree's own mean arrival. The release run
(``base_dft-signoff-5``) missed that bound by up to 6.2 ps on four ends,
``phy_rx[66]`` of each partition, where the partition's own run met it.

Cause
-----

The top counts the bound from the spine's mean wrck arrival, which the
partitions' wrck registers lead by about 35 ps, and the partition's view adds
its own part. On the release layouts the layout tool read the partition's
worst capture of ``phy_rx[66]`` at +47.3 ps against the partition's own bound,
and sign-off read the top's at -6.2 ps, a gap of about 54 ps. Inside the
partition the branch after the lane's delay cell ran through a BUFx2 in LVT
(``rebuffer9124``), fanout 3 and 26 fF, at 174 ps of slew and 43.8 ps of wire
after it:

.. code-block:: none

   u_channel_0.u_path.g_input[66].u_phy.u_delay/Y (HB3xp67_ASAP7_75t_R)   67.2  796.5
   rebuffer9124/Y (BUFx2_ASAP7_75t_L)                                    72.0  868.6
   _071347_/A2 (OA222x2_ASAP7_75t_SL)                                    43.8  912.4
   u_channel_0.u_boundary.shift_q[133]$_DFF_P_/D                               994.4
   slack (MET)                                                                  47.3

Repair left it, since the partition alone meets the bound with room.

Fix
---

The lane ECO (``flow/lane_quad/eco.tcl``) now takes every lane input whose
worst path into a wrck register has under 60 ps of slack at SS, and gives each
free cell after the delay cell on that path the SLVT flavour of its cell. The
flavours share one layout, so no wire moves and no routing is redone. A swap
that would take hold at FF under 10 ps, or under what it was, is taken back.
On the release database one cell changed (``rebuffer9124`` to
``BUFx2_ASAP7_75t_SL``), and none was taken back. The delay cells keep their
flavour, since their delay is the capture branch's hold.

Results
-------

The partition's figures are from a layout-tool session on the release final
database in mission constraints, before and after the one swap made in that
session, which is the change that ``lane_quad-route-8`` makes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Run
   * - partition, ``phy_rx[66]`` into ``shift_q[133]``, SS (ps)
     - +47.3
     - +66.0
     - ``lane_quad-route-7``, ``lane_quad-route-8``
   * - partition, worst lane input into a wrck register, SS (ps)
     - +47.3 (``phy_rx[66]``)
     - +65.9 (``phy_rx[318]``)
     - ``lane_quad-route-7``, ``lane_quad-route-8``
   * - top, setup WNS of the final stage, layout tool (ps)
     - -6.4
     - +3.3
     - ``base_dft-final-7``, ``base_dft-final-9``
