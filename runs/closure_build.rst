Closure build: gate enables from registers, the tracker's band and the capture flops
====================================================================================

The build follows the integration build (runs/integration_build.rst) with the
changes that its setup paths and congestion map called for. ``make signoff
THREADS=8`` ran on commit fc02a76, with detailed routing started as
``ROUTE_ITERATIONS=12 ANTENNA_ROUTE_ITERATIONS=4 make route`` (see Detailed
routing). Synthesis gives 52,153 cells (52,497 on the integration build).

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - integration build, setup at ss
     - cause
     - change
   * - u_core_reset/stage2 to u_queue_ef/u_gate GATE, -0.936 ns
     - the reset's release crossed the strip into a clock gate, whose clock arrives about 2 ns before its registers'
     - a local reset-hold register in each queue body and head store keeps the gate open in reset and for one cycle after it (rtl/sbc_queue.sv, rtl/sbc_head_store.sv)
   * - u_front/u_router/marker to u_lane0/u_gate GATE, -0.345 ns
     - the lane's gate opened on in_valid, which comes from the merge's choice late in the cycle
     - stage 8 moves to the free clock with in_valid as its enable, and the gate opens on stages 8 to 10 (rtl/sbc_corrector.sv)
   * - u_front/u_tracker/op_key[2] to u_front/events[9], -0.609 ns; shot_data[57] to events[11], -0.530 ns
     - the front's event registers lay up to 2 mm west, beside the status counters that read them
     - the event registers join the front region
   * - u_queue_nf lower macro dout1 to its capture flop, -0.478 ns
     - the capture flop lay 16 buffers from its pin, with half a cycle to reach it
     - queue capture flops are moved to their pins after global placement (but see P6 below)
   * - op_key[6] to u_front/u_router/skid_live, -0.10 ns
     - the tracker's registers joined tap 4, which parts from the router's at the root
     - the tracker's registers join north tap 3 by the region's west edge

Each queue macro's port 0 only writes, but its wrapper kept 32 capture flops
that fed nothing. They are gone (256 flops, parameter PORT0_READ), and the dout0
pins pass through to an unconnected output, because a constant output cost a
buffer per bit in synthesis (52,417 cells with the constant, 52,153 without).
The bench (16 runs), coverage and mutants pass on the new RTL (``make
function``).

Floorplan probes
----------------

Each probe ran synthesis through the routing stage's global route at four
threads. Overflow is that route's congestion report, by place; the tracker's
band is x 2,500 to 3,000 um north of the grid, the merge corner x 2,000 to
2,500 um south of y 650 um, the NS channel x 1,500 to 2,000 um north of
y 650 um. WNS is the first global route's, before repair.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - overflow
     - tracker band
     - merge corner
     - NS channel
     - WNS (ns)
   * - integration floorplan (c3f27fe)
     - grid four cells lower, tracker region 633 um at 32%
     - 452
     - 301
     - 166
     - 6
     - -1.17
   * - P1 (84f4049)
     - gate enables from registers, event registers in the front region, tracker region across the grid (683 um), every capture flop moved after global placement, the queues' unread port 0 flops included
     - 1,104
     - 127
     - 555
     - 164
     - -1.23
   * - P2
     - P1 with the grid eight cells lower
     - 1,183
     - 14
     - 659
     - 164
     - -1.32
   * - Q1 (6ba602a, 5641380)
     - no port 0 capture flops in the queues, the calibration grid's capture flops left to the placer, grid six cells lower
     - 507
     - 10
     - 323
     - 12
     - -1.59
   * - Q2, kept (39a7f69)
     - Q1 with the grid eight cells lower
     - 526
     - 7
     - 334
     - 11
     - -1.33

The wider tracker region and the lower grid emptied the tracker's band: four
cells lower it kept 127 to 301 overflow, eight cells lower 7 to 14. The
unread port 0 flops, set against the macros' west faces, filled the channel
between the NS macros (164), and a row of the calibration grid's capture flops
under its south face crowded the merge's corner. Without them the overflow fell
to about 500, but the merge's corner still holds two thirds of it, and lowering
the grid from six to eight cells moved a little of it from the tracker's band
into the band under the grid.

The review of this change (rows P6 to P9 of doc/design_review.rst) found that
the capture flop move never matched a face: the dout pins lie inside the macro
outline, so every queue's 32 flops went to one point above its macro's north
corner and were legalized 157 to 572 um from their pins. Every probe above and
the build below were placed so. The move now picks the nearest face (commit
8b2f666), which has not been built.

The kept floorplan's first global route leaves 526 overflow, 7 in the tracker's
band, 334 at the calibration grid's south-west corner, where the merge, lane 0
and the lane records to lane 1 share the band under the grid, and 60 at the
west end. After repair the stage's report lists 697 in 620 routing cells, and
setup is -0.73 ns (TNS -71.2 ns) with hold +0.05 ns.

Detailed routing
----------------

