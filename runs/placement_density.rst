Placement density and routing overflow
======================================

A global route on the placed database overflowed over the middle of the strip.
Spreading the placement did not move the overflow and cost the tracker loop
0.45 ns, so the densities were kept.

Cause
-----

The netlist without enable flops was placed with the tracker region at 45% of
its own cells and the rest at a target density of 0.6. A probe with the routing
stage's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4),
``global_route -allow_congestion -congestion_iterations 5``, left a total overflow
of 30,204 in its congestion report. Summed in bins of 250 by 100 um, the largest
lie above the calibration grid and at the mouth of the west central channel,
x = 2,250 to 2,750 um and y = 800 to 1,100 um::

   x     y     overflow
   2250  900   2135
   2250  1000  2082
   2250  800   1839
   1500  400   1397
   2500  800   1257

Run
---

The region was sized for 40% of the tracker's cells (1,497 by 218 um) and the
rest placed at 0.45, so that both the tracker and the logic of the central
channels spread out.

.. list-table::
   :header-rows: 1

   * - placement
     - region after repair (%)
     - overflow
     - WNS at ss (ns)
     - tracker loop (ns)
   * - region 45%, density 0.6
     - 58.1
     - 30,204
     - -0.089
     - +1.070
   * - region 40%, density 0.45
     - 53.0
     - 29,427
     - +0.097
     - +0.620

The overflow fell by 3% and stayed in the same bins (the bin at x = 2,250 um,
y = 900 um went from 2,135 to 1,944), while the loop lost 0.45 ns to the wider
region. The demand at the
channel mouth comes from the paths between the north band and the south band
that all pass beside the calibration grid, not from the cell density.

Fix
---

None in the densities, which are back at 45% and 0.6. The channel mouths need
fewer nets through them or more room beside the calibration grid, which is a
floorplan change.

Not checked
-----------

Routability-driven global placement and soft blockages at the channel mouths
were not tried.
