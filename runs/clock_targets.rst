core_clk insertion and skew after the repairs
=============================================

The builds of e6802a3 and f709a0b met every clock target of the plan (core_clk insertion 5.350 ns and skew 0.384 ns at ss, ``make check-targets``). The build of 7853b3f missed both at ss::

   FAIL core_clk_insertion_ss_ns 5.629 <=5.5 (earliest 5.032, extracted parasitics)
   FAIL core_clk_skew_ss_ns 0.597 <=0.5 (extracted parasitics)

and its ECO 5.662 and 0.599 ns.

Where the window moved
----------------------

The rising arrival of core_clk at every register and sram clock pin (9,492 pins) was read without derates at ss on each stage database of that build with the stage's own extraction, together with the clock cells above each pin. The mend stage's and the trim stage's late capture clocks stay inside the window that they measure, and the window did not move after the third repair round.

.. list-table::
   :header-rows: 1

   * - stage
     - earliest (ns)
     - latest (ns)
     - latest sink
   * - 5_2_route
     - 4.789
     - 5.592
     - ``u_queue_ns/transport_data[0][41]``, NS's north column 3, two balance buffers ahead of its head
   * - 5_3_fix
     - 4.928
     - 5.670
     - every south sink about 0.2 ns later (below)
   * - 5_4_close
     - 5.032
     - 5.664
     - ``u_lane0/stage10[18]``, lane 0's south column 3
   * - 5_5_size
     - 5.031
     - 5.628
     - ``u_queue_ns/memory.u_ram_hi/u_macro/clk0``, north trunk tap 2
   * - 5_6_mend
     - 5.032
     - 5.630
     - the same
   * - 5_7_trim
     - 5.032
     - 5.629
     - the same

The first repair round takes the trunk's non-default rule off and routes the trunk again at the default width, since the rule left trunk nets open (flow/fix.tcl). The south trunk became slower: the root net's wire capacitance rose from 0.366 to 0.416 pF and the slew at the south centre buffers' inputs from 0.655 to 0.752 ns, and ``core_trunk_south_quarter_1`` switched at 2.966 ns instead of 2.730 ns. Every south sink, gated or not, arrived about 0.24 ns later.

