Second repair round
===================

The repair stage (5_3_fix, runs/post_route_repair.rst) of the build of commit e5f8e19 estimated setup at ss at +0.012 ns after its repair, and its own extraction after routing read -0.502 ns (148 endpoints). Slew went from 34 pins to 80 over the same routing. A second round of the same script on its database, tried outside the flow (runs/pin_access.rst), came back at -0.515 ns. This record finds where the estimate goes wrong and gives the second round (5_4_close) that the flow now runs.

Cause
-----

The repair times every net that it changes from its placement, and every other net from the extraction. The placement estimate is a Steiner tree of the pins, and the router leads many nets far round it. The worst path of the repaired database of e5f8e19 runs from ``u_head_ef/head_word[59]`` to ``u_lane1/stage8[19]``, and its longest stage is one net between two buffers of the merge::

   1    0.387    0.152    0.343    7.417 v u_merge/wire7614/X (sky130_fd_sc_hd__buf_16)
   3    0.015    0.062    1.071    8.488 v u_merge/wire4522/X (sky130_fd_sc_hd__buf_16)

That net (``u_merge/net7605``) is routed over 1,945 um for a half-perimeter of 1,018 um. Over the 366 endpoints within 0.3 ns of a miss, the 1,075 nets on their worst paths are routed over 125,967 um against 100,087 um of half-perimeter, and the worst of them two to three times their span:

.. list-table::
   :header-rows: 1

   * - net
     - routed (um)
     - half-perimeter (um)
     - where
   * - net4356
     - 1,859.6
     - 506.3
     - two pins at y 610 to 619 um, x 1,622 to 2,120 um, along the macro row
   * - u_link/net6472
     - 1,754.1
     - 542.0
     - three pins at the row's height in the west end, x 85 to 543 um, round the queue macros
   * - net3958
     - 1,690.9
     - 529.1
     - the same stretch
   * - u_merge/net7605
     - 1,945.0
     - 1,017.6
     - the worst path above
   * - lane_record[29]
     - 541.1
     - 203.0
     - the merge's output buffers in the centre

Signals cannot cross the SRAMs, which take met1 to met4, so a net whose pins lie on either side of a macro in the row goes round it, and nets through the centre take detours round its congestion. The repair does not see either for a net that it touches. It also cannot fix the slew of such a net, because once touched the net is estimated short and no longer over its limit. The previous second round lost its setup by removing a buffer: ``u_lane1/wire5481`` went, so ``u_lane1/load_slew5482`` drove 0.333 pF and the next stage took 1.119 ns, on a path from ``u_lane1/word[49]`` through the calibration grid's read address to ``u_link/u_calib_link/ack`` (-0.515 ns).

The second round
----------------

``flow/fix.tcl`` now runs twice. The first round (5_3_fix) is unchanged and gives the same database as before. The second (5_4_close) reads the first round's database and extraction and sources ``flow/close.tcl`` in place of the first round's repair:

* the clock branches are trimmed on their routed arrivals (runs/clock_balance.rst);
* the tracker loop's gates are sized to its 1 ns reserve (runs/loop_sizing.rst);
* the nets that the round touches are estimated at 0.23 fF/um, the capacitance per length that routed tracker nets carry at ss over their detours, in place of the platform's 0.17 fF/um;
* every driver whose own pin is over its slew or load limit in the extraction gets a buf_8 beside it, which takes the net's load, because the repair would estimate the net short and within its limit;
* setup repair removes no buffer and clones no gate, because either makes a new net whose detour the estimate misses, and its margin is 0.15 ns;
* hold repair keeps setup at 0.1 ns, so that hold buffers do not take the slack that routing will use.

* detailed routing and the antenna rounds run up to 32 iterations, where the first round stops at eight over the first global route's overflow.

The final stage reads the second round's database, and the ECO stage starts from it. Because the round's own steps are in their own file, a change to them runs the second round again and not the first.

Trial of the repair settings
----------------------------

The repair settings were first tried alone (no clock trim, loop sizing, wire setting or detour buffers) on the repaired database of e5f8e19 at four threads, from a scratch copy of the script:

.. list-table::
   :header-rows: 1

   * - figure
     - repaired database of e5f8e19
     - after the trial's repair, estimated
     - after the trial's routing, extracted
   * - setup at ss (ns)
     - -0.502
     - +0.012
     - -0.293
   * - setup at tt (ns)
     - +2.978
     - +2.978
     - +2.945
   * - hold at ff (ns)
     - -0.003
     - +0.023
     - +0.018
   * - slew and capacitance pins at ss
     - 80 and 1
     - 45 and 1
     - 56 and 1
   * - antenna nets
     - 22
     -
     - 2

The repair resized 139 cells, inserted 34 buffers and swapped pins on 50, and hold repair added 3 buffers. 673 nets were routed again (``687 549 7 0`` violations by pass), and the two antenna rounds took the antenna nets from 29 to 8 and then 2. The same slew pins stayed over their limit, at the same slews (``u_link/_3295_/B1`` at 1.10 ns), which is what the detour buffers now address. The setup miss left was at ``u_lane1/word[5]`` (-0.293 ns) and ``u_lane1/stage8[19]`` (-0.145 ns).

A scratch run of the second round up to its repair on the same database (commit c90c1e2) trimmed the tree with 2 buffers removed and 26 added, sized 7 loop gates (loop 1.318 ns on estimates), and put 41 detour buffers in, after which the estimate read no slew or capacitance miss and setup at -0.383 ns before the repair.

