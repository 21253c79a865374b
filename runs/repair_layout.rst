Layout of the repairs after the build of ced934d
================================================

The build of ced934d (runs/repair_build.rst) left four causes open: the fresh counts' setup, an open clock trunk net, one long gated clock wire, and the bound of the paths between the clocks in shift mode. The ECO on it also rerouted base nets that it only extended. This record gives each cause as found and the change made, and the build of the changed tree.

Open clock trunk net
--------------------

``report_parasitic_annotation`` was run on each stage's database of the build of ced934d with that stage's extraction. The routing stage's database (5_2_route) had no partially annotated net. From the first repair round (5_3_fix) on, ``core_trunk_north_half_1_net`` was partial. That round takes the trunk's non-default rule off the nets before its repair and kept their wires. A kept wire is read back at the default width, 0.3 um in place of the rule's 0.6 um on the net's met3 segments, and the net was open from that round on. The pin-access trial of runs/pin_access.rst had the same net open.

Commit 6196f70 has the repair stage (flow/fix.tcl) destroy the wire of every net whose rule it takes off, so that the router routes it again at the default rule.

Gated clock column far from its gate
------------------------------------

Of the five clock pins over the slew limit at ss in the build of ced934d, the worst was ``u_head_ef_gated_clk_south_3/A`` (0.770 ns). That tap's registers lay 1,967 um from their clock gate, and the column's driver at the gate drove the whole wire. Commit 6196f70 gives the clock tree stage (flow/cts.tcl) a repeater halfway along each gated column whose tap lies more than 1,200 um from its gate. The other over-limit pins were on ``clknet_0_u_queue_nf_gated_clk_south_0``, a net of the tree builder with three distant buffers; that net is not changed.

Paths between the clocks in shift mode
--------------------------------------

In shift mode scan_en has an input delay against each clock, 45% of the 50 ns period. The bound of 12.195 ns between the clocks took its arrival against apb_clk into every core register's scan enable (setup -22.471 ns at ss). Commit 7b2846d bounds the paths between the clocks by one core_clk period of the mode: 12.195 ns in functional mode and in the flow, 50 ns in shift mode. ``signoff run --early`` on that commit passed exceptions and constrained, and failed the sdc check with ``limits/shift: set_max_delay: 50 (at most 12.195)``: the locked limit is functional mode's period, and it holds shift mode to it as well. That item stands in signoff/pending as a locked limit that misstates shift mode.

Base nets in the ECO
--------------------

The ECO stage destroyed and rerouted every base net that gained or lost a pin. On the base of ced934d the APB input nets ``net2`` and ``net8`` then ran 2.6 mm round the NF macro for a half-perimeter of 0.2 mm, and their new cells drove them into the slew misses of the revision's sign-off. Commit 2850f8a records each base net's pins at the start of the stage. A net that only gained pins, had no rule taken off and was not reshaped keeps its wire, and detailed routing adds the branches. A base driver whose net gained sinks and breaks its slew or capacitance limit takes the next drive strength of its cell where the free sites beside it allow, and its net is routed again.

The stage of 2850f8a was run on the mend-stage database of ced934d (scratch folder, not the build): 458 nets routed again and 137 kept, 5 drivers resized, 238 cells added or moved (limit 250), detailed routing ended with no violation, and no APB net kept its detour. A timing query of the flow SDC on its extraction read -2.855 ns of setup at ss on the tracker's ``op_line`` path, 338 pins over the slew limit (33 of them scan-enable pins that the flow SDC leaves free) and 12 over the capacitance limit. The remaining slew misses are mostly at the new threshold flops and one classifier gate, whose nets have no buffer. Sign-off was not run on that database.

Build of the changed tree
-------------------------

The build started from an empty build folder at commit 2850f8a: ``make gds THREADS=8``, in 3 h 50 min. Synthesis gives 52,593 cells. The first global route ends with 837 overflow (met1 291, met2 193, met3 312, met4 41), against 275 in the build of ced934d. Its congestion report puts most of it over the calibration grid (x 2,500 to 2,750 um, y 250 to 750 um) and in the merge south of it, where many congested cells have no capacity left. The antenna repair on that global route inserted 3,761 diodes and stopped in its incremental route (GRT-0232), so the stage routed globally again, as the build of ced934d did; of the stage's 66 minutes, about 50 went to that incremental route. Detailed routing ended its 25 iterations with 45 violations, all shorts of ``lane_record[27]`` at the calibration grid's south edge, and the first repair round routed them clean. Every later routing ended with no violation.

