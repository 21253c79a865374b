Enable flops and the tracker loop
=================================

The synthesis settings now name both enable flops as out of use, and the last
row of the table below is what the committed flow gives.

Synthesis maps no register with an enable to an enable flop. With enable flops,
the tracker loop kept 0.184 ns at ss after detailed placement, against the
plan's 1 ns of routed slack.

Cause
-----

Yosys maps every register with an enable to edfxtp, which the scan stage turns
into sedfxtp. At ss that flop alone takes 2.5 ns of the loop's 12.195 ns::

   0.000 ^ u_front/u_tracker/op_key[2]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
   1.451 v u_front/u_tracker/op_key[2]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)
  10.613 v u_front/u_tracker/entry_age[0][50]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_1)
  -1.048   library setup time
   0.184   slack (MET)

Runs
----

With edfxtp_1 alone put out of use, Yosys took edfxbp_1 instead, which the scan
stage turned into sedfxbp, so that run tested nothing but another flop of the
same kind. With both edfxtp_1 and edfxbp_1 out of use, every enable becomes a
mux in front of a dfxtp, and the scan stage makes it an sdfxtp.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area (um2)
     - WNS at ss (ns)
     - tracker loop (ns)
     - hold at ff (ns)
     - synthesis to placement (s)
   * - enable flops (sedfxtp)
     - 46,542
     - 638,715
     - +0.055
     - +0.184
     - -0.06
     - 1331
   * - edfxbp (sedfxbp)
     - 46,499
     - 656,508
     - +0.098
     - +0.565
     - +0.09
     - 850
   * - no enable flops (mux and sdfxtp)
     - 62,357
     - 651,276
     - -0.089
     - +1.070
     - +0.17
     - 1924

The worst path without enable flops runs from a head-buffer word of the NF
queue to the occupancy counters (-0.089 ns, TNS -0.25 ns). The tracker region
holds 58.1% after repair.

Fix
---

DONT_USE_CELLS in the synthesis settings names edfxtp_1 and edfxbp_1. The
netlist has 16,000 more cells, which are the enable muxes, for 2% more cell
area, and synthesis to placement takes 32 minutes instead of 22.

Not checked
-----------

The loop's slack after the clock tree and routing, and whether the 250 cells
of the sliver-merge change still fit in the region at 58.1%, were not
measured.
