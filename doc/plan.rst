==========================
shrew-sbc specification
==========================

shrew-sbc is the subfield boundary butting corrector of a single-column VSB mask writer's data path. It accepts one 64-bit shot record per cycle from the fracture engine, cuts every rectangle that crosses the east or north boundary of its subfield into two pieces with an interlocked overlap, parks the pieces that belong to a subfield not yet written in SRAM queues, and releases them when the writer reaches their subfield. Every record is then corrected against a calibration grid and the stage drift and leaves on one of two output lanes to the deflection sequencer.

The block is a single hardened level, top module ``shrew_sbc``, built in sky130 with sky130_fd_sc_hd cells and nine sky130_sram_macros. It runs at 82 MHz (12.195 ns) on ``core_clk``, with an APB register block on an asynchronous 50 MHz ``apb_clk``. The ports and registers are specified in the interface description (doc/interface.rst).

Record formats
==============

Shot record
-----------

A shot record is 64 bits. Coordinates are in address units, relative to the lower-left corner of the current field.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - x
     - lower-left corner, east coordinate
   * - 31:16
     - y
     - lower-left corner, north coordinate
   * - 43:32
     - w
     - width
   * - 55:44
     - h
     - height
   * - 59:56
     - shape
     - 0 rectangle, 1 to 4 the VSB triangles, 15 marker, 5 to 14 reserved
   * - 63:60
     - dose
     - dose class

Marker record
-------------

A record with shape 15 is a marker. The fracture engine sends a marker before the shots of every subfield, empty subfields included, in raster order (rows from south to north, each row from west to east). A field-start marker opens a new field. The fields of a job are any subset of the field grid in raster order. A field row may start and end at any column, and field rows may be skipped.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - subfield column
   * - 21:16
     - subfield row
   * - 37:32
     - field column (field-start markers)
   * - 49:44
     - field row (field-start markers)
   * - 59:56
     - 15
   * - 60
     - field start
   * - all others
     - ignored, forwarded unchanged

The field column and row of a field-start marker are what the merge compares with the target field of a parked field-queue piece. On an ordinary marker they are ignored. A field-start marker also sets the subfield position, which is normally (0, 0).

Pieces still parked when a field-start marker earlier in raster order than the current position S (see Merge, Position) arrives are drained as stale or released in the new job as the head-status rules give. A job that must not meet them starts after a core reset, which discards every parked piece.

A shot belongs to the subfield of its lower-left corner, so it can cross only that subfield's east boundary, its north boundary, or both. The block does not check that the lower-left corner lies inside the current subfield.

Grid and classification
=======================

The subfield pitch ``P`` (12 bits, at most 4080), the number of subfield columns ``C`` and rows ``R`` of a field (1 to 64 each) come from the settings. A pitch above 4080 written to GRID is stored as 4080, because a cut piece can be P + V wide with V up to 15, and the width and height of a record are 12 bits. Subfield (c, r) covers x from c·P to (c+1)·P and y from r·P to (r+1)·P. Its east edge is ``E = (c+1)·P`` and its north edge ``N = (r+1)·P``, both taken as 17-bit values. The east edge of column C−1 is the east field edge, and the north edge of row R−1 is the north field edge.

Each shot is classified against the current subfield (the one named by the last marker):

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - x + w > E and y + h > N
     - corner
   * - x + w > E only
     - straddling east
   * - y + h > N only
     - straddling north
   * - neither
     - interior

The sums are 17 bits wide. A shot that ends exactly on a boundary is interior.

Input errors
------------

Each of the following is counted in its own status counter and sets the sticky input-error flag. Except where stated, the record is passed whole as an interior record.

.. list-table::
   :header-rows: 1

   * - error
     - condition
     - handling
   * - oversized
     - w > P or h > P
     - passed whole
   * - straddling triangle
     - shape 1 to 4, not interior
     - passed whole
   * - reserved shape
     - shape 5 to 14
     - passed whole
   * - second corner
     - a corner shot while a north-east piece of the same subfield waits in the hold register
     - cut as usual, and its north-east piece is dropped

Oversized takes precedence over the other two errors. Only rectangles are ever cut.

Seam tracker
============

Records
-------

The seam tracker keeps one record for each boundary line of the current field that can still be cut: each vertical grid line (the line east of column c, key ``{0, c}``) and the north line of the current row (key ``{1, r}``). The number of records is the parameter ``TRACKER_ENTRIES`` (accepted 32 to 48). It was planned at 40 and is set to 32, the value whose first synthesis comes nearest the planned 36,000 cells (see Derivation of sizes and margins).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - record in use
   * - key
     - 7
     - line key
   * - end
     - 16
     - end of the last cut on the line, along the line
   * - phase
     - 1
     - overlap phase of the last cut
   * - age
     - 6
     - recency rank, 0 for the most recently cut

A cut on a vertical line runs along y from y to y + h. A cut on the north line runs along x from x to x + w. Ends are taken modulo 2^16.

The phase rule
--------------

A cut continues the last seam on its line when its start equals the record's end. The new phase is then the inverse of the record's phase. Otherwise the seam restarts, and the phase is 0. A line without a record, and a line whose record was cleared, restarts at phase 0.

Phase 0 gives the overlap to the near piece (west or south of the line) and phase 1 to the far piece.

One cut per cycle
-----------------

A shot looks up its line, applies the phase rule and writes the record back in the same cycle, so that the next record in the following cycle sees the update. On every write the record's end becomes the cut's end, its phase the new phase, its age 0, and the age of every valid record younger than it rises by one. A newly allocated record counts as older than every valid record.

Misses, replacement and the backing array
-----------------------------------------

A 65-entry backing array, indexed by line (the 64 vertical lines and the current north line), keeps the end and phase of records that have been replaced. Each backing entry has a valid bit.

* A miss whose line has no valid backing entry takes the lowest-numbered free record in the same cycle, with no stall.
* A miss into a full table, or a miss whose line has a valid backing entry, takes two cycles. In the first, if the table is full, the record with the largest age is freed and its end and phase are written to the backing array under its own line. In the second, the shot's line takes the lowest-numbered free record, loaded from its backing entry if that entry is valid (its valid bit is then cleared), and the shot's cut is applied to it with the phase rule. The next record enters the tracker one cycle late.

Replacement costs one cycle and never changes a phase, so the number of records affects only stalls.

Row and field rules
-------------------

* A marker whose row differs from the current row retires the previous row's north-line record and its backing entry, and the age of every valid record older than the retired one falls by one.
* A field-start marker clears every record and every backing entry.
* Markers perform no lookup.

A field of C columns therefore needs C + 1 records to run without replacement. With 32 records, fields of up to 31 columns never stall in the tracker, and wider fields lose one cycle for each replacement or restore but no phase.

Corner shots
------------

A corner shot occupies the tracker for two cycles. The first looks up its vertical line (the east phase ``pe``), and the second its north line (the north phase ``pn``). Either lookup may add its own stall cycle. The input accepts no record while the corner occupies the tracker, so a corner costs one input cycle beyond an ordinary shot.

Splitter
========

Halves
------

The overlap ``V`` (4 bits) comes from the settings. A shot straddling east with phase p is cut at ``X = E``:

.. list-table::
   :header-rows: 1

   * - piece
     - x
     - width
     - y, h
   * - near (west)
     - x
     - X − x + (p = 0 ? V : 0)
     - unchanged
   * - far (east)
     - X − (p = 1 ? V : 0)
     - x + w − X + (p = 1 ? V : 0)
     - unchanged

A shot straddling north is cut at ``Y = N`` in the same way, with y and h in place of x and w. The near piece is live and goes to the merge. The far piece goes to the queue of its boundary.

A shot that is not oversized and whose lower-left corner lies in its subfield has ``X − x`` and ``x + w − X`` of at most P, so no piece is wider or higher than P + V, which the pitch limit (see Grid and classification) keeps within the 12 bits of a record.

Corner pieces
-------------

A corner shot is cut at X and Y into four pieces: south-west (live), south-east, north-west and north-east. Each piece's extent across the vertical seam follows ``pe`` and across the horizontal seam ``pn``, as for halves. The splitter handles a corner in two cycles:

#. The south-west piece (live) and the north-west piece (to the north queue). The splitter forms both overlap variants of each and selects with ``pn`` from the tracker's compare in the corner's second tracker cycle. This select leaves the tracker loop and does not feed back into it.
#. The south-east piece (to the east queue) and the north-east piece (to the hold register).

The north-east piece travels with the second part into stage 6 and enters a one-entry hold register at the edge at which that part leaves the router. It is enqueued in the cycle in which the next marker leaves the router. A marker writes no other queue entry, and the north-east target follows every target of the subfield's other pieces in its queue, so queue order stays target order. If the hold register is still full when the second part leaves the router, the new north-east piece is dropped and counted as a second corner.

Queues of the pieces
--------------------

.. list-table::
   :header-rows: 1

   * - piece
     - queue
     - target
   * - far east half, south-east piece
     - ES, or EF at the east field edge
     - (c+1, r), or (0, r) of the next field east
   * - far north half, north-west piece
     - NS, or NF at the north field edge
     - (c, r+1), or (c, 0) of the next field north
   * - north-east piece
     - NS; EF if only the east boundary is a field edge; NF if the north boundary is a field edge
     - (c+1, r+1); (0, r+1) of the next field east; (c+1, 0) of the next field north, or (0, 0) of the field north-east when both boundaries are field edges, with its free coordinate x taken as x − E (modulo 2^16, where E = C·P is the east field edge) so that it lies in that field

