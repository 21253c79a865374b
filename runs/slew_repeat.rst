Route repeaters after the last routing
======================================

Two faults of the route repeaters stood in the flow at commit d6a7fc0. The base's sign-off on the build of ddcf127 (runs/signoff.csv) failed its electrical check at ss in both modes on one pin, ``u_queue_nf/memory.u_ram_hi/u_macro/addr1[1]`` at 0.8374 ns against 0.75. The mend stage's own extraction read that pin at 0.84 ns, and no stage after it placed repeaters. The build from an empty folder at commit 8d9c1df stopped 13 minutes into the mend stage with ``ANTENNA_6063/DIODE is not reached by the wire of u_merge/net7862``. Commits dfc6c2a and 8a351dc mend both. The runs below were made on the databases of that build of 8d9c1df (its third repair round, 5_5_size, and its extraction), in build folders of their own, with the scripts of the commit named.

Loads that meet the wire away from its ends
-------------------------------------------

The route repeater cuts a net's routed wire into a graph of segments and finds every load along it from the driver. A load pin used to join the graph only at wire points within 2 um of the pin's centre. On ``u_merge/net7862`` the router joins two pieces of the net through the input pin of ``u_merge/_3512_`` (an inv_16) alone: the pin runs 5.44 um along the row, and the nearest wire points of the two pieces lie 2.575 and 2.485 um from its centre. In the graph, the piece east of that pin, which reaches ``u_merge/_3514_/A`` and ``ANTENNA_6063``, was therefore cut off from the driver.

A pin now also joins every wire point inside its shapes' box, within 0.1 um (``flow/route_repeater.tcl``), and a net with a load that the wire still does not reach from the driver is left whole, with a line in the log, while the stage goes on. The procedures are shared by the mend stage, the trim stage and the trim stage's slew rounds in place of copies.

.. list-table::
   :header-rows: 1

   * - run on the third round of the build of 8d9c1df
     - result
   * - mend stage of d6a7fc0 (``flow/mend.tcl`` as it stood), 3 threads
     - stopped after 14 min: ``Error: mend.tcl, 934 ANTENNA_6063/DIODE is not reached by the wire of u_merge/net7862``, after three of its repeaters
   * - mend stage of dfc6c2a, 4 threads
     - ended after 40 min: 16 route repeaters (``u_merge/net7862``: 8 of 8 loads beyond the cut), routed with no violation and 0 antenna nets; on its own extraction setup -0.030 ns at ss, hold +0.035 ns at ff, 2 pins over the slew limit (72 before)

Nets near the slew limit after the last routing
-----------------------------------------------

The mend stage picks its repeaters on the third round's extraction, and its own routing can lead a net round a macro further than before. Both the mend stage and the trim stage now give a repeater to every signal net with a load pin within 0.05 ns of the limit at ss: the mend stage on the third round's extraction, the trim stage on the mend stage's. The slew list reads up to 5,000 lines of the report, stops when a line that carries a slack is not parsed or when the report ends inside the margin, and logs pins within it that are ports or whose net a port or a macro drives.

After the trim stage, its slew rounds (``flow/slew_round.tcl``, run by the stage's rule in ``flow/backend.mk``) each start a session of their own, since extraction rewrites the wires that it reads. A round times the stage's latest database on its latest extraction, gives every net within the margin a repeater, legalizes only the repeaters, routes their nets and writes the database and extraction again. The rounds end when one finds no such net; after three that placed repeaters a fourth only counts. The stage fails when a pin is still over the limit then, or when a round places no repeater while a pin is over it on a net that it picks.

.. list-table::
   :header-rows: 1

   * - run (scripts of 8a351dc)
     - result
   * - trim stage with the mend stage's database of dfc6c2a above
     - 0 nets within the margin, one run of buffers taken out, 4 gates grown; after its routing setup -0.007 ns at ss, hold +0.035 ns at ff, 2 pins over the slew limit; slew round 1 found 0 nets within the margin and 2 pins over the limit, and the stage ended
   * - trim stage with the third round's database standing in for the mend stage's
     - 17 nets within the margin, 17 repeaters, among them ``u_merge/net7862`` (8 of 8 loads); slew round 1 found one net within the margin after that routing, ``u_queue_nf/memory.u_ram_lo/net7860`` (``addr1[1]`` of that macro at 0.04 ns of slack), and placed its repeater; round 2 found none

Which net the mend stage passed over on the build of ddcf127 was not traced, since that build folder is gone; the runs above show that a queue macro's address net can come within the margin after a stage's own routing, and the rounds now treat it.

The clock trunk's root net
--------------------------

The slew list takes signal nets only. The two pins over the limit in the runs above are ``core_trunk_south_centre_0/A`` and ``core_trunk_south_centre_1/A`` at 0.79 ns at ss, on ``clk_core_root``: the root buffer at the clk_core pin drives both trunks, and the wire to the south centre buffers runs 2,149 um round the calibration grid's macro (0.46 pF of wire). On the build of 2850f8a the flow read 0.752 ns there after the first repair round (runs/clock_targets.rst), and sign-off's electrical check on the build of ddcf127, which kept that build's stages up to the first repair round, passed these pins. Two ways to treat the net were tried and dropped:

* a feed buffer for each trunk between the root and its centre buffers (north feed halfway to the north trunk, south feed at the middle of the macro row in the channel east of the calibration macro), in the clock tree stage on the placed database of the build of 8a351dc: on placement estimates the core_clk latency at ss rose from 5.556 to 6.074 ns with the derates (north tap 3 from 3.509 to 4.146 ns), against the plan's 5.5 ns without them;
* a clkbuf_16 route repeater at half the root net's routed wire, placed by the slew round's rule on the trim stage's database of the chain above, routed and extracted: the two pins came under the limit, but hold fell from +0.095, +0.056 and +0.035 ns to -0.162, -0.160 and -0.119 ns at ss, tt and ff, since no repair follows, and the longest latency at ss rose from 5.748 to 5.889 ns.

The layout at 8a351dc keeps the trunk as it stands, so its root net's slew at ss depends on the route that the first repair round gives it. Sign-off's electrical check on that build passes these pins, with no pin over a slew limit at any corner (runs/mended_build.rst).

Repeatability
-------------

The build of 8a351dc from an empty folder (``make -j4 signoff THREADS=8``) gives the same synthesis netlist and the same databases up to the placed design (3_4_place) as the build of 8d9c1df, byte for byte. Their clock tree stage databases differ in one register's orientation (``u_queue_es/enqueue_data[51]``, MY in one and R0 in the other), so two builds from the same inputs part at the clock tree stage. Which step of ``flow/cts.tcl`` flips it was not traced.
