Global routing overflow at the tracker
======================================

The first global route of the clock-tree database, with layer adjustments of
0.45, 0.35, 0.1 and 0.1 on met1 to met4 and signals held to met1 to met4, was
still removing overflow after 25 of 50 extra iterations and 35 minutes, each
iteration slower than the one before::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 25/50

It was stopped. A trial with five iterations and the overflow allowed showed
where the demand lies::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            583523        219782           37.66%            14 /  1 / 24914
   met2            662211        267566           40.40%             2 / 14 / 19828
   met3            688536        220217           31.98%            11 /  2 / 14997
   met4            464339        110841           23.87%             2 /  8 / 7618
   Total          2398609        818406           34.12%            29 / 25 / 67357

Cause
-----

The overflow of the congestion report, summed in bins of 250 by 100 um, lies
almost entirely in two places. Most of it (up to 6,000 a bin) is in the north
band between x = 2,000 and 2,750 um, which is the seam tracker's guided
region. The rest runs down the west central channel and over the calibration
grid between x = 1,500 and 2,750 um, where the live path and lane 0 cross the
macro row. The 250 um bins elsewhere along the strip show no overflow.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 1,750
     - x 2,000
     - x 2,250
     - x 2,500
     - x 2,750
   * - 1,000 to 1,100
     - 0
     - 1,820
     - 1,566
     - 485
     - 1,612
   * - 900 to 1,000
     - 0
     - 3,830
     - 3,588
     - 1,059
     - 2,537
   * - 800 to 900
     - 135
     - 5,100
     - 5,961
     - 2,745
     - 582
   * - 300 to 700 (macro row)
     - 347 to 591
     - 348 to 1,183
     - 662 to 2,523
     - 983 to 1,682
     - 24 to 113

In the placement that these runs started from, the tracker holds 11,135 cells
in its region at about 57% cell density (73% with the placement padding). Its
backing array (65 entries of 18 bits) and the read and compare logic of 32
records need more tracks than the region provides, whatever the layer
adjustments, since the whole strip uses only 34% of its routing resources.

Fix
---

Not in the routing stages. The tracker region needs a lower density or a
larger area at placement, or routability-driven global placement over it.
Until then the global routing stage keeps the overflow after ten iterations
and writes its congestion report, and the detailed routing stage refuses to
start while that report lists any overflow (ROUTE_WITH_OVERFLOW=1 overrides
this for a trial).

The global routing stage with ten iterations ended with less overflow but the
same places, and with the slack that the detours leave::

   Total          2398609        764460           31.87%            23 / 27 / 53343
   worst slack max -7.06
   worst slack min -1.47
   tns max -6859.94

Its repair_timing started from -9.66 ns after repair_design and legalization
and was stopped, as was a detailed routing trial on the five-iteration global
route (DRT seed 7, six threads)::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 108049 violations.
       elapsed time = 00:14:48, memory = 3915.39 (MB).

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - WNS (ns)
     - worst hold (ns)
   * - five iterations, no repair
     - 67,357
     - not measured
     - not measured
   * - ten iterations, stage
     - 53,343
     - -7.06
     - -1.47

Not checked
-----------

The hold miss of 1.47 ns at ff with global route parasitics, against +0.04 ns
after the tree, was not traced. The antenna repair, the incremental routes
after repair and the stage's last reports never ran, so the rest of the global
routing stage and all later stages are untested.

Next run
--------

A placement with the tracker region at 40% and the other logic at 45% density
lowered the overflow of a five-iteration global route only from 30,204 to
29,427 and cost the tracker loop 0.45 ns, so placement stays at 45% and 0.6
(see the placement density record). The overflow over the calibration grid and
at the west channel mouth needs a floorplan change; routability-driven
placement and soft blockages at the channel mouths were not tried.
