Calibration grid unturned
=========================

The calibration grid now lies unturned (R0) on the lower edge of the queue
macros, and the tracker region fills the band above it. A probe global route
of the placed design fell from 15,329 to 8,427 overflow.

Cause
-----

The probe global route of the committed placement (bbcacf0, regions as in
runs/placement_regions.rst) was binned by location (250 by 100 um), and each
overflowed gcell was counted apart by whether the router gave it any capacity.
10,310 of the 15,329 overflow lay on gcells of no capacity, that is over the
macros, which block met1 to met3, and 6,970 of those over the calibration grid:

.. list-table::
   :header-rows: 1

   * - place
     - overflow
     - nets named most (gcell counts)
   * - over the calibration grid (blocked)
     - 6,970
     - tracker 2,412, enqueue_word 1,900, head_word 695, classified_key 445
   * - north band, x 2,000 to 3,000 um
     - 3,286
     - tracker 19,750, shot_data 1,219, entry_key 1,137
   * - south band, x 2,000 to 3,000 um
     - 1,654
     - head_word 3,092, lane 1 2,027, output 1,371, settings 1,011
   * - over the NF macros (blocked)
     - 1,938
     - NF enqueue_data 397, enqueue_word 282, NF write data 423

Turned, the grid stood 683 um high in the middle of the strip. No horizontal
layer but met3 crosses it above the cells, so the centre's east-west wiring
had only the bands of about 220 um above and below it, and the tracker filled
the north one. A wider tracker region made it worse: in a band of fixed
height the records' horizontal wiring grows with the width.

Runs
----

Each run is a probe global route (five congestion iterations, the routing
stage's layer adjustments) of the stitched global placement, at four threads.

.. list-table::
   :header-rows: 1

   * - run
     - change from the committed placement
     - tracker region (um)
     - overflow
   * - p0
     - none (grid R270, tracker at 32%)
     - 1,294 by 218
     - 15,329
   * - e2
     - tracker at 45%
     - 920 by 218
     - 18,555
   * - e4
     - tracker at 25%
     - 1,656 by 218
     - 29,794
   * - e1
     - grid R0, centred on the strip
     - 889 by 318
     - 11,798
   * - e3
     - e1 with the tracker at 25%
     - 1,138 by 318
     - 11,321
   * - e5
     - grid R0, 70 um above the queue macros' lower edge, tracker from its halo
     - 681 by 415
     - 9,094
   * - e6
     - grid R0 on the queue macros' lower edge, tracker from its halo
     - 582 by 485
     - 8,427

   * - e7
     - e6 with NF_lo mirrored (MYR90)
     - 582 by 485
     - 7,357

   * - e8
     - e7 with the channels beside the grid at 200 um, the others at 100 um
     - 582 by 485
     - 5,777

e6 was taken, then e7 and e8. In e6 and e7 the ten channels were equal
(about 120 um); the corrector lanes sit in the south band under the grid. In
e6 the open overflow left is in
the tracker region's east half (about 1,000), the south band under the grid
(1,627; the merge, head words, output buffers and settings), and over the NF
macros (2,026; the NF queue's write data) and the grid (2,332; head words).
The NF write logic lies in the channel between the two NF macros, and NF_lo
took its write data on its far face, across the macro. Mirrored, NF_lo takes
it from that channel (e7), and the overflow over the NF macros fell to 1,302.

The supply of the unturned grid comes out on north-south met4 bars at both
short ends, which the block's met5 straps cross; the power grid stage lays
its own straps only on the turned macros' bars, and the floorplan check
requires at least two straps of each net across the unturned grid.

Routing stage
-------------

The routing stage's global route (ten congestion iterations, on the
clock-tree database) left 6,345 overflow with the turned grid (commit
bbcacf0), 1,722 with the floorplan of e6, 1,823 with that of e7 and 701 with
that of e8. In e7 the overflow lay at the west edge of the grid and in the
channel between it and NS_hi (x 2,000 to 2,500 um): vertical overflow of the
merge, the NS queue and the live record (``live``) from the router to the
merge, which crosses the macro row there. With ten equal channels that
channel was 120 um wide; e8 gives both channels beside the grid 200 um, and
its global route, before repair, read WNS -1.41 ns against -3.11 ns for e7.
