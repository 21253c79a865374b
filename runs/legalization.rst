Timing lost in legalization
===========================

Placements met timing after repair on the global placement and lost up to
4.5 ns in detailed placement, until the buffers that repair puts inside the
tracker region were made members of its group.

Cause
-----

Two effects moved cells by hundreds of um. Repair puts buffers on the steiner
points of nets that cross the macro row, and ten of them found no site within
the default displacement of 500 sites and 100 rows::

   [INFO DPL-0034] Detailed placement failed on the following 10 instances:
   [INFO DPL-0035]  u_front/u_tracker/load_slew2828
   [ERROR DPL-0036] Detailed placement failed.

With the displacement raised to 600 by 400 um, the placement was legal but the
worst path, from the tracker's line register through the splitter to the
router, showed slews of up to 2 ns behind weak drivers on long wires::

   1  0.073  2.014  1.762  5.052 ^ u_front/u_tracker/_15682_/Y (sky130_fd_sc_hd__a211oi_2)
   1  0.060  1.114  1.362  6.414 ^ u_front/u_tracker/wire2365/X (sky130_fd_sc_hd__buf_1)
                                  -4.403   slack (VIOLATED)

A second round of repair on the legal placement reached -0.107 ns, and the
second legalization took it back to -2.84 ns. Moving the cells that stood on
a macro to the edge of its halo changed little (-2.81 ns). Comparing positions before and
after showed 1,166 cells moved by over 100 um, none of them members of the
tracker group. They were repair buffers and scan enable leaves that stood
inside the tracker region, which detailed placement keeps clear of every cell
outside its group, and they were pushed to the central channels::

   530.024 load_slew667 sky130_fd_sc_hd__buf_8 2564 1144 2035 1145 0
   527.684 fanout_1_leaf_704 sky130_fd_sc_hd__buf_6 2552 1127 2029 1131 0
   group members among them: 0

Fix
---

* Detailed placement allows 600 by 400 um of displacement.
* After each repair, cells that stand on a macro or its halo are moved to the
  nearest edge of the halo (2,327 after the first repair_design).
* Before each legalization, every cell that stands inside the tracker region
  joins its group (1,461 before the first).
* Repair runs again on the legal placement, followed by a second legalization.

.. list-table::
   :header-rows: 1

   * - run
     - largest move (um)
     - WNS at ss (ns)
     - TNS at ss (ns)
   * - legalization alone
     - 527
     - -4.403
     - -1519.05
   * - repair on the legal placement, second legalization
     - 440
     - -2.84
     - -1118.69
   * - cells moved off the macros after each repair
     - 451
     - -2.81
     - not recorded
   * - cells in the region join its group
     - 65, then 15
     - +0.066
     - 0.0
   * - the same, tracker region at 45%
     - 40, then 16
     - +0.055
     - 0.0

The cells that joined raised the region's density to 66.9%, above the 60% that
the floorplan check holds it to, so the region was resized (see the tracker
region record).
