Clock balance on the routed database
====================================

core_clk is built as a trunk of clkbuf_16 along the clear bands above and
below the macro row, with 16 trunk taps and 36 gated taps, each of which heads
one branch. The clock-tree stage balances those branches at ss on placement
parasitics with clkbuf_4 balance buffers ahead of each head. On the routed and
repaired database of commit e5f8e19 the tree missed three of its four targets
in the plan's clock tree section (``make check-targets`` on the final
database)::

   FAIL core_clk_insertion_ss_ns 5.523 <=5.5 (earliest 4.666, extracted parasitics)
   FAIL core_clk_skew_ss_ns 0.857 <=0.5 (extracted parasitics)
   PASS core_clk_insertion_ff_ns 2.006 <=2.2 (earliest 1.719, extracted parasitics)
   FAIL core_clk_skew_ff_ns 0.287 <=0.2 (extracted parasitics)

Where the spread comes from
---------------------------

The rising arrival at every register and sram clock pin of core_clk (9,478
pins) was read without derates, one corner per session, on four databases of
that build: the clock-tree database and the repaired database on placement
parasitics, and the routed and repaired databases on their own SPEFs.

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - ss earliest
     - ss latest
     - ss spread
     - ff earliest
     - ff latest
     - ff spread
   * - 4_1_cts, placement
     - 4.780
     - 5.064
     - 0.284
     - 1.868
     - 2.036
     - 0.168
   * - 5_3_fix, placement
     - 4.859
     - 5.214
     - 0.355
     - 1.903
     - 2.048
     - 0.145
   * - 5_2_route, extracted
     - 4.682
     - 5.444
     - 0.761
     - 1.719
     - 1.988
     - 0.270
   * - 5_3_fix, extracted
     - 4.666
     - 5.523
     - 0.857
     - 1.719
     - 2.006
     - 0.287

On the same repaired netlist the placement estimate gives 0.355 ns of spread at
ss and the extraction 0.857 ns, so the routed wires, not the repair, open the
spread. The repair stage adds about 0.1 ns (each sink moves by -0.087 to
+0.130 ns at ss between 5_2_route and 5_3_fix).

The earliest sinks at both corners are u_queue_ef's enqueue registers on
north trunk tap 7 at the east end (``u_queue_ef/enqueue_data[14]``, 4.666 and
1.719 ns). The latest are u_queue_ns's port 1 read registers on the gated tap
``u_queue_ns_gated_clk_south_3`` (``u_queue_ns/memory.u_ram_hi/port1_read_data[29]``,
5.523 and 2.006 ns). Along their paths at ss, the arrival at each level moved
from the placement estimate of the clock-tree stage to the extraction of the
repaired database as follows:

.. list-table::
   :header-rows: 1

   * - latest path, level
     - 4_1_cts
     - 5_3_fix
     - earliest path, level
     - 4_1_cts
     - 5_3_fix
   * - root buffer
     - 0.446
     - 0.617
     - root buffer
     - 0.446
     - 0.617
   * - south centre 0
     - 1.174
     - 1.434
     - north centre 1
     - 1.078
     - 1.329
   * - south half 0
     - 1.879
     - 2.094
     - north half 1
     - 1.782
     - 1.914
   * - south quarter 1
     - 2.654
     - 2.849
     - north quarter 3
     - 2.479
     - 2.455
   * - u_queue_ns gate
     - 3.527
     - 3.746
     - four balance buffers
     - 3.549
     - 3.457
   * - gate driver
     - 3.907
     - 4.296
     - north tap 7
     - 3.759
     - 3.666
   * - balance buffer ``clock_pad_105``
     - 4.205
     - 4.790
     - tree below the tap
     - 4.341
     - 4.153
   * - sink
     - 4.919
     - 5.523
     - sink
     - 4.870
     - 4.666

Two effects of the routed wires pull the branches apart. The placement
estimate times clock wires as default-width met3, while the trunk is routed at
twice the width under its non-default rule, so the long trunk nets in the clear
bands come out faster than estimated. Nets whose straight line crosses the
macro row cannot go over the macros (signals stop at met4) and detour around
them, so they come out slower, and many carry antenna diodes. Per net, on the
repaired netlist (stage delay is the driver's input to its latest load,
extracted less estimated, at ss):

