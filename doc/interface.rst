=====================
shrew-sbc interface
=====================

This is what is seen at the ports and registers of ``shrew_sbc``. The record formats, the cutting rules and the pipeline are in the specification (doc/plan.rst).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - budget (func)
   * - clk_core
     - in
     - 1
     -
     - north, centre
     -
   * - clk_apb
     - in
     - 1
     -
     - west
     -
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - west
     -
   * - rst_apb_n
     - in
     - 1
     - asynchronous
     - west
     -
   * - shot_valid
     - in
     - 1
     - core_clk
     - north, centre
     - 4.9 ns
   * - shot_data
     - in
     - 64
     - core_clk
     - north, centre
     - 4.9 ns
   * - shot_ready
     - out
     - 1
     - core_clk
     - north, centre
     - 4.9 ns
   * - lane0_valid, lane0_data[63:0], lane0_tag[15:0]
     - out
     - 81
     - core_clk
     - south, west of centre
     - 5.5 ns
   * - lane0_ready
     - in
     - 1
     - core_clk
     - south, west of centre
     - 5.5 ns
   * - lane1_valid, lane1_data[63:0], lane1_tag[15:0]
     - out
     - 81
     - core_clk
     - south, east of centre
     - 5.5 ns
   * - lane1_ready
     - in
     - 1
     - core_clk
     - south, east of centre
     - 5.5 ns
   * - apb_paddr[11:0], apb_psel, apb_penable, apb_pwrite, apb_pwdata[31:0]
     - in
     - 47
     - apb_clk
     - west
     - 9 ns
   * - apb_prdata[31:0], apb_pready, apb_pslverr
     - out
     - 34
     - apb_clk
     - west
     - 9 ns
   * - scan_en, test_mode
     - in
     - 1 each
     - static in each mode
     - west
     - 45% of the period
   * - scan_in
     - in
     - 9
     - core_clk (bits 7:0), apb_clk (bit 8)
     - west
     - 45% of the period
   * - scan_out
     - out
     - 9
     - core_clk (bits 7:0), apb_clk (bit 8)
     - west
     - 45% of the period

Every input is driven by sky130_fd_sc_hd__buf_4 and every output carries 10 fF. All outputs are driven from registers, apart from ``scan_out`` in shift mode. Inside the block a buffer sits at every port except ``clk_core`` and ``clk_apb``, which enter the clock trees' root buffers.

Shot input
----------

A record is transferred at a rising edge of clk_core at which ``shot_valid`` and ``shot_ready`` are both high. ``shot_ready`` is a register output: it is high while the input buffer holds fewer than two records, so the sender can see it before it drives ``shot_valid``. ``shot_data`` is ignored when ``shot_valid`` is low.

Output lanes
------------

Each lane transfers a record at a rising edge of clk_core at which its valid and ready are both high. Valid, data and tag are register outputs, and they stay unchanged while valid is high and ready is low. The two lanes are independent except for the marker barrier:

* a marker on lane 0 is presented only after every lane-1 record of the subfields before it has been accepted (one accepted in the same cycle counts);
* a lane-1 record is presented only after the marker that opened its subfield has been accepted on lane 0 (one accepted in the same cycle counts).

``lane0_ready`` and ``lane1_ready`` reach registers through at most three gates and reach no output in the same cycle.

Within a lane, records leave in the merge's order. The sequencer may therefore treat the two lanes as one stream in which every marker separates the records of its subfield from those of the next.

APB
---

The APB port follows APB3 with ``apb_pready`` and ``apb_pslverr``. An access is a setup cycle (``apb_psel`` high, ``apb_penable`` low) followed by access cycles (both high) until ``apb_pready`` is high. ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are register outputs. Accesses without a wait state have ``apb_pready`` high in the first access cycle. Addresses are byte addresses, and bits 1:0 are ignored. Byte strobes are not supported.

