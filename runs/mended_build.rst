Build of the mended flow from an empty build folder
===================================================

The flow of commit 8a351dc (route repeaters of runs/slew_repeat.rst, synthesis in ORFS one job at a time) was built from an empty build folder with ``make -j4 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a checkout of that commit. The first command built both revisions to their final stages and GDS, ran the base's sign-off and both revisions' own checks, and was stopped while the sliver-merge revision's sign-off ran. The same command then ran again on the same build folder from a checkout of commit 42e8c81, whose changes after 8a351dc are documents, runs/signoff.csv and the removal of the base's slew row from signoff/pending; the stages' input hashes were unchanged, so it built nothing and ran both sign-offs and both revisions' own checks. Every figure below comes from these two commands, apart from those that name another run.

Stages
------

Stage times of the first command, at eight threads each, with the flow timer's figures on each stage's own extraction (setup at ss and hold at ff in the flow SDC, which leaves scan_en free; slew pins at ss):

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup at ss (ns)
     - hold at ff (ns)
     - slew (pins)
     - routing
   * - synthesis to the clock tree (4_1_cts)
     - 28
     - +0.06 on placement estimates
     - +0.05
     - not read
     - not routed
   * - global route (5_1_groute)
     - 93
     - -1.04 at the end of the stage (-1.72 before its repair)
     - -0.13
     - not read
     - 837 overflow in the first global route (met1 291, met2 193, met3 312, met4 41); 3,761 diodes, 531 nets over the antenna rule at the global route's check
   * - detailed routing (5_2_route)
     - 63
     - not read
     - not read
     - not read
     - 45 violations after its iterations, 527 antenna nets
   * - first repair round (5_3_fix)
     - 29
     - -0.560
     - +0.010
     - 122
     - no violation, 26 antenna nets
   * - second repair round (5_4_close)
     - 32
     - -0.496
     - -0.030
     - 92
     - no violation, 8 antenna nets
   * - third repair round (5_5_size)
     - 23
     - -0.396
     - +0.032
     - 45
     - no violation, 5 antenna nets
   * - mend stage (5_6_mend)
     - 26
     - -0.283
     - +0.029
     - 1
     - no violation, 0 antenna nets
   * - trim stage and its slew rounds (5_7_trim)
     - 12
     - -0.193 after the stage's routing; -0.279 on the extraction that slew round 1 reads
     - +0.029; +0.027 in round 1
     - 0
     - no violation, 0 antenna nets
   * - final stage (6_final)
     - 4
     - not read
     - not read
     - not read
     - GDS written without error or warning

The two builds of 8d9c1df and 8a351dc from the same inputs are byte-identical up to the placed design (3_4_place) and part at the clock tree stage (runs/slew_repeat.rst). The first global route's overflow (837) and diode count (3,761) equal those of the build of 2850f8a.

Route repeaters on this build
-----------------------------

The mend stage placed 23 route repeaters on the third round's extraction, every one reaching all loads beyond its cut, and rebuilt one run of 47 buffers (``u_front/u_router/_0068_``) as a tree of 37. Its own extraction still read one pin over the slew limit, ``u_queue_nf/memory.u_ram_hi/u_macro/addr1[1]`` (net ``u_queue_nf/memory.u_ram_hi/net3963``): the pin that sign-off failed on the build of ddcf127.

The trim stage listed three nets within 0.05 ns of the limit on the mend stage's extraction: that net at -0.09 ns of slew slack, ``u_queue_nf/memory.u_ram_hi/net3966`` (``addr1[0]``, 0.00 ns) and ``net3970`` (``u_queue_nf/transport_data[0][8]``, 0.04 ns). It gave each a repeater (``trim_repeater_08054``, 70 of 70 loads; ``trim_repeater_18055``, 73 of 73; ``trim_repeater_28056``, 12 of 12), took out no run of buffers, grew six gates, resized four gates of the tracker loop (0.892 ns to 1.262 ns on estimates) and gave no register a later clock. Slew round 1 then found no net within the margin and no pin over the limit (``reports/5_7_trim_slew.txt``: 0 0 0), so no further round ran.

Sign-off of the base
--------------------

