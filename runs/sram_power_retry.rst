SRAM power for IR, tried again on release 1.3's databases
==========================================================

The pending row ``sram_power`` holds because the sign-off command counts each
SRAM at what its Liberty view gives and ``power.macro_mw`` can only add to
that. It was tried again with sign-off 1.6d, the version of release 1.3's
run, on that run's databases (the layouts of ``b3e2862``, byte-identical), at
``48f5a27``, whose configurations match release 1.3's:

.. code-block:: none

   signoff run signoff/lane_quad.toml -j 4 --only power --out ...
   signoff run signoff/base_dft.toml -j 4 --only power --out ...

Both passed their power check, with the same totals as release 1.3's whole
runs (39.859 mW and 174.65 mW). ``signoff help settings`` still describes
``power.macro_mw`` as added to each instance of the macro. From each run's
``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Counted (mW)
     - Figure (mW)
   * - ``u_channel_0`` to ``u_channel_2.u_bitmap.u_sram.u_mem`` (256x128), each
     - 3.169
     - 2.4
   * - ``u_channel_3.u_bitmap.u_sram.u_mem`` (256x128)
     - 3.198
     - 2.4
   * - ``u_spare_allocator.u_image_memory.u_mem`` (256x64)
     - 3.155
     - 1.2
   * - ``u_fail_log.u_log_memory.u_mem`` (2048x39)
     - 3.155
     - 2.0

Of each SRAM's power, 3.03 to 3.04 mW is internal power, nearly all of it
the clock pin's energy in every cycle (``runs/base_dft_ir.rst``).
No SRAM can be counted at its figure, so the row stays, and every IR drop of
the README remains an upper bound. The IR checks were not run again, since
the power they read did not change.

Release 1.4
-----------

Sign-off 1.6d's help (section layout) still says that ``macro_mw`` is added
to each instance of a macro. Release 1.4's run (``lane_quad-signoff-16`` and
``base_dft-signoff-14``) counted every SRAM as before: each 256x128 at 3.169
mW (3.198 mW in channel 3), the 256x64 and the 2048x39 at 3.155 mW each. The
row stays.