Registers
=========

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ID
     - read
     - 31:0 identifier 0x5342_0100
     - 0x5342_0100
   * - 0x004
     - GRID
     - read, write
     - 11:0 subfield pitch P; 21:16 subfield columns per field minus one; 29:24 subfield rows per field minus one. A write of a pitch above 4080 stores 4080, and GRID then reads back 4080, so that no cut piece (at most P + V wide, with V up to 15) exceeds the 12-bit width and height of a record.
     - 0x3F3F_0400
   * - 0x008
     - SEAM
     - read, write
     - 3:0 overlap V; 7:4 dose adjustment (signed); 11:8 sliver threshold (reserved, reads 0, writes ignored)
     - 0
   * - 0x00C
     - DRIFT
     - read, write
     - 15:0 drift in x; 31:16 drift in y (both signed)
     - 0
   * - 0x010
     - CAL_ADDR
     - read, write
     - 8:0 calibration point address
     - 0
   * - 0x014
     - CAL_DATA
     - write
     - 15:0 offset; 31:16 slope (both signed)
     -
   * - 0x018
     - CTRL
     - write
     - 0: clear the core's counters and sticky flags
     -
   * - 0x01C
     - STATUS
     - read (core)
     - 0 sticky input error; 1 sticky overflow; 2 sticky stale drain; 3 settings committed since the core reset
     - 0
   * - 0x020
     - RECORDS
     - read (core)
     - 15:0 shots accepted; 31:16 markers accepted
     - 0
   * - 0x024
     - INPUT_ERRORS_A
     - read (core)
     - 15:0 oversized; 31:16 straddling triangle
     - 0
   * - 0x028
     - INPUT_ERRORS_B
     - read (core)
     - 15:0 reserved shape; 31:16 second corner
     - 0
   * - 0x02C
     - OVERFLOW_SUBFIELD
     - read (core)
     - 15:0 ES drops; 31:16 NS drops
     - 0
   * - 0x030
     - OVERFLOW_FIELD
     - read (core)
     - 15:0 EF drops; 31:16 NF drops
     - 0
   * - 0x034
     - STALE_SUBFIELD
     - read (core)
     - 15:0 ES drains; 31:16 NS drains
     - 0
   * - 0x038
     - STALE_FIELD
     - read (core)
     - 15:0 EF drains; 31:16 NF drains
     - 0
   * - 0x03C
     - TRACKER
     - read (core)
     - 15:0 replacements; 31:16 restores from the backing array
     - 0
   * - 0x040
     - LINK
     - read
     - 0 settings transfer in flight; 1 core in reset. Bit 0 is 1 from the apb_clk edge after a settings or CTRL write completes until the transfer has ended, so a read whose setup cycle follows that write's access cycle at once still reads 0.
     - 0

Counters are 16 bits and stop at 0xFFFF. Unused bits read 0 and ignore writes. Reads of write-only registers return 0. An access to an address not in the table ends with ``apb_pslverr`` high and changes nothing. Writes to read-only registers are ignored without an error.

Registers marked "core" are the APB domain's copy of the core's status, refreshed by the status channel. The copy is reset by ``rst_apb_n`` and shows 0 until the first snapshot after the APB reset arrives. A core reset alone does not clear the copy: once the core is seen out of reset, a core register reads the last snapshot taken before the reset until the first snapshot after the reset has been committed in the APB domain.

Settings
--------

GRID, SEAM and DRIFT are the settings. A write to one of them updates the APB register and starts a transfer of all settings to the core. A settings write that arrives while a transfer is in flight waits (``apb_pready`` low) until that transfer has ended, then updates its register and starts a new transfer. A CTRL write waits in the same way. A CTRL write is carried by the same transfer as a changed clear request.

Calibration grid
----------------

A write to CAL_DATA sends the address in CAL_ADDR and the written data to the core, and completes when the core has written the point. CAL_ADDR then rises by one, modulo 512. While a calibration write is in flight, further accesses wait.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - calibration write and a lane-0 grid read
     - the read goes first; the write takes port 0 in the first cycle with no lane-0 read presented and no lane-1 read of the same point
   * - calibration write and a lane-1 read of the same point
     - the write waits one or more cycles; the read returns the old point
   * - APB access while ``rst_apb_n`` is asserted or its synchronizer has not released
     - ``apb_pready`` stays low; the access completes after the reset has ended. An access that is waiting when ``rst_apb_n`` asserts is decoded again after the reset against the reset values. After an APB reset alone, core-register and CAL_DATA accesses decoded in the first two apb_clk cycles after the reset synchronizer releases end with ``apb_pslverr``, and LINK bit 1 reads 1 in that time, until the synchronized core alive has risen. A CAL_DATA write that was waiting is decoded again in the first of those cycles, so it ends with ``apb_pslverr`` and writes no point.
   * - APB access to CAL_DATA or a core register while the core is in reset
     - ends at once with ``apb_pslverr`` high; nothing is written, and reads return 0
   * - APB settings write while the core is in reset
     - completes; the settings reach the core after its reset ends
   * - core reset during a settings or calibration transfer
     - the transfer is dropped; settings are sent again after the reset; a waiting CAL_DATA write ends with ``apb_pslverr``
   * - APB reset during any transfer
     - a transfer that the core has not yet committed is dropped and the core keeps its last settings. A transfer that the core committed before it saw the reset completes in the core (the settings apply, or the calibration point is written)
   * - marker and queue heads
     - an ordinary marker passes when every queue is empty, holds only pieces enqueued since the last marker passed, or shows a head in its head store that is later under the marker. A field-start marker needs the empty queue or the later head. Due heads are released and stale heads drained first. A piece in transport behind a later head, or enqueued since the last marker, does not hold an ordinary marker. The north-east piece that the hold register enqueues with a field-start marker does not count as enqueued since that marker, so it holds the next marker until it has reached its head store and has left, been drained or shown a later target. When it goes to NF and the field-start marker's field row is neither the current field row nor the next one (compared in 7 bits), or the current field lies in field column 63, it is drained as stale when it reaches the head of NF and counted in STALE_FIELD bits 31:16. Otherwise it is released in its target subfield, or drained as stale if the job passes its target field
   * - one queue due for many cycles
     - it feeds one lane at one piece per cycle for as long as it holds due pieces and the lane has credits. Lane 1 takes the first due queue in the order ES, NS, EF, NF, and lane 0 a different one
   * - one lane stalled
     - the other lane continues up to the marker barrier; the merge stops sending to the stalled lane when its credits run out, and live records wait when lane 0 is the one stalled
   * - both lanes stalled
     - the merge stops; stages 2 to 6 hold; ``shot_ready`` falls once the input buffer holds two records
   * - full queue
     - the router stalls unless the queue's head was later than the current subfield in the cycle before, with no pop of that queue and no marker passing in that cycle. The piece is then dropped and counted. A queue whose head is due takes the piece in the cycle after the pop that frees a slot
   * - core reset with pieces parked or in transport
     - every parked piece is lost without a count, and the queues restart empty
   * - full tracker
     - one stall cycle; the least recently cut record is moved to the backing array, and no phase is lost
   * - corner shot
     - two tracker cycles; the input accepts one record fewer
   * - shot and lane acceptance in the first cycle after the core reset
     - ``shot_ready`` is low until the settings are committed; lane valids are low

