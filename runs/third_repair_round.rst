Third repair round
==================

The second repair round (runs/second_repair_round.rst) left the build of commit 854d626 with setup at -0.380 ns at ss (117 endpoints), slew over the limit on 75 pins at ss, 3 antenna nets and core_clk at 4.971 to 5.541 ns at ss and 1.813 to 2.017 ns at ff, against 5.5 ns of insertion and 0.5 ns of skew at ss and 0.2 ns at ff. Both earlier rounds lost part of their estimated gain once the nets that they touched were routed again. The third round (5_5_size, ``flow/size.tcl``) therefore changes cells in place on the second round's extraction and leaves the nets of every other cell alone.

Cause
-----

The latest core_clk sinks lie in the west end under ``core_trunk_north_tap_0``, whose first buffer drives 29 loads over about 450 um with a slew of 0.754 ns at ss. The sinks ``u_link/counter[240]`` and ``[242]`` reach 5.541 ns, each behind a balance buffer of its own (``clock_pad_304``, ``clock_pad_305``), and three enqueue registers and a macro clock pin of ``u_queue_nf`` follow at 5.46 to 5.47 ns. Only seven sinks are later than 5.4 ns. The second round's trim had added a buffer to the whole branch for its early sinks, which also delayed these.

Sign-off's worst setup path (``u_link/settings[58]`` through ``u_lane1`` and the calibration grid to ``u_link/u_calib_link/ack``) is a chain of small gates, most of them nand2_1 at up to 0.35 ns each. A larger gate of the same function keeps its pins' nets and their extracted parasitics, so such a change can be judged exactly on the extraction, where a new buffer or a moved cell can only be estimated.

The antenna report of the second round names the write-mask nets of two queue macros (``wmask0[2]`` and ``[3]`` on met4, ratios 559.5 and 534.1) and ``net5812`` on met2. The write-mask nets are driven by a tie cell about 200 um from the pins.

The round
---------

* Balance buffers come out above the latest sink, nearest to the sink first, while the sink is later than the insertion limit or the earliest sink plus the skew limit, less 0.1 ns at ss and 0.03 ns at ff, and no sink below the buffer would drop under the earliest sink. A removal is counted at the median delay of the balance buffers (0.289 ns at ss, 0.099 ns at ff), because a buffer on a slow net takes the slow edge into its own delay.
* Each sizing step takes the worst path short of +0.1 ns at ss, tries the next drive strength of every gate on it, and keeps the one that gains most at the endpoint without losing total negative slack. Registers keep their size. An endpoint whose gates gain nothing is left.
* A driver of a load pin over 0.7 ns of slew at ss takes its next drive strength, up to three times.
* A cell grows only into free sites beside it in its row, clear of macros and blockages.
* A tie cell that drives a net over the antenna rule moves beside the macro pins that it drives, and every net over the rule is routed again.
* Hold repair keeps 0.05 ns of setup, and detailed routing runs up to 32 iterations, as in the second round.

Trials
------

The round was run three times on the second round's database of 854d626 (``make gds THREADS=4``, the round at 10 threads):

.. list-table::
   :header-rows: 1

   * - script
     - outcome
   * - commit bc0d56d: a new tie cell beside the pins, the old tie and its 13 diodes deleted
     - the first antenna repair stopped with a segmentation fault in ``grt::RepairAntennas::setDiodeLoc`` (``odb::dbInst::getBBox``)
   * - the tie moved under a new name, diodes kept, cells grown where the legalizer put them
     - detailed routing stopped at its third pass on a pin without access (DRT-1231 at ``u_apb/status[182]`` RESET_B, 1,031 and 144 violations before), and the route after the retry stalled at 133 violations (115 met1 shorts and 18 spacing) from its 23rd pass on, all between x 1,700 and 2,300 um in the merge, where grown cells had been moved. The run was stopped
   * - commit ebb4249: cells grow only into free sites, and a retry after DRT-1231 starts from none of its nets' wires
     - clean, below
   
The pin of the second trial also stopped the first build of the second round and the ECO on the base of 854d626. The retry of ebb4249 was not exercised, because the clean run met no pin without access.

Result
------

