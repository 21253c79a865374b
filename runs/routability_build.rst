Routability build: placement against the global router, antennas on the global route, repair after routing
==========================================================================================================

The build follows the closure build (runs/closure_build.rst). Its RTL and
floorplan are the same. It differs in four places: the queue capture flops
stand at their pins (review row P6), global placement runs in its routability
mode against the global router, antennas are repaired on the global route, and
a repair stage (5_3_fix, runs/post_route_repair.rst) follows detailed routing.
The build ran as ``make route THREADS=4`` with ``ROUTE_ITERATIONS=11``, then
``make signoff THREADS=4 SIGNOFF_FLAGS=--record``, on commit 6cff66c. Its
stages through the clock tree come from probe C below, whose placement ran
the same script with its arguments passed by the environment.

Capture flops
-------------

With the move that picks the nearest face, the 256 queue capture flops stand
20.5 um from their dout pins on average and 43.1 um at most (Manhattan, after
detailed placement), against 320.4 and 576.2 um in the closure build.

Global placement
----------------

The closure build's first global route left two thirds of its overflow at the
calibration grid's south-west corner, where the merge, lane 0, the output
rings and the lane records to lane 1 share the band under the grid. That band
was placed at 40 to 50% cell density, and the routes that found no room there
crossed the corners of the grid and of the NS macro, whose routing cells have
no capacity (389 of the 697 overflow in the stage's report). Global placement
had run on wire length and density alone, with no routing estimate.

Three probes ran the flow from the closure build's synthesis through the
routing stage's first global route at four threads. Overflow is the first
route's total (GRT-0096) and, by place, its congestion report: the merge
corner is x 2,000 to 2,500 um under y 600 um, the west end x 0 to 500 um.

.. list-table::
   :header-rows: 1

   * - probe
     - placement
     - overflow
     - merge corner
     - west end
     - WNS before repair (ns)
   * - closure build (fc02a76)
     - wire length and density, capture flops 157 to 572 um from their pins
     - 526
     - 334
     - 60
     - -1.33
   * - A (21d268d)
     - capture flops at their pins
     - 380
     - 189
     - 78
     - -1.80
   * - B
     - A, routability mode on the placer's own congestion estimate (RUDY), with the routing stage's layer adjustments
     - 571
     - 396
     - 64
     - -1.47
   * - C, kept
     - A, routability mode driven by the global router, with the routing stage's layer adjustments
     - 304
     - 141
     - 60
     - -1.85

The estimate of B inflated cells by 3 to 12% across the block and lengthened
the wiring (726,239 units of demand against 702,146), which crowded the merge
corner further. Driven by the global router, the placer inflated the cells
under overflowing routing cells, by 6% of the cell area outside the regions
and by 22% in the tracker's region, and the cell density at x 2,000 to
2,200 um and y 200 to 300 um fell from 34 and 40% to 26 and 24%.

Antennas
--------

On the closure build a repair round after detailed routing inserted 3,318
diodes and the four routing iterations that followed left their nets detoured.
The repair now runs on the global route, five iterations at a margin of 30%.
Its layer jumpers cleared 430 of 1,491 violations and it inserted 3,595
diodes. Its incremental route then stopped on the overflow (GRT-0232) and left
no global route, so the stage routes again and the antenna check that follows
reports what is left.

After the repair of the stage, setup at global route is -0.42 ns (TNS
-22.4 ns) and hold +0.03 ns, against -0.73 and -71.2 ns in the closure build.
The worst paths run from the router's live register through the merge and
back through the router into the merge's fresh count, and from the settings
link into the calibration grid's link, with the launching clock 0.66 ns later
than the capturing one.

Detailed routing
----------------

Run without a cap, the router went down faster than in the closure build,
but again slowed once the violations gathered in a few places, and its
eleventh iteration took 10.6 minutes::

   33108 17402 15674 2590 906 761 732 728 722 718 695 691

That run was stopped in its twelfth iteration, and the stage was started
again with ``ROUTE_ITERATIONS=11 ANTENNA_ROUTE_ITERATIONS=4``, which
repeated the same twelve iterations. Its antenna check then found 481 nets
over the rule. The repair inserted 1,824 diodes and stopped in its own global
route (GRT-0183, a heap underflow), and the four routing iterations that
followed left 1,367 violations, 7 antenna nets and 60 nets without a route,
so the stage stopped without a database::

   [INFO ANT-0002] Found 481 net violations.
   [INFO GRT-0015] Inserted 1824 diodes.
   antenna repair stopped: GRT-0183
   7298 2194 1883 1387 1367
   Error: droute.tcl, 60 nets are left unrouted

In the closure build the same round had raised the violations from 785 to
2,308. Over overflow the routing stage now leaves the antennas to the repair
stage, whose round routes globally again after a repair that stops, and the
stage was run a third time with ``ROUTE_ITERATIONS=11``.

The third run repeated the twelve iterations and wrote the database with 691
violations. Its antenna check, before any repair after routing, found 489
nets over the rule.

Repair after routing
--------------------

The repair stage (flow/fix.tcl) timed the routed database on its own
extraction. Setup at ss was -0.424 ns, where the closure build's sign-off
read -2.380 ns, and hold +0.042 ns at ff. The repair added 76 cells, resized
354 and removed 13, and 1,228 nets were routed again (global route overflow
8). Eight routing iterations brought the violations back to 678. The antenna
round that follows then inserted 1,834 diodes and stopped in its own global
route (GRT-0183), the stage routed globally again, and its two routing
iterations left 2,975 violations and 73 antenna nets::

   before slow setup -0.424 hold 0.168
   before fast setup 4.137 hold 0.042
   repaired slow setup 0.055 hold 0.168
   repaired fast setup 4.065 hold 0.042
   8828 1947 1732 759 695 682 680 680 678
   [INFO GRT-0015] Inserted 1834 diodes.
   antenna repair stopped: GRT-0183
   19738 3540 2975
   after slow setup -0.562 hold 0.118
   after typical setup 3.059 hold -0.012
   after fast setup 3.890 hold -0.046

The antenna round undid most of what the repair and the eight iterations had
gained: hold and setup fail again on the nets that the diodes and the short
routing left detoured, as after the closure build's round.

A probe of the same stage without its antenna round, on the same routed
database at eight threads, ended with the 678 violations and 489 antenna
nets, setup -0.382 ns and hold -0.233 ns at ss (-0.147 at tt, -0.091 at ff)
and 139 pins over the slew limit, many of them on antenna diodes from the
global route's repair. So the antenna round is not the only cause: the 1,228
nets that the repair stage routes again, timed from their placement during
the repair, come back from a router that still fails in the same corners
with delays that the repair did not see.

Sign-off report
---------------

``SIGNOFF FAIL``. Passed: design, size, structure, equiv, bench, coverage,
placement, crossings, grid, gatesim, rtl, corners, macros, power, ir, clocks,
constrained, exceptions, sdc, mutants, goals. Failed: parasitics, because six
nets of the core clock trunk (clk_core_root and five trunk nets north of the
grid) are open, and record, whose pending row had nothing left to match once
the run wrote runs/signoff.csv. Open: routing, antenna, drc, lvs, slack,
electrical. The run's runs/signoff.csv was not committed, since the open
trunk makes its timing figures meaningless as a reference.

.. list-table::
   :header-rows: 1

   * - figure
     - closure build (fc02a76)
     - routability build (6cff66c)
   * - setup at ss, functional mode
     - -2.380 ns, 407 endpoints, 219.1 ns in all
     - -0.562 ns, 180 endpoints, 36.42 ns in all (worst op_key[3] to entry_age[8][0] in the tracker)
   * - hold
     - +0.008 ns
     - -0.046 ns at ff (3 endpoints), -0.012 ns at tt (2), from u_queue_ns enqueue data to u_queue_nf transport scan inputs
   * - router's rule violations; shorts in sign-off's check
     - 1,493; 244
     - 2,184 (817 met1 shorts, 386 met4 minimum-step, 230 met4 spacing); 730
   * - kit's DRC deck
     - 946
     - 993 (758 m4.1, 116 m1.2, 46 m2.2, 40 m4.2)
   * - LVS
     - 73 shorts
     - 386 shorts and 6 opens (the clock trunk)
   * - antenna nets
     - 80
     - 73
   * - slew at ss; dout1 pins over their load
     - 137 pins; 4 pins, 84.9 fF
     - 159 pins (worst 1.55 ns at a classifier buffer with a diode); 2 pins, 31.4 fF
   * - tracker loop slack; core_clk skew at ss and ff
     - 1.109 ns; 0.647 and 0.216 ns
     - 0.083 ns; 1.059 and 0.368 ns (timed with the open trunk)
   * - power on the workload
     - 158.4 mW
     - 159.8 mW

The placement and the repair stage did what they were for: less overflow,
setup at -0.42 ns on the routed database before repair against -2.38 ns in
sign-off before, and +0.055 ns after the repair on its estimates. The build
was then spoiled after routing. Detailed routing still ends in the same
corners with about 700 violations, the nets that the repair stage routes again
come back with delays that the repair did not see, and the repair stage's
antenna round left the clock trunk open. The repair stage no longer has an
antenna round over overflow (commit d80e86c), which has not been built.

The project's scan shift and four-state checks passed, and check-targets
failed the tracker loop (0.083 ns against 1.0) and the core_clk skew at both
corners, all timed with the open trunk.

Not run: a build of commit d80e86c, and a routing stage without overflow.
