Timing views, one corner a session
==================================

Both levels write each corner's timing view in a layout-tool session that
has only that corner's cells loaded (``flow/lane_quad/views.tcl`` for the
partition, ``scripts/handoff_corner.tcl`` for the hand-off of both), from
constraints without the ``set_driving_cell`` lines. A view written with
several corners loaded can take another corner's figures, which hides hold
misses where the view is used. Until now nothing checked the written
views for it. ``make check-view-corners`` now does, on the hand-off views of
both levels, and ``make signoff`` runs it among its checks.

The check
---------

``scripts/view_corners.py`` reads a level's SS, TT and FF views and compares
every table that follows the corner:

* each timing group's ``cell_rise`` and ``cell_fall`` (combinational arcs,
  clock to output, the clock tree paths), keyed by pin, related pin, timing
  type, edge, condition and place, and the clocks' ``minimum_period`` and
  ``min_pulse_width`` constraints;
* each table's largest value must fall strictly from SS to TT to FF, and
  the FF value must be at most 0.9 times the SS value;
* every table must be in all three views;
* each view's ``nom_voltage`` and ``nom_temperature`` must be those of the
  kit's cells of its corner (read from the kit's INVBUF RVT Liberty file of
  that corner).

A view it cannot read (an unknown line, an unclosed group, no arc, more than
one cell) fails the check as unable to run.

The bad input
-------------

``tests/flow/mixed_corner_view.tcl`` writes lane_quad's FF view as a flow
with two corners would: the SS and FF cells read, one scene each
(``define_scene ss`` and ``ff``), and ``write_timing_model -scene ff``, from
the same database, parasitics and constraints as the real view.
``make check-view-corners-fault`` writes it and runs the check with it as
the FF view, which must fail.

On release 1.2's partition (the final database rebuilt by the run below), the
mixed view differs from the one-corner view in six lines only. The layout
tool wrote the FF delays of every arc, clock to output included, so no slow
clock-to-output showed at the fast corner here; but the mixed
view took the first library's conditions (0.70 V and 25 C for 0.77 V and
0 C) and the SS corner's minimum period of both clocks (831.5 ps for
631.4 ps on ``core_clk``, 598.8 ps for 341.0 ps on ``wrck``). The check
reported::

   views: FF view at 0.7 V and 25 C, the kit's FF cells at 0.77 V and 0 C
   views:   not falling from SS to TT to FF: core_clk from core_clk (minimum_period, fall_constraint): SS 831.5, TT 674.6, FF 831.5
   views:   not falling from SS to TT to FF: wrck from wrck (minimum_period, fall_constraint): SS 598.8, TT 433.1, FF 598.8
   views: FAIL 4 arcs not falling from SS to TT to FF, 0 over 0.9 of SS at FF, 1 views at other conditions than their corner's cells

Results on the release views
----------------------------

On the hand-off views of the run below:

.. list-table::
   :header-rows: 1

   * - Level
     - Tables compared
     - Clock to output
     - Largest FF/SS ratio of a clock-to-output arc
     - Verdict
   * - lane_quad
     - 37,416
     - 6,812
     - ``lnk_dn_grant`` from ``core_clk``: 881.5 / 728.3 / 639.0 ps (0.72)
     - pass
   * - base_dft
     - 122,644
     - 24,944
     - ``tsv_rep_valid[14]`` from ``wrck``: 910.2 / 697.3 / 578.1 ps (0.64)
     - pass

The views were written by the whole ``make signoff`` run of ``5aa0d24`` on
the release 1.2 layouts (``runs/release_1_2.rst``, section "The run on a new
machine"), and the check was run on them from ``ab1a03e``. Release 1.3's
whole run, on the same layouts, gave the same counts and verdicts
(``runs/release_1_3.rst``).