First build of the round
------------------------

The round of commit c90c1e2 also put a buffer halfway along every net whose load pin was over its slew limit, and it stopped its routing at eight iterations. ``make gds THREADS=4`` on the build of e5f8e19 ran the first round again, which gave exactly the same database and figures as before, and then the second round (10 threads)::

   clock balance: 2 buffers removed and 26 added over 52 branches
   tracker loop 0.044 ns before sizing, 1.318 ns after it on estimates, 7 cells resized
   41 buffers on nets over their slew or load limit
   repaired slow setup 0.074 hold 0.068
   repair added 183 cells, resized 227 and removed 2
   800 nets to route again

Detailed routing went ``6096 838 622 25 0``. The first antenna round (23 nets) routed clean, and after the second (8 nets) the router stopped on a pin without access (``[ERROR DRT-1231] Pin u_apb/status\[182\]$_DFFE_PN0P_/RESET_B does not have access point``), the same pin as in the tracker-reserve trial of runs/pin_access.rst. After the stage's retry it ended at its cap with 17 shorts (``251 34 32 17 17 17``), on met2 between nets at x 1,105 to 1,113 um, on met3 at a halfway buffer's net in the west end and on met1 between the two u_link nets that the halfway buffers had split. The round's extraction read:

.. list-table::
   :header-rows: 1

   * - figure
     - first round
     - first build of the second round
   * - setup at ss (ns)
     - -0.502
     - -0.544
   * - setup at tt (ns)
     - +2.979
     - +2.918
   * - hold at ff (ns)
     - -0.003
     - +0.020
   * - slew and capacitance pins at ss
     - 80 and 1
     - 48 and 0
   * - antenna nets
     - 22
     - 3
   * - routing violations
     - 0
     - 17
   * - ``make check-targets`` on the round's database and SPEFs
     - 20 of 24
     - 24 of 24: tracker loop 1.213 ns, core_clk insertion 5.399 and 1.966 ns, skew 0.431 and 0.157 ns

The worst path is again ``u_head_ef/head_word[59]`` to ``u_lane1/stage8[19]``. The halfway buffer on its long merge net gained nothing (the net's two stages took 1.414 ns before and 1.399 ns with the buffer, since the halves are led round the same detour), and a net of the merge that the round routed again (``u_merge/load_slew1683``) came back at 0.127 pF for 0.039, so that stage went from 0.406 to 0.655 ns. The halfway buffers were therefore taken out, and the routing cap raised.

The build of 854d626
--------------------

With the driver buffers only and the routing cap at 32, ``make gds THREADS=4`` ran the second round again on the same first round, then the final stage and the GDS, and ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` wrote runs/signoff.csv. The round trimmed the tree and sized the loop exactly as in the first build, then::

   12 buffers beside drivers over their slew or load limit
   repaired slow setup 0.081 hold 0.068
   repaired slew 9 capacitance 0
   repair added 166 cells, resized 227 and removed 2
   796 nets to route again

Detailed routing went ``5878 788 561 41 0``, the first antenna round (26 nets) ``1630 143 96 7 7 0``, the second (10 nets) ``698 60 25 0``, with no pin access stop, and 3 antenna nets were left.

.. list-table::
   :header-rows: 1

   * - figure
     - build of e5f8e19
     - build of 854d626
   * - sign-off verdict
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF OPEN, 26 passed, antenna, slack and electrical open
   * - setup at ss, functional (ns)
     - -0.502 (148 endpoints, 24.96 in all)
     - -0.380 (117 endpoints, 9.72 in all)
   * - setup at tt (ns)
     - +2.979
     - +3.026
   * - hold at ss, tt and ff (ns)
     - +0.117, +0.029, -0.003
     - +0.036, +0.016, +0.009
   * - slew pins at ss and tt
     - 80 and 2
     - 75 and 2
   * - capacitance pins at ss
     - 1 (dout1[22], 29.94 fF)
     - 0 (worst dout1[13], 23.07 fF)
   * - antenna nets
     - 22
     - 3
   * - routing, DRC, LVS
     - clean
     - clean
   * - tracker loop at ss (ns)
     - 0.044
     - 1.151
   * - core_clk insertion at ss and ff (ns)
     - 5.523, 2.006
     - 5.541, 2.017
   * - core_clk skew at ss and ff (ns)
     - 0.857, 0.287
     - 0.570, 0.204
   * - ``make check-targets``
     - 20 of 24
     - 21 of 24
   * - cells in the final database without taps, fillers and diodes
     - 63,702
     - 64,096
   * - power on the workload (mW)
     - 160.3
     - 160.5

The worst setup path now runs from ``u_link/settings[58]`` through the calibration grid's read address to ``u_link/u_calib_link/ack``, which the first round had left at -0.383 ns. The slew misses are nearly all on load pins of nets in the west end that run round the queue macros (``u_link/_3295_/B1`` at 1.097 ns, its net 1,754 um long for a span of 542 um), which the driver buffers do not reach. The clock figures are worse than on the first build's second round (insertion 5.399 ns and skew 0.431 ns at ss there, read on the round's own database), because this round's repair and routing moved the sinks after the trim by more than its margins.

Not run: the sliver-merge revision on this base, the hand-off views of this build, and a third round.