``SIGNOFF OPEN shrew_sbc (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record``. The one open item is ``limits/shift: set_max_delay: 50 (at most 12.195)`` on its pending row. Before the slew row was removed, the first command's base sign-off ended ``SIGNOFF FAIL`` only on ``nothing fails under the pending row shrew_sbc:electrical:slew/*/ss_100C_1v60: remove the row``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.037 ns at ss in functional mode (``u_link/settings[56]`` to ``u_link/u_calib_link/ack``), +3.232 ns at tt, +4.381 ns at ff; +5.819 ns at ss in shift mode; hold +0.279 ns at ss, +0.094 ns at tt and +0.044 ns at ff in both modes; recovery +3.786 ns at ss, removal +0.119 ns at ff
   * - electrical
     - 0 pins over a slew, capacitance or fanout limit at every corner in both modes; worst slew at ss ``u_queue_ef/memory.u_ram_hi/u_macro/addr0[0]`` 0.598 ns against 0.75
   * - antenna, routing, drc, lvs
     - 0 antenna nets; 0 opens, shorts and rule violations over 64,484 signal nets; drc and lvs pass (SRAMs as black boxes)
   * - ir
     - 0.58% on vccd1 and 0.64% on vssd1
   * - power
     - 161.1 mW on the bench's workload at tt, 39.5 mW of it in the clock, 71.4 mW in the macros
   * - size, goals
     - 52,593 synthesised cells; 50,161 cells without buffers and ties; 1000 records per 1000 cycles, 11 cycles of live latency
   * - every other check
     - passes: lock, design, structure, equiv, bench, crossings, coverage, placement, grid, gatesim, parasitics, corners, macros, rtl, exceptions, clocks, constrained, mutants

The base's own checks (``make own-base``, in both commands) pass 6 of 6: scan shift through nine chains (10,161 flops), the four-state simulation, ``make check-targets`` with all 24 targets, and each ``-bad`` target sees its check fail. ``make check-targets``: 64,758 logic cells in the final database without taps, fillers and diodes; core_clk insertion 5.433 ns and skew 0.405 ns at ss, 1.997 ns and 0.154 ns at ff; apb_clk 1.662 and 0.064 ns at ss, 0.625 and 0.021 ns at ff; tracker loop 1.253 ns; IR drop 2.119% (vccd1) and 2.012% (vssd1) at ss, 1.821% and 1.744% at ff.

Before and after for the slew miss: sign-off's electrical check on the build of ddcf127 failed on ``u_queue_nf/memory.u_ram_hi/u_macro/addr1[1]`` at 0.8374 ns at ss in both modes (runs/signoff.csv as it stood at commit 4b2554d); on this build it passes at every corner in both modes.

Views and figures
-----------------

``make views integration-figures THREADS=3`` on this build (7 min) wrote every hand-off view and passed its checks (clk_core to lane0_valid 6.942, 3.841 and 2.495 ns at ss, tt and ff), and wrote the figures of doc/integration.rst. ``make routed-picture`` wrote runs/routed.png.

Sliver-merge ECO on this build
------------------------------

The ECO stage ran on the trim stage's database in the first command (26 min, then the ECO's final stage and GDS in 2 min) and added 248 cells, moved none and routed clean at its seventh pass (eco/README.rst, Run on the base of 8a351dc). Its sign-off in the second command ended ``SIGNOFF OPEN shrew_sbc-sliver (not signed off): 26 passed; open: antenna, slack, electrical, sdc``:

.. list-table::
   :header-rows: 1

   * - figure
     - run on the base of ddcf127
     - this build
   * - cells added or moved (limit 250)
     - 248
     - 248
   * - setup at ss
     - -2.581 ns, 147 endpoints
     - -2.710 ns, 143 endpoints (178.5 ns in all), ``u_head_ef/head_word[55]`` to ``u_lane1/stage8[6]``
   * - pins over the slew limit at ss, tt, ff
     - 313, 34, 2
     - 298, 34, 2
   * - pins over the capacitance limit at ss
     - 4
     - 4
   * - nets over the antenna rule
     - 23
     - 23
   * - hold at ff
     - +0.044 ns
     - +0.043 ns

Its own checks (``make own-eco``, in both commands) pass 6 of 6, ``make check-targets`` with all 24 targets (core_clk insertion 5.447 ns and skew 0.419 ns at ss, 1.998 and 0.154 ns at ff, tracker loop 1.253 ns) among them.
