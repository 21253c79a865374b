Mend stage
==========

The third repair round (runs/third_repair_round.rst) left the build of commit f5e3d22 with setup at -0.245 ns at ss on 35 endpoints, slew over the limit on 51 pins at ss and 2 antenna nets. Sizing in place had run out of gates that gain. The mend stage (5_6_mend, ``flow/mend.tcl``) works on the third round's database and extraction and changes only what the causes below call for.

Cause
-----

Every endpoint that missed setup lay behind one of two long wires. ``u_link/settings[58]`` reaches the calibration grid through five wire buffers and ``u_lane1/wire7739``, whose net runs 1,335 um against a half-perimeter of 925 um round the west queue macros, and ``u_head_ef/head_word[57]`` reaches the merge through ``u_merge/wire7756``, whose net runs 1,460 um against 817 um:

.. code-block:: text

     3    0.302    0.099    0.264    8.049 v u_lane1/wire7739/X (sky130_fd_sc_hd__buf_16)
     6    0.049    0.081    0.943    8.992 v u_lane1/_5320_/X (sky130_fd_sc_hd__buf_16)
   ...
     1    0.292    0.115    0.295    8.004 v u_merge/wire7756/X (sky130_fd_sc_hd__buf_16)
     4    0.037    0.070    0.881    8.884 v u_merge/wire4529/X (sky130_fd_sc_hd__buf_16)

The skid registers' data enables then pass a chain of ten buffers from the router. The 51 slow pins lay on nine nets of the same kind, 1.1 to 1.9 mm long at two to three times their half-perimeter, with buf_16 drivers, and 34 of them on ``net656``, which carries 11 antenna diodes.

The launching registers stand late in the tree: ``u_link/settings[58]`` at 5.39 ns at ss behind the balance buffer ``clock_pad_372`` (0.38 ns), and the head store of the EF queue at 5.31 ns behind ``clock_trim7690`` (0.25 ns), while the earliest sink is at 4.97 ns. The capturing register ``u_link/u_calib_link/ack`` stands at 4.82 ns, and its own paths have 9.3 ns of slack.

The two antenna nets are write-mask nets of queue macros whose four pins share one tie cell. The router joins the pins with a met4 strap at the macro face, and the met3 pins under the strap carry its whole area.

The stage
---------

Each step is judged on the third round's extraction. Only the new and changed cells are placed, and only their nets are routed again.

* A balance buffer above the launching register of a path within 0.05 ns of failing comes out if every register below it keeps 0.05 ns of setup at its inputs and 0.05 ns of hold on its own paths at every corner, counted at the buffer's own delay, and stays above the earliest sink at ss and ff, so insertion and skew do not grow.
* A register that still misses takes its clock through a clock buffer of its own, the smallest of clkbuf_4, clkbuf_2 and three clock delay cells that meets the target, as long as its own paths keep the target, its inputs keep the hold margin and its clock stays inside the tree's window at ss and ff.
* A net with a load pin over 0.7 ns of slew, or longer than 1 mm on a path within 0.05 ns of failing, gets a buf_12 repeater at half the routed length from its driver to its farthest load. The route is walked as a graph of its segments, the pins joining the wire ends that reach them, and the repeater drives the loads beyond the halfway point.
* Every tie net that drives two or more macro pins keeps its first pin, and each other pin gets a tie cell of its own beside the macro face.
* Antenna repair takes one iteration per round without a margin. With a 30% margin its own check found 414 nets where the router's found two, and it rerouted all of them: the route after it stalled at 1,493 violations.
* A pin without an access point (DRT-1231) is handled as in the repair rounds, and the route starts again.
* Every net of a new or changed cell loses its wire, clock leaves included, and is routed again.

Trials
------

The stage was run five times on the third round's database of f5e3d22 (``make mend``, 10 threads). Figures are the stage's own, on its extraction:

.. list-table::
   :header-rows: 1

   * - script
     - outcome
   * - repeaters on the 9 slow nets and on one long net of a failing path, tie cells on the two antenna nets (commit 4e79c4c before its last changes)
     - route clean at its fourth pass, no antenna net; setup -0.229 ns at ss (from -0.245), slew 1 pin (``wire6947/A`` at the limit). On the worst path the long net and the gate after it took 1.196 ns with the repeater (0.504 ns of it in the repeater) against 1.207 ns without, so the repeaters mend slew and hardly gain setup
   * - balance buffer removal and clock buffers added, antenna repair with a 30% margin
     - the repair's own check found 414 nets where the router's found two, inserted 1,275 diodes and rerouted the 414 nets; the route after it met DRT-1231 at ``u_apb/status[182]``, and the route after the retry stalled at 1,493 violations to its 32nd pass. The database was not used
   * - antenna repair without margin, tie cells on every macro tie net
     - route clean, setup +0.070 ns, slew 2 pins: ``u_queue_nf/memory.u_ram_lo/u_macro/addr1[1]``, whose name the stage did not find, so it stayed on the driver's side of the repeater, and ``wire6947/A``
   * - macro bus pins found by name, slow pins taken from 0.7 ns (commit adb5fe1)
     - route clean, setup +0.069 ns at ss, hold +0.022 ns at ff, no pin over its slew or load limit, no antenna net. Sign-off (below) found the clock leaf of the delayed register open, because the stage had taken the wires off signal nets only, so the leaf kept its old wire, which did not reach the new clock buffer
   * - clock leaves of changed cells routed again
     - FINAL

Sign-off
--------

SIGNOFF
