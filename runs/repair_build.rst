Build of the RTL repairs
========================

The build of commit ced934d is the first layout of the merge and GRID repairs (field-start markers, the field north-east of column 63, the pitch limit) and of the scan-enable timing in shift mode. It ran from an empty build folder: ``make size THREADS=8``, then ``make gds THREADS=8``. The ECO of the sliver-merge revision ran on its mend-stage database with the seam search of commit 140f106.

Third round
-----------

The third round stopped in its hold repair on ``[ERROR EST-0104] inconsistent parasitics state``, after the sizing steps had resized 78 cells and the round had moved the write-mask tie cells of two queue macros. The same hold repair on the second round's database, with only the tie moves before it, ran clean in each of three trials (wires of the antenna nets removed, kept, and with the parasitics estimated again). The round now estimates the parasitics again and reads the extraction over them after the tie moves, which every net of the round still matches, and the rerun ended clean.

Timing
------

Every stage's worst setup slack at ss, on its own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss (ns)
     - hold at ff (ns)
     - slew (pins)
   * - first repair round (5_3_fix)
     - -0.972
     - -0.043
     - not read
   * - second repair round (5_4_close)
     - -1.221
     - +0.031
     - 87
   * - third repair round (5_5_size)
     - -1.230
     - +0.031
     - 40
   * - mend stage (5_6_mend)
     - -0.925
     - +0.031
     - 5

The first global route's overflow is 275 (met2 121, met3 83, met1 46, met4 25). The build of f709a0b, on the RTL before the repairs, read -0.245 ns after its third round and -0.035 ns after the mend stage.

Every endpoint that misses setup after the second round is a bit of the merge's fresh counts, in all four queues (35 endpoints below -0.45 ns after the third round). The worst path runs from the EF head store's word through the head status and the marker's pass test into the router, whose enqueue comes back to the merge and enters the fresh count's increment and decrement::

  u_head_ef/head_word[55]$_DFFE_PP_/CLK        5.557 clock network delay
  u_merge/_6426_/Y  (o21ai_4)                 12.778  marker pass to the router
  u_front/u_router/_2234_/Y  (nor2_8)         14.098  enqueue back to the merge
  u_merge/_5847_/X  (xor2_4)                  16.151  carry chain of the count
  u_merge/fresh_count[28]$_DFFE_PN0P_/D       17.330
  u_merge/fresh_count[28]$_DFFE_PN0P_/CLK      4.855 clock network delay
  slack                                       -1.230

The count's next value is formed after the late enqueue, as an adder whose operand the enqueue and the drain choose, and the capturing register's clock arrives 0.7 ns before the launching one's. The mend stage gave 73 registers their clock later and grew 23 gates, and the fresh counts still miss by up to 0.925 ns.

Commit cf59ed4 forms each fresh count as an and-or of its next values, as the occupancy already is, so that the marker pass, the enqueue and the drain only select among values formed from the registers. Yosys proves the merge of that commit equivalent to the merge of ced934d (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``: 1307 of 1307 cells proven), and the same script finds 38 unproven cells when the decrement is changed to subtract 2. That commit has not been laid out.

Sign-off
--------

``make base-signoff THREADS=6 SIGNOFF_FLAGS=--record`` ended with ``SIGNOFF FAIL shrew_sbc (not signed off): 22 passed; failed: crossings, routing, antenna, lvs, parasitics, slack, electrical``. Two of its misses came from the constraints of shift mode, which now leave scan_en free:

* setup in shift mode at every corner, -22.471 ns at ss on 10,187 endpoints. scan_en has an input delay against each clock, and the crossing bound of 12.195 ns between the clocks took its 22.5 ns arrival against apb_clk into every core register's scan enable;
* crossings, with 1379 unlisted crossings from the reset pins in shift mode, where test mode bypasses the reset synchronizers.

Commit a2f1d19 kept each arrival of scan_en to its own clock's domain with two false paths and listed the bypassed resets for shift mode. With it, the crossings, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions checks ran again on the same database (``--only``, into ``build/signoff/base-timing``): crossings passes, shift mode meets setup and hold at every corner, and the scan-enable tree has 14.147 ns of setup slack at ss (the clock gate of u_queue_ef) and +0.122 ns of hold at ff in a query of the same constraints. The false paths were taken out again: signoff's early run on the placed database found that they match no path in any mode and that the crossings from scan_en were then unbounded, and a ``set_max_delay`` of 50 ns in their place breaks the sdc check's bound of 12.195 ns. The shift-mode setup miss of -22.471 ns therefore stands, with the crossing entry kept. What stays open besides::

  fail setup/func/ss_100C_1v60: -0.92519 ns, u_head_ef/head_word[55] to u_merge/fresh_count[28]; 49 of 26759 endpoints miss
  fail opens: core_trunk_north_half_1_net (core_trunk_north_quarter_2/A on li1 at 3223.463 1054.315 um does not reach core_trunk_north_quarter_3/A)
  fail nets: route_repeater_net_49105 on met4 at u_queue_nf/memory.u_ram_hi/u_macro/addr1[1] (ratio 2912.40, at most 400.00)
  fail slew/func/ss_100C_1v60: 5 pins over; worst u_head_ef_gated_clk_south_3/A 0.7701 ns (at most 0.75)

The open trunk net also fails lvs and parasitics. The stage that opened it was not looked for.

The project's own checks: scan shift through nine chains (10,159 flops) and four-state pass, and each ``-bad`` target sees its check fail. ``make check-targets`` passes 22 of 24 targets and misses core_clk insertion at ss (5.584 ns against 5.5) and skew at ss (0.517 ns against 0.5), after the mend stage gave 73 registers their clock later.

The ECO of the sliver-merge revision adds 238 cells and removes 26 (``make eco-count``). Its sign-off ran without bench, coverage and mutants, and again for the timing checks with a2f1d19. It fails setup at ss (-2.823 ns, 221 endpoints), slew and capacitance at every corner (416, 142 and 82 pins of slew at ss, tt and ff), the base's open net and 28 antenna nets, and passes drc. Its design, gatesim, power, ir and goals checks failed on the missing patched model of the revision (build/eco/model), which ``make eco-signoff`` builds and the direct run did not, and were not run again. On its netlist scan shift (10,175 flops), four-state, ``eco-check-scan-bad`` and ``eco-check-targets-bad`` pass. ``eco-check-four-state-bad`` fails because its reset-synchronizer case does not make the ECO's netlist fail, and ``eco-check-targets`` misses core_clk insertion (5.620 ns) and skew (0.544 ns) at ss.
