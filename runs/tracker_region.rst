Tracker region at full size
===========================

The first global placement of the full netlist (46,058 cells with 32 tracker
entries) sized the tracker region from the tracker's own cells rather than at
the planned 100,000 um2.

Cause
-----

After scan replacement the seam tracker is 11,135 cells and 128,298 um2, of
which the 65-entry backing array and the 32 records are mostly sedfxtp_1 flops.
The planned region of 480 by 210 um would hold it at 128%, and global placement
cannot converge on an inclusive region that is over full::

   tracker: 11135 cells, 128298 um2 in a region of 1069 x 218 um
   [INFO GPL-1002] Placed Cell Area            169183.8316
   [INFO GPL-1003] Available Free Area         233269.0598

GPL-1002 counts the one-site padding on each side of every cell, which is why it
reads 73% where the cells alone fill 55%.

Fix
---

The region now keeps 100,000 um2 as its floor and grows to hold the tracker at
45% of its own area. It spans the north band from the macro halo to the core
edge, centred on the calibration grid, so it widens rather than grows taller.
A first sizing at 55% ended at 66.9% after repair, once the repair buffers and
scan enable leaves inside the region had joined its group (see the
legalization record), and failed the floorplan check's 60%.

.. list-table::
   :header-rows: 1

   * - netlist
     - tracker area (um2)
     - region (um)
     - density (%)
   * - planned
     - 58,000
     - 480 x 210
     - 58
   * - 40 entries, first netlist
     - 146,240
     - 1211 x 220
     - 55 as sized, the run stopped before repair
   * - 32 entries, region at 55%
     - 128,298
     - 1069 x 218
     - 66.9 after repair
   * - 32 entries, region at 45%
     - 130,376
     - 1327 x 218
     - 55.8 after repair

At 1,327 um the region reaches past both central channels over the NS and ES
macros, so the tracker loop spans over 1 mm rather than the planned 0.7 mm.
Its worst path after detailed placement, from a line key register to a record
age register, has 0.184 ns at ss with ideal clocks, of which the sedfxtp flops
take 2.5 ns (1.451 ns clock to output, 1.048 ns enable setup)::

   0.000 ^ u_front/u_tracker/op_key[2]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
   1.451 v u_front/u_tracker/op_key[2]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)
  10.613 v u_front/u_tracker/entry_age[0][50]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_1)
  -1.048   library setup time
   0.184   slack (MET)

Without enable flops (see the enable flops record) the same region holds the
tracker at 58.1% after repair, and the loop keeps 1.070 ns.

Not checked
-----------

The loop's routed slack and the room left in the region for the 250 cells of
the sliver-merge change were not measured in this run.
