Trim stage after the mend stage
==============================

The build of 2850f8a (runs/repair_layout.rst) missed setup at ss by 0.197 ns on 78 endpoints, every one behind ``u_head_ef/head_word[54]``. On that path five buffers of fan-out one stood in a row within 10 um of each other (``u_merge/rebuffer7070`` to ``rebuffer7059``, buf_2 and buf_6) and added 1.159 ns at ss. The mend stage takes out a buffer only when its one load is another buffer and the pair is not next to a pair that it takes, so it had left the run alone, and the path was not yet the worst one when it judged.

Stage
-----

A stage of its own, 5_7_trim (``flow/trim.tcl``), starts from the mend stage's database and extraction, so that no earlier stage runs again. On every path that misses setup at ss, up to five paths an endpoint, it takes a run of buffers of fan-out one out when the run, its driver and its load lie within 100 um, and when at each corner the worst hold path through the load keeps 0.05 ns without the run's delay on that path. The load joins the driver's net in the database. An endpoint still within 0.05 ns of failing then has the gates of its worst path grown one size at a time, and a register that is still that close takes a clock buffer of its own inside the tree's window, both as in the mend stage. The window code is shared in ``flow/clock_window.tcl``. Only the new and grown cells are legalized and only their nets are routed again. The final stage and the ECO now start from this stage.

Trials
------

Each trial ran the whole stage on the mend-stage database of 2850f8a (``make trim THREADS=8``, the stage at 10 threads, about 11 minutes). Setup at ss and hold at ff are the flow timer's figures on the stage's own extraction, in the flow SDC, which leaves scan_en free.

.. list-table::
   :header-rows: 1

   * - trial
     - runs out (buffers)
     - gates grown, registers skewed
     - setup at ss (ns), worst endpoint
     - hold at ff (ns)
   * - mend stage, before
     - none
     - none
     - -0.197, ``u_head_ef/head_word[54]`` paths
     - +0.020
   * - runs of two or more, hold at the load less the run's delay at ss
     - 1 (5)
     - none
     - -0.182, ``u_merge/fresh_count[37]``
     - +0.020
   * - hold judged on each corner's worst hold path
     - 3 (26)
     - none
     - -0.177, ``u_merge/fresh_count[37]``
     - +0.020
   * - with sizing
     - 3 (26)
     - 12, 0
     - -0.117, ``u_merge/void_ahead_nf[4]`` (-0.098 at the stage's estimates)
     - +0.020
   * - runs of one buffer too
     - 7 (30)
     - 9, 0
     - -0.130, ``u_merge/void_ahead_nf[4]`` (-0.071 at the estimates)
     - +0.020
   * - clock buffers for registers that miss at the estimates
     - 7 (30)
     - 9, 4
     - -0.075, ``scan_out[7]``; ``u_merge/void_ahead_nf[8]`` -0.057
     - +0.020
   * - clock buffers for registers within 0.05 ns (the stage as committed)
     - 7 (30)
     - 9, 8
     - -0.075, ``scan_out[7]``; every register +0.001 or more
     - +0.020

The second trial's hold rule took the run's delay at ss off the hold slack at ff, which is stricter than needed, and kept a run of 15 buffers (3.480 ns at ss, within 34 um) and one of six. Judged on each corner's own hold path, both came out with 0.920 and 0.626 ns of hold left. Runs of up to five repeaters spanning 700 to 1,400 um stay, because they carry long wires. The ``void_ahead_nf`` counter's path, from the EF head store through the merge's marker pass, the router's ``live_taken`` and the merge's ``enqueue_valid``, has no run left and its slowest gates (nor3_4, nand4_4) are at their largest size. Its eight registers take clock buffers (clkbuf_4), which keeps their own paths 6.2 ns or more ahead and their hold at 0.110 ns or more.

The sizing step's estimates were 0.02 to 0.06 ns better than the extraction after routing, because the grown cells move in legalization and their nets are routed again.

Result
------

``scan_out[7]`` misses by 0.075 ns in the flow timer, whose output budgets count from a reference pin at the tree's mean arrival on the stage's estimates. Sign-off's slack check on the final database of this stage (``signoff run signoff/shrew_sbc.toml --only slack``) passes its 45 timing items: setup +0.001 ns at ss (``u_merge/fresh_count[34]``) and hold +0.020 ns. It failed only on the pending row for the setup miss of 2850f8a, under which nothing fails any more, and that row is removed.

The 5_2_route parasitics
------------------------

The first make of the stage from this checkout began to extract 5_2_route again, since the rule depended on the dates of ``flow/extract.tcl`` and ``flow/open.tcl``, which a new checkout renews, and was stopped. The first repair round would have run again, and every stage after it. The rule now follows a hash of its inputs. The extraction run under it gave typical and fast files equal to those of the build of 2850f8a but for their date line. The new hash file was dated like the routing stage's hash, so that the repair stages of the build of 2850f8a, made from the same parasitics, were kept.

Sign-off
--------

``make -j4 signoff THREADS=4 SIGNOFF_FLAGS=--record`` then ran on the same build folder, with the final stage on this stage's database. The base's sign-off ended with ``SIGNOFF OPEN shrew_sbc (not signed off): 28 passed; open: sdc``. Its slack check passed 45 of 45 items:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at ss (ns)
     - hold at ss, tt, ff (ns)
   * - func
     - +0.001
     - +0.163, +0.063, +0.020
   * - shift
     - +5.238
     - +0.163, +0.063, +0.020

Against the build of 2850f8a, setup went from -0.197 to +0.001 ns, the cell area from 770,421 to 770,370 um2 and the wire length from 5.2706 to 5.2704 m. The base's own checks passed 5 of 6. ``make check-targets`` still misses core_clk insertion (5.629 ns) and skew (0.597 ns) at ss, 0.001 ns under the build of 2850f8a, so the eight clock buffers stay inside the window, as the stage requires.
