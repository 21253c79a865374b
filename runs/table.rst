Runs
====

Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with ideal clocks,
scan flops, clock gates, 5% derate and the uncertainty in, on placement
parasitics. Area is the standard-cell area without taps. DRC was not run at
these stages. Overflow, where given, comes from a probe global route with five
congestion iterations and the routing stage's layer adjustments.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - first full netlist
     - 48,118 cells, 40 entries
     - global placement (stitching stopped on ``stage10``, see below)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - scan enable left to repair
     - 46,058 cells, 32 entries
     - repair stopped after 20 min
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - location trees, one legalization
     - 46,058 cells
     - detailed placement
     - -4.403
     - -1519.05
     - -0.07
     - not run
     - not run
     - not measured
   * - repair after legalization
     - 46,058 cells
     - detailed placement
     - -2.84
     - -1118.69
     - -0.06
     - not run
     - not run
     - not measured
   * - cells off the macros
     - 46,058 cells
     - detailed placement
     - -2.81
     - not recorded
     - -0.06
     - not run
     - not run
     - not measured
   * - repair buffers join the tracker region
     - 46,058 cells
     - detailed placement (region at 66.9%)
     - +0.066
     - 0.0
     - -0.06
     - not run
     - not run
     - not measured
   * - tracker region sized at 45%
     - 46,542 cells, 32 entries
     - detailed placement
     - +0.055
     - 0.0
     - -0.06
     - not run
     - not run
     - 638,715
   * - enable flops as edfxbp (enable_flops.rst)
     - 46,499 cells, 32 entries
     - detailed placement
     - +0.098
     - 0.0
     - +0.09
     - not run
     - not run
     - 656,508
   * - no enable flops (enable_flops.rst)
     - 62,357 cells, 32 entries
     - detailed placement, global route probe
     - -0.089
     - -0.25
     - +0.17
     - 30,204 (probe)
     - not run
     - 651,276
   * - no enable flops, region 40%, density 0.45 (placement_density.rst)
     - 62,357 cells, 32 entries
     - detailed placement, global route probe
     - +0.097
     - 0.0
     - +0.17
     - 29,427 (probe)
     - not run
     - 666,842
   * - stock clock tree (clock_tree.rst)
     - 46,486 cells, older tracker RTL
     - clock tree, repair stopped
     - -3.92
     - -3127
     - -1.00
     - not run
     - not run
     - not measured
   * - root buffers, srams on register leaves (clock_tree.rst)
     - 46,486 cells, older tracker RTL
     - clock tree and repair
     - -4.96
     - -2567.30
     - +0.04
     - not run
     - not run
     - 674,710
   * - global route, 50 iterations (global_route_congestion.rst)
     - 46,486 cells, older tracker RTL
     - stopped at iteration 25
     - not timed
     - not timed
     - not timed
     - not reported
     - not run
     - 674,710
   * - global route trial, 5 iterations
     - 46,486 cells, older tracker RTL
     - global route
     - not timed
     - not timed
     - not timed
     - 67,357
     - not run
     - 674,710
   * - global route stage, 10 iterations
     - 46,486 cells, older tracker RTL
     - global route, repair stopped
     - -7.06
     - -6859.94
     - -1.47
     - 53,343
     - not run
     - not measured
   * - detailed route trial on the 5-iteration global route
     - 46,486 cells, older tracker RTL
     - 30% of the first pass, stopped
     - not timed
     - not timed
     - not timed
     - 67,357
     - 108,049 at 30%
     - 674,710
   * - placement regions, commit bbcacf0
     - 62,357 cells, 32 entries
     - global routing with repair (clock tree built; detailed routing not started)
     - -1.427 at global route after repair (-0.15 after the tree, +0.12 placed)
     - -224.3
     - +0.051
     - 6,345 after ten iterations
     - not run
     - not measured
   * - calibration grid unturned, NF_lo mirrored, commit 8f4b85c
     - 62,357 cells, 32 entries
     - global routing with repair; stopped in antenna repair
     - -1.656 at global route after repair (-0.40 after the tree)
     - not read
     - +0.051
     - 1,823 after ten iterations of the stage
     - not run
     - not measured
   * - channels of 200 um beside the grid, commit f250cb1
     - 62,357 cells, 32 entries
     - global routing with repair; the antenna repair's incremental global route stopped (GRT-0232), so commit 913040d moved antenna repair after detailed routing
     - -0.930 at global route after repair (-0.19 after the tree, +0.02 placed; tracker loop +2.033 placed)
     - not read
     - +0.050
     - 701 after ten iterations of the stage
     - not run
     - not measured
   * - first full pass to GDS, commit 7e9a269
     - 62,357 cells, 32 entries
     - GDS and the full sign-off report (detailed routing stopped after 8 iterations and one antenna round of 2)
     - -2.265 extracted, in sign-off (-1.41 at global route after repair, -0.19 after the tree, +0.02 placed)
     - -426.7 extracted (785 endpoints)
     - -0.128 extracted at ff (4 endpoints)
     - 665 after ten iterations of the stage
     - 2,629 (kit deck); 8,939 LEF-rule violations and 2,946 shorts in sign-off's routing check
     - 716,180 (sign-off's cell area)
   * - final stage rerun with per-corner extraction and timing by mode, commit c526e66 (runs/timer_correlation.rst)
     - 62,357 cells, 32 entries
     - final stage and timing on the routed database of commit 7e9a269 (routing not rerun)
     - -2.264 extracted at ss, func (the stage before read +1.51 without parasitics)
     - -425.9 (report_tns)
     - -0.128 extracted at ff (-0.72 before)
     - 665 (unchanged)
     - not rerun
     - not measured
   * - enable flops outside the tracker loop (synthesis_settings.rst, r1)
     - 50,725 cells, 32 entries
     - detailed placement; clock tree stopped in repair (-0.53 after the tree)
     - -0.09
     - -0.46
     - +0.11
     - not run
     - not run
     - 664,704
   * - clock gates outside the tracker loop (synthesis_settings.rst, r2), commit 60c352b
     - 49,084 cells, 32 entries
     - detailed placement
     - +0.10
     - 0.0
     - +0.13
     - not run
     - not run
     - 582,748
   * - clock gates, buf_2 port buffers (synthesis_settings.rst, r3), commit 1f67c9d
     - 49,084 cells, 32 entries
     - detailed placement; clock tree stopped in repair (-6.18 after the tree)
     - +0.10
     - 0.0
     - +0.13
     - not run
     - not run
     - 581,308
   * - clock gates copied by location (synthesis_settings.rst, r4)
     - 49,084 cells, 32 entries
     - detailed placement; clock tree stopped in repair (-3.55 after the tree)
     - +0.10
     - 0.0
     - +0.13
     - not run
     - not run
     - 591,645
   * - no gates behind the RTL's gates (synthesis_settings.rst, r5)
     - 53,949 cells, 32 entries
     - detailed placement; clock tree stopped in repair (-2.64 after the tree)
     - +0.10
     - 0.0
     - +0.08
     - not run
     - not run
     - 615,768
   * - enable flops, buf_2 port buffers (synthesis_settings.rst, r6), commit 463e776
     - 50,725 cells, 32 entries
     - detailed placement
     - -0.002
     - -0.00
     - +0.11
     - not run
     - not run
     - 663,306
   * - planned clock trunk, commit 275cf05
     - 62,357 cells, 32 entries
     - clock tree (``make cts``); global routing not run
     - -0.51 after the tree (-0.19 with the stock tree)
     - -10.19
     - +0.04
     - not run
     - not run
     - not measured
   * - macro row 24 um north on the routing grid, met4 straps in the channels, commits cdf2da4 (to resizing) and 5cb151e
     - 62,357 cells, 32 entries
     - the routing stage's first global route (its repair had not ended when this row was written)
     - -1.92 at global route before repair (-0.72 after the tree, -0.39 placed; tracker loop +1.268 placed)
     - -813.13 at global route before repair
     - -0.25 at global route before repair, +0.03 after the tree
     - 196 after ten iterations of the stage (probe 3,702, against 5,366 for 7e9a269's scripts)
     - not run
     - 697,991 after the tree (697,717 for 7e9a269)
   * - integration build: registered queue transport, synthesis settings, clock trunk, row 24 um north, commit 7e6a2d1 (runs/integration_build.rst)
     - 50,831 cells, 32 entries
     - see runs/integration_build.rst for the sign-off figures
     - -0.23 at global route after repair (-1.49 before; +0.10 placed)
     - -1.50 at global route
     - +0.05 at global route
     - 683 after ten iterations of the stage
     - see runs/integration_build.rst
     - see runs/integration_build.rst
   * - merge region below the calibration grid, tracker on one trunk tap, channel straps 3.2 um, commit a32ea86
     - 50,831 cells, 32 entries
     - global routing, stopped in repair
     - not read after repair
     - not read
     - not read
     - 4,589 after ten iterations of the stage
     - not run
     - not measured
   * - no merge region, calibration grid 27.6 um lower, commit c3f27fe
     - 50,831 cells, 32 entries
     - global routing with repair (clock tree built; detailed routing not started)
     - -0.24 at global route after repair (-1.17 before)
     - -5.46 at global route
     - +0.05 at global route
     - 452 after ten iterations of the stage
     - not run
     - not measured
   * - probe P1: gate enables from registers, event registers in the front region, tracker region across the grid, every capture flop moved, commit 84f4049 (runs/closure_build.rst)
     - 52,409 cells, 32 entries
     - global routing, stopped in repair
     - -1.23 at global route before repair
     - not read
     - not read
     - 1,104 after ten iterations of the stage
     - not run
     - not measured
   * - probe P2: P1 with the calibration grid eight routing cells lower
     - 52,409 cells, 32 entries
     - global routing, stopped in repair
     - -1.32 at global route before repair
     - not read
     - not read
     - 1,183 after ten iterations of the stage
     - not run
     - not measured
   * - probe Q1: no unread port 0 capture flops, grid six routing cells lower, commit 5641380
     - 52,153 cells, 32 entries
     - global routing, stopped in repair
     - -1.59 at global route before repair
     - -175.9 before repair
     - -0.08 before repair
     - 507 after ten iterations of the stage
     - not run
     - not measured
   * - closure build: Q1 with the grid eight routing cells lower, commit fc02a76 (runs/closure_build.rst)
     - 52,153 cells, 32 entries
     - see runs/closure_build.rst for the sign-off figures
     - -0.73 at global route after repair (-1.33 before; +0.06 placed)
     - -71.2 at global route
     - +0.05 at global route
     - 526 after ten iterations of the stage
     - see runs/closure_build.rst
     - see runs/closure_build.rst
   * - repair stage on the integration build's routed database, one routing iteration a pass, commit bbaaa19 (runs/post_route_repair.rst)
     - 50,831 cells, 32 entries; 80 cells added, 392 resized
     - repair stage and final stage; sign-off timing group only
     - -0.883 extracted, in sign-off (-0.160 after repair on placement estimates)
     - -38.59 extracted (141 endpoints)
     - +0.027 extracted at ff, +0.088 at tt
     - not run
     - 34,697 router violations after the capped routing
     - not measured
   * - routability build: capture flops at their pins, placement against the global router, antennas on the global route, repair stage, commit 6cff66c (runs/routability_build.rst)
     - 52,144 cells, 32 entries
     - see runs/routability_build.rst for the sign-off figures
     - -0.42 at global route after repair (-1.85 before)
     - -22.4 at global route
     - +0.03 at global route
     - 304 after ten iterations of the stage
     - 691 router violations after twelve iterations
     - see runs/routability_build.rst
   * - rebuild of 06b638f from an empty build folder (runs/pin_access.rst)
     - 52,144 cells, 32 entries
     - sign-off; 16 clock trunk nets left open by the repair stage
     - -0.382 extracted, in sign-off
     - -23.31 extracted (120 endpoints)
     - -0.233 at ss, -0.147 at tt, -0.091 at ff, with the trunk open
     - 304 after ten iterations of the stage
     - 691 router violations, all at the turned queue macros; 825 in the kit's deck
     - 747,160 in sign-off
   * - turned queue macros on the met3 tracks, commit b1d5e34 (runs/pin_access.rst)
     - 52,144 cells, 32 entries
     - detailed routing, stopped in its tenth iteration
     - -1.22 at global route before repair
     - -239.2 at global route before repair
     - -0.11 at global route before repair
     - 250 after ten iterations of the stage
     - 531 router violations at the ninth iteration (722 in the rebuild)
     - not measured
   * - face bands blocked and 512x32 macros on the met4 lines, commit e5f8e19 (runs/pin_access.rst)
     - 52,144 cells, 32 entries
     - make signoff
     - -0.502 extracted, sign-off
     - -24.96 extracted, sign-off
     - -0.003 at ff, sign-off
     - 251 after ten iterations of the stage
     - none in sign-off's routing, DRC and LVS checks; 22 antenna nets
     - 756,902 in sign-off
   * - second repair round with clock trim, loop sizing and driver buffers, commit 854d626 (runs/second_repair_round.rst)
     - 52,144 cells, 32 entries
     - make signoff
     - -0.380 extracted, sign-off
     - -9.72 extracted, sign-off
     - +0.009 at ff, sign-off
     - 251 after ten iterations of the stage
     - none in sign-off's routing, DRC and LVS checks; 3 antenna nets
     - 760,512 in sign-off
   * - third repair round, gates sized in place on the extraction and late clock sub-branches trimmed, commit f5e3d22 (runs/third_repair_round.rst)
     - 52,144 cells, 32 entries
     - make signoff
     - -0.245 extracted, sign-off
     - -2.95 extracted, sign-off
     - +0.022 at ff, sign-off
     - 251 after ten iterations of the stage
     - none in sign-off's routing, DRC and LVS checks; 2 antenna nets
     - 761,059 in sign-off
   * - mend stage: balance buffers out above late launches, one clock buffer, repeaters on detoured nets, a tie cell per macro pin, commit 9d98a87 (runs/mend_stage.rst)
     - 52,144 cells, 32 entries
     - make signoff, ``SIGNOFF PASS``
     - +0.074 extracted, sign-off
     - 0
     - +0.022 at ff, sign-off
     - 251 after ten iterations of the stage
     - none in sign-off's routing, DRC and LVS checks; no antenna net
     - 761,483 in sign-off
   * - every stage from an empty build folder; mend stage with the clock window without derates, balance buffers trimmed, enable trees rebuilt with the top buffer at the driver, commit e6802a3 (runs/mend_stage.rst)
     - 52,144 cells, 32 entries
     - make signoff, ``SIGNOFF FAIL`` on slack alone
     - -0.085 extracted, sign-off (one endpoint)
     - -0.085
     - +0.022 at ff, sign-off
     - 251 after ten iterations of the stage
     - none in sign-off's routing, DRC and LVS checks; no antenna net
     - 761,495 in sign-off
   * - the same third round; mend stage with gates grown on short paths and buffer pairs within 100 um on five paths to each endpoint, commit f709a0b (runs/mend_stage.rst)
     - 52,144 cells, 32 entries
     - make signoff, ``SIGNOFF FAIL`` on slack alone
     - -0.035 extracted, sign-off (one endpoint)
     - -0.035
     - +0.022 at ff, sign-off
     - 251 after ten iterations of the stage
     - none in sign-off's routing, DRC and LVS checks; no antenna net
     - 761,493 in sign-off
   * - the merge and GRID repairs, every stage from an empty build folder, commit ced934d (runs/repair_build.rst)
     - 52,199 cells, 32 entries
     - make gds and the sign-off's steps, ``SIGNOFF FAIL``
     - -0.925 extracted, sign-off (49 endpoints of the fresh counts)
     - -20.57
     - +0.031 at ff, sign-off
     - 275 in the first global route
     - one open clock trunk net and one antenna net in sign-off; DRC clean
     - 762,110 in sign-off
   * - the fresh counts' and-or form, new routing of nets whose rule the repair takes off, repeaters on far gated clock columns, commit 2850f8a from an empty build folder (runs/repair_layout.rst)
     - 52,593 cells, 32 entries
     - make gds and make base-signoff, ``SIGNOFF FAIL`` on setup and on six pending rows that no longer fail
     - -0.197 extracted, sign-off (78 endpoints behind one head word)
     - -6.40
     - +0.020 at ff, sign-off
     - 837 in the first global route
     - none in sign-off's routing, DRC and LVS checks; no antenna net
     - 770,421 in sign-off
   * - trim stage after the mend stage of 2850f8a, commit 7853b3f (runs/trim_stage.rst)
     - 52,593 cells, 32 entries
     - make -j4 signoff, base ``SIGNOFF OPEN`` (sdc on its pending row)
     - +0.001 extracted, sign-off
     - 0.00
     - +0.020 at ff, sign-off
     - 837 in the first global route of 2850f8a
     - none in sign-off's routing, DRC, LVS and antenna checks
     - 770,370 in sign-off
   * - clock balance on the repair rounds' extractions and the trim stage's loop sizing, on the first repair round of 2850f8a, commit ddcf127 (runs/clock_targets.rst)
     - 52,593 cells, 32 entries
     - make -j4 signoff, base ``SIGNOFF FAIL`` (electrical, one SRAM address pin at 0.837 ns of slew at ss; sdc on its pending row)
     - +0.069 extracted, sign-off
     - 0.00
     - +0.044 at ff, sign-off
     - 837 in the first global route of 2850f8a
     - none in sign-off's routing, DRC, LVS and antenna checks
     - 769,584 in sign-off
   * - route repeaters on every net near the slew limit after the last routing and loads away from wire ends, commit 8a351dc from an empty build folder (runs/mended_build.rst)
     - 52,593 cells, 32 entries
     - make -j4 signoff, base ``SIGNOFF OPEN`` (sdc on its pending row); sliver-merge ECO ``SIGNOFF OPEN`` (setup -2.710 ns at ss, slew, capacitance, antenna and sdc on their rows)
     - +0.037 extracted, sign-off
     - 0.00
     - +0.044 at ff, sign-off
     - 837 in the first global route
     - none in sign-off's routing, DRC, LVS and antenna checks; no pin over a slew limit
     - 769,649 in sign-off

In the first run the stitch stage took ``u_lane0/stage10[1]`` for a
synchronizer's first stage, because it matched ``*stage1*``. It now matches
the register name ``stage1`` exactly.

The clock tree and routing runs started from an earlier detailed placement,
made before the tracker region was sized at 45% from a netlist older than the
last change to the tracker RTL, so sign-off's rtl check fails on their databases.
Their slack is with propagated clocks, on placement parasitics after the tree
and on global route parasitics after global routing.