A field column is 6 bits, so no job opens a field east of field column 63. An EF piece cut in field column 63 is drained as stale at the next field-start marker, because EF compares field columns in 7 bits and finds no east neighbour. The north-east piece for the field north-east of field column 63 is void, and it is drained as stale when it reaches the head of NF (see Merge, Head status). Both are counted in their queue's stale counter.

Live records
------------

Interior shots, shots passed whole after an error, near halves, south-west pieces and markers are live. They go from the router to the merge in input order.

Boundary queues
===============

Queue word
----------

Each queue is a FIFO of 64-bit words in target order, stored across a low macro (bits 31:0) and a high macro (bits 63:32). The coordinate that the boundary fixes (x in ES and EF, y in NS and NF) is not stored. It is rebuilt on release from the target and the offset.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - free coordinate
     - y in ES and EF, x in NS and NF
   * - 27:16
     - w
     -
   * - 39:28
     - h
     -
   * - 43:40
     - dose
     -
   * - 45:44
     - kind
     - 0 far half, 1 corner piece beside the other seam's near side (south-east in an east queue, north-west in a north queue), 2 north-east piece, 3 folded whole piece (no seam; used only after the sliver-merge change)
   * - 46
     - phase
     - the lane tag's phase bit: the seam's phase for a half, the vertical seam's phase for a corner piece
   * - 47
     - overlap
     - the piece carries an overlap on some seam (the lane tag's dose bit)
   * - 53:48
     - target column
     - subfield column (0 in EF)
   * - 59:54
     - target row
     - subfield row; in NF, the column of the target field
   * - 63:60
     - offset
     - target boundary minus the fixed coordinate (0 or V in this revision)

Only rectangles are parked, so the shape field is not stored. The release logic restores shape 0.

On release the fixed coordinate is rebuilt as ``target column · P − offset`` (east queues) or ``target row · P − offset`` (north queues, with target row 0 in NF), modulo 2^16. A field-queue piece that carries the overlap therefore has a negative coordinate in its own field, which is where it lies.

Depths and pair tag
-------------------

ES and NS hold 256 words, EF and NF 512. The pair tag of a parked piece is its queue number (ES 0, NS 1, EF 2, NF 3) and its slot address. The live half leaves with the tag of the slot that its partner went to. A slot is rewritten only after its word has left, because the queue is a FIFO.

Queue bodies and head stores
----------------------------

Each queue is split into a body at its macros and a head store at the merge. The bodies of EF and NF lie up to about 3 mm from the router and about 2 mm from the merge, so every signal between the centre of the strip and a queue body is launched by a register and captured by a register, with no logic on the wire between them. The merge decides from registers kept beside it and from the router's live record, and a pop reaches the queue body only as a credit, one edge after the pop.

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - registers
   * - router (stage 6)
     - front region, north band
     - stage 6 and skid registers, north-east hold register, one tail slot per queue, enqueue launch register
   * - queue body, one per queue
     - the channels beside its two macros, the enqueue side on their north faces and the refill side on their south faces
     - enqueue register, write pointer, read pointer, credit capture register, credit count, capture registers at the macro outputs
   * - refill transport
     - south band, between the queue's macros and the centre
     - one transport register (ES, NS) or two (EF, NF), the last beside the head store
   * - head stores and merge
     - south band, below the calibration grid
     - four head stores with their head slots and credit launch registers, the queue status (occupancy, full and droppable flags), the position, the old-entry counts, the count of NF words ahead of a void piece and the epoch

.. list-table::
   :header-rows: 1

   * - crossing
     - bits
     - launched by
     - captured by
   * - enqueue
     - 64-bit word and one valid bit per queue
     - enqueue launch register (router)
     - enqueue register (queue body)
   * - credit return
     - 1 per queue
     - credit launch register (head store)
     - credit capture register (queue body)
   * - refill
     - 64-bit word and a valid bit
     - capture register (queue body)
     - transport register, then the head store

The slot number of a stored word is not carried with it. The head store counts its own pops and drains modulo the queue's depth (256 or 512), and because the queue is a FIFO that count is the slot of the word at its head.

Enqueue path
------------

The router writes a far piece, or a held north-east piece, into the enqueue launch register at the edge at which its record leaves stage 6 (edge e). At the same edge the queue's tail slot advances and its occupancy rises. The queue body's enqueue register takes the word at edge e+1, and the macros take address and data from it at edge e+2, when the write pointer advances. At most one word is enqueued per cycle over all queues.

Head stores
-----------

Each queue has an eight-entry head store in flops at the merge. Its oldest entry is the head that the merge compares and releases. An entry is free, claimed by a read in flight, or holds a word. The queue body keeps a credit count of the entries that it may still claim, which reset sets to eight.

#. The merge pops or drains the head in the cycle that ends at edge j. The entry is free from edge j, and the head store's credit launch register is set at edge j.
#. The queue body's credit capture register takes the credit at edge j+1.
#. In every cycle the body issues a refill read when the macros hold a word that has not been read (write pointer and read pointer differ) and a credit is either in the count or in the credit capture register. The count at each edge becomes the count plus the captured credit less the read issued.
#. The read data is taken by the capture registers at the macro outputs, passes the transport registers and is written into the head store. A word written into an empty head store is the head in the following cycle.

A read is issued only with a credit, so an arriving word always finds a free entry, and a store that is full stops the refill without losing a word.

.. list-table::
   :header-rows: 1

   * - event
     - ES, NS
     - EF, NF
   * - head popped, credit launch register set
     - edge j
     - edge j
   * - credit capture register loaded
     - j+1
     - j+1
   * - read address taken by the macros
     - j+2
     - j+2
   * - capture register loaded
     - j+3
     - j+3
   * - transport registers loaded
     - j+4
     - j+4, j+5
   * - head store written
     - j+5
     - j+6
   * - earliest pop of the refilled word
     - j+6
     - j+7

An entry therefore returns to the merge six cycles after it was popped (ES, NS) or seven (EF, NF). A piece that leaves the router at edge e reaches the head store at edge e+6 (ES, NS) or e+7 (EF, NF) when its queue holds no earlier word, and can be released at edge e+7 or e+8 at the earliest.

When the merge stops popping in the middle of a refill, for example because lane 1 has no credit, the reads already issued complete and their words are written into the store. No further read is issued once the credits are spent, so the store fills to eight words and no word is lost. When popping resumes at edge j, the first new read is taken at edge j+2 and its word arrives at edge j+5 (ES, NS) or j+6 (EF, NF), while the store still holds three or two words, so the lane sees no gap.

Queue status
------------

The merge keeps three registers for each queue. They change only at the centre, and the router reads the flags as registers. The merge keeps them with the queue's occupancy, so the table has four rows.

.. list-table::
   :header-rows: 1

   * - register
     - meaning
   * - occupancy
     - words counted from the edge at which the router enqueues them to the edge at which the merge pops or drains them, wherever they lie in between
   * - full flag
     - occupancy equals the depth. It is loaded at every edge together with the occupancy.
   * - fresh count
     - the queue's fresh words (see Merge, Choice in each cycle). At the edge at which an ordinary marker passes it is loaded with the number of words enqueued at that edge (0 or 1), and at the edge at which a field-start marker passes it is cleared to 0. It rises with every later enqueue. A pop or drain lowers it too when it equals the occupancy before the edge, so that it never exceeds the occupancy
   * - droppable flag
     - set at an edge when, in the cycle that the edge ends, the queue's head was valid and later than S by the table of Merge, Head status (without regard to a waiting marker), the head was not popped or drained, and no marker passed. It is cleared at every other edge.

The droppable flag is exact when it is set. Without a pop, a drain or a passing marker neither the head nor S nor the head's old-entry status can change, so a head that was later than S in one cycle is still later in the next.

Full queue
----------

A far piece (or a held north-east piece) whose queue's full flag is set is dropped when that queue's droppable flag is set, and it stalls the router otherwise. The router therefore stalls while the head is due, stale or not yet in the head store, because the queue then drains without further input. It also stalls in the cycle after a pop or drain of that queue or a passing marker, because the flag has not yet judged the new head or the new S. A stalled router offers no live record to the merge, so no marker passes during the stall and a later head is not popped. The flag is set at the end of the first cycle in which the head is later than S and is neither popped nor passed by a marker, and the piece is dropped in the next cycle if the queue is still full. A piece is dropped only when its queue's head is later than the current subfield.

A north-east piece is enqueued in the cycle in which the next marker leaves the router, and the full-queue rule judges it against S before that marker passes. When that queue is full with a droppable head, the piece is dropped, even if the marker's passing makes that head due at the same edge. The queue is full at a subfield change only after an overflow, which is already counted and flagged, so the hold register is not kept for a second try.

A drop sets the sticky overflow flag and is counted in the queue's overflow counter. The drop occurs at the edge at which the record leaves stage 6 and is counted at the next edge.

When the head of a full queue is due, the router stalls until the merge pops it. The pop at edge j clears the full flag at the same edge, and the piece is enqueued at edge j+1. Where a queue holds many pieces due in the current subfield and the same subfield sends more straddlers to it, the router is paced by the lane that drains the queue and no piece is dropped.

Merge
=====

Position
--------

The merge keeps the current position S: the field column and row and the subfield column and row of the last marker that passed it. After reset S is subfield (0, 0) of field (0, 0). Subfields are ordered by row, then column.

For EF and NF the merge also keeps an old-entry count. When a field-start marker passes, EF's count is set to EF's occupancy after that edge, which includes a north-east piece that the same marker enqueues. When a field-start marker with a new field row passes, NF's count is set in the same way. Each count falls by one with every pop or drain of its queue while it is above zero. A head is old while its queue's count is above zero.

When a void piece (see Head status) is enqueued, the merge keeps the number of NF words ahead of it. The number falls by one with every pop or drain of NF, and the head of NF is the void piece when it has reached zero.

Head status
-----------

Each valid head is due, stale or later. Without a marker waiting at the merge:

.. list-table::
   :header-rows: 1

   * - queue
     - due
     - stale
     - later
   * - ES, NS
     - target = S
     - target < S
     - target > S
   * - EF, old
     - target = S
     - target < S
     - target > S
   * - EF, not old
     - never
     - never
     - always
   * - NF, old, target field column = field column of S
     - (target column, 0) = S
     - (target column, 0) < S
     - (target column, 0) > S
   * - NF, old, other target field column
     - never
     - below S's field column
     - above S's field column
   * - NF, not old
     - never
     - never
     - always

When a marker M waits at the merge, a head that would be later than S but lies before M is stale:

* Ordinary marker M: the same table with M in place of S decides stale against later, for ES, NS, old EF and old NF heads whose target field column is S's. Heads due at S stay due.
* Field-start marker M: every ES and NS head is stale, and every old EF head. A head of EF that is not old is later if M's field is the east neighbour of S's field (same field row, field column one higher), and stale otherwise. An old NF head is stale unless M is in S's field row and the head's target field column is at least M's. An NF head that is not old is later if M is in S's field row, or in the next field row with a target field column at least M's, and stale otherwise.

A north-east piece that the hold register enqueues into NF together with a field-start marker M is void when M's field row is neither the field row of S nor the next one, or when S lies in field column 63. S is here the position before M passes, and field rows are compared in 7 bits, so field row 63 is not followed by row 0. The field north-east of field column 63 would lie in column 64, which does not exist, and the 6-bit target field column of its NF word wraps to 0. A void head is stale whatever the old-entry count says, with or without a waiting marker, so it is drained when it reaches the head of NF and counted in NF's stale counter (STALE_FIELD bits 31:16).

A void piece that is enqueued with a marker whose field row is neither S's nor the next enters an empty NF, because every NF head is stale under that marker. One that is enqueued with a marker of the next field row while S lies in field column 63 enters NF behind the words for that row. The field-start markers of that row can pass over those words and enqueue further north-east pieces behind the void piece. These pieces are not void, because their marker lies in S's field row at a later column. A marker that would make a second piece void lies in a field row after that of the words ahead of the pending void piece. Every old NF head is stale under such a marker. It therefore waits until the void piece has been drained, and NF holds at most one void piece.

The NF word keeps only the target field column, and every other north-east piece enqueued with a field-start marker is judged on it by the rules above. With M in the next field row the NF old-entry count includes the piece, so it is due when M, or a later field-start marker of that row, opens (0, 0) of its target field. It is later while the position lies in an earlier field of that row, and stale when a field-start marker lies after its target field. With M in S's field row the piece is not old and stays later until a field-start marker of another field row judges it.

Choice in each cycle
--------------------

The router's live record L, when present, competes with the four heads. Lane order below is the merge's output, before the corrector.

#. Every stale head is popped and drained (discarded), one per queue per cycle, and counted in its queue's stale counter. Draining sets the sticky stale flag.
#. If L is a marker, it passes when lane 0 has a credit and every queue is either empty by its occupancy or has a valid head whose status is later under M (its target is M's subfield or after it). For an ordinary marker, a queue whose occupancy equals its fresh count also lets the marker pass, with or without a head in its store. A field-start marker uses the first rule only. It then goes to lane 0, lane 1 is left empty in that cycle, and S becomes M.
#. If L is a shot record, it goes to lane 0 when lane 0 has a credit.
#. Lane 1 takes the first due head in the order ES, NS, EF, NF, when lane 1 has a credit and no marker passes in the cycle.
#. Lane 0 takes the next due head in the same order (a different queue) when lane 0 has a credit and L is absent or is a marker that does not pass.

A due head is never sent while the marker after its subfield is passing, so a piece never leaves after the marker that ends its subfield. A stale head is drained at once, so no ordering fault can block a queue for good. Every pop or drain frees a head store entry and returns a credit to the queue body (see Boundary queues, Head stores).

A piece in transport to a head store is counted in its queue's occupancy from the edge at which it leaves the router. A word is fresh when it was enqueued after the last marker passed, and so cut from a shot of the current subfield S, or when it was enqueued with that marker and the marker was an ordinary one. Its target then lies after S and at or after the next subfield in raster order. The north-east piece enqueued with a field-start marker is not fresh, because its target can be that marker's own subfield or an earlier one. The next ordinary marker waits until that piece has reached its head store and been judged (due, stale or later) like any older word. An ordinary marker need not see fresh words: it passes when every queue is empty, holds only fresh words, or shows a later head. Otherwise it waits while a queue that holds older words has no head in its store. A field-start marker always waits for a head, because the field queues' old-entry status decides it. The marker of s+1 cannot pass while any piece counted for s and due at s has not left. A word that the fresh rule passes and that lies before M (a marker that skips a subfield) is stale under the new S and is drained as soon as it reaches its head store.

For example, the last shot of subfield (4,2) straddles east and leaves the router at edge e, and subfield (5,2) is empty. Marker (5,2) reaches the merge in the cycle that ends at edge e+1. ES holds one word and its fresh count is one, so the marker passes at edge e+1 although the far half is still in transport. The half is written into the head store at edge e+6 and is due, and it leaves on lane 1 at edge e+7 if lane 1 has a credit. Marker (6,2), which reaches the merge at edge e+2, finds ES holding one word that is not fresh and no head, so it waits until the half has left, and passes at edge e+8 (the half popped at e+7 is gone from the occupancy at that edge). A live record behind marker (5,2) is not held by the transport.

Release
-------

A released piece gets its fixed coordinate rebuilt, shape 0, and its lane tag: its own pair tag, its piece kind (far half, south-east, north-west or north-east from the word's kind and queue, and whole for kind 3), and the phase and overlap bits of its word.

A piece carries an overlap when it lies on the side of a seam that the phase gives the overlap to: a near piece or a south-west piece with phase 0, a far piece with phase 1, and a corner piece when either of its seams gives it one (south-west: pe = 0 or pn = 0; south-east: pe = 1 or pn = 0; north-west: pe = 0 or pn = 1; north-east: pe = 1 or pn = 1).

Corrector
=========

Each lane corrects every record that it carries, in four stages. Lane 0 reads the calibration grid on the grid macro's port 0 and lane 1 on port 1.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 8
     - record from the merge; fixed coordinate rebuilt for released pieces; grid address presented to the macro
   * - 9
     - macro read in flight
   * - 10
     - read data in the capture registers; slope times the fine coordinate
   * - 11
     - offset added, correction applied across the seam, dose factor, stage drift

Grid point
----------

A calibration point is 32 bits: offset in bits 15:0 and slope in bits 31:16, both signed. A piece cut at a vertical seam (near and far east halves, and every corner piece) reads point ``{0, y[15:8]}``, and a piece cut at a horizontal seam reads ``{1, x[15:8]}``. Here x and y are the piece's own coordinates after the cut, and for a released piece those rebuilt in its target field.

The correction is ``offset + ((slope · f) >>> 8)``, with f the 8 low bits of the seam coordinate (y[7:0] or x[7:0]) as an unsigned number and the product signed and 24 bits wide. The correction is added to x (vertical seam) or y (horizontal seam), with the stage drift, modulo 2^16. Corner pieces are corrected across their vertical seam only, because each record reads one point.

Interior and whole records and markers read no point.

Dose factor and drift
---------------------

A piece that carries an overlap gets its dose class adjusted by the signed dose adjustment of the settings, saturated to 0 to 15. Every shot record, cut or not, then gets the signed stage drift added to x and y, modulo 2^16. Markers pass the corrector unchanged.

Calibration writes
------------------

A calibration write from the APB domain uses the grid's port 0. It is performed in the first cycle in which lane 0's stage 8 presents no grid read and lane 1's stage 8 does not read the same point. Reads presented before that cycle return the old point and later reads the new one.

Output lanes
============

Credits and buffers
-------------------

Each lane ends in a six-entry output buffer, a ring with a read pointer and a count, followed by a presented register that holds the lane's valid, data and tag. At every edge the presented register is loaded with the record that will be at the head of the buffer in the next cycle, which is the oldest buffered record or, when the buffer is empty, the record leaving stage 11. The merge sends a record to a lane only with a credit: the buffer's free entries less the lane's records in stages 8 to 11. A record written into the buffer at edge k can be presented in the following cycle.

The lane readies arrive with 5.5 ns of the period used outside the block. Every next value that depends on them is therefore formed in advance from registers and stage 11, for each outcome of the cycle, and the readies only select. A lane's ready and its presented valid give its acceptance. The acceptance selects between two values for its own lane's read pointer, count, data and tag, and together with the other lane's acceptance between four values for both lanes' valid bits and the last accepted marker epoch, because of the barrier below. Each ready thus reaches a register through at most three gates and the buffers of its fanout (about 90 registers), and no output depends on a ready in the same cycle.

Marker barrier
--------------

Markers are barriers across both lanes. The merge gives every record an epoch number (4 bits): a marker carries the epoch that it opens, and every other record the epoch of the last marker before it.

* A marker of epoch e is presented on lane 0 only when no lane-1 record of epoch e−1 (modulo 16) is left in lane 1's stages 8 to 11 or its output buffer after the current cycle. A record accepted in the current cycle counts as gone.
* A lane-1 record of epoch e is presented only when the last marker accepted on lane 0 has epoch e, counting a marker accepted in the current cycle. After reset that epoch is 0, and the first marker opens epoch 1.

Both conditions are evaluated for the next cycle, because valid is a register. Records of epochs before e−1 cannot remain when a marker of epoch e reaches the head of lane 0, since the marker of e−1 waited for them.

Lane 0 carries live records, markers and released pieces in the merge's order. With both lanes ready and equal stage counts, the barrier costs no cycle, because the merge never sends a marker and a lane-1 record in the same cycle.

With lane 1 stalled, marker s+1 can reach the head of lane 0 while a piece of s still waits in lane 1's buffer. The marker is then not presented until that piece has been accepted, counting an acceptance in the same cycle, so the sequencer never sees a piece of s after marker s+1.

Lane tag
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - slot address of the pair tag
   * - 10:9
     - queue of the pair tag (ES 0, NS 1, EF 2, NF 3)
   * - 13:11
     - piece kind: 0 whole record, 1 near half, 2 far half, 3 south-west, 4 south-east, 5 north-west, 6 north-east, 7 marker
   * - 14
     - seam phase (the vertical seam's phase for corner pieces)
   * - 15
     - dose factor applied (the piece carries an overlap)

A near half carries the tag of its far half's slot, and a south-west piece that of its north-west piece. When the far piece is dropped at a full queue, its live partner still carries the slot that the piece would have taken. Whole records and markers, including a released folded piece, carry 0 in bits 10:0 and 14.

Pipeline and latency
====================

.. list-table::
   :header-rows: 1

   * - stage
     - unit
   * - 1
     - input buffer (two entries, registered ``shot_ready``)
   * - 2
     - classifier: marker decode, edges of the current subfield
   * - 3
     - classifier: tests, keys, errors
   * - 4
     - seam tracker
   * - 5
     - splitter
   * - 6
     - router
   * - 7
     - merge (no register of its own; writes stage 8)
   * - 8 to 11
     - corrector lanes
   * - 12
     - output buffers

``shot_ready`` is high while the input buffer holds fewer than two records. A one-entry skid register stands between stage 5 and stage 6. Stages 2 to 5 advance together while the skid register is empty, except that a tracker stall holds stages 2 to 4 and sends a bubble into stage 5. Stage 6 cannot leave when the merge does not take its live record or the router stalls on a full queue. Stage 6 is loaded, when it is empty or leaves, from the skid register if that is full and otherwise from stage 5. When stage 6 holds and stage 5 advances, the record from stage 5 goes into the skid register, and stages 2 to 5 then hold until stage 6 has taken it. The merge's late decision therefore reaches only stage 6 and the skid register.

Stage rules
-----------

* A marker's edges are computed in stage 2. The edge, subfield and field registers that stage 3 uses are loaded when the marker moves from stage 2 to stage 3, so the next record sees them.
* Settings are read in the cycle in which a stage uses them.
* The tracker registers the phase of each cut into stage 5.
* A corner's first tracker operation (vertical line) ends at an edge at which its first part (south-west and north-west pieces) enters stage 5 while the corner stays in stage 4 for its second operation (north line). The first part leaves stage 5 at the edge at which the second operation completes, using ``pn`` from that cycle, and the second part (south-east and north-east pieces) enters stage 5 at that edge. While the second operation stalls, the first part holds in stage 5 and stage 6 receives a bubble.
* Nothing in stages 2 to 5, the tracker included, changes in a cycle in which the skid register is full at its start.
* The router's full-queue rule reads the queue's full and droppable flags, which the merge loaded at the edge that began the cycle (see Boundary queues, Full queue).
* A record in stage 6 leaves when its live record, if any, is taken by the merge and its far piece, if any, is written into the enqueue launch register or dropped.

Latency
-------

A shot accepted at edge e with nothing ahead of it is in stage 2 after edge e+1, reaches stage 8 at edge e+6 and the output buffer at edge e+10, and is accepted at edge e+11 if the lane is ready. Live records therefore leave 11 cycles after entry without contention, within the 16-cycle limit of the requirements. The queue bodies and head stores add no register to the live path.

A live record waits longer only behind a marker that waits at the merge for a parked piece. With an ordinary marker this happens only for pieces enqueued before the previous marker passed, and for a north-east piece enqueued with it when it was a field-start marker. For example, when the last shot of (4,2) parks an east half at edge e, (5,2) is empty and a shot B of (6,2) follows marker (6,2), that marker passes at edge e+8 after the half has left on lane 1, and B leaves 17 cycles after its entry. The wait is the release of the parked half ahead of the marker, so it counts as contention, and the sustained workload keeps such subfields apart (see Throughput).

A parked piece that leaves the router at edge e reaches its head store at edge e+6 (ES, NS) or e+7 (EF, NF) at the earliest. A released piece popped at edge m is in stage 8 from edge m, enters the output buffer at edge m+4 and is accepted at edge m+5 at the earliest.

Throughput
----------

One interior or straddling shot, or marker, is accepted in each cycle while both lanes are ready, fields have at most ``TRACKER_ENTRIES − 1`` columns, and no queue head is due faster than one lane can drain it. A corner shot takes two cycles, and a tracker stall one more.

A parked piece can leave no sooner than seven cycles after it is enqueued (ES, NS) or eight (EF, NF). Marker s+2 waits until every piece cut in s for s+1 has left, so a run of subfields in which every shot parks a piece keeps the full rate when each subfield holds at least six shots (ES, NS) or eight (EF, NF), and loses cycles with fewer. Field queues need eight because a field-start marker does not pass on the fresh count and waits for a head. With fields of one subfield whose every shot parks a piece for the next field, seven shots give 128 records in 144 cycles and eight give 144 in 144, through EF and through NF. A row of subfields that each hold four east straddlers runs at five records in six cycles.

A north-east piece enqueued with a field-start marker holds the next marker until it has reached its head store and has left, been drained or shown a later target. When its queue holds no other word, that marker passes at most nine cycles after the field-start marker, so the first subfield of such a field keeps the full rate with eight shots. The sustained workload keeps every straddling subfield above these sizes.

Settings and status
===================

Settings (pitch, field size, overlap, dose adjustment, drift) are written in the APB domain and copied to shadow registers in the core. The calibration grid is written through the APB domain. Status counters live in the core and are copied to the APB domain.

Crossings
---------

Every crossing uses a four-phase request and acknowledge handshake. The sender holds its payload while its request is high. The receiver passes the request through a two-flop synchronizer, and runs this sequence on its own clock:

#. At the first edge at which the synchronized request is high and the receiver is idle, the payload is copied into a capture register.
#. At each of the next three edges the synchronized request is sampled. If it is low at any of them, the transfer is dropped and the receiver returns to idle.
#. At the third of those edges, with the request still high, the capture register is committed and the acknowledge rises.
#. When the synchronized request falls, the acknowledge falls.

The sender lowers its request at the first edge at which its synchronized acknowledge is high, returns to idle at the first edge at which it is low, and can raise a new request at the following edge. A reset of the receiver drops the receiver's side only: the sender keeps its request and payload, and the transfer completes after the receiver's reset ends. The APB domain drops its own settings and calibration transfers while it sees the core in reset, and sends the settings again when the core wants them.

.. list-table::
   :header-rows: 1

   * - channel
     - sender
     - payload
     - commit
   * - settings
     - APB
     - all settings
     - shadow registers
   * - calibration
     - APB
     - point address and data
     - pending write, performed as above; acknowledged once written
   * - status
     - core
     - all counters and flags
     - APB status copy

The status channel repeats continuously while both domains are out of reset, so the APB copy is at most one round trip old.

APB block
---------

The APB block decodes an access in its setup cycle and loads ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` at the edge that ends it, so an access without wait states completes in its first access cycle. A write takes effect at the edge at which the access completes. An access that must wait keeps ``apb_pready`` low and is decoded again in each access cycle until it can complete, and its response is then loaded at the end of that cycle. ``apb_pready`` is high for exactly one cycle per access.

A settings transfer starts, in the cycle after its cause, when a settings or CTRL write has completed since the last transfer started, or when the synchronized settings wanted is high, and no transfer is in flight. The payload is the three settings registers and the clear bit, which a CTRL write with bit 0 set inverts. The core clears its counters and sticky flags when it commits a clear bit that differs from the last one it committed. An APB reset returns the clear bit to 0, so when the core last committed a 1, the first settings transfer after an APB reset alone also clears the counters and sticky flags. Software that resets the APB domain alone reads the status first if it needs it. A transfer is in flight from its request until its synchronized acknowledge has fallen.

A CAL_DATA write starts a calibration transfer and waits until the synchronized acknowledge rises. The access then completes, the request falls and CAL_ADDR advances. The next access waits until the synchronized acknowledge has fallen. If the core is seen in reset while the write waits, the request falls and the access ends with ``apb_pslverr``.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released through two-flop synchronizers on their own clocks. In test mode the synchronizers are bypassed and the reset pins act directly.

While the core is in reset, ``shot_ready`` and both lane valids are low, the tracker and backing array are clear, and counters are zero. The queue bodies, enqueue launch registers, transport registers, head stores and the north-east hold register are empty, every credit count is eight, no credit is in flight, every occupancy, fresh count, tail slot and head slot is zero, no void piece is counted in NF, and every full and droppable flag is clear. The calibration grid keeps its contents.

A core reset in mid-traffic discards every parked piece, including the words in transport and the credits in flight. The queue macros keep their contents, but the pointers restart at slot 0, so no old word is read before it is rewritten. The queue bodies and the head stores share the synchronized core reset and leave it at the same edge, so a credit can be neither lost nor returned twice. After the core reset ends, the core asks for settings, the APB domain sends the current settings once without software action, and ``shot_ready`` stays low until they are committed.

Status events (input records, errors, replacements, restores, drops and stale drains) are counted at the edge after the edge at which they occur. Counters stop at 0xFFFF.

Two levels cross from the core to the APB domain through two-flop synchronizers: core alive (high from the first core edge after the reset synchronizer releases until the next core reset) and settings wanted (core alive and no settings committed since the core reset). The APB domain treats the core as in reset while its synchronized core alive is low, and starts a settings transfer whenever its synchronized settings wanted is high and no transfer is in flight.

While the APB domain is in reset, ``apb_pready`` is low, its registers hold their reset values, and the core keeps its last settings. The data path, the queues included, runs on unaffected. Settings are sent to the core again only after a settings write.

Modes, scan and clock gating
============================

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - core_clk 12.195 ns, apb_clk 20 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - both 50 ns (20 MHz)
     - scan_en = 1, test_mode = 1

The design is full scan, with nine chains: eight on core_clk (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on apb_clk (bit 8). No chain ends on a synchronizer's first stage. The scan ports are declared in the RTL with the outputs tied low, and the chains are stitched by location after placement.

Clock gates (sky130_fd_sc_hd__sdlclkp, test enable on scan_en) drive each queue body's pointers and macro-output capture registers, each head store and each corrector lane's data registers. Valid bits and credit counts stay on the free clock. The enqueue register and the credit capture register of a queue body also stay on the free clock and load at every edge, because the word and the credit that arrive over the long wire must be taken at the edge at which they arrive, before any local state could open a gate. A queue body's gate opens while its enqueue register holds a word, a refill read can be issued or is in flight, or its credit capture register holds a credit. Every queue body's and head store's gate is also held open by a local register that is set by the core reset and clears at the first edge after its release, so the gated registers are cleared in reset and the release never reaches a gate's enable over the wire from the synchronizer. A corrector lane's first data register (stage 8) is on the free clock with in_valid as its enable, and the lane's gate opens only while stages 8 to 10 hold a piece, because in_valid comes from the merge's choice late in the cycle. While scan_en is high every macro's chip selects are held off.

Synthesis adds no clock gates of its own. A trial that gated the banks of flops sharing an enable outside the tracker loop gave the clock tree stage several hundred gates to balance, and it padded core_clk to between 7.9 and 13.8 ns at ss (runs/synthesis_settings.rst).

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port 0 (read-write)
     - port 1 (read)
   * - ES lo, ES hi, NS lo, NS hi
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - enqueue
     - head refill
   * - EF lo, EF hi, NF lo, NF hi
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - enqueue
     - head refill
   * - calibration grid
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - lane 0 read, calibration write
     - lane 1 read

The macros take address and control at the rising edge and give read data after the falling edge. Each read is taken by flops at the macro's outputs at the next rising edge, with no logic in between. Their Liberty views are typical only, so all macro timing at the slow and fast corners is an estimate resting on a 10% derate.

Clocks and floorplan
====================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core_clk
     - clk_core (north, centre)
     - 12.195 ns
     - data path, macros
   * - apb_clk
     - clk_apb (west)
     - 20 ns
     - APB registers

The die is a strip of about 4.5:1 between the fracture engine (north) and the sequencer (south), sized for 45% starting utilization. The outline was fixed at RTL freeze from the frozen netlist (62,357 instances with the nine macros, 2,643,159 um2, over 0.45), and the floorplan stage gives it in micrometres, so that a later netlist cannot change it:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 5161.165
     - 1162.480
     - 5.99975
   * - core
     - 5140.960
     - 1139.680
     - 5.85905

The nine macros stand in one row, 24 um north of the middle of the strip, from west to east NF, NS, calibration grid, ES, EF, with a channel on each side of every macro: two of 200 um beside the calibration grid, which carry the live path and the centre's other north-south wiring, and eight of about 100 um. The eight queue macros are turned 90 degrees so that their two ports face the channels on either side. Each port's chip select, write enable and most address bits lie on a short face of its macro. Turned R270 or mirrored (MYR90), every queue macro has the enqueue port's control pins on the north face towards the router and the refill port's on the south face towards the head stores; the two differ in which long face takes the write data. NS_lo, NS_hi and NF_hi are R270 and the east queues MYR90, so that their write data faces away from the centre, and NF_lo is MYR90, so that both NF macros take their write data from the channel between them, where the NF write logic lies.

The calibration grid lies unturned (R0), 683 um wide and 417 um high, with its lower edge 51.15 um below that of the 512x32 queue macros. Its top edge lies on the global routing grid like theirs, eight routing cells lower, because the tracker's band over it overflowed global routing. Four cells lower the tracker's band still overflowed in about 300 routing cells, and eight cells left 7 there, but the band under the grid then overflowed at the merge's corner (runs/closure_build.rst). Port 0 (APB writes and lane 0) has its control pins on the west face and its data on the south face. Port 1 (lane 1) has its chip select and addr1[6:2] on the east face, its clock, addr1[1:0] and read data on the north face, and addr1[8:7] on the south face. Turned, the grid was 683 um high, and since the macros block met1 to met4 (met4 over all but the outer 7 um of each short end), no signal could cross the centre of the strip over that height: the tracker above it and the merge below it then carried the centre's horizontal wiring in bands of about 220 um and overflowed global routing. Unturned, it leaves a band of about 522 um above it for the tracker (runs/calibration_grid.rst, runs/centre_congestion.rst).

Four placement regions hold the units whose wiring would otherwise spread over the centre. Each is sized from its own cell area at global placement.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - place
     - starting density
   * - tracker
     - records, ages, compare and select, input buffer, the calibration grid's port 1 capture flops
     - over the calibration grid, from its halo to the north edge, across the grid's full width
     - 28%
   * - tracker_backing
     - backing array flops with the gates that only they feed or that only they and op_line drive
     - east of the tracker region, over the ES macros
     - 30%
   * - front
     - classifier, splitter, router, the front's event registers
     - west of the tracker region, over the NS macros
     - 35%
   * - apb
     - APB block and its reset synchronizer
     - south band at the west end, beside the APB pins
     - 40%

With signals on met1 to met4, met3 is the only horizontal layer that the cells leave mostly free. The tracker's region therefore holds its cells at under a third of density rather than the 60% that a compact loop would allow. It is as high as the band over the calibration grid allows and as wide as the grid, because the horizontal capacity across the middle of the loop grows only with the band's height. The backing array, which is read only by the restore of an operation's own line, is placed beside it. The band south of the row holds the merge at the calibration grid's south-west corner and the head stores, which the placer puts between the merge and their queues' transport registers, the corrector lanes beside them, the refill transport registers along the band towards the queues, and the output buffers under the lane pins. Each queue body lies in the channels beside its own macros (see Boundary queues, Queue bodies and head stores).

Each queue's port 1 capture flops stand at their macro's dout pins, just outside the halo, where they are moved after global placement on the face that each pin is nearest: left to the placer, the capture flops of u_queue_nf's lower macro lay 16 buffers from their pins, with half a cycle to reach them. The calibration grid's port 0 capture flops are left to the placer, which puts them near their pins on the south face. The queue macros' port 0 only writes, so it has no capture flops.

The head stores and the merge have no region of their own. Left to the placer, each head store lies between the merge and its queue's transport registers, up to 1.1 mm from the merge. A region below the calibration grid that held the merge and the four stores at 45% made the first global route overflow in 4,589 routing cells, 927 of them in the band under the grid and 1,401 in the channel west of it, against 683 without it (runs/integration_build.rst), so it is not used.

The power grid has met1 rails, one vccd1 and vssd1 pair of met4 straps (3.2 um wide, 3.4 um apart) in the middle of each of the ten channels, and met5 straps of 1.6 um every 54.4 um across the block, which are its supply pins. Each turned macro's four supply bars get met5 straps of their own, which the channel straps join to the grid, and the block's met5 straps cross the unturned grid's north-south bars. The bands above and below the row have no met4 straps of their own: every rail there is fed from the channels at its two ends.

Each scan chain walks the south band and the channels from west to east, then the north band from east to west, so it crosses the macro row once. Every chain ends in an AND gate with ``test_mode``, so the scan outputs stay low in functional mode.

Derivation of sizes and margins
===============================

Row position
------------

The 512x32 macros are 683.1 um high when turned, exactly 99 cells of the 6.9 um global routing grid, and their top edge lies 1.11 um above a boundary of that grid (946.41 um). The row is first placed with that edge 0.8 um above a boundary, the offset at which the sign-off notes (signoff help closing, sky130hd at size) report such macros routed, and every turned macro then moves 0.31 um north, which puts the centres of its side pins on met3 tracks. Those pins are met4 stubs 0.38 um high inside a macro that obstructs met1 to met4, and 0.37 um off the met3 tracks no met3 approach met a pin at its height, so every exit needed a met4 piece against its pin, and the router left its last violations there (runs/pin_access.rst). The move cut them by a quarter. The rest came from wires that the router ran along the face, inside the 0.62 um band that the macro leaves free of met4, and ended on a pin with less than their width on it. The band is therefore blocked on met4 for the router, except for a corridor of 0.47 um on each side of every connected pin's centre, so that each pin is reached straight across the face, mostly by a via3 on the pin. Such a via's met3 pad keeps its spacing to the macro's met3 obstruction 0.62 um inside the face only if its centre lies at most 0.13 um inside, so each turned macro also moves west until both long faces lie within 0.12 um of a met4 grid or half-grid line: 0.12 um for the 512x32 macros, nothing for the 256x32 macros. In a routing trial of the macros' nets alone the two changes took the violations from 545 to none (runs/pin_access.rst). No position keeps both offsets, because 6.9 um is 0.10 um modulo the 0.68 um track pitch. The row's height in the strip was set from the east-west wiring of the first full pass, counted from its global route as nets that cross a vertical line. At the calibration grid's west edge 660 nets crossed the 228 um south band (2.9 per um) and 706 crossed the 495 um above the grid's top edge, at its east edge 421 and 717, and at its middle 477 and 1,212 (1,001 of them the tracker's own). Equal nets per um would move the row 121 um north at the west edge and 40 um at the east edge, and 24 um south at the middle. The row moved 24 um north, the most on the routing grid that keeps 200 um over the 512x32 macros (205 um).

Power grid
----------

The sign-off's IR analysis feeds each supply over all of the block's met5 straps, its pins, so the drop of the chip's grid is not in its figure. The block therefore keeps to a third of the 3% limit and leaves the rest to the chip level. On the workload of the first full pass the cells drew 82.6 mW over 716,182 um2 of cell area (the macros' 71.4 mW enter through their own met5 straps). In the band over the calibration grid, the densest at 39.6% cell area, a met1 rail (0.48 um wide, 0.26 ohm per um) then carries 1.38e-7 A per um at 1.8 V, since it feeds both rows beside it in full. A rail fed at both ends L apart drops at most i r L^2 / 8, which is 3.5 mV (0.19%) for the 883 um between the pairs of the two central channels, and 0.58% with three times the average activity there. At that activity a single via4 cut where a channel strap meets a met5 strap would carry up to 3.0 mA against its rating of 2.49 mA, so the channel straps are 3.2 um wide and every crossing has two cuts. The pitch of the met4 straps is therefore set by the channels, each of which needs a pair of its own because the macros block met4, and not by the drop. The former pair every 54.28 um held back 7.7% of met4's and 5.0% of met2's global routing resources.

Tracker
-------

Each record is 31 bits, so 32 records take 992 flops (40 would take 1,240). The backing array adds 65 entries of 18 bits. The requirements' phase carry-over, with fields of up to 64 columns, needs every vertical line's state to survive replacement, so the backing array covers all 64 lines and the north line.

Cell count
----------

The first synthesis of the full design (OpenROAD-flow-scripts, delay mapping) gave 48,109 cells with 40 tracker records and 46,049 with 32, buffers and tie cells included. Every record adds about 257 cells. The requirements' estimate of 36,000 cells is not reached anywhere in the accepted range, and 32 comes nearest, so ``TRACKER_ENTRIES`` is 32. The backing array, the status counters and the barrier logic, which the estimate did not include, make up most of the difference.

The netlist frozen with the outline had 62,357 instances, because synthesis then mapped each of the 8,103 flops with an enable to a multiplexer in front of a plain flop. Synthesis now maps an enable to an enable flop (edfxtp, scan twin sedfxtp), 5,823 in all, and the netlist has 50,725 cells. 2,280 enables remain multiplexers: 1,243 in the tracker loop, where the enable flop's scan twin costs about 0.9 ns, and the rest on flops with an asynchronous reset, which have no enable twin. The register arrays are mapped to flops by entry and bit before synthesis can merge them into wide memories, which keeps the RTL's register names and costs about 1,200 cells.

The final database is held to the estimate from below. It must contain at least 36,000 logic cells, counting every standard cell except tap, filler, decap and antenna diode cells, because a smaller count would mean that synthesis or repair has removed part of a unit. The count above the estimate is not bounded here, since the sign-off holds the synthesized netlist to the cell ceiling of the limits.

Head stores
-----------

A queue feeds a lane at one piece per cycle only if its head store has at least as many entries as its round trip, the cycles from a pop to the earliest pop of the word that refills the entry. The round trip is six cycles for ES and NS and seven for EF and NF (see Boundary queues, Head stores): two for the credit's launch and capture registers, one for the read, one for the capture register, one or two for the transport registers and one for the write into the store. Every head store has eight entries. That leaves room for one more register on any leg of a field queue's loop, and two on a subfield queue's, should placement call for them.

The table follows ES and EF each feeding a lane at one piece per cycle for 20 cycles, with pops at edges 1 to 20. Each store starts with eight words and no credit outstanding, and each queue's macros hold at least 20 more words. The count is taken after each edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ES words
     - EF words
     - event
   * - 1 to 5
     - 7, 6, 5, 4, 3
     - 7, 6, 5, 4, 3
     - pops only, with reads taken from edge 3
   * - 6
     - 3
     - 2
     - first ES word arrives
   * - 7 to 20
     - 3
     - 2
     - one pop and one arrival at each edge (EF's first arrival at edge 7)
   * - 21 to 25
     - 4 to 8
     - 3 to 7
     - arrivals only
   * - 26
     - 8
     - 8
     - last EF arrival

The head is valid before every pop, so the lane takes a piece at each of the 20 edges, and the store never falls below three words (ES, NS) or two (EF, NF). With seven entries a field queue would fall to one word. With six it would be empty after edge 6 and could pop only six times in every seven cycles. The sustained workload's rows in which every shot straddles east or north depend on this depth.

Output buffers
--------------

A credit returns six cycles after the merge spends it (four corrector stages, one cycle in the buffer, one to return), so six entries sustain one record per cycle per lane.

Timing budget
-------------

At ss (1.60 V, 100 C), 12.195 ns loses 0.35 ns of uncertainty, about 1.1 ns of scan-flop clock-to-output and setup, and 5% derate, leaving about 10 ns per stage. Macro read data arrives about 6.7 ns after the rising edge and leaves about 4.7 ns to its capture register. Buffered wire costs about 1 ns per mm at ss.

Every signal between the centre and a queue body is a bare register-to-register hop. The longest is the enqueue from the router to EF, about 3 mm, which uses about 3 ns of the 10 ns. The refill keeps its transport registers so that the last hop before the head store's input select is short. The merge's own path, from a head register through the status compare and the lane choice to the head store's pointers, the occupancy and the credit launch register, stays within the south band below the calibration grid. The router's stall decision reads only registers (stage 6, the full and droppable flags), so the router and the merge meet in one handshake, the live record one way and its acceptance back.

The lane ready inputs have 12.195 ns less the 5.5 ns input delay and 0.35 ns of uncertainty, about 6.3 ns before setup and derate, for the input buffer, the fanout tree and three gates. The tracker loop is held to at least 1 ns of routed slack for the sliver-merge change.

Clock tree
----------

Both trees are judged on the routed database with extracted parasitics and without derates. The insertion delay of a clock is the latest arrival of its rising edge at a register or macro clock pin, measured from the clock port, and its skew is that latest arrival less the earliest.

``clk_core`` enters at the north centre, and the farthest registers of core_clk lie about 3.5 mm from it (Manhattan distance) at the ends of the strip. At about 1 ns per mm of buffered wire, plus about 1.3 ns for the input driver, the root buffer and the last level of the tree, those leaves cannot be reached in much less than 4.8 ns at ss. The insertion delay is limited to 5.5 ns at ss, which leaves about 15% for balancing. Because the constraints derate clock cells and wires by 5%, two registers whose branches part near the root lose up to about 10% of the insertion delay (0.55 ns at the limit) besides the skew, and a longer tree would cost every such pair more.

The skew is limited to 0.5 ns at ss. The sliver-merge change adds flops that join existing leaves of the frozen tree, so a new flop in the tracker loop can be clocked as far from the records as the skew allows. At 0.5 ns the change keeps at least half of the loop's 1 ns reserve for its logic.

``clk_apb`` enters on the west edge, and the APB block and the synchronizers sit at the west end, so its tree is much smaller than core_clk's. It is held to the same limits.

At ff the kit's clock buffers are about 2.5 times as fast as at ss (clkbuf_16 under a leaf load), so the limits at ff are those at ss divided by 2.5.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (ns)
     - skew (ns)
   * - core_clk
     - ss
     - 5.5
     - 0.5
   * - core_clk
     - ff
     - 2.2
     - 0.2
   * - apb_clk
     - ss
     - 5.5
     - 0.5
   * - apb_clk
     - ff
     - 2.2
     - 0.2

The clock tree stage balances core_clk's branches on placement parasitics. Routed clock nets that cross the macro row detour round the macros, the trunk's wide wires are faster than estimated, and the first repair round routes the trunk again at the default rule, which makes it slower, so the second repair round trims the tree again on its routed arrivals, keeping 0.1 ns at ss and 0.04 ns at ff inside the limits (runs/clock_balance.rst, runs/clock_targets.rst). A branch of at most 16 sinks that is late with no balance buffer above it loses the tree levels under its head. The latest sinks then lose balance buffers above them, wherever these stand (ahead of a clock gate, of a branch head or of a leaf), as long as no sink below a removed buffer falls under the tree's earliest sink. Early branches get balance buffers after their heads, and early leaves of a branch whose own spread leaves no room at its head get them ahead of the leaf, as far as their latest sinks allow. The third repair round takes out balance buffers above the sinks that are still latest on its extraction, keeping 0.1 ns at ss and 0.03 ns at ff inside the limits (runs/third_repair_round.rst).

Repair after routing
--------------------

The repair stage on the routed database (5_3_fix) repairs hold at ss, tt and ff with a margin of 0.02 ns. Every net that the repair leaves alone keeps the parasitics extracted from the routed wires with the kit's rules, on which the flow's timer reads the sign-off figures to the picosecond. The margin must therefore cover only the estimates of the nets that the repair adds or changes, which are timed from their placement until they are routed and extracted again at the end of the stage. Those nets are short, because each new or resized cell stays beside the pins that it serves (the legalizer moved them by at most 23.1 um in the first run). The margin of 0.02 ns, about a fifth of the worst hold miss of the integration build, keeps delay cells to the endpoints within 20 ps of a miss. The stage's extraction after routing shows whether it held (runs/post_route_repair.rst). Setup is repaired with a margin of 0.05 ns and slew and capacitance with 20%, as in the global routing stage.

A second round (5_4_close) runs the same repair on the first round's database and extraction. It first trims the core_clk branches on their routed arrivals and sizes the tracker loop's gates to the loop's 1 ns reserve, both on extracted parasitics. The placement estimate of a net that a round touches misses the router's detours round the macros and through the centre, which cost the first round 0.51 ns of its setup estimate. The second round therefore also puts a buffer beside every driver whose own pin is over its slew or load limit in the extraction, removes no buffer and clones no gate, since either makes a net whose detour the estimate cannot see, and repairs setup with a margin of 0.15 ns, which hold repair keeps at 0.1 ns.

A third round (5_5_size) changes cells in place and adds no buffer to a data net, so nearly every net keeps its routed wire and its extraction. A cell replaced by a larger one of the same function keeps its nets' extracted parasitics, so each step is judged on the extraction: the gate on the worst path whose next size gains most at the endpoint, without losing total negative slack, up to 0.1 ns of slack. A cell grows only into free sites beside it, so its neighbours keep their places and their wires. Drivers of load pins over 0.7 ns of slew get their next size in the same way. The round also takes out the balance buffers above the latest core_clk sinks, as long as no sink of the sub-branch drops below the earliest sink, and moves a tie cell that drives a net over the antenna rule beside the pins that it drives.

A last stage (5_6_mend) mends what the third round cannot reach by sizing. Its clock steps keep the tree inside its window as the clock targets above judge it, without the constraints' derates: a balance buffer above a late launching register takes a faster clock buffer, or comes out, only by a step that keeps every sink below it above the earliest sink at ss and ff, and a late capturing register takes a clock buffer of its own only while it stays below the latest sink. A register bank's enable that repair built as a chain of four or more buffers on a near-failing path is built again as a tree: the register pins in groups of at most eight, a buffer at the centre of each group and of each group of buffers above, the top buffer beside the enable's driver, and any gate load on the top buffer's net. A buffer whose one load is another buffer within 100 um comes out, and an endpoint still short of 0.10 ns after these steps has the gates of its worst path grown one size at a time. Nets that detailed routing leads round the queue macros run at up to three times their half-perimeter behind buf_16 drivers, and their far load pins are over the slew limit. The same wires carry the worst setup paths. Each such net, and each net longer than 1 mm on a path within 0.05 ns of failing setup at ss, gets a buf_12 repeater at half the routed length from its driver to its farthest load, found by walking the routed wire, and the repeater drives the loads beyond that point. The route through the same channel is then cut in two, and its delay falls with the square of the length. A tie cell that drives several write-mask pins of a queue macro lets the router join those pins with a met4 strap at the macro face, which breaks the antenna rule at the met3 pins under it, so every pin but the first of such a net gets a tie cell of its own beside it. Only the new cells move, only their nets are routed again, and the stage is judged on its own extraction.

The trim stage (5_7_trim) takes out runs of buffers that repair left on paths that still miss setup at ss after the mend stage. A run is one buffer, or several in a row, on such a path, each of whose outputs drives one pin. It comes out when the run, its driver and its load lie within 100 um, so that the driver reaches the load over a short wire, and when, at every corner, the worst hold path through the load keeps 0.05 ns of slack without the run's delay. A longer run is a chain of wire repeaters and stays. The load then joins the driver's net. An endpoint still within 0.05 ns of failing after that has the gates of its worst path grown one size at a time, and a register still that close takes a clock buffer of its own while it stays inside the tree's window, both as in the mend stage. Only the changed nets are routed again, and the stage is judged on its own extraction.

Late change provisions
======================

The sliver-merge change folds a piece narrower than a 4-bit threshold into the other piece and records no seam. The threshold field of the SEAM register is reserved and reads zero in this revision. The queue word's kind code 3 and offset field already carry a folded piece, so the queues do not change, and the release logic only decodes two word combinations that this revision never writes.

Sliver-merge revision
=====================

The sliver-merge revision is the second revision of the block. It removes pieces narrower than a threshold ``T``. When a cut would leave such a sliver, the shot is not cut at that line, the sliver stays part of the larger piece, and no seam is recorded on the line. ``T`` is the 4-bit threshold field of the SEAM register, committed to the core with the other settings. Its reset value 0 turns the rule off, and with ``T`` at 0 the revision behaves exactly as the base revision. With ``T`` at 1 it also behaves as the base revision for every shot whose lower-left corner lies inside its subfield (x < E and y < N), because a shot at x = E has a west width of 0 and is parked whole (shot 1000, 100, 50, 50 below). Everything not stated in this section is as in the base revision.

Widths and the fold rule
------------------------

Each seam is judged on the widths of the whole shot on either side of its line, before any overlap, taken modulo 2^12.

.. list-table::
   :header-rows: 1

   * - seam
     - near width ``a``
     - far width ``b``
   * - vertical line at ``E``
     - ``E − x``
     - ``x + w − E``
   * - horizontal line at ``N``
     - ``N − y``
     - ``y + h − N``

A seam that the shot crosses is handled in one of three ways:

* cut, as in the base revision, when ``a ≥ T`` and ``b ≥ T``.
* folded near, when ``b < T`` and ``b ≤ a``. The far sliver joins the near side and the seam disappears.
* folded far, when ``a < T`` and ``a < b``. The near sliver joins the far side, and the whole extent across the line belongs to the far subfield.

A tie leaves the shot on the near side. When both widths are below ``T``, both are below 16, so only their low four bits are compared. The overlap, the phase and ``V`` play no part in the decision, so it is taken before the tracker. A piece of width ``T`` is cut as usual, and a sliver is folded even when the phase would have given it the overlap.

A seam that the shot does not cross counts as folded near. Both seams are judged independently, and the pair of outcomes selects the pieces:

.. list-table::
   :header-rows: 1

   * - vertical seam
     - horizontal seam
     - line operated
     - pieces
   * - cut
     - cut
     - both, in two cycles
     - the four corner pieces of the base revision
   * - cut
     - folded near
     - vertical
     - live near half and far half in ES or EF (straddling east)
   * - folded near
     - cut
     - north
     - live near half and far half in NS or NF (straddling north)
   * - folded near
     - folded near
     - none
     - live whole record
   * - folded far
     - folded near
     - none
     - whole shot parked in ES or EF
   * - folded near
     - folded far
     - none
     - whole shot parked in NS or NF
   * - cut
     - folded far
     - vertical
     - north-west piece parked in NS or NF, north-east piece through the hold register
   * - folded far
     - cut
     - north
     - south piece parked in ES or EF, north piece through the hold register
   * - folded far
     - folded far
     - none
     - whole shot through the hold register

A parked piece goes to the queue and target that the base revision gives the far half of its boundary (ES, NS, EF or NF). A piece through the hold register goes to the queue and target of the base revision's north-east piece, and it is enqueued with the next marker in the same way. Only a corner with both seams cut occupies the tracker for two cycles. Every other record, folded corners included, takes one tracker cycle and one input cycle. A folded seam makes no tracker operation, and the phase of the seam that is still cut comes from its own operation.

Pieces of a folded corner
-------------------------

A folded corner keeps the extents of the cut seam as in the base revision, with its phase (``pe`` for the vertical line, ``pn`` for the north line), and spans the whole shot across the folded one. None of its pieces is live.

.. list-table::
   :header-rows: 1

   * - case
     - piece
     - x, w
     - y, h
     - corrected across
   * - south sliver
     - north-west
     - x, ``E − x`` + V when pe = 0
     - y, h
     - vertical seam, point ``{0, y[15:8]}``
   * - south sliver
     - north-east
     - ``E`` − V when pe = 1, ``x + w − E`` + V when pe = 1
     - y, h
     - vertical seam
   * - west sliver
     - south
     - x, w
     - y, ``N − y`` + V when pn = 0
     - horizontal seam, point ``{1, x[15:8]}``
   * - west sliver
     - north
     - x, w
     - ``N`` − V when pn = 1, ``y + h − N`` + V when pn = 1
     - horizontal seam
   * - two near slivers
     - whole
     - x, w
     - y, h
     - none

Queue words
-----------

The fixed coordinate of a folded extent is stored as its offset from the target boundary, which is the near sliver ``a`` (0 to 14). The other fields follow the base queue word. Bits 47:46 are the overlap and phase bits.

.. list-table::
   :header-rows: 1

   * - piece
     - queue
     - kind
     - bits 47:46
     - offset
     - free coordinate
   * - whole, folded far on the vertical seam
     - ES, EF
     - 3
     - 00
     - ``a`` of the vertical seam
     - y
   * - whole, folded far on the horizontal seam
     - NS, NF
     - 3
     - 00
     - ``a`` of the horizontal seam
     - x
   * - north-west (south sliver)
     - NS, NF
     - 1
     - !pe, pe
     - ``a`` of the horizontal seam
     - x
   * - north-east (south sliver)
     - NS, NF
     - 2
     - pe, pe
     - ``a`` of the horizontal seam
     - x of the piece, or x − E at both field edges
   * - north-east (south sliver)
     - EF
     - 2
     - pe, pe
     - V when pe = 1, else 0
     - ``N − a``
   * - south (west sliver)
     - ES, EF
     - 3
     - !pn, pn
     - ``a`` of the vertical seam
     - y
   * - north (west sliver)
     - NS, NF
     - 0
     - pn, pn
     - V when pn = 1, else 0
     - ``E − a``, or ``0 − a`` at both field edges
   * - north (west sliver)
     - EF
     - 0
     - !pn, pn
     - ``a`` of the vertical seam
     - y of the piece
   * - whole (two near slivers)
     - NS, NF
     - 3
     - 00
     - ``a`` of the horizontal seam
     - ``E − a`` of the vertical seam, or ``0 − a`` at both field edges
   * - whole (two near slivers)
     - EF
     - 3
     - 00
     - ``a`` of the vertical seam
     - ``N − a`` of the horizontal seam

A free coordinate that lies across a folded seam is formed from that seam's line and near sliver, modulo 2^16: ``E − a`` or ``N − a``, and ``0 − a`` at both field edges, where the piece lies in the north-east field as the base revision's north-east piece does. These are the shot's own x, y and x − E, because the stream places every shot's lower-left corner in its subfield and P is below 4,096, so a folded near sliver is the shot's whole distance from its line. A shot outside its subfield is not checked by the block (see Marker record). Its sliver is then its distance modulo 2^12, and a folded piece of it is rebuilt at the line less that sliver (a shot at x = E + 4,091 has ``a`` = 5 and is rebuilt at E − 5). The release rebuilds the fixed coordinate with the base rule (target column or row times P, less the offset). An east half of the base revision always has equal bits 47 and 46, so in ES and EF a word of kind 0 or 3 with unequal bits is a half of the north seam. The release decodes it as follows, and every other word as in the base revision.

.. list-table::
   :header-rows: 1

   * - word in ES or EF
     - lane tag kind
     - phase (bit 14)
     - overlap (bit 15)
     - correction
   * - kind 3, bits 47:46 = 10 or 01
     - 1 (near half)
     - bit 46
     - bit 47
     - across the horizontal seam
   * - kind 0, bits 47:46 = 10 or 01
     - 2 (far half)
     - bit 46
     - bit 46
     - across the horizontal seam

A kind 3 word with bits 00 is released as a whole record with all 16 tag bits at 0, in any queue. A released piece carries its own queue and slot in the pair tag. The south piece of a west sliver is therefore a near half that does not carry its partner's slot, because the north piece waits in the hold register and has no slot when the south piece is enqueued.

A parked folded piece counts in its queue's occupancy, is released when its target is due, is drained and counted when stale, and meets a full queue with the base revision's rule.

Hold register
-------------

The north-east piece of a south sliver, the north piece of a west sliver and the whole shot with two near slivers use the hold register like a base north-east piece. If the hold register is still full when the record leaves the router, the new piece is dropped and counted as a second corner (INPUT_ERRORS_B bits 31:16). The other piece of the record, if any, is enqueued as usual. A dropped whole shot is lost.

Settings and status
-------------------

The threshold crosses from apb_clk with the settings payload and is committed to the core's shadow register at the same edge as the other settings. The core's copy has no reset value, because the core accepts no record before the first commit after its reset. A record takes its fold decision in the cycle in which it moves from stage 3 to stage 4, with the threshold held in the shadow register in that cycle, and keeps it to the end. A record that moves into stage 4 after the commit edge uses the new threshold, and one that moves at that edge or earlier keeps its pieces. A corner's two seams are always judged with one threshold.

No status counter is added. RECORDS counts a folded shot once. TRACKER counts only replacements and restores of operations that take place, so a fold can remove one. OVERFLOW and STALE count parked folded pieces in their queue's counters. INPUT_ERRORS counts a second corner for every record that finds the hold register full, as above.

Worked shots
------------

Every shot below lies in subfield (0, 0) of a field with P = 1000 (E = N = 1000), more than one column and row, with V = 4 and T = 8 unless stated. Lines are fresh, so every phase is 0.

.. list-table::
   :header-rows: 1

   * - shot (x, y, w, h)
     - widths
     - result
   * - 995, 100, 200, 50
     - a = 5, b = 195
     - parked whole in ES with target (1, 0), offset 5 and kind 3, released as x = 995, w = 200, tag 0
   * - 800, 100, 205, 50
     - a = 200, b = 5
     - live whole record, x = 800, w = 205, tag 0
   * - 995, 100, 10, 50
     - a = 5, b = 5
     - tie, live whole record
   * - 998, 100, 9, 50
     - a = 2, b = 7
     - both below T, a < b, parked whole in ES with offset 2
   * - 992, 100, 100, 50
     - a = 8, b = 92
     - cut as usual
   * - 997, 100, 100, 50, with T = 4
     - a = 3, b = 97
     - parked whole in ES with offset 3, although phase 0 would have made the near half 7 wide
   * - 200, 996, 50, 300
     - a = 4, b = 296 (north)
     - parked whole in NS with target (0, 1), offset 4 and free x = 200, released as y = 996
   * - 990, 900, 12, 200
     - vertical a = 10, b = 2, horizontal a = b = 100
     - vertical seam folded near, shot straddles north: live south half and NS north half, both 12 wide. Only line {1, 0} is operated
   * - 995, 600, 100, 402
     - vertical a = 5, b = 95, horizontal a = 400, b = 2
     - horizontal seam folded near, vertical seam folded far: parked whole in ES with offset 5 and h = 402, no tracker operation
   * - 900, 995, 200, 100
     - vertical a = b = 100, horizontal a = 5, b = 95
     - south sliver: north-west piece (x 900, w 104, y 995, h 100) in NS for (0, 1) with kind 1, offset 5 and bits 10, north-east piece (x 1000, w 100, y 995, h 100) through the hold register into NS for (1, 1) with kind 2 and offset 5. Tags 5 and 6, both read point {0, 3}. Only line {0, 0} is operated
   * - 995, 900, 100, 200
     - vertical a = 5, b = 95, horizontal a = b = 100
     - west sliver: south piece (x 995, w 100, y 900, h 104) in ES for (1, 0) with kind 3, offset 5 and bits 10, north piece (x 995, w 100, y 1000, h 100) through the hold register into NS for (1, 1) with kind 0 and bits 00. Tags 1 and 2 with phase 0, both read point {1, 3}. Only line {1, 0} is operated
   * - 995, 995, 100, 100
     - vertical and horizontal a = 5, b = 95
     - whole shot through the hold register into NS for (1, 1) with kind 3, offset 5 and free x = 995, released with tag 0. No line is operated
   * - 1000, 100, 50, 50, with T = 1
     - a = 0, b = 50
     - parked whole in ES with offset 0 and released at x = 1000, where the base revision cuts a near piece of width V

At the east field edge the first shot goes to EF with target column 0 and is released at x = 0 − 5 (65531), which lies 5 units west of the next field's origin. At the north field edge the north shot goes to NF and is released at y = 65532. When the west-sliver corner lies at an east field edge that is not a north field edge, its north piece goes to EF for (0, 1) of the next field with kind 0, bits 10 and offset 5, and is released as a far half of the north seam at x = 65531.

The tracker rule is shown by three shots on the vertical line {0, 0}. Shot A (900, 0, 200, 100) is cut and leaves the record with end 100 and phase 0. Shot B (995, 100, 200, 100) is folded and leaves the record unchanged. Shot C (900, 100, 200, 50) starts at 100, continues A's seam and gets phase 1. Had B been cut, the record would have ended at 200 with phase 1, and C would have restarted at phase 0.

Implementation
--------------

The change is a patch to the base RTL. The classifier tests the four widths in stage 3 without forming them. A width modulo 2^12 is below 16 exactly when bits 11:4 of its operands differ by the borrow out of their low four bits, so each test is a 4-bit subtraction compared with ``T`` and an equality of bits 11:4 with the edge's bits stepped by that borrow. The classifier then sets two flags per record: the cut flag of a seam only when it is cut, and a fold flag when its near sliver folds far. A folded seam clears its cut flag before the tracker's stage register, and the tracker key follows the seam that is still cut, so the loop gets no new logic. The fold flags travel through stages 4 and 5. In stage 5 the splitter cuts a seam folded far with phase 1 and with its near sliver in place of V. The far extent then starts at the shot's own edge and spans the whole shot, and the offset field carries the sliver, so the base arithmetic forms every piece above without moving the cut. The phase, overlap and kind bits of the words take the phase of a folded seam as 0 and follow the tables above, and the existing branches of the cut select send the pieces to the queues and the hold register with no live piece. The merge decodes the two new word combinations of the east queues.

The threshold adds four flops in the APB block, four in the settings capture register and four in the core's shadow register, and the fold flags add four in the splitter. The threshold leads the settings payload, so every existing payload bit keeps its position. The flops join the existing clock leaves and scan chains of their units.
