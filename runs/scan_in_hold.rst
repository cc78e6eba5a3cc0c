Scan-in hold at the top, flat
=============================

Once the flat timing check counted the output hold budgets as sign-off does
(``runs/timer_correlation.rst``), one real miss was left on the release
netlists: in shift mode at FF, ``scan_in[17]`` into the spine's first chain
register, ``u_link_master.west_req_wdata[7]`` SI, at -2.6 ps. Sign-off of the
top read the same path at +8.3 ps (``base_dft-signoff-5``).

Cause
-----

The scan inputs' budget counts from the mean wrck arrival at the registers.
Flat, that mean is set by the partitions' 36,000 registers, and the check's
reference register (``u_quad0/u_channel_3.u_compare.capture_q[62]``) sees
wrck at 297.6 ps early at FF. The top, timed on the partitions' views, sees
only its own 1,539 registers, and its reference sees wrck at 308.3 ps on the
rebuilt layout. The spine's chain register takes wrck at about 342 ps in both.
The input buffer and the hold buffers also read about 6 ps faster flat than
in the layout's own extraction. The layout repaired the path to +14.4 ps in
its own timing, which is -2.5 ps flat on the same database
(``base_dft-final-8``):

.. code-block:: none

   flat, FF, shift                                  layout tool, FF, shift
   297.6  clock network delay (reference)           308.3
     4.5  scan_in[17] (in)                            5.3
    26.9  scan_in_port_17/Y (BUFx2_ASAP7_75t_R)      30.8
    16.0  hold2679/Y (BUFx2_ASAP7_75t_R)             17.8
    11.6  hold2680/Y (BUFx2_ASAP7_75t_R)             11.6
   -2.6   slack                                      14.4

(The flat column is from the release netlists, whose hold buffers are
``hold2679`` and ``hold2680``; the layout column is from
``base_dft-final-8``, where the same pair is ``hold2571`` and ``hold2572`` on
``west_req_wdata[27]``.)

Fix
---

The route stage's session sets a minimum delay of 12 ps from the scan inputs
to wrck before its hold repair in shift mode. The exception adds 12 ps to
every scan-in path's hold requirement in that session and the later repairs
of the stage, so the repair gives those paths the difference. It is not in
the constraints that sign-off reads. Only two spine paths were under 30 ps
in the layout's timing (``west_req_wdata[27]`` at 14.4 ps and
``west_bist_start`` at 18.8 ps); the partitions' scan inputs had 72 ps or
more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flat shift mode, worst hold at FF (ps), the check's own parasitics
     - -2.5 (``base_dft-final-8``)
     - +2.3 (``base_dft-final-9``)