.. list-table::
   :header-rows: 1

   * - clock nets
     - count
     - stage delay change at ss (ns)
     - routed length against HPWL (um)
   * - root buffer to the four centre buffers
     - 1
     - +0.184
     - 1,963 against 1,060
   * - trunk centre and half nets
     - 8
     - -0.148 to +0.072
     - 11,114 against 10,259
   * - trunk quarter nets (to balance buffers, taps and gates)
     - 8
     - -0.171 to -0.021
     - 10,592 against 9,040
   * - gate drivers to their gated taps
     - 36
     - -0.014 to +0.218
     - 20,346 against 14,882 (115 diodes)
   * - tree below the taps and leaves
     - 1,183
     - -0.086 to +0.088
     - 179,519 against 126,793
   * - balance buffers, sram pin buffers, gate outputs
     - 599
     - -0.065 to +0.122
     - short

The largest single change is the gate driver net of u_queue_ns's south column
3 (1,440 um routed against 498 um of HPWL, around the macros by way of the
south band, with 11 diodes). Its slew at ss rose from 0.208 to 0.473 ns, and
the clkbuf_4 balance buffer at its end then took 0.42 ns. u_queue_ns's north
column 3 driver (1,091 against 576 um, 22 diodes) is the second. At ff the same
nets move by a third as much, and the trunk nets are faster by 0.015 to 0.085
ns. The leaf nets changed by -0.001 ns on average.

Within every branch the sinks spread by at most 0.26 ns at ss and 0.09 ns at
ff after routing, so the misses lie between branches, and trimming whole
branches is enough.

Fix
---

``flow/clock_balance.tcl`` trims the branches on the routed arrivals. It reads
the arrival of every register and sram clock pin without derates at ss and
ff, and the delay of one balance buffer from those already in the tree (0.227
ns at ss, 0.081 ns at ff). Branches that have no balance buffer ahead of the
head set the latest arrival, within the insertion limit less 0.1 ns, and a
branch later than that loses its balance buffers, nearest the head first. Every
other branch then gets clkbuf_4 buffers after its head, as many as lift its
earliest sink to the latest arrival less the skew limit plus a margin (0.1 ns
at ss, 0.04 ns at ff) at both corners, without its latest sink passing the
latest arrival. Buffers go after the head because the net from a head to the
first buffer of its tree is a few um long, so its estimate holds until it is
routed, while the net ahead of the head is the long routed one. The script
re-reads the constraints at its end, so the port budgets follow the trimmed
tree.

The step runs at the start of the second repair round (5_4_close, ``flow/close.tcl``), on the first round's database and its own SPEFs, ahead of that round's repair, so that the repair times the trimmed tree. Sourced in the first round instead, on the routed database of e5f8e19 without routing, it removed three balance buffers and added 20, and its own report gave a spread of 0.490 ns at ss and 0.170 ns at ff, but the first round's repair and routing then move each sink by -0.087 to +0.130 ns at ss and -0.039 to +0.044 ns at ff (e5f8e19 build), about as much as the margins. The second round changes far fewer nets.

Trial
-----

The trial ran on a copy of the repaired database of e5f8e19 with its SPEFs, at
four threads, with the repair stage's script reduced to the clock step: read
and timing as in the stage, the clock step, legalization of the new cells with
every other cell locked, destruction of the wires of each net whose pins
changed, global route, detailed route (8 iterations, as over overflow), fillers
and the supply check, and extraction with the kit's rules in a session of its
own. The repair itself and the antenna rounds were left out. The step read::

   balance buffer step: 0.2271 ns at ss, 0.0812 ns at ff
   u_queue_ns_gated_clk_south_3: 1 balance buffers removed
   u_queue_ns_gated_clk_north_3: 1 balance buffers removed
   core_trunk_north_tap_7: 2 balance buffers added
   u_queue_ef_gated_clk_north_6: 2 balance buffers added
   clock balance: 2 buffers removed and 26 added over 52 branches

