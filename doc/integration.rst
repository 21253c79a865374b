===========================
shrew-sbc integration notes
===========================

``shrew_sbc`` is handed to chip integration as one hardened block, a strip of 5,161.165 by 1,162.480 um that lies between the fracture engine to the north and the deflection sequencer to the south. Its signals use met1 to met4, and its supply pins are met5 straps across the whole strip. Ports and registers are specified in the interface description (doc/interface.rst), and the floorplan and clocking in the specification (doc/plan.rst).

The block is not signed off. Its sign-off ends with ``SIGNOFF OPEN``: every check passes but sdc, where the locked bound between the clocks in shift mode stands open. Its current layout is the build of commit 8a351dc from an empty build folder (runs/mended_build.rst), and ``make views THREADS=3`` on that build wrote every view below and passed its own checks (clk_core to lane0_valid 6.942, 3.841 and 2.495 ns at ss, tt and ff). The figures in the tables come from ``make integration-figures THREADS=3`` on the same build (the final database, its extraction and those views), from that build's ``make signoff`` where a row names a sign-off check, and from its ``make check-targets``. The figures marked "views run" come from ``make views THREADS=2 HANDOFF_SOURCE=<the integration build's flow folder>`` on commit 9c57c46 (the integration build, runs/integration_build.rst) and were not measured again.

Views
=====

``make views`` writes the views into ``build/flow/handoff/``. It builds the flow to the final stage first when needed. With ``HANDOFF_SOURCE`` set to another build folder it takes that folder's final stage instead and builds nothing else. The target fails when a view is missing or empty, or when the clock-to-output of ``lane0_valid`` does not fall from ss to tt to ff.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - shrew_sbc.gds
     - the final stage (cells, SRAMs and metal fill merged by KLayout), copied unchanged
   * - abstract
     - shrew_sbc.lef
     - ``write_abstract_lef -bloat_occupied_layers``, with antenna areas added to the signal pins
   * - timing model
     - shrew_sbc_ss.lib, shrew_sbc_tt.lib, shrew_sbc_ff.lib
     - ``write_timing_model`` in functional mode, one OpenROAD session for each corner
   * - netlist
     - shrew_sbc.v (no supply pins), shrew_sbc_pg.v (with supply pins)
     - ``write_verilog`` on the final database
   * - parasitics
     - shrew_sbc_ss.spef, shrew_sbc_tt.spef, shrew_sbc_ff.spef
     - the final stage's extraction, copied unchanged
   * - constraints
     - shrew_sbc_func.sdc, shrew_sbc_shift.sdc
     - ``write_sdc`` after the mode's constraints are read on the routed tree

.. list-table::
   :header-rows: 1

   * - corner
     - cell library
     - extraction rules
   * - ss
     - sky130_fd_sc_hd__ss_100C_1v60
     - maximum RC
   * - tt
     - sky130_fd_sc_hd__tt_025C_1v80
     - nominal RC
   * - ff
     - sky130_fd_sc_hd__ff_n40C_1v95
     - minimum RC

