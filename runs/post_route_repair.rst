Repair after routing
====================

The integration build (runs/integration_build.rst) left timing and electrical misses that repair on the routed database can reach: hold at tt and ff on four scan paths between the head stores, slew on 145 pins at ss, the calibration grid's dout1 pins over their capacitance limit, and setup at ss. The flow had no stage for that. The repair stage 5_3_fix (``flow/fix.tcl``) now sits between detailed routing and the final stage, and the final stage reads its database.

The stage
---------

The stage times the routed database on parasitics extracted with the kit's rules and cut resistances at each corner, as the final stage does. The extraction runs in a session of its own (``flow/extract.tcl``), because in the stage's session it rewrote the routed wires, and the DEF written after it held 337 rectangles where the one written before held 5,839, most of them the router's patches. With those SPEFs the stage reads exactly sign-off's figures before repair. It then runs repair_design (20% slew and capacitance margin), repair_timing for setup (0.05 ns) and for hold at ss, tt and ff (0.02 ns, derived in doc/plan.rst, Derivation of sizes and margins), and puts a delay cell on any endpoint that hold repair leaves. Only new and resized cells are legalized, the wires of every net whose pins changed or moved are destroyed, and those nets are routed globally and in detail with the routing stage's settings, followed by the same antenna rounds, filler cells, global_connect and the supply check.

Three traps of the routed database shaped the script:

* The guides stored with the routed database miss pins on 57 nets. Repair from global-route estimates stopped on one (``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout_0_leaf_16/X'``), and setup repair with the incremental global route open stopped too (``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``). Repair therefore estimates changed nets from their placement and runs without the incremental route. A plain global_route afterwards routes only the nets that have no wires.
* The legalizer's padding check failed at ``u_front/u_classifier/_4988_`` in the routed placement (DPL-0011), so the tie cells get no padding in this stage.
* Detailed routing stopped on ``[ERROR DRT-1231] Pin u_front/u_tracker/backing_valid\[34\]$_DFFE_PN0P_/RESET_B does not have access point``, a net that repair had not touched. The stage destroys the wire of each such net, routes it globally and starts the route again. One retry was needed.

Test run
--------

The stage ran on commit bbaaa19 (the commits after it change comments and documents only) on a copy of the integration build's routed database, in a build folder of its own::

   ROUTE_ITERATIONS=1 ANTENNA_ROUTE_ITERATIONS=1 make build/fixtest/6_final.odb FLOW_BUILD=build/fixtest \
     THREADS=6 STAGE_THREADS_5_3_fix=6 -o build/fixtest/5_2_route.odb -o build/fixtest/5_2_route.sha
   signoff run signoff/shrew_sbc.toml --only timing -D flow=build/fixtest --out build/signoff/fix -j 6

The two iteration variables cap detailed routing at one iteration for the main pass and one for the antenna round, in place of the 8 and 2 that the stage takes over overflow. The real build does not set them. ``-o`` keeps make from rebuilding the stages before routing, whose inputs have changed since that build. The stage and the final stage took 27 minutes 49 seconds at six threads, and the timing group of the sign-off 259 seconds.

The repair itself::

   [INFO RSZ-0039] Resized 357 instances.
   [INFO RSZ-0038] Inserted 69 buffers in 224 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   0 delay cells on endpoints that hold repair left
   repair added 80 cells, resized 392 and removed 11
   1306 nets to route again

Hold repair left no endpoint, so the delay cell step inserted nothing. The legalizer moved no cell by more than 23.1 um. The antenna round's repair inserted 397 diodes and then stopped in its own global route (``[ERROR GRT-0183] Net net6511: heap underflow during 3D maze routing``), and the stage routed the diodes globally before the routing pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - integration build, sign-off
     - stage after repair, placement estimates
     - stage after routing, own extraction
     - sign-off on the repaired database
   * - setup at ss (ns)
     - -0.936 (40 endpoints, 5.52 in all)
     - -0.160
     - -0.883
     - -0.883 (141 endpoints, 38.59 in all)
   * - setup at tt, ff (ns)
     - +2.214, +3.294
     - +2.447, +3.429
     - +2.433, +3.419
     - +2.433, +3.419
   * - hold at ss, tt, ff (ns)
     - +0.070, -0.095, -0.053
     - +0.214, +0.067, +0.025
     - +0.202, +0.088, +0.027
     - +0.202, +0.088, +0.027
   * - pins over the slew limit at ss, tt, ff
     - 145, 14, 3
     - 43 (all corners)
     - 202 (all corners)
     - 202, 28, 8
   * - pins over the capacitance limit
     - 8 (calibration grid dout1)
     - 0
     - 1
     - 1 (rebuffer8311/X, 215.3 fF for 198.7)
   * - routing violations
     - 11,003 (sign-off's routing check)
     -
     - 34,697 (the router's own count)
     - not run

Hold now passes at every corner in both modes, and the calibration grid's dout1 pins are within their limit. The stage's hold figure at ff moved by 2 ps between the placement estimates and the extraction after routing, well inside the 0.02 ns margin. Setup after repair reached -0.160 ns on estimates, but routing with one iteration gave most of it back. The worst path is now ``u_front/u_tracker/op_key[3]`` to ``u_front/events[9]``, which repair had not changed, and 141 endpoints miss. The capped routing left 34,697 violations in place of the database's 11,003, and its detours in the tracker's band lengthened nets that the repair had left alone. The slew count rose for the same reason and from the antenna round's diodes (the worst pin, ``u_merge/_5821_/A`` at 1.923 ns, carries six of the new diodes).

Not checked
-----------

The stage was not run with the routing stage's 8 and 2 iterations at 14 threads, so its routing result, its run time and the setup and slew figures that a full route gives are unknown. The test's database is not a result: it has 34,697 routing violations. Only sign-off's timing group ran on it. Routing, antenna, DRC, LVS, power, IR and the equivalence of the final netlist were not checked, and ``make check-targets`` and the two timing logs of ``make final`` were not run. The clock checks are unchanged (clock slew 173.0 ps at tt on 4 pins). The stage was never run from a full ``make signoff``, since the stages before routing would be rebuilt on the present floorplan.
