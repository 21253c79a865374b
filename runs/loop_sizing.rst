Tracker loop sizing after routing
=================================

The tracker loop must keep 1 ns of routed slack at ss for the sliver-merge
change. The build of commit e5f8e19 gave it 0.044 ns on its repaired
database with extracted parasitics, where the same path had 1.249 ns after
the clock tree with placement parasitics.

Where the reserve went
----------------------

The worst loop path runs from ``entry_valid[0]`` through 23 gates to
``entry_key[31][1]``. Both databases below were timed the way check-targets
times the loop (flow constraints, propagated clocks, ss), the routed one on
its own SPEFs (a scratch script over ``find_timing_paths``). The path has
the same cells and drive strengths at both stages. The repairs added no
buffer to it after the tree, and its two repair buffers (``max_cap3351``,
``load_slew721``) were already in place at 4_1_cts.

.. list-table::
   :header-rows: 1

   * - part of the path (ns)
     - 4_1_cts, placement parasitics
     - 5_3_fix, extracted
     - change
   * - launch clock arrival
     - 5.113
     - 5.283
     - +0.170
   * - clock to output
     - 0.768
     - 0.801
     - +0.033
   * - gate delays, 23 gates
     - 9.165
     - 10.327
     - +1.162
   * - wire delays, 24 nets
     - 0.032
     - 0.048
     - +0.016
   * - capture clock arrival, less the period
     - 4.591
     - 4.758
     - +0.167
   * - clock reconvergence pessimism
     - 0.349
     - 0.363
     - +0.014
   * - setup time
     - 0.458
     - 0.464
     - +0.006
   * - slack
     - 1.249
     - 0.044
     - -1.205

The clock costs nothing. Launch and capture move together, and the derated
difference between them (capture less launch plus the pessimism removed) is
-0.173 ns after the tree and -0.162 ns routed. The wires' own RC delay is 48
ps in all. Nearly the whole loss, 1.16 ns, is gate delay.

No net on the path is led round a detour. Its 24 nets have 2,807 um of
routed wire against 2,491 um of pin half-perimeter, and the longest
(``_13976_/Y``, ``_19325_/X``, ``load_slew721/X``) have 398, 420 and 343 um
for 391, 307 and 296 um. What grows is the capacitance per length. Over the
tracker's 5,117 routed nets longer than 20 um, the slow SPEF gives 0.211
fF/um of routed wire, and the routed length is 1.18 times the half-perimeter,
while the placement estimate uses 0.172 fF/um (met1 in the platform's
settings). The path's load rose from 0.756 to 0.875 pF in all, and the mean
output slew from 0.296 to 0.339 ns. Nine of the 23 gates are of drive 1
(six nand2_1, nor2_1, nand3_1, o21ai_1), and the slew that they pass on
adds to every following gate. ``_17589_`` (nor2_4, 196 um) went from 0.525
to 0.706 ns and ``_17648_`` (nor2_2) from 0.529 to 0.664 ns.

The loss is the same on every loop endpoint that misses. After the tree all
loop endpoints had at least 1.241 ns. Routed, 64 endpoints lie below 1 ns,
all launched by ``entry_valid[0]`` and captured in records 29, 30 and 31
(``entry_end``, ``entry_key``, ``entry_age``, ``entry_phase``).

Repair
------

flow/loop_repair.tcl sizes the loop's gates on the routed database. It is
sourced in a stage that has read the database, its SPEFs and the flow
constraints with propagated clocks, and the stage then places and routes the
changed cells as the repair stage does. Each step takes the worst loop path
and upsizes the one gate on it whose next drive strength gains most at that
path's endpoint, until the loop has 1 ns and a guard on estimates. Registers keep their
size. The nets of the changed cells are estimated at 0.23 fF/um while the
repair runs, between the extracted capacitance per routed length and per
half-perimeter, and the platform's setting is restored afterwards.

The resizer's own setup repair was tried first, with the loop's capture
registers given the reserve as extra uncertainty and the design's other
failing endpoints held out. It stopped at its first size-up move on the
routed database, with or without a move list::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

``replace_cell`` on the same database works, so the file sizes with it.

Trial on the build of e5f8e19
-----------------------------