The SRAMs have a typical view only, which every corner reads.

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole block, because met1 to met4 carry its wiring and met5 carries its straps and metal fill. Each signal pin carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` summed from the kit's values for the cells on its net inside the block (port buffers, drivers and antenna diodes). The wire inside the block is not described (no partial metal areas), so an antenna check at the chip level sees only the chip's own wire on each pin.

The timing models are written from the functional SDC without its ``set_driving_cell`` lines, because ``write_timing_model`` counts the driver of the clock port into every arc. In the views run a model at ss written with the drivers gave ``lane0_valid`` 73 ps more clock-to-output and ``shot_valid`` 0.45 ns less hold requirement. Each corner is written in a session of its own, since with several corners loaded the fast model takes the slow clock-to-output. ``write_timing_model`` sets aside the port delays, the port loads and all derates, so the models carry no on-chip variation and no SRAM derate, and the chip must apply its own. No model is written for shift mode.

The netlists contain the fill, tap and diode instances besides the logic. Read with the final database and the ss SPEF in OpenROAD, 1,317 drivers have no parasitics. In the views run the drivers without parasitics were the two unread address inputs (``apb_paddr[1:0]``) and cell outputs without a net; those of this build were counted but not listed.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - outline
     - x (um)
     - y (um)
   * - die
     - 0 to 5,161.165
     - 0 to 1,162.480
   * - core
     - 10.120 to 5,151.080
     - 10.880 to 1,150.560

Spans are the pin centres along their edge in the final database, from which the abstract's pins are written. No pin lies on the east edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - shot_valid, shot_ready, shot_data[63:0]
     - north
     - met2
     - x 2,504.47 to 2,656.27
   * - clk_core
     - north
     - met2
     - x 2,580.37
   * - lane0_valid, lane0_ready, lane0_data[63:0], lane0_tag[15:0]
     - south
     - met2
     - x 2,051.37 to 2,237.67
   * - lane1_valid, lane1_ready, lane1_data[63:0], lane1_tag[15:0]
     - south
     - met2
     - x 2,923.07 to 3,109.37
   * - apb_paddr[11:0], apb_psel, apb_penable, apb_pwrite, apb_pwdata[31:0], apb_prdata[31:0], apb_pready, apb_pslverr
     - west
     - met3
     - y 86.02 to 253.30
   * - clk_apb
     - west
     - met3
     - y 173.74
   * - rst_apb_n
     - west
     - met3
     - y 228.82
   * - rst_core_n
     - west
     - met3
     - y 569.50
   * - scan_en, test_mode, scan_in[8:0], scan_out[8:0]
     - west
     - met3
     - y 571.54 to 1,140.70

The inputs carry the wire from the pin to their buffer inside the block. In the ss model 94 of the 127 inputs other than the clocks load their driver with more than 20 fF, and ``shot_data[23]`` with 142 fF. The block's own timing assumes a sky130_fd_sc_hd__buf_4 on every input and 10 fF on every output.

Power
=====

The supply pins are the met5 straps of the block's grid, 1.6 um wide, running from x 10.12 to 5,151.08 um. They stop at the core edges, so the chip's grid reaches them on met5 over the block's edge strip, with straps laid on the block's. No chip-level grid has been connected to them yet. The block's met4 straps stand only in the channels between its macros and are not pins.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centres of the regular straps (um)
     - further straps (um)
   * - vccd1
     - 24
     - y = 63.24 + 54.4 k, k = 0 to 19
     - 268.94, 372.98, 841.50, 940.78
   * - vssd1
     - 25
     - y = 36.04 + 54.4 k, k = 0 to 20
     - 265.54, 369.58, 844.90, 944.18

The further straps lie on the supply bars at the short ends of the turned SRAMs, whose only reachable supply pins those bars are. The met4 straps in the channels join them to the regular straps inside the block.

The requirements' static IR limit is 3% per rail, and the drops of the block and the chip add. The block keeps a third of the limit, measured from its met5 straps, and leaves the rest to the chip's grid up to those straps.

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - measured on the build of 8a351dc
   * - block, from its met5 straps
     - 1%
     - 2.12% (vccd1) and 2.01% (vssd1) at ss in ``make check-targets``, with sources at the straps' ends, at 216 mW; 0.58% and 0.64% in sign-off's ir check, which feeds every met5 strap over its length
   * - chip grid, to the block's met5 straps
     - 2%
     - not measured

The block's own share is missed (see Status). The power on the bench's sustained workload is 161.1 mW, of which the clock takes 39.5 mW (sign-off's power check). Both IR figures take 4 mW for each of the nine SRAMs, the requirements' estimate.

Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - period (shift)
   * - core_clk
     - clk_core
     - 12.195 ns
     - 50 ns
   * - apb_clk
     - clk_apb
     - 20 ns
     - 50 ns

The two clocks are asynchronous. Each port enters a clkbuf_16 root buffer inside the core edge, and the block's tree takes it from there. The latencies below are measured from the clock port on the routed tree with each corner's extraction, without derates. The mean arrival is taken over the registers' and SRAMs' clock pins (9,492 of core_clk, 687 of apb_clk), and the tree paths are the minimum and maximum clock tree paths of the timing models. Sign-off's own figures for the tree (insertion 5.433 ns and skew 0.405 ns of core_clk at ss, ``make check-targets``) take the latest and earliest rising arrival at the sinks.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ns)
     - tree path, shortest to longest (ns)
   * - core_clk
     - ss
     - 5.241
     - 4.468 to 5.358
   * - core_clk
     - tt
     - 2.932
     - 2.587 to 3.009
   * - core_clk
     - ff
     - 1.920
     - 1.740 to 1.972
   * - apb_clk
     - ss
     - 1.630
     - 1.300 to 1.377
   * - apb_clk
     - tt
     - 0.917
     - 0.740 to 0.783
   * - apb_clk
     - ff
     - 0.614
     - 0.507 to 0.532

Every port budget counts from the block's mean clock arrival: the SDC names the register clock pin nearest that mean as each delay's reference pin. An input budget of 4.9 ns therefore allows the neighbour's data 4.9 ns after the clock edge reaches the block's registers, about 5.1 ns after it reaches ``clk_core`` at ss. The chip's tree must clock the neighbours' port registers at the block's mean arrival, treating ``clk_core`` as a sink with that insertion delay. A neighbour clocked at the time of the block's clock pin would miss hold. The ss model shows this with a hold requirement of up to 4.316 ns at ``clk_core`` (``shot_data[13]``) and a setup requirement of at most -0.155 ns (``lane0_ready``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (func)
     - output delay, max and min (func)
   * - shot_valid, shot_data
     - core_clk
     - 4.9 ns, 0
     -
   * - shot_ready
     - core_clk
     -
     - 4.9 ns, 0
   * - lane0_ready, lane1_ready
     - core_clk
     - 5.5 ns, 0
     -
   * - lane valids, data and tags
     - core_clk
     -
     - 5.5 ns, 0
   * - APB inputs
     - apb_clk
     - 9 ns, 0
     -
   * - APB outputs
     - apb_clk
     -
     - 9 ns, 0
   * - scan_in[7:0], scan_out[7:0]
     - core_clk
     - 5.488 ns, 0
     - 5.488 ns, 0
   * - scan_in[8], scan_out[8]
     - apb_clk
     - 9 ns, 0
     - 9 ns, 0
   * - scan_en, test_mode
     - both clocks
     - 5.488 ns and 9 ns, 0
     -

In shift mode every budget is 45% of the 50 ns period (22.5 ns). The clock uncertainty is 0.35 ns for setup and 0.05 ns for hold, and every path is derated by 5% early and late, the SRAMs' own delays by 10%.

Modes, scan and resets
======================

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - case analysis
   * - functional
     - shrew_sbc_func.sdc
     - scan_en = 0, test_mode = 0
   * - scan shift
     - shrew_sbc_shift.sdc
     - test_mode = 1

Scan shift mode leaves scan_en free, so its tree to every scan flop and clock gate is timed against its budget, for setup at ss and hold at ff, together with the shift and capture paths. scan_en has an input delay against each clock, so its arrival against one clock reaches the other clock's registers as a path between the clocks, which is bounded by one core_clk period of the mode: 50 ns in shift mode.

The block has nine scan chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on core_clk and bit 8 on apb_clk, 10,161 flops in all (``make check-scan``). Each ``scan_out`` is gated with ``test_mode``, so it stays low in functional mode. While scan_en is high every SRAM's chip selects are held off.

``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released through two-flop synchronizers on their own clocks. Their paths are bounded by a maximum delay of 12.195 ns that ignores clock latency, and their hold is not checked, so they need no input delay. In test mode the synchronizers are bypassed and the pins act directly on the flops. The paths between the clocks are bounded the same way, by one core_clk period of the mode (12.195 ns in functional mode, 50 ns in shift mode), and the SDC lists no other exception.

Macros
======

The nine SRAMs lie inside the block's obstruction and need nothing from the chip but its supplies. Standard-cell rows stop 10 um short of every macro, and the macros' power grid keeps the same 10 um halo. The positions below are those of the build of commit 8a351dc; the floorplan is that of runs/pin_access.rst.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - box (um)
   * - u_queue_nf/memory.u_ram_lo/u_macro
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - MYR90
     - 109.82, 263.31 to 526.36, 946.41
   * - u_queue_nf/memory.u_ram_hi/u_macro
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - R270
     - 626.86, 263.31 to 1,043.40, 946.41
   * - u_queue_ns/memory.u_ram_lo/u_macro
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R270
     - 1,143.56, 367.35 to 1,541.06, 847.13
   * - u_queue_ns/memory.u_ram_hi/u_macro
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R270
     - 1,641.28, 367.35 to 2,038.78, 847.13
   * - u_calib/u_ram/u_macro
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - R0
     - 2,238.82, 212.16 to 2,921.92, 628.70
   * - u_queue_es/memory.u_ram_lo/u_macro
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MYR90
     - 3,122.02, 367.35 to 3,519.52, 847.13
   * - u_queue_es/memory.u_ram_hi/u_macro
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MYR90
     - 3,619.74, 367.35 to 4,017.24, 847.13
   * - u_queue_ef/memory.u_ram_lo/u_macro
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - MYR90
     - 4,117.34, 263.31 to 4,533.88, 946.41
   * - u_queue_ef/memory.u_ram_hi/u_macro
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - MYR90
     - 4,633.92, 263.31 to 5,050.46, 946.41

This floorplan places the calibration grid 55.2 um lower than the integration build did, and the 512x32 queue macros 0.12 um further west. The views run's figures above come from the integration build and will differ wherever those positions enter.

Revisions
=========

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - views
   * - base
     - build of commit 8a351dc, ``SIGNOFF OPEN`` (sdc in shift mode on its pending row)
     - all of the above, from ``make views`` on that build
   * - sliver-merge
     - ECO on the trim-stage database of the build of 8a351dc, ``SIGNOFF OPEN`` (setup, slew, capacitance, antenna and sdc on their pending rows)
     - none

The sliver-merge revision exists as a specification, an RTL patch and an ECO stage on the base's routed database (eco/). The stage adds 248 cells to the base of commit 8a351dc and moves none, against the 250 that the change may add or move, but its sign-off stands open on setup (-2.710 ns at ss), slew, capacitance and antenna on its own cells and nets (eco/README.rst), so it has no hand-off views yet. The change freezes the macros, the pins, the power grid and the clock tree, so its abstract and its SDC are meant to equal the base revision's, while its layout, netlists, parasitics and timing models must come from its own database. Its ports are the base revision's, and software tells the revisions apart by the SEAM threshold field (doc/interface.rst).

Status
======

The views describe a database whose sign-off stands open on one item, with a row in signoff/pending:

* sdc: the locked bound of 12.195 ns between the clocks, which shift mode's constraints hold at 50 ns, one core_clk period of that mode.

Setup is +0.037 ns at ss in functional mode and +5.819 ns in shift mode, hold is +0.044 ns at ff in both modes, no pin is over a slew, capacitance or fanout limit, routing, DRC, LVS and antenna find no fault, and ``make check-targets`` passes all 24 of the project's targets (README, runs/mended_build.rst). The block's share of the IR drop is missed (Power above). A GRID write of a pitch above 4080 stores 4080 (doc/interface.rst).

The GDS must not be taken into a chip's tape-out until the block is signed off.

Every figure that rests on the SRAMs is an estimate, because their Liberty views are typical only and are read at every corner with a 10% derate. That covers the block's internal slack through the macros and the power and IR figures, which take 4 mW for each SRAM.