The second round's clock balance then judged each branch by the balance buffers straight ahead of its head. Lane 0's south column 3 (5.66 ns) had its balance buffers at a leaf and ahead of its clock gate, none ahead of its head, so it counted as a branch that cannot be trimmed. Its latest sink became the window's top, 16 balance buffers came out of later branches and 19 went into earlier ones, among them one ahead of north trunk tap 2. The third round took out 14 leaf balance buffers above lane 0's latest sinks (5.437 ns after), and stopped at ``u_lane0/stage11_product_round``, whose one balance buffer (ahead of lane 0's gate) would have taken 310 sinks below the earliest sink. North trunk tap 2, lifted in the second round, then held the latest sink to the end.

Head EF's south column 3, nine ``head_slot`` registers 1,967 um from their gate behind the tree stage's repeater, arrived at 5.299 ns after routing and 5.505 ns after the first round, with no balance buffer above them and two levels of clkbuf_16 under their head.

Trial: the trunk keeps its rule
-------------------------------

A copy of the first repair round that keeps the rule and the wires of the 17 trunk nets ran on the routed database of 7853b3f in a scratch folder, at the stage's ten threads. Its routing and antenna rounds ended as the stage's do, but on its own extraction the tree read 3.892 to 5.444 ns at ss (the north trunk's quarter buffers 1.0 ns earlier than on the routing stage's extraction), and hold missed by 0.380 ns at ss and 0.198 ns at ff on scan paths between branches. The trial was not kept and its extraction was not traced further.

The step
--------

``flow/clock_balance.tcl`` works on every sink and every balance buffer above it. The second repair round (5_4_close) runs it on the first round's extraction, and the third round (5_5_size) runs it again on the second round's extraction, in place of the third round's own trim, which only took balance buffers out above the latest sinks:

#. A branch of at most 16 sinks whose latest sink is over the aim, with no balance buffer above it, loses the tree builder's buffers under its head, and the head drives its sinks. Head EF's south column 3 is the only such branch on the build of 7853b3f.
#. The aim is the insertion limit less the margin (5.4 ns at ss, 2.16 ns at ff). The latest sink over the aim loses the balance buffer nearest to it, wherever it stands (ahead of a clock gate, of a head or of a leaf), whose sinks all stay at or above the tree's earliest sink, counting one median balance buffer delay (0.276 ns at ss, 0.095 ns at ff). Sinks are taken latest first until none is over the aim or none has a balance buffer left that fits.
#. Every branch whose earliest sink lies below the window under the latest sink (skew limit less the margin) gets balance buffers after its head, as far as its latest sink allows.
#. A branch whose own sinks spread too far for that gets them ahead of its early leaves instead, as far as each leaf's latest sink allows.

Runs of the step
----------------

Each row gives the step's own report and the tree on the round's extraction, read without derates. The rounds ran inside ``make gds THREADS=4`` on the build folder of 7853b3f, whose first repair round they kept (each round at its ten threads); the second round of 751097e was run to its end and then built again with step 4.

.. list-table::
   :header-rows: 1

   * - round, commit
     - the step's edits
     - expected at ss and ff (ns)
     - on the round's extraction at ss and ff (ns)
   * - second round, 751097e (steps 1 to 3)
     - head EF's south column 3 flattened, 129 balance buffers out, none added (north trunk tap 7 and south trunk taps 3 and 4 had no room at their heads)
     - 4.928 to 5.406, 1.803 to 1.994
     - 4.916 to 5.467 (skew 0.551), 1.800 to 1.999
   * - second round, e8a0632 (with step 4)
     - the same, and 14 balance buffers ahead of 14 leaves
     - 5.009 to 5.406, 1.841 to 1.994
     - 4.921 to 5.473 (skew 0.552), 1.821 to 2.001
   * - third round of the same build (d207053), with the step in place of its own trim
     - 17 balance buffers out, 1 added after a head
     - 5.023 to 5.398, 1.843 to 1.995
     - 5.022 to 5.433 (skew 0.411), 1.843 to 1.996 (skew 0.153)

In a scratch session that ran the step alone on the first round's database and timed the tree straight after it, on placement estimates for the changed nets, the tree read 5.033 to 5.491 ns at ss: removing a balance buffer ahead of a clock gate changes the quarter net that feeds it, whose estimate then stands in for its extraction. Once routed, the sinks moved by -0.09 to +0.07 ns against the step's expectation (``u_queue_ef/credit_captured`` from 5.014 to 4.921 ns, ``u_front/u_tracker/backing_valid[61]`` from 5.399 to 5.473 ns), which the third round's run of the step takes up on its own extraction.

Tracker loop
------------

With the new tree the second round's loop sizing (``flow/loop_repair.tcl``) read 1.286 ns on its estimates, and the rest of that round's repair and routing left the loop at 0.892 ns on the final extraction of d207053 (``u_front/u_tracker/entry_valid[1]`` to ``entry_key[29][6]``, launch and capture on one leaf), under the 1.0 ns that ``make check-targets`` asks for. The trim stage now runs the same sizing on the mend stage's extraction, after which only the resized cells' nets are routed again. On the build of ddcf127 it resized four cells (``_14439_`` clkbuf_4 to clkbuf_8, ``_15977_``, ``_19307_`` and ``_25150_``) and read 0.892 to 1.262 ns.

Result
------

``make check-targets`` on the final database of ddcf127 (TARGET_OUT in a probe folder, before ``make signoff`` ran the same target)::

   PASS tracker_loop_slack_ss_ns 1.254 >=1.0
   PASS core_clk_insertion_ss_ns 5.428 <=5.5 (earliest 5.023, extracted parasitics)
   PASS core_clk_skew_ss_ns 0.405 <=0.5 (extracted parasitics)
   PASS core_clk_insertion_ff_ns 1.996 <=2.2 (earliest 1.841, extracted parasitics)
   PASS core_clk_skew_ff_ns 0.154 <=0.2 (extracted parasitics)
   check_targets: all 24 targets passed

``make -j4 signoff THREADS=6`` on the same build then ran ``make check-targets`` on both revisions' final databases, and all 24 targets passed on each: the base read the figures above, and the sliver-merge ECO core_clk insertion 5.443 ns and skew 0.420 ns at ss, 1.998 and 0.156 ns at ff, and 1.254 ns of tracker loop. The mend stage and the trim stage gave no register a later clock on this build, so the window is the one that the third round left (5.022 to 5.433 ns at ss on its extraction).