Integration
===========

The block is hardened as one level with its own power grid on met4 and met5, and its supply pins are the met5 straps, where the chip grid connects. Signals use met1 to met4. The fracture engine abuts the north edge and drives the shot input with 4.9 ns of its cycle used. The sequencer lies across a channel to the south and needs the lanes' outputs 5.5 ns before its edge. The APB port expects a 50 MHz bus on the west.

Sliver-merge revision
=====================

The sliver-merge revision implements the threshold field of SEAM. Its ports and other registers are those of the base revision, and so are the outcomes above except for the rows given below. The fold rule, the pieces and their queue words are in the specification (Sliver-merge revision).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x008
     - SEAM
     - read, write
     - 3:0 overlap V; 7:4 dose adjustment (signed); 11:8 sliver threshold T
     - 0

The identifier is the same in both revisions. Software tells them apart by writing 0xF to SEAM bits 11:8 and reading it back, which gives 0xF in the sliver-merge revision and 0 in the base revision. The probe is a live settings write. Every SEAM write starts a settings transfer, and the probe commits T = 15 to the core, where it folds every seam with a width below 15 from the next record that reaches stage 4. The probe must therefore be made with the shot input idle, writing the current V and dose adjustment in bits 7:0, and be followed by a write of the intended SEAM value. A write of 0xFFFF_FFFF to SEAM reads back as 0x0000_0FFF.

Pieces on the lanes
-------------------

A folded piece leaves as a record with shape 0, its own coordinates after the fold and the stage drift. Whole records carry 0 in every tag bit. A live whole record leaves on lane 0 in input order, and a parked piece leaves with the other pieces of its target subfield, on either lane.

.. list-table::
   :header-rows: 1

   * - piece
     - tag kind (bits 13:11)
     - pair tag (bits 10:0)
     - phase (bit 14)
     - overlap (bit 15)
   * - shot with a far sliver only (live)
     - 0
     - 0
     - 0
     - 0
   * - shot parked whole
     - 0
     - 0
     - 0
     - 0
   * - north-west piece of a south sliver
     - 5
     - own queue and slot
     - pe
     - 1 when pe = 0
   * - north-east piece of a south sliver
     - 6
     - own queue and slot
     - pe
     - 1 when pe = 1
   * - south piece of a west sliver
     - 1
     - own queue (ES or EF) and slot
     - pn
     - 1 when pn = 0
   * - north piece of a west sliver
     - 2
     - own queue and slot
     - pn
     - 1 when pn = 1

The south piece of a west sliver is the one near half whose pair tag names its own slot and not its partner's.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - corner shot with both seams cut
     - two tracker cycles; the input accepts one record fewer
   * - corner shot with a folded seam
     - one tracker cycle, or none when both seams fold; the input loses no cycle
   * - second record of one subfield that needs the hold register (a corner with both seams cut, a south or west sliver of a corner, or a corner with two near slivers)
     - its hold-register piece (north-east piece, north piece or whole shot) is dropped and counted in INPUT_ERRORS_B bits 31:16; its other piece is parked as usual
   * - threshold write while shots flow
     - a record that moves into stage 4 after the commit edge of the transfer uses the new threshold. A record that moved at that edge or earlier keeps its pieces, and a corner's two seams are always judged with one threshold
   * - threshold write while the core is in reset
     - the write completes, and the threshold reaches the core with the settings after the reset ends
   * - APB reset during a threshold transfer
     - the transfer is dropped and the core keeps its last threshold with its other settings
   * - core reset
     - the core's threshold returns to 0 until the settings are committed again, which ``shot_ready`` waits for