Nine trunk taps and thirteen gated taps got one buffer each, and north trunk
tap 7 and u_queue_ef's north column 6 got two.
The legalizer moved the new cells by at most 20 um, 26 nets were routed again,
the router ended with no violations, and check_antennas reported 22 nets as
on the base. The trial's first extraction did not load cleanly, because the
new nets and buffers were both named ``clock_trim`` with a number appended, and
the reader took a node of one net for a pin of a buffer (``STA-1652 ... pin
clock_trim7679:18 not found``). The nets were renamed and the database
extracted again in a session of its own. The script now names them
``clock_trim_net``.

Results
-------

``make check-targets`` on the trial's database and SPEFs (TARGET_DB and
TARGET_SPEF pointing at them)::

   PASS core_clk_insertion_ss_ns 5.401 <=5.5 (earliest 4.958, extracted parasitics)
   PASS core_clk_skew_ss_ns 0.443 <=0.5 (extracted parasitics)
   PASS core_clk_insertion_ff_ns 1.969 <=2.2 (earliest 1.809, extracted parasitics)
   PASS core_clk_skew_ff_ns 0.161 <=0.2 (extracted parasitics)

.. list-table::
   :header-rows: 1

   * - figure
     - e5f8e19 final database
     - trial on its repaired database
   * - core_clk insertion at ss (ns)
     - 5.523
     - 5.401
   * - core_clk skew at ss (ns)
     - 0.857
     - 0.443
   * - core_clk insertion at ff (ns)
     - 2.006
     - 1.969
   * - core_clk skew at ff (ns)
     - 0.287
     - 0.161
   * - targets failed of 24
     - 4
     - 1 (tracker loop, 0.044 ns on both)
   * - setup WNS at ss, flow timer (ns)
     - -0.502
     - -0.570
   * - setup TNS, flow timer (ns)
     - -24.96
     - -42.74
   * - hold WNS at ss, tt and ff, flow timer (ns)
     - +0.117, +0.029, -0.003
     - +0.009, +0.005, +0.001
   * - cells counted by the targets check
     - 63,932
     - 63,956

A stage script of the step alone (not committed) was then run the same way on a fresh copy. It made the same edits, the router again ended with no violations and 22 antenna nets, and ``make check-targets`` on its database read the same four figures.

The branches that were not touched moved by at most 5 ps. The two trimmed
branches came 0.44 and 0.26 ns earlier at ss, more than one buffer step,
because the rerouted driver nets lost slew (0.473 to 0.302 ns and 0.389 to
0.300 ns at the driver). The latest sink at ss is now the clock pin of
u_queue_ns's upper sram on north tap 2 (5.401 ns), and the earliest is
``u_queue_ns/credit_count[1]`` on south tap 2 (4.958 ns) at both corners.

The slack figures come from the flow's timer on the trial's SPEFs with the
constraints' derates, without repair after the change. The worst setup path
moved to ``u_front/u_router/skid_far_word[5]`` (-0.570 ns), where the router's
skid registers read -0.390 ns at worst before.

In the flow
-----------

In the build of commit 854d626 the second repair round made the same trim (2 removed, 26 added). ``make check-targets`` on that round's database, and on the final database of the same build, read::

   FAIL core_clk_insertion_ss_ns 5.541 <=5.5 (earliest 4.971, extracted parasitics)
   FAIL core_clk_skew_ss_ns 0.570 <=0.5 (extracted parasitics)
   PASS core_clk_insertion_ff_ns 2.017 <=2.2 (earliest 1.813, extracted parasitics)
   FAIL core_clk_skew_ff_ns 0.204 <=0.2 (extracted parasitics)

The round's own repair and routing (166 cells added, 227 resized, 796 nets routed again and two antenna rounds) moved the sinks after the trim by more than the margins of 0.1 ns at ss and 0.04 ns at ff. An earlier build of the round, which put halfway buffers on long nets and left 17 shorts, read 5.399 and 0.431 ns at ss and 1.966 and 0.157 ns at ff on its own database, so the figures depend on the routing that follows the trim (runs/second_repair_round.rst). The trim on its own, at the end of the round after its routing, was not tried.

Not checked
-----------

Sign-off was not run on the trial itself. The build of 854d626 ran it with the step in the second repair round (runs/second_repair_round.rst), where port-register skew, clock slew, DRC, LVS and hold pass. The cause of the larger setup miss at the router skid registers in the trial was not traced. Clock power with 24 more buffers and the clock
slew after the change were not measured.