A scratch copy of the repair stage read the build's 5_3_fix database and its
SPEFs, replaced the stage's own repairs with flow/loop_repair.tcl, and ran
the stage's placement, routing, antenna rounds and extraction at four
threads. The sizing took six steps::

   loop sizing 0: u_front/u_tracker/_13967_ sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4, loop 0.044 ns, endpoint to 0.292 ns
   loop sizing 1: u_front/u_tracker/_19321_ sky130_fd_sc_hd__nand2_2 to sky130_fd_sc_hd__nand2_4, loop 0.292 ns, endpoint to 0.531 ns
   loop sizing 2: u_front/u_tracker/_17654_ sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4, loop 0.461 ns, endpoint to 0.713 ns
   loop sizing 3: u_front/u_tracker/_19319_ sky130_fd_sc_hd__nand3_1 to sky130_fd_sc_hd__nand3_2, loop 0.531 ns, endpoint to 0.761 ns
   loop sizing 4: u_front/u_tracker/_17647_ sky130_fd_sc_hd__nand2_1 to sky130_fd_sc_hd__nand2_2, loop 0.672 ns, endpoint to 0.899 ns
   loop sizing 5: u_front/u_tracker/_17648_ sky130_fd_sc_hd__nor2_2 to sky130_fd_sc_hd__nor2_4, loop 0.899 ns, endpoint to 1.140 ns
   repair added 0 cells, resized 6 and removed 0
   15 nets to route again

The 15 nets went through the stage's global route and were detailed-routed
clean in five passes, with no pin left without access (DRT-1231 did not
occur)::

   131 40 27 17 0

The check after that route found 22 antenna nets, as many as the database
had before, and the stage's two antenna rounds then worked on them. The first put 151 diodes on 31 nets
and routed ``1456 113 48 4 4 0``. The second put 19 diodes on 8 nets and
stopped in its own global route (GRT-0232, congestion), which the stage
catches, and the whole global route after it routed ``216 20 9 0``. Two
antenna nets were left. The stage's extraction and timing then gave::

   after slow setup -0.502 hold 0.117
   after typical setup 2.935 hold 0.029
   after fast setup 4.103 hold -0.003
   after slew 80 capacitance 1
   tracker loop after extraction 1.020

``make check-targets`` on the trial's database and SPEFs
(``TARGET_DB=build/base/5_4_loop.odb``, four threads) passed the loop::

   PASS tracker_loop_slack_ss_ns 1.020 >=1.0 (2187 registers to 2349, worst u_front/u_tracker/entry_valid[0]$_DFFE_PN0P_/Q to u_front/u_tracker/entry_key[31][1]$_DFFE_PP_/D, extracted parasitics)

.. list-table::
   :header-rows: 1

   * - figure
     - repaired database of e5f8e19
     - loop sizing trial
   * - tracker loop slack at ss
     - 0.044 ns
     - 1.140 ns on estimates, 1.020 ns extracted
   * - cells changed
     - none
     - 6 resized, none added or moved otherwise
   * - nets routed again for the loop
     - none
     - 15, clean after five passes
   * - antenna nets
     - 22
     - 2, after 170 diodes in two rounds
   * - setup at ss, stage's timer
     - -0.502 ns
     - -0.502 ns
   * - hold at ff, stage's timer
     - -0.003 ns
     - -0.003 ns
   * - slew and capacitance misses
     - 80 and 1
     - 80 and 1
   * - core_clk skew at ss and ff
     - 0.857 and 0.287 ns
     - 0.852 and 0.283 ns

The figures of the repaired database are from the stage's log of the build
of e5f8e19 and from check-targets on its final database (runs/pin_access.rst).
The scratch timing of its 5_3_fix database with its SPEFs gave the same 0.044
ns.

Open points
-----------

In the first trial (guard 0.1 ns) the extraction took back 0.12 ns of the 1.140 ns that the sizing reached on
its estimates, more than the guard of 0.1 ns, and the trial kept only 20 ps
above the reserve. Where the 0.12 ns went was not traced. Each trial revert
of ``replace_cell`` also puts the estimate on the nets of the cell that was
tried, so nets that end routed as before are timed on estimates during the
sizing.

A second trial with a guard of 0.25 ns resized a seventh gate
(``_17589_``, nor2_4 to nor2_8), reached 1.318 ns on estimates and routed its
18 nets clean in five passes (``157 41 23 9 0``). After the same two antenna rounds (2 nets left) the stage's extraction
gave the loop 1.093 ns, with setup at ss at -0.502 ns, hold at ff at -0.003
ns and 79 slew misses. The extraction took back 0.225 ns here. The file now
uses this guard. check-targets was not run on the second trial's database,
but in the first trial the stage's figure and check-targets' agreed.

The trial stopped at the repair stage's database. The final stage (fill and
its extraction) and sign-off were not run on it. The second repair round
(``flow/close.tcl``) now sources flow/loop_repair.tcl after its clock trim. In the
build of commit 854d626 it resized the same seven gates, and ``make
check-targets`` on the final database read 1.151 ns (worst
``entry_valid[8]`` to ``entry_age[12][4]``), after the round's own repair
and routing (runs/second_repair_round.rst). The sliver-merge revision was not run on the trial's database. The
figure of 1.579 ns for the clock tree stage was not reproduced: timed with
check-targets' settings on 4_1_cts of the same build, the loop had 1.241 ns
(worst ``entry_end[31][13]``) and the path above 1.249 ns. check-targets
itself was not run on that database.
