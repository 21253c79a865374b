Clock arrival at the registers after the tree
=============================================

The clock-tree database of a trial run of the flow with the floorplan of run
e6 in runs/calibration_grid.rst (the unturned calibration grid) was
read with placement parasitics at ss, and the arrival of core_clk at every
register's clock pin was counted in steps of 0.5 ns.

What the tool reports
---------------------

``report_clock_latency`` gave 1.65 to 5.72 ns, a skew of 4.06 ns. The low
figures are the six clock gates' own clock pins, which it counts as sinks:
the tree builder hangs each gate near the root, and the registers behind a
gate follow 1.9 to 3.4 ns later, through the gate and the gate's own tree.

.. list-table::
   :header-rows: 1

   * - registers
     - 4.5 to 5.0 ns
     - 5.0 to 5.5 ns
     - 5.5 to 6.0 ns
     - below 4.5 ns
   * - free-running
     - 0
     - 6,116
     - 70
     - 6 (the gates' clock pins)
   * - behind the queue gates (NF, NS, ES, EF)
     - 1,499
     - 1,099
     - 0
     - 0
   * - behind the corrector lane gates
     - 67
     - 729
     - 0
     - 0

The registers therefore spread over about 1.4 ns, and those behind the queue
gates are clocked about 0.5 ns earlier than the free-running ones on
average. The worst setup path at global route in that run, from
``u_merge/old_flag_nf`` through the router to ``u_queue_ef/head_word[13]``,
was launched at 5.89 ns and captured at 4.51 ns, so 1.38 ns of its -1.75 ns
came from the tree.

The insertion delay of 5.0 to 5.9 ns is set by the H-tree over the 5.1 mm
strip: twelve levels of clkbuf_16 from the north centre to the east queues,
whose buffers legalization moves off the macros, so that the trunk runs up
and down across the macro row (y 656, 656, 938, 704, 683, 582, 868 and 612 um
from the first level to the leaf of ``u_queue_ef/enqueue_data[0]``).

Trial: gates moved onto the register tree
-----------------------------------------

Each gate's clock pin was moved to the register tree's node whose arrival,
with the gate and its own tree, would bring its registers to the mean
arrival of the free-running ones (5.30 ns), in two passes. The moves were
made (for example ``u_queue_ef/u_gate`` from ``clknet_1_1_0_clk_core_root``
to a node 3.43 ns before its registers' target), but the timing repair that
followed stopped with a segmentation fault, so the change was not kept and
its effect on the skew was not measured.

Not checked
-----------

Why the repair crashed after the moves was not traced. The skew and
insertion delay of the committed tree are read again by the targets check on
the final database.
