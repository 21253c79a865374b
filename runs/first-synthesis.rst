First synthesis and the tracker size
====================================

The full RTL was synthesized with the flow's synthesis settings (OpenROAD-flow-scripts, ``SYNTH_HIERARCHICAL = 1``, ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, empty ``ADDER_MAP_FILE``) at two tracker sizes, with ``VERILOG_TOP_PARAMS`` setting ``TRACKER_ENTRIES``. The counts are Yosys's ``stat`` of the mapped netlist, buffers and tie cells included, from the RTL of commit c0eef08.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 40 records
     - cells, 32 records
     - area (um2), 32 records
   * - shrew_sbc (standard cells)
     - 48,118
     - 46,058
     - 452,000
   * - tracker (u_front.u_tracker)
     - 13,195
     - 11,135
     - 114,000
   * - classifier
     - 2,706
     - 2,706
     - 17,300
   * - splitter
     - 2,061
     - 2,061
     - 16,300
   * - router with skid register
     - 1,632
     - 1,632
     - 19,800
   * - merge
     - 3,020
     - 3,020
     - 14,500
   * - output buffers
     - 3,467
     - 3,467
     - 44,300
   * - corrector lane (each)
     - 4,526
     - 4,526
     - 26,900
   * - subfield queue (each, macros aside)
     - 1,564
     - 1,564
     - 24,200
   * - field queue (each, macros aside)
     - 1,679
     - 1,679
     - 25,800
   * - core link and counters
     - 3,029
     - 3,029
     - 26,900
   * - APB block
     - 1,891
     - 1,891
     - 18,300

Buffers and tie cells are 2,275 of the 48,118 and 2,155 of the 46,058. Each record costs about 257 cells, so no size in the accepted range of 32 to 48 reaches the planned 36,000, and 32 comes nearest. ``TRACKER_ENTRIES`` is therefore 32. The tracker's backing array (65 entries of 18 bits and its read multiplexer), the status counters and their snapshot path, and the output buffers with the marker barrier were not in the plan's estimate.

With 32 records a field of up to 31 subfield columns runs without replacement. Wider fields lose one input cycle for each replacement or restore, and keep every phase.

Not run: timing of either netlist at this point. The tracker at 32 records is about 114,000 um2, twice the 58,000 um2 of the plan's region estimate, so the guided region is sized again for placement.
