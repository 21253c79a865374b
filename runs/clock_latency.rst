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

Trial: gates moved, the tree's buffers kept
-------------------------------------------

The same moves were made again with the buffers that the tree builder had
left on the gates' old nets kept in place, so that no dangling buffer was
destroyed before repair. The repair then ran to its end, but after the tree
the design read WNS -0.41 ns and TNS -6.9 ns at ss with placement parasitics,
against -0.19 ns and -1.85 ns for the committed tree, so the moves were not
kept. The skew of that trial's tree was not counted, and its effect at global
route was not measured.

Trial: where the spread comes from
----------------------------------

On the placed database of commit 8c09b9d, the tree stage was run up to the
first legalization after the tree, and the rising arrival of core_clk at
every register and macro clock pin was read at ss with placement parasitics
before and after that legalization (10,267 clock pins with those of
apb_clk, whose arrivals are the lowest 1%).

.. list-table::
   :header-rows: 1

   * - point
     - median
     - 99th percentile
     - latest
   * - as the tree builder left it
     - 5.525 ns
     - 5.817 ns
     - 5.954 ns
   * - after legalization
     - 5.640 ns
     - 5.954 ns
     - 6.091 ns

Legalization moved 9 of the 3,509 clock buffers by more than 50 um: the
root buffer of the register tree by 383 um and the five delay buffers that
the builder had put after it by 98 to 311 um, all of them from the top of
the calibration grid at x 2,290 to 2,590 um. That adds about 0.12 ns to
every arrival. The rest of the spread is there before legalization: the
tree builder's own balance over the strip.

The same stage with ``-balance_levels`` gave the same tree (the same path
depths, 20 delay buffers, the same slack after the tree), so that option
was not kept.

On the committed clock-tree database (after repair), read the same way and
grouped by the branch that feeds each pin:

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - earliest
     - mean
     - latest
   * - free-running registers
     - 6,313
     - 5.175 ns
     - 5.669 ns
     - 6.059 ns
   * - the four queue gates
     - 624 to 695 each
     - 4.878 ns
     - 5.319 to 5.531 ns
     - 5.781 ns
   * - the two corrector lane gates
     - 409 and 411
     - 5.082 ns
     - 5.495 and 5.612 ns
     - 5.707 ns
   * - sram clock pins
     - 18
     - 5.505 ns
     - 5.760 ns
     - 6.058 ns

Within one 500 by 300 um bin of the free-running registers the arrivals
still spread by up to 0.46 ns, so the skew is not a gradient along the
strip that a trunk alone would remove: the leaf levels are unbalanced too.

Trial: clock buffers ahead of the gates at global route
-------------------------------------------------------

On the committed clock-tree database, the routing stage was run to its
first global route (the same settings, 701 overflow, WNS -1.68 ns and TNS
-441.7 ns at ss), the mean arrival of each gate's registers was read with
global-route parasitics, and each gate got a chain of clkbuf_16 ahead of its
clock pin, one buffer for each 0.2 ns that its registers ran ahead of the
free-running ones (mean 6.006 ns):

.. list-table::
   :header-rows: 1

   * - gate
     - mean before
     - buffers
     - mean after
   * - u_queue_ef/u_gate
     - 5.389 ns
     - 3
     - 6.189 ns
   * - u_queue_ns/u_gate
     - 5.762 ns
     - 1
     - 5.930 ns
   * - u_queue_nf/u_gate
     - 5.495 ns
     - 3
     - 6.095 ns
   * - u_queue_es/u_gate
     - 5.291 ns
     - 4
     - 6.234 ns
   * - u_lane0/u_gate
     - 5.902 ns
     - 1
     - 5.913 ns
   * - u_lane1/u_gate
     - 5.507 ns
     - 2
     - 6.003 ns

Each buffer added about 0.25 ns rather than 0.2, so three gates ended up
0.1 to 0.2 ns late. After the incremental global route the design read WNS
-2.11 ns, TNS -999.7 ns and hold -0.35 ns, against -1.68, -441.7 and -0.11
before, so the paths that the queues and lanes launch are as critical as
those that they capture, and balancing the gates' means alone made setup
worse. The change was not kept; the trial stopped at its next step with
EST-0104 (inconsistent parasitics state) and that error was not traced.

The worst path at global route after repair in the committed flow runs from
``u_merge/position_column[5]`` through the merge unit, the router and the
merge unit again to ``u_queue_ef/head_slot[8]``: 12.06 ns of logic and
buffered wire, of which 3.08 ns are the six buffers on the wire from the
merge unit to the east queue, against 0.58 ns of clock skew (launch at
5.926 ns, capture at 5.351 ns). Setup there is a matter of
logic depth and distance more than of the tree.

Not checked
-----------

Why the repair crashed after the moves was not traced. The skew and
insertion delay of the committed tree are read again by the targets check on
the final database.
