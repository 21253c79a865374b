Hand-off views of the integration build
=======================================

The views were written from the integration build's final stage (``make signoff`` on commit 7e6a2d1, runs/integration_build.rst) with ``make views THREADS=2 HANDOFF_SOURCE=<that build's flow folder>`` on commit 9c57c46. No flow stage ran. Each target was made on its own to time it.

.. list-table::
   :header-rows: 1

   * - view
     - session
     - time (s)
   * - shrew_sbc.gds
     - copy
     - 0.7
   * - shrew_sbc.lef, shrew_sbc.v, shrew_sbc_pg.v
     - one OpenROAD session
     - 12.2
   * - shrew_sbc_func.sdc
     - OpenROAD, three corners with SPEF
     - 82.8
   * - shrew_sbc_shift.sdc
     - OpenROAD, three corners with SPEF
     - 88.2
   * - shrew_sbc_ss.spef, _tt, _ff
     - copies
     - 0.7 each
   * - shrew_sbc_ss.lib
     - OpenROAD, ss alone
     - 29.1
   * - shrew_sbc_tt.lib
     - OpenROAD, tt alone
     - 26.3
   * - shrew_sbc_ff.lib
     - OpenROAD, ff alone
     - 23.9

The target's own checks passed. Every view is there and not empty, and the clock-to-output of ``lane0_valid`` at the smallest load falls from corner to corner::

   views: clk_core to lane0_valid 6.431 ns in .../handoff/shrew_sbc_ss.lib
   views: clk_core to lane0_valid 3.542 ns in .../handoff/shrew_sbc_tt.lib
   views: clk_core to lane0_valid 2.302 ns in .../handoff/shrew_sbc_ff.lib

The mean clock arrivals that the SDC sessions printed are those of the integration build's timing (core_clk 5.113 ns at ss).

Read back
---------

One OpenROAD session read the kit's LEFs, the abstract and the three models together. The abstract gives a block of 5,161.165 by 1,162.480 um with 337 pins (335 signal, vccd1 and vssd1), and the models read without a warning (the session's only warnings name the kit's fill and tap cells, which have no Liberty view). The same session linked the hand-off netlist, read the functional SDC and the ss SPEF, and gave a worst core_clk setup slack of -0.936 ns, the figure of signoff/pending. It reported 993 drivers without parasitics. They are the two unread address inputs and cell outputs that have no net (for example the buffers ``_03_`` to ``_07_``, whose X pin is not connected).

Driving cells in the model's SDC
--------------------------------

A model at ss was also written from the hand-off SDC with its ``set_driving_cell`` lines kept, in a scratch folder and otherwise by the same script.

.. list-table::
   :header-rows: 1

   * - figure in the ss model
     - with driving cells
     - without (the hand-off view)
   * - clk_core to lane0_valid, rise at 0.5 fF
     - 6.504 ns
     - 6.431 ns
   * - clk_core to shot_ready, rise at 0.5 fF
     - 7.222 ns
     - 7.150 ns
   * - shot_valid hold, rise
     - 3.211 ns
     - 3.659 ns
   * - shot_valid setup, rise
     - 0.805 ns
     - 0.356 ns

With the drivers the model already counts the input drivers' delay, which the chip's own timing adds again, so a chip would read its hold at ``shot_valid`` 0.45 ns easier than it is. The hand-off models therefore come from the SDC without them, as the target writes it.

Views of the build of e5f8e19
-----------------------------

``make views THREADS=2`` on the build of commit e5f8e19 (runs/pin_access.rst)
wrote every view and passed the target's own checks. The clock-to-output of
``lane0_valid`` falls from corner to corner as it must::

   views: clk_core to lane0_valid 6.592 ns in build/flow/handoff/shrew_sbc_ss.lib
   views: clk_core to lane0_valid 3.648 ns in build/flow/handoff/shrew_sbc_tt.lib
   views: clk_core to lane0_valid 2.382 ns in build/flow/handoff/shrew_sbc_ff.lib

The figures in the integration notes were not measured again on these views.

Views of the build of 854d626
-----------------------------

``make views THREADS=2`` on the build of commit 854d626 (runs/second_repair_round.rst)
wrote every view and passed the target's own checks::

   views: clk_core to lane0_valid 6.801 ns in build/flow/handoff/shrew_sbc_ss.lib
   views: clk_core to lane0_valid 3.758 ns in build/flow/handoff/shrew_sbc_tt.lib
   views: clk_core to lane0_valid 2.454 ns in build/flow/handoff/shrew_sbc_ff.lib

The clock-to-output is 0.07 to 0.21 ns longer than in the build of e5f8e19, which was not traced to its cause. The figures in the integration notes were not measured again on these views.

Views of the build of f5e3d22
-----------------------------

``make views THREADS=4`` on the build of commit f5e3d22 (runs/third_repair_round.rst) wrote every view and passed the target's own checks::

   views: clk_core to lane0_valid 6.800 ns in build/flow/handoff/shrew_sbc_ss.lib
   views: clk_core to lane0_valid 3.757 ns in build/flow/handoff/shrew_sbc_tt.lib
   views: clk_core to lane0_valid 2.455 ns in build/flow/handoff/shrew_sbc_ff.lib

The clock-to-output is within 1 ps of that of the build of 854d626.

Views of the build of 2850f8a
-----------------------------

``make views THREADS=4`` on the build of commit 2850f8a (runs/repair_layout.rst) wrote every view in about five minutes and passed the target's own checks::

   views: clk_core to lane0_valid 6.966 ns in build/flow/handoff/shrew_sbc_ss.lib
   views: clk_core to lane0_valid 3.855 ns in build/flow/handoff/shrew_sbc_tt.lib
   views: clk_core to lane0_valid 2.502 ns in build/flow/handoff/shrew_sbc_ff.lib

The clock-to-output is 0.166 ns later at ss than on the build of f5e3d22.

Not checked
-----------

The abstract was not placed in a chip, so the met5 connection of the supply pins and the antenna areas are untried. No flat timing of a chip with the netlist and SPEF against one with the models was run. ``write_timing_model`` sets the derates aside, so the models carry no on-chip variation. The sliver-merge revision has no database and no views.