With the overflow the routing stage now runs to no violation. It fell from
34,815 violations after the first iteration to 785 after the thirteenth, at
2 to 9 minutes an iteration, and the iterations slowed as the violations
gathered at the grid's south-west corner::

   34815 18491 15803 3058 1353 1142 1101 1061 1028 954 880 805 785 761

That run was stopped in its fourteenth iteration to leave time for the rest of
the build, and the stage was started again with 12 iterations and antenna
rounds of 4. Its antenna check then found 959 nets over the rule, one repair
round inserted 3,318 diodes, and the 4 routing iterations that followed left
2,308 violations (777 met4 minimum-step, 513 met4 spacing, 769 shorts on met1
to met4), 80 nets still over the antenna rule::

   [INFO DRT-0199]   Number of violations = 785.
   [INFO ANT-0002] Found 959 net violations.
   [INFO GRT-0015] Inserted 3318 diodes.
   [INFO DRT-0199]   Number of violations = 2308.
   [INFO ANT-0002] Found 80 net violations.

Sign-off report
---------------

``SIGNOFF FAIL``. Passed: design, size, structure, equiv, bench, coverage,
placement, crossings, grid, gatesim, rtl, parasitics, corners, macros, power,
ir, constrained, exceptions, sdc, mutants, goals. Failed: clocks, only because
its pending row now has nothing to match (clock slew passes), and record,
because runs/signoff.csv holds the integration build's figures. Open: routing,
antenna, drc, lvs, slack, electrical. Not applicable: lock (the build ran in a
checkout without the locked limits beside it), frozen, rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - figure
     - integration build (7e6a2d1)
     - closure build (fc02a76)
   * - synthesised cells; logic cells in the final database
     - 52,497; 64,691
     - 52,153; 63,939
   * - setup at ss, functional mode
     - -0.936 ns, 40 endpoints, 5.52 ns in all
     - -2.380 ns, 407 of 26,734 endpoints, 219.1 ns in all
   * - hold, every mode and corner
     - -0.053 ns at ff, -0.095 ns at tt
     - +0.008 ns
   * - tracker loop slack at ss
     - 0.637 ns
     - 1.109 ns
   * - core_clk insertion and skew at ss; at ff
     - 5.677, 0.912 ns; 2.068, 0.312 ns
     - 5.346, 0.647 ns; 1.939, 0.216 ns
   * - clock slew at tt over 150 ps
     - 4 pins
     - none
   * - router's rule violations and shorts in sign-off's check
     - 11,003
     - 1,493 and 244 shorts
   * - kit's DRC deck
     - 2,335
     - 946 (756 m4.1, 89 m1.2, 50 m4.2, 40 m2.2, 11 of three other rules)
   * - LVS
     - 504 shorts
     - 73 shorts (one of them vccd1 to vssd1 at 19.55, 580.72 um) and 33 wires touching the calibration grid's met1 at its south-west corner
   * - antenna nets
     - 63
     - 80
   * - slew over the limit at ss; dout1 pins over their load
     - 145 pins; 8 pins, 72.6 fF
     - 137 pins, worst 8.3 ns; 4 pins, 84.9 fF
   * - static IR drop, project's check at ss (vccd1)
     - 1.86%
     - 2.27%
   * - power on the workload
     - 158.2 mW
     - 158.4 mW

The reset and lane gate paths, the event registers, the NF capture flop and
the tap split of the integration build no longer appear. Hold passes in both
modes at every corner, the tracker loop keeps its 1 ns reserve, and the
clock's insertion at ss and its slew pass. Setup is worse. Its failing
endpoints start at few nets: 370 at u_head_es/head_word[54] and 23 at
u_link/settings[59], whose paths run through buffers with inputs of several
nanoseconds' slew (u_front/u_classifier/_2988_ takes 4.15 ns). The worst slew,
8.3 ns at u_queue_ns/transport_data[0][35] with antenna diode ANTENNA_1120 on
the same net, points at nets that the antenna round gave diodes and that the
four routing iterations after it left detoured. The flow has no repair after
detailed routing, so nothing mended them. The routing, DRC and LVS faults lie
mostly at the calibration grid's south-west corner (the merge's corner), in
the tracker's band near x 2,560 um and in the APB corner.

The project's own checks passed scan shift (9 chains, 10,147 flops) and the
four-state simulation, and each ``-bad`` case failed as it must. ``make
check-targets`` passed 22 of 24 targets::

   PASS tracker_loop_slack_ss_ns 1.109 >=1.0
   PASS core_clk_insertion_ss_ns 5.346 <=5.5
   FAIL core_clk_skew_ss_ns 0.647 <=0.5
   FAIL core_clk_skew_ff_ns 0.216 <=0.2
   PASS ir_drop_vccd1_ss_pct 2.269 <=3.0

Not run: a routing stage with no overflow and no cap, a repair stage after
detailed routing, the signoff record run (runs/signoff.csv still holds the
integration build's figures), and any build of the capture flop fix.