The clean run removed six balance buffers (``clock_pad_304``, ``305``, ``468``, ``469``, ``548`` and ``560``), sized 117 gates in 127 steps (79 of them in ``u_merge``, 10 in ``u_lane1``) in 488 s with 64 endpoints left short of +0.1 ns, stepped up 2 slew drivers, moved both ties, and inserted 9 hold buffers. 306 nets were routed again. Detailed routing ended clean at its seventh pass (978, 144, 103, 7, 4, 4, 0), and the antenna rounds inserted 9 and then 4 diodes.

The figures below are those of the stage's own log (``build/flow/logs/5_5_size.log``) and of ``make check-targets`` for the clock. The build is that of commit f5e3d22, whose flow scripts equal those of ebb4249.

.. list-table::
   :header-rows: 1

   * - figure
     - second round, extracted
     - third round, estimated before routing
     - third round, extracted
   * - setup at ss (ns)
     - -0.380
     - -0.211
     - -0.245
   * - setup at tt (ns)
     - +2.879
     - +2.880
     - +2.906
   * - hold at ff (ns)
     - +0.009
     - +0.021
     - +0.022
   * - slew over the limit at ss (pins)
     - 75
     - 52
     - 51
   * - antenna (nets)
     - 3
     - 
     - 2
   * - core_clk at ss (ns, earliest to latest)
     - 4.971 to 5.541
     - 4.971 to 5.362
     - 4.971 to 5.358
   * - core_clk at ff (ns)
     - 1.813 to 2.017
     - 1.813 to 1.969
     - 1.813 to 1.968

Open
----

* Setup at ss: 35 endpoints miss, the worst the same path from ``u_link/settings[58]`` through ``u_lane1`` and the calibration grid to ``u_link/u_calib_link/ack`` (-0.245 ns), then the data enables of the router's skid registers (``u_front/u_router/skid_corner_word[35]`` and others, -0.204 ns), which a chain of ten buffers fans out from the merge. The sizing left 64 endpoints short of +0.1 ns, where no larger gate on the path gained without losing total negative slack.
* Slew stays over the limit on the load pins of long nets whose buf_16 drivers are at their largest size (``u_link/wire6481``, ``u_lane1/wire7739``, ``u_merge/wire4378`` and others, routed round the queue macros in the west end) and on ``load_slew665``'s net, which carries 11 antenna diodes of earlier rounds. A buffer partway along such a net would need a place on its route, which this round does not pick.
* The write-mask nets keep their ratios of 559.5 and 534.1 on met4 with the tie beside the pins and 12 and 9 diodes on the net, so the tie's wire was not the cause. In the final DEF the router joins the four ``wmask0`` pins of ``u_queue_ef``'s lower macro with a met4 strap 1.4 um off the macro face, from y 837.4 to 855.1 um, and drops to met3 only at 852.4 um towards the tie and the diodes. ``wmask0[2]`` and ``[3]`` are met3 pins that reach that strap through a via, and the check reports the met4 ratio at those two pins (137.4 at the two met4 pins). A tie cell for each pin would give each pin a net of its own on the lower metals. That was not tried in this round. ``net5812`` no longer breaks the rule after it was routed again.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on the build gave ``SIGNOFF OPEN`` with 26 checks passed and antenna, slack and electrical open on their pending rows, and ``make check-targets`` passed all 24 targets:

.. list-table::
   :header-rows: 1

   * - figure
     - build of 854d626 (second round)
     - build of f5e3d22 (third round)
   * - setup at ss (ns, endpoints, total)
     - -0.380, 117, -9.72
     - -0.245, 35, -2.95
   * - hold (ns, worst corner)
     - +0.009 at ff
     - +0.022 at ff
   * - slew over the limit (pins at ss, at tt)
     - 75, 2
     - 51, 2
   * - antenna (nets)
     - 3
     - 2
   * - core_clk insertion at ss, skew at ss and ff (ns)
     - 5.541, 0.570, 0.204
     - 5.358, 0.387, 0.155
   * - tracker loop at ss (ns)
     - 1.151
     - 1.151
   * - power (mW)
     - 160.5
     - 160.5