Stage by stage, each on its own extraction (setup at ss and hold at ff in the flow SDC, which leaves scan_en free; slew pins at ss), against the build of ced934d:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss (ns)
     - hold at ff (ns)
     - slew (pins)
     - antenna nets after the stage's routing
     - ced934d: setup, hold, slew
   * - clock tree (4_1_cts), placement estimates
     - +0.06
     - +0.05
     - not read
     - not routed
     - -0.66, not read, not read
   * - global route (5_1_groute), at the end of the stage
     - -1.04 (-1.72 before the stage's repair)
     - -0.13
     - not read
     - 531 by the global route's check
     - not compared
   * - first repair round (5_3_fix)
     - -0.560
     - +0.010
     - 122
     - 26
     - -0.972, -0.043, not read
   * - second repair round (5_4_close)
     - -0.659
     - -0.014
     - 60
     - 10
     - -1.221, +0.031, 87
   * - third repair round (5_5_size)
     - -0.211
     - +0.021
     - 7
     - 2
     - -1.230, +0.031, 40
   * - mend stage (5_6_mend)
     - -0.197
     - +0.020
     - 0
     - 0
     - -0.925, +0.031, 5

``report_parasitic_annotation`` on the first repair round's database with its extraction finds no partially annotated net.

Sign-off of the build
---------------------

``make base-signoff THREADS=8 SIGNOFF_FLAGS=--record`` (runs/signoff.csv) ended with ``SIGNOFF FAIL shrew_sbc (not signed off): 22 passed; failed: routing, antenna, lvs, parasitics, slack, electrical; open: sdc``. Routing, antenna, lvs, parasitics, electrical and slack failed on six rows of signoff/pending under which nothing failed any more: the open trunk net, the antenna net, clock pin slew and the setup in shift mode of the build of ced934d are gone. drc passes with no violation, and so do equiv, rtl, gatesim, bench, coverage, mutants, crossings, clocks, power and ir (0.64%). Hold is +0.020 ns at ff, +0.063 ns at tt and +0.163 ns at ss in both modes, and shift mode meets setup with +5.238 ns at ss. What stays::

  setup/func/ss_100C_1v60: -0.19677 ns, u_head_ef/head_word[54]$_DFFE_PP_/Q to u_head_nf/store_count[2]$_DFFE_PN0P_/D; 78 of 26763 endpoints miss, by 6.396 ns in all
  limits/shift: set_max_delay: 50 (at most 12.195)

All 78 endpoints start at ``u_head_ef/head_word[54]``: the head stores' words and counts of NF, the merge's fresh counts, void flags and occupancy, and lane 0's and lane 1's words. The worst path passes the merge's marker pass, where five buffers of fan-out one follow each other within 10 um::

  u_merge/_3516_/Y       (nand2_2)   9.817
  u_merge/rebuffer7070/X (buf_2)    10.069
  u_merge/rebuffer7069/X (buf_2)    10.292
  u_merge/rebuffer7068/X (buf_2)    10.521
  u_merge/rebuffer7067/X (buf_2)    10.765
  u_merge/rebuffer7059/X (buf_6)    10.976
  u_merge/_4329_/Y       (nor2_4)   11.176

Each buffer drives only the next, so the chain is about 1.1 ns of delay at ss with no load to isolate. The hold slack through it is 1.38 ns at ff (a query of the functional constraints on the final database and its extraction), of which the chain gives 0.28 ns. The first five paths of the setup report all pass the chain. No stage takes such chains out; the repair rounds' setup repair only adds and sizes.

The removed rows were replaced in signoff/pending by the one setup row and the sdc rows, and routing, antenna, lvs, parasitics, slack, electrical, corners and sdc ran again on the same database with that list (``signoff run --only``, into build/signoff/recheck): ``SIGNOFF PARTIAL shrew_sbc (not signed off): 7 passed; open: slack, sdc``. No full run was made with the new list, so the base's verdict over all checks with it is not on record; the full run's other 22 checks passed on the same database.

The project's own checks on the build: scan shift through nine chains (10,161 flops), four-state, and their ``-bad`` targets pass. ``make check-targets`` passes 22 of 24: core_clk insertion at ss is 5.630 ns (against 5.5) and skew at ss 0.598 ns (against 0.5); at ff 2.043 and 0.191 ns pass, and the tracker loop keeps 1.220 ns against its 1 ns reserve.
