=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. A second reading of the plan against the requirements found five more cases (C1 to C5). Row L1 comes from global routing runs of the placed design and changes the plan's floorplan. Rows Q1 to Q9 come from the review of the registered queue transport, which split each queue into a body at its macros and a head store at the merge. Rows P1 to P5 come from the review of the floorplan change of the strip's centre (macro row 24 um north, one strap pair per channel), which was read while the first build of that floorplan with the new RTL ran. Rows P6 to P9 come from the review of the closure change (gate enables from registers, capture flops at the queue macros' pins, the tracker region across the grid, the grid eight routing cells lower), which was read while that build's first global route and detailed routing ran. Rows P10 to P16 come from the review of a widening of the central channels to 250 um, which was not adopted, rows P17 to P21 from the review of the move of the turned macros onto the met3 tracks, read while that floorplan's placement ran, and rows P22 to P28 from the review of the met4 blockages along the turned macros' faces and their move onto the met4 lines, read while the next placement ran. Rows F1 to F5 come from the review of the sliver-merge revision's specification and change that revision only. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Test names are runs of the top-level testbench (``test=NAME``); run names refer to records under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A corner shot in (3,0) puts its north-west piece (target (3,1)) and its north-east piece (target (4,1)) into NS, and a later north straddler of the same subfield adds target (3,1) behind them. At (3,1) the merge sees (4,1) at the head, passes the next marker and strands the straddler's half. EF fails the same way at an east field edge.
     - high
     - The north-east piece waits in a hold register and is enqueued when the next marker leaves the router, which writes no other entry. A second corner in one subfield is an input error and its north-east piece is dropped.
     - test=corners
   * - R2
     - The last shot of (4,2) straddles east. Its far half reaches the ES head buffer five cycles after the router, but marker (6,2) can reach the merge before that when (5,2) holds two shots or fewer, and then passes with the half still in flight.
     - high
     - The merge keeps each queue's occupancy, counted at the router and the merge. A marker passes only when every queue is empty by that count or shows a later head. A stale head is drained and counted.
     - test=empty
   * - R3
     - A popped head entry returns after five or six cycles, so four entries give 0.8 pieces per cycle and a row where every shot straddles east stalls the input.
     - high
     - Eight-entry head buffers on every queue.
     - test=workload (sustained figure at 1000)
   * - R4
     - Row 0 of a 39-column field fills 40 records with 39 vertical lines and its north line. Nothing retires the north line, so the first north cut of row 1 replaces a vertical line and the phases restart from then on.
     - high
     - The first marker of each row retires the previous north-line record.
     - test=tracker
   * - R5
     - With registered phases the splitter could start a corner only after both tracker lookups, so a corner would take three cycles.
     - medium
     - The splitter forms both overlap variants and selects with the north phase from the tracker's compare in the corner's second cycle, outside the loop.
     - test=corners
   * - R6
     - With pitch 1000 and threshold 8, a shot at x = 995 with w = 200 leaves a near sliver of 5. Folded, it is parked whole, but the queue word dropped x and the release rebuilds it at 1000.
     - high
     - The queue word carries the fixed coordinate's offset from its boundary from this revision on.
     - test=corners and test=random check the offset of every phase-1 far piece; in the sliver-merge revision, test=slivers parks folded pieces through every queue and checks their positions
   * - R7
     - An APB write raises the settings request, the core has synchronized it, and rst_apb_n clears request and payload before the core copies the payload, which loses the settings that the core should keep. The status snapshot fails the same way under rst_core_n.
     - medium
     - The receiver captures the payload on the synchronized request and commits it only if the request is still high three edges later.
     - test=resets
   * - R8
     - Forty records of about 31 bits are 1,240 scan flops, about 58,000 um2 with their comparators. A region of 250 by 200 um at 60% holds 30,000 um2.
     - high
     - A guided region of about 480 by 210 um over the calibration grid.
     - the placed run's region density and tracker loop slack
   * - R9
     - Turned 90 degrees, every macro has pins on both long faces, so the two macros at the row ends face the core edge with one port when the row is flush with it.
     - high
     - A channel at each end of the row.
     - the floorplan check
   * - R10
     - The turned macros' supply bars run parallel to met5, so block straps at a pitch set from power miss them.
     - medium
     - Dedicated met5 straps on each bar, joined to the block grid through met4 in the channels.
     - the grid check on the placed database and the IR run
   * - C1
     - A north field edge half from (3,7) of field A targets (3,0) of the field above, but its word holds only the subfield. At A's next marker it looks passed and is drained, or, if that check is masked, it is released in the east neighbour of A.
     - high
     - Field-start markers carry the field column and row. NF words carry the cutting field's column, and the merge counts the entries cut before the current field row (NF) or field (EF) so that each piece is compared with its own field.
     - test=fields
   * - C2
     - ES holds 200 halves due in s on entry to s, and s sends 200 east straddlers. Lane 1 drains one half every two cycles while ES gains one each cycle, so ES fills and about every second far half is dropped although the queue was draining.
     - high
     - A full queue stalls the router while its head is due, stale or in flight. A piece is dropped only when the head is later than the current subfield.
     - test=errors
   * - C3
     - With lane 1 stalled, marker s+1 can be accepted on lane 0 before the last half of s on lane 1, so the sequencer writes that half in the wrong subfield, or the wrong field at a field start.
     - high
     - Each marker is a barrier across both lanes, enforced by epoch numbers at the output buffers without a cycle of cost when both lanes are ready.
     - test=barrier, test=random with lane 1 stalled
   * - C4
     - A folded sliver and an ordinary far half with phase 1 have the same queue word, and a north half, a north-west piece and a north-east piece look alike in NS, yet the tag must give the piece kind.
     - high
     - The word's shape bits hold the piece kind (with a folded code), the phase and the overlap flag, decoded on release.
     - test=corners (piece kinds of every parked piece); in the sliver-merge revision, test=slivers checks the folded code and the zero tag of every released whole piece
   * - C5
     - A field of 44 columns with cuts on every line in every row needs 45 records. With 40, each line's record is replaced before the next row returns to it, so its phase restarts, while 48 records would keep it.
     - high
     - A backing array holds the end and phase of every replaced record, by line, and restores them in the miss stall.
     - test=tracker
   * - L1
     - Turned 90 degrees, the calibration grid blocks met1 to met3 for 683 um across the centre of the strip, so the centre's horizontal wiring (tracker records, enqueue words, head words, lane records) has only the bands of about 220 um above and below it. A probe global route of the placed design left 15,329 overflow after five iterations, 10,310 of it on gcells over macros.
     - high
     - The calibration grid lies unturned (R0) on the lower edge of the queue macros, and the tracker region fills the band of about 485 um above it. The channels beside the grid are 200 um, the others about 100 um.
     - runs/calibration_grid.rst; the floorplan check (macro orientation, channels, macro straps)
   * - Q1
     - The last shot of (4,2) straddles east and the only shot of (5,2) straddles north. Marker (5,2) waits six cycles for the east half in transport, so the near half of the (5,2) shot leaves 17 cycles after entry (18 at the east field edge).
     - high
     - The merge keeps a fresh count per queue, the words enqueued since the last marker passed. An ordinary marker passes a queue whose occupancy equals its fresh count. Field-start markers keep the head rule. The wait behind a piece enqueued before the previous marker is stated as contention in Latency.
     - test=queues (stream fresh: a marker passes over a piece in transport to each queue, live latency at most 16)
   * - Q2
     - A row of subfields with four east straddlers each runs at 5 records per 8 cycles.
     - medium
     - With the fresh count the row runs at 5 per 6. Throughput states that six shots (ES, NS) or eight (EF, NF) per straddling subfield keep the full rate and that fewer do not. The field queues need eight because a field-start marker waits for a head. The sustained workload stays above that.
     - test=queues (stream rate: input windows of six east and six north straddlers at full rate, four east straddlers at 5 per 6); test=workload
   * - Q3
     - An idle queue body receives a far half while its clock gate is closed, so the gated enqueue register keeps the previous word and the macros write it in place of the new one. A credit reaching an idle body is lost the same way.
     - high
     - The enqueue register and the credit capture register are on the free clock and load at every edge. Only the pointers, the macro inputs and the capture registers are gated.
     - test=queues (stream transport, three passes: words and credits reaching idle bodies of every queue, then each field queue feeding a lane at one piece per cycle)
   * - Q4
     - A marker carrying a held north-east piece passes at the edge at which the full queue's head becomes due, and the piece is dropped although the queue drains from the next edge.
     - medium
     - None. The piece is judged against the subfield before the marker, and the queue is full at a subfield change only after an overflow that is already counted. Boundary queues, Full queue states the drop.
     - test=queues (stream full: the marker of (4,1) drops the held piece and the NS head is popped at the next edge)
   * - Q5
     - A STATUS read in the first APB cycles after a core reset returns the snapshot from before the reset.
     - medium
     - None. The interface states that a core register reads the last snapshot from before a core reset until the first one after it is committed.
     - test=resets (reads refused, then the old snapshot, then the new one)
   * - Q6
     - After an APB reset alone the first settings transfer carries clear bit 0 while the core last committed 1, so the core clears its counters and sticky flags.
     - medium
     - None. Settings and status, APB block states the clear, and software reads the status first if it needs it.
     - test=resets (RECORDS holds its count after the APB reset and reads 0 after the first settings write)
   * - Q7
     - The head store counts its pops modulo the depth, which a model can read as eight.
     - low
     - The text says modulo the queue's depth (256 or 512).
     - test=queues (stream slots: ES and NS tags wrap from 255 to 0, EF and NF tags pass 255)
   * - Q8
     - The core reset list names neither the droppable flags, the enqueue launch registers nor the north-east hold register, and a held piece that survives a reset is enqueued at the first marker after it.
     - low
     - All three are in the list of registers that a core reset clears.
     - test=queues (core resets with a word and a credit in flight, with a held north-east piece, and with a full queue whose droppable flag is set, each followed by a full run of the stream)
   * - Q9
     - A calibration transfer that the core committed before ``rst_apb_n`` is asserted still writes its point, while the interface called the transfer dropped.
     - low
     - The interface states that a transfer committed in the core before it saw the APB reset completes.
     - test=resets (APB reset swept across a CAL_DATA write, with cut writes both written and dropped)
   * - P1
     - The tracker region straddles the boundary between the clock trunk's two middle taps (x 2,580.6 um against a region centre of 2,580.4 um), which part at the root. Loop paths across the centre then carry the 5% clock derate on almost the whole insertion delay: on the first pass's placement the trunk cost the loop 0.45 ns, which from +1.27 ns placed would leave about 0.8 ns before routing.
     - high
     - Every register of the tracker region joins one north tap, that of the column holding the region's west edge (tap 3), which it shares with the front region's quarter of the trunk (flow/cts.tcl). Taking the column of the region's mean x, as first written, picked tap 4 by 0.47 um and put the root split between the loop and the router.
     - ``make check-targets`` (tracker loop slack) on the build of that change, runs/integration_build.rst
   * - P2
     - The specification needs a region for the head stores and the merge below the calibration grid, but the placement script made none. On the first build with the new RTL the stores lay at x 1,514 to 3,642 um, up to 1.1 mm from the merge, whose compare reads all four.
     - medium
     - None. A merge region below the calibration grid, sized at 45% from its cell area, made the first global route overflow in 4,589 routing cells against 683 without it, so the stores are left to the placer and the specification no longer asks for the region.
     - runs/integration_build.rst (first global route with and without the region)
   * - P3
     - The south band under the calibration grid, 683 um wide plus its two 200 um channels, cannot hold the merge and head stores at 45% together with the corrector lanes and output buffers that share it.
     - medium
     - No merge region (see P2). The band under the grid overflowed in 2 routing cells at 40.5% cell density on the build without the region, and the calibration grid now stands eight routing cells below its position on the routing grid (50.84 um below the queue macros' lower edge) to give the tracker's band that height. See P7 for what this costs the band under the grid.
     - runs/integration_build.rst (global route overflow by place)
   * - P4
     - With one strap pair per channel, each met4 to met5 crossing is a single via4 cut, which carries up to 3.0 mA at three times the workload's activity against a rating of 2.49 mA.
     - medium
     - The channel straps are 3.2 um wide, so every crossing has two cuts (flow/pdn.tcl).
     - signoff grid and ir checks on the routed database
   * - P5
     - The rail-drop derivation took half the real rail current, since each rail feeds both rows beside it in full.
     - low
     - The derivation uses 1.38e-7 A/um and 3.5 mV (0.19%).
     - doc/plan.rst, Power grid
   * - P6
     - The capture flop move took the pin's centre to pick the macro face, but every dout pin lies inside the outline, so all 32 flops of each queue macro went to one point above its north corner and ended 157 to 572 um from their pins after legalization, two macros' flops inside the front and backing regions.
     - high
     - The move picks the face that the pin box is nearest (flow/gplace.tcl). The closure build was placed before this fix.
     - runs/closure_build.rst; not yet built with the fix
   * - P7
     - With the grid eight routing cells lower the band under it loses 12.6% of its rows, and the first global route overflows in 157 routing cells under and around the grid's south edge against 35 in the tracker's band.
     - medium
     - Open. The overflow now lies at the merge's south-west corner of the grid (merge, lane 0, lane records to lane 1), and the grid's height has to be set from both bands together.
     - runs/closure_build.rst (overflow by place for four, six and eight cells)
   * - P8
     - The specification gave the grid's offset from the queue macros as 23.24 um and the script as 55.2 um, while the grid stands 50.84 um below their lower edge.
     - low
     - The specification gives 50.84 um.
     - doc/plan.rst, Floorplan
   * - P9
     - The review table had no rows for the closure change, and P1 and P3 still described the earlier tap rule and grid position.
     - low
     - P1, P3 and these rows.
     - this table
   * - P10
     - Central channels of 250 um (eight of 87.7 um) add vertical tracks at x 1,989 to 2,039 um, on the far side of NS_hi from the corner where the first global route overflowed, and no horizontal capacity under the grid, where the merge's records to both lanes and the head words from the east cross x = 2,239 um.
     - high
     - Not adopted. The routing stage's remaining violations were then found at the turned macros' pins and not at the corner (P17).
     - runs/pin_access.rst
   * - P11
     - Channels of 87.7 um lose about 14% of their vertical tracks, and the congestion report does not show the narrow channels on their own.
     - medium
     - Not adopted (see P10).
     - none
   * - P12
     - The specification and L1 still describe 200 and 100 um channels, and the plan's 250 and 115 um cannot both hold with the grid unturned (1,420 um against 1,201.7 um free).
     - medium
     - Not adopted (see P10). The channels stay at 200 and about 100 um.
     - doc/plan.rst, Floorplan
   * - P13
     - The channel change stopped the macro script below 80 um while the floorplan check required 85 um, neither derived.
     - low
     - Not adopted (see P10).
     - none
   * - P14
     - The congestion report's areas depend on its channel width, so builds with different channels compare different ground.
     - low
     - Not adopted (see P10).
     - none
   * - P15
     - Moving macros changes the ECO's base database, its frozen references and its cell count.
     - low
     - The ECO is counted and run again on the first routed base of a new floorplan.
     - eco/README.rst
   * - P16
     - The specification put port 1's control pins on the grid's east face, while addr1[8:7] lie on its south face and addr1[1:0] and clk1 on its north face.
     - low
     - The specification gives each group's face.
     - doc/plan.rst, Floorplan
   * - P17
     - Every turned macro's side pins lay 0.37 um off the met3 tracks, so the router's sideways met4 exits overlapped their pins by less than the minimum width, and the 691 violations that detailed routing left all lay within 3 um of a turned macro. The move onto the tracks puts the 512x32 macros' top edge 1.11 um above a global routing boundary, where the sign-off notes report 0.8 um routed, and no position keeps both.
     - high
     - Each turned macro moves 0.31 um north onto the met3 tracks, and the specification gives the 1.11 um offset. The floorplan check's pin_tracks test holds all 860 side pins on the tracks. The move cut the violations at the ninth routing iteration from 722 to 531; the rest, met4 exits along the macro edge that overlap their pins by 0.15 um, remain open.
     - runs/pin_access.rst (global and detailed routing of the shifted floorplan against the rebuild of 06b638f); check-floorplan and its case floorplan_pin_tracks_off
   * - P18
     - The fix had no routed result and its comment cited a record that did not exist.
     - high
     - The record gives the violations before and after at the same iteration.
     - runs/pin_access.rst
   * - P19
     - The shift moves the block's met5 straps and the queue macros by 0.31 um, while the integration notes and the specification gave the old figures (and 50.84 um for the grid's offset).
     - medium
     - The integration notes' supply and macro tables and the specification give the new figures (51.15 um). The hand-off views are built again from the next full build.
     - doc/integration.rst, doc/plan.rst
   * - P20
     - The first pin_tracks test skipped the clock pins (12 of 860) and accepted any number of pins above zero.
     - low
     - The test counts every pin that is not a supply and requires all 860.
     - check-floorplan
   * - P21
     - The routing stage's iteration cap over overflow rose from 12 to 25 in the same change, so a lower count could not be credited to the shift alone.
     - medium
     - The record compares the counts at the twelfth iteration, which both runs reached.
     - runs/pin_access.rst
   * - P22
     - Corridors were opened at every pin with a net, including the 256 port-0 read data pins whose nets end at the macro, so on each port-0 face openings of 1.62 and 2.98 um held two or four pins, and a wire could again run along the face past a neighbour pin.
     - low
     - A corridor is opened only where the pin's net reaches another pin (604 blockages instead of 824). The routing trial with that rule ended clean at its fourth iteration, as with the first.
     - runs/pin_access.rst (trial table)
   * - P23
     - The routing comment claimed that the change left no violation, while only a trial on the macros' nets had been routed.
     - medium
     - The comment and the record name the trial. The full route of the floorplan is recorded when it has run.
     - runs/pin_access.rst
   * - P24
     - The final stage removed every obstruction in the database, which would silently remove any that a later stage adds.
     - low
     - It removes only met4 obstructions inside a turned macro and prints their number.
     - the final stage's log
   * - P25
     - The ECO's final stage reads a repaired database that the ECO stage does not write, so the removal of the blockages there never runs.
     - low
     - Listed as open in the ECO's notes. The ECO's routing starts from a database that carries the blockages.
     - eco/README.rst
   * - P26
     - The face_lines case moved NF_lo 0.12 um east, which also pushed a row into its halo, so the case failed two checks.
     - low
     - The case moves the met4 tracks 0.24 um east instead and fails face_lines alone.
     - check-floorplan-bad
   * - P27
     - The record dropped without a word an earlier reading that a via3 needs its centre 0.135 um inside the face, which the kept positions of 0, 0.06 and 0.12 um break.
     - low
     - The record says that the trial did not bear that reading out.
     - runs/pin_access.rst
   * - P28
     - The routing and final stages treated every orientation but R0 as turned, so an R180 calibration grid would get blockages along its short faces.
     - low
     - Both stages take R90, R270, MXR90 and MYR90 only, as the power grid does. The floorplan check's macro_row test keeps the grid at R0.
     - check-floorplan and its case floorplan_turned_calibration
   * - F1
     - With P = 1000 and T = 8, corner (995, 900, 100, 200) has a west width of 5. The revision kept corners cut when a near sliver had a cut partner seam, so it left pieces 5 or 9 wide and recorded a seam on line {0, 0}.
     - high
     - Every seam of a corner folds on its own widths. A south sliver gives a parked north-west piece and a north-east piece through the hold register, a west sliver a parked south piece and a north piece through the hold register, and two near slivers one whole piece through the hold register, all named with existing tag kinds. The release decodes two new word combinations in the east queues.
     - test=slivers of the revision's testbench
   * - F2
     - The first estimate of the patch was about 340 cells against the limit of 250, most of it in four 12-bit width subtractors.
     - medium
     - The splitter moves a folded cut to the shot's own edge and reuses its words and branches. The classifier tests each width on its low four bits and an equality of bits 11:4, with no 12-bit subtraction, which cut its share from +486 to +359 cells. The flow's synthesis of the patched RTL still counts +608 cells in the modules that the patch touches, above the limit.
     - the flow's synthesis of base and patched RTL
   * - F3
     - Corner (990, 900, 12, 200) loses its east seam and takes one input cycle, but the interface kept the base row of two tracker cycles for every corner.
     - low
     - The revision's outcome rows give the corner and second-corner cases of folded corners.
     - test=slivers of the revision's testbench
   * - F4
     - Shot (1000, 100, 50, 50) at T = 1 is parked whole with offset 0, while the base revision cuts it, against the claim that T = 1 behaves as the base revision.
     - low
     - The claim is limited to T = 0, and to T = 1 for shots whose lower-left corner lies inside the subfield. The offset runs from 0 to 14.
     - the base testbench on the patched RTL at T = 0
   * - F5
     - The read-back probe of SEAM bits 11:8 commits T = 15 to the core, so shot (990, 100, 200, 50) is parked whole while traffic runs.
     - low
     - The interface states that the probe is a live settings write, made with the input idle and followed by a write of the intended value.
     - test=slivers of the revision's testbench
