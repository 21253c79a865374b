--- a/rtl/sbc_apb_regs.sv
+++ b/rtl/sbc_apb_regs.sv
@@ -18,6 +18,7 @@
 
   output logic           settings_req,
   output settings_link_t settings_payload,
+  output logic [3:0]     sliver_threshold,
   input  logic           settings_ack,
   output logic           calib_req,
   output calib_link_t    calib_payload,
@@ -135,7 +136,7 @@
       REG_ID:                prdata_next = IDENTIFIER;
       REG_GRID:              prdata_next = {2'b0, settings.last_row, 2'b0, settings.last_column,
                                             4'b0, settings.pitch};
-      REG_SEAM:              prdata_next = {24'b0, settings.dose_adjust, settings.overlap};
+      REG_SEAM:              prdata_next = {20'b0, sliver_threshold, settings.dose_adjust, settings.overlap};
       REG_DRIFT:             prdata_next = {settings.drift_y, settings.drift_x};
       REG_CAL_ADDR:          prdata_next = {23'b0, calib_address};
       REG_STATUS:            prdata_next = {28'b0, status.settings_committed, status.stale_error,
@@ -180,6 +181,7 @@
       settings.last_row <= 6'h3F;
       settings.overlap <= '0;
       settings.dose_adjust <= '0;
+      sliver_threshold <= '0;
       settings.drift_x <= '0;
       settings.drift_y <= '0;
       clear <= 1'b0;
@@ -194,6 +196,7 @@
         REG_SEAM: begin
           settings.overlap <= pwdata[3:0];
           settings.dose_adjust <= pwdata[7:4];
+          sliver_threshold <= pwdata[11:8];
         end
         REG_DRIFT: begin
           settings.drift_x <= pwdata[15:0];
--- a/rtl/sbc_core_link.sv
+++ b/rtl/sbc_core_link.sv
@@ -6,6 +6,7 @@
 
   input  logic           settings_req,
   input  settings_link_t settings_payload,
+  input  logic [3:0]     payload_threshold,
   output logic           settings_ack,
   input  logic           calib_req,
   input  calib_link_t    calib_payload,
@@ -17,6 +18,7 @@
   output logic           settings_wanted,
 
   output settings_t      settings,
+  output logic [3:0]     sliver_threshold,
   output logic           run,
 
   output logic           grid_write_valid,
@@ -29,19 +31,22 @@
 );
 
   // settings channel
+  // The threshold leads the payload, so the other fields keep their bit
+  // positions and register names.
   settings_link_t settings_captured;
+  logic [3:0]     captured_threshold;
   logic           settings_commit;
   logic           last_clear;
   logic           clear;
 
   sbc_link_receiver #(
-    .WIDTH ($bits(settings_link_t))
+    .WIDTH ($bits(settings_link_t) + 4)
   ) u_settings_link (
     .clk      (clk),
     .rst_n    (rst_n),
     .req      (settings_req),
-    .payload  (settings_payload),
-    .captured (settings_captured),
+    .payload  ({payload_threshold, settings_payload}),
+    .captured ({captured_threshold, settings_captured}),
     .commit   (settings_commit),
     /* verilator lint_off PINCONNECTEMPTY */
     .pending  (),
@@ -70,6 +75,14 @@
     end
   end
 
+  // No record is accepted before the first commit after a core reset, so the
+  // threshold needs no reset value.
+  always_ff @(posedge clk) begin
+    if (settings_commit) begin
+      sliver_threshold <= captured_threshold;
+    end
+  end
+
   // core alive and settings wanted are levels for the APB domain
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/sbc_front.sv
+++ b/rtl/sbc_front.sv
@@ -9,6 +9,7 @@
   // dose adjustment and drift belong to the corrector lanes
   input  settings_t       settings,
   // verilator lint_on UNUSEDSIGNAL
+  input  logic [3:0]      sliver_threshold,
   input  logic            run,
 
   input  logic            shot_valid,
@@ -111,6 +112,40 @@
     .reserved_shape       (reserved_shape)
   );
 
+  // sliver tests on the stage 3 record
+  logic        seam_cut_east;
+  logic        seam_cut_north;
+  logic        seam_fold_east;
+  logic        seam_fold_north;
+  logic [6:0]  seam_key;
+  logic [15:0] seam_start;
+  logic [15:0] seam_end;
+
+  sbc_sliver_test u_sliver_test (
+    .sliver_threshold (sliver_threshold),
+    .in_x             (classified_data[11:0]),
+    .in_y             (classified_data[27:16]),
+    .in_width         (classified_data[43:32]),
+    .in_height        (classified_data[55:44]),
+    .in_east_edge     (classified_east_edge[11:0]),
+    .in_north_edge    (classified_north_edge[11:0]),
+    .in_cut_east      (classified_cut_east),
+    .in_cut_north     (classified_cut_north),
+    .in_key           (classified_key),
+    .in_start         (classified_start),
+    .in_end           (classified_end),
+    .in_north_key     (classified_north_key),
+    .in_north_start   (classified_north_start),
+    .in_north_end     (classified_north_end),
+    .out_cut_east     (seam_cut_east),
+    .out_cut_north    (seam_cut_north),
+    .out_fold_east    (seam_fold_east),
+    .out_fold_north   (seam_fold_north),
+    .out_key          (seam_key),
+    .out_start        (seam_start),
+    .out_end          (seam_end)
+  );
+
   // stage 4
   logic tracker_done;
   logic tracker_corner_first;
@@ -129,11 +164,11 @@
     .in_marker      (classified_marker),
     .in_field_start (classified_field_start),
     .in_row         (classified_marker_row),
-    .in_cut         (classified_cut_east || classified_cut_north),
-    .in_corner      (classified_cut_east && classified_cut_north),
-    .in_key         (classified_key),
-    .in_start       (classified_start),
-    .in_end         (classified_end),
+    .in_cut         (seam_cut_east || seam_cut_north),
+    .in_corner      (seam_cut_east && seam_cut_north),
+    .in_key         (seam_key),
+    .in_start       (seam_start),
+    .in_end         (seam_end),
     .in_north_key   (classified_north_key),
     .in_north_start (classified_north_start),
     .in_north_end   (classified_north_end),
@@ -154,6 +189,7 @@
   logic [1:0]  split_far_queue;
   logic [63:0] split_far_word;
   logic        split_corner_present;
+  logic        split_corner_folded;
   logic [1:0]  split_corner_queue;
   logic [63:0] split_corner_word;
   logic        second_corner;
@@ -166,8 +202,10 @@
     .load                  (shift),
     .in_data               (classified_data),
     .in_marker             (classified_marker),
-    .in_cut_east           (classified_cut_east),
-    .in_cut_north          (classified_cut_north),
+    .in_cut_east           (seam_cut_east),
+    .in_cut_north          (seam_cut_north),
+    .in_fold_east          (seam_fold_east),
+    .in_fold_north         (seam_fold_north),
     .in_east_edge          (classified_east_edge),
     .in_north_edge         (classified_north_edge),
     .in_column             (classified_column),
@@ -186,6 +224,7 @@
     .out_far_queue         (split_far_queue),
     .out_far_word          (split_far_word),
     .out_corner_present    (split_corner_present),
+    .out_corner_folded     (split_corner_folded),
     .out_corner_queue      (split_corner_queue),
     .out_corner_word       (split_corner_word)
   );
@@ -203,7 +242,7 @@
     .in_far_present  (split_far_present),
     .in_far_queue    (split_far_queue),
     .in_far_word     (split_far_word),
-    .in_corner_present (split_corner_present),
+    .in_corner_present (split_corner_present || split_corner_folded),
     .in_corner_queue (split_corner_queue),
     .in_corner_word  (split_corner_word),
     .live_valid      (live_valid),
--- a/rtl/sbc_merge.sv
+++ b/rtl/sbc_merge.sv
@@ -194,10 +194,14 @@
     for (int q = 0; q < 4; q++) begin
       logic [1:0] word_kind;
       logic       east;
+      logic       north_seam;
 
       word_kind = head_word[q][45:44];
       east = q == int'(QUEUE_ES) || q == int'(QUEUE_EF);
 
+      // in an east queue, unequal overlap and phase bits mark a half of the north seam
+      north_seam = east && head_word[q][47] != head_word[q][46];
+
       released[q].data = head_word[q];
       released[q].released = 1'b1;
       released[q].is_marker = 1'b0;
@@ -210,7 +214,8 @@
       case (word_kind)
         WORD_HALF: begin
           released[q].kind = PIECE_FAR;
-          released[q].seam = east ? SEAM_VERTICAL : SEAM_HORIZONTAL;
+          released[q].seam = east && !north_seam ? SEAM_VERTICAL : SEAM_HORIZONTAL;
+          released[q].overlap = head_word[q][47] ^ north_seam;
         end
         WORD_CORNER_SIDE: begin
           released[q].kind = east ? PIECE_SE : PIECE_NW;
@@ -221,8 +226,8 @@
           released[q].seam = SEAM_VERTICAL;
         end
         WORD_FOLDED: begin
-          released[q].kind = PIECE_WHOLE;
-          released[q].seam = SEAM_NONE;
+          released[q].kind = north_seam ? PIECE_NEAR : PIECE_WHOLE;
+          released[q].seam = north_seam ? SEAM_HORIZONTAL : SEAM_NONE;
         end
       endcase
     end
--- /dev/null
+++ b/rtl/sbc_sliver_test.sv
@@ -0,0 +1,101 @@
+module sbc_sliver_test (
+  input  logic [3:0]  sliver_threshold,
+
+  input  logic [11:0] in_x,
+  input  logic [11:0] in_y,
+  input  logic [11:0] in_width,
+  input  logic [11:0] in_height,
+  input  logic [11:0] in_east_edge,
+  input  logic [11:0] in_north_edge,
+  input  logic        in_cut_east,
+  input  logic        in_cut_north,
+  input  logic [6:0]  in_key,
+  input  logic [15:0] in_start,
+  input  logic [15:0] in_end,
+  input  logic [6:0]  in_north_key,
+  input  logic [15:0] in_north_start,
+  input  logic [15:0] in_north_end,
+
+  output logic        out_cut_east,
+  output logic        out_cut_north,
+  output logic        out_fold_east,
+  output logic        out_fold_north,
+  output logic [6:0]  out_key,
+  output logic [15:0] out_start,
+  output logic [15:0] out_end
+);
+
+  // shot ends and cut lines, modulo 2^12
+  logic [11:0] x;
+  logic [11:0] y;
+  logic [11:0] x_end;
+  logic [11:0] y_end;
+  logic [11:0] east_edge;
+  logic [11:0] north_edge;
+
+  assign x = in_x;
+  assign y = in_y;
+  assign x_end = in_x + in_width;
+  assign y_end = in_y + in_height;
+  assign east_edge = in_east_edge;
+  assign north_edge = in_north_edge;
+
+  // sliver tests on the widths modulo 2^12
+  // A width is below 16 when bits 11:4 of its two operands differ by exactly
+  // the borrow out of the low nibble. That equality needs no carry chain, so
+  // only the nibbles are subtracted.
+  logic [4:0] west_low;
+  logic [4:0] east_low;
+  logic [4:0] south_low;
+  logic [4:0] north_low;
+  logic       west_sliver;
+  logic       east_sliver;
+  logic       south_sliver;
+  logic       north_sliver;
+
+  assign west_low = {1'b0, east_edge[3:0]} - {1'b0, x[3:0]};
+  assign east_low = {1'b0, x_end[3:0]} - {1'b0, east_edge[3:0]};
+  assign south_low = {1'b0, north_edge[3:0]} - {1'b0, y[3:0]};
+  assign north_low = {1'b0, y_end[3:0]} - {1'b0, north_edge[3:0]};
+
+  assign west_sliver = west_low[3:0] < sliver_threshold
+                       && steps_from(x[11:4], east_edge[11:4], west_low[4], 1'b1);
+  assign east_sliver = east_low[3:0] < sliver_threshold
+                       && steps_from(x_end[11:4], east_edge[11:4], east_low[4], 1'b0);
+  assign south_sliver = south_low[3:0] < sliver_threshold
+                        && steps_from(y[11:4], north_edge[11:4], south_low[4], 1'b1);
+  assign north_sliver = north_low[3:0] < sliver_threshold
+                        && steps_from(y_end[11:4], north_edge[11:4], north_low[4], 1'b0);
+
+  // value == base + step (down = 0) or base - step (down = 1), modulo 2^8
+  function automatic logic steps_from(input logic [7:0] value, input logic [7:0] base, input logic step,
+                                      input logic down);
+    logic [7:0] toggle;
+    logic       run;
+    run = 1'b1;
+    for (int b = 0; b < 8; b++) begin
+      toggle[b] = step && run;
+      run = run && base[b] != down;
+    end
+    return (value ^ base) == toggle;
+  endfunction
+
+  // A seam with a sliver is not cut, and it folds to the far side only when
+  // the near piece is narrower.
+  logic east_sliver_seam;
+  logic north_sliver_seam;
+
+  assign east_sliver_seam = west_sliver || east_sliver;
+  assign north_sliver_seam = south_sliver || north_sliver;
+
+  assign out_cut_east = in_cut_east && !east_sliver_seam;
+  assign out_cut_north = in_cut_north && !north_sliver_seam;
+  assign out_fold_east = in_cut_east && west_sliver && (!east_sliver || west_low[3:0] < east_low[3:0]);
+  assign out_fold_north = in_cut_north && south_sliver && (!north_sliver || south_low[3:0] < north_low[3:0]);
+
+  // the tracker takes the north line when the vertical seam has a sliver
+  assign out_key = east_sliver_seam ? in_north_key : in_key;
+  assign out_start = east_sliver_seam ? in_north_start : in_start;
+  assign out_end = east_sliver_seam ? in_north_end : in_end;
+
+endmodule
--- a/rtl/sbc_splitter.sv
+++ b/rtl/sbc_splitter.sv
@@ -11,6 +11,8 @@
   input  logic        in_marker,
   input  logic        in_cut_east,
   input  logic        in_cut_north,
+  input  logic        in_fold_east,
+  input  logic        in_fold_north,
   input  logic [15:0] in_east_edge,
   input  logic [15:0] in_north_edge,
   input  logic [5:0]  in_column,
@@ -32,6 +34,7 @@
   output logic [63:0] out_far_word,
 
   output logic        out_corner_present,
+  output logic        out_corner_folded,
   output logic [1:0]  out_corner_queue,
   output logic [63:0] out_corner_word
 );
@@ -41,6 +44,8 @@
   logic        stage4_marker;
   logic        stage4_cut_east;
   logic        stage4_cut_north;
+  logic        stage4_fold_east;
+  logic        stage4_fold_north;
   logic [15:0] stage4_east_edge;
   logic [15:0] stage4_north_edge;
   logic [5:0]  stage4_column;
@@ -55,6 +60,8 @@
       stage4_marker <= in_marker;
       stage4_cut_east <= in_cut_east;
       stage4_cut_north <= in_cut_north;
+      stage4_fold_east <= in_fold_east;
+      stage4_fold_north <= in_fold_north;
       stage4_east_edge <= in_east_edge;
       stage4_north_edge <= in_north_edge;
       stage4_column <= in_column;
@@ -73,6 +80,8 @@
   logic        stage5_marker;
   logic        stage5_cut_east;
   logic        stage5_cut_north;
+  logic        stage5_fold_east;
+  logic        stage5_fold_north;
   logic [15:0] stage5_east_edge;
   logic [15:0] stage5_north_edge;
   logic [5:0]  stage5_column;
@@ -111,6 +120,8 @@
       stage5_marker <= stage4_marker;
       stage5_cut_east <= stage4_cut_east;
       stage5_cut_north <= stage4_cut_north;
+      stage5_fold_east <= stage4_fold_east;
+      stage5_fold_north <= stage4_fold_north;
       stage5_east_edge <= stage4_east_edge;
       stage5_north_edge <= stage4_north_edge;
       stage5_column <= stage4_column;
@@ -145,7 +156,8 @@
   logic [11:0] east_width;
   logic [11:0] south_height;
   logic [11:0] north_height;
-  logic [11:0] v;
+  logic [3:0]  west_sliver;
+  logic [3:0]  south_sliver;
 
   assign east_cut = stage5_east_edge;
   assign north_cut = stage5_north_edge;
@@ -153,42 +165,81 @@
   assign east_width = 12'(x + {4'b0, w} - east_cut);
   assign south_height = 12'(north_cut - y);
   assign north_height = 12'(y + {4'b0, h} - north_cut);
-  assign v = {8'b0, overlap};
+  assign west_sliver = stage5_east_edge[3:0] - x[3:0];
+  assign south_sliver = stage5_north_edge[3:0] - y[3:0];
+
+  // A folded seam is cut with phase 1 and its near sliver as the overlap, so
+  // the far piece spans the whole shot and carries the sliver as its offset.
+  // The piece logic below sees a folded seam as cut, and a fold beside a cut
+  // seam as a corner part.
+  logic        fold;
+  logic        both_folded;
+  logic        cut_east;
+  logic        cut_north;
+  logic        first;
+  logic        second;
+  logic [3:0]  east_overlap;
+  logic [3:0]  north_overlap;
+  logic [2:0]  far_overlap;
+  logic [11:0] v_east;
+  logic [11:0] v_north;
+
+  assign fold = stage5_fold_east || stage5_fold_north;
+  assign both_folded = stage5_fold_east && stage5_fold_north;
+  assign cut_east = stage5_cut_east || stage5_fold_east;
+  assign cut_north = stage5_cut_north || stage5_fold_north;
+  assign first = stage5_first || stage5_cut_east && stage5_fold_north;
+  assign second = stage5_second || fold && (stage5_cut_east || stage5_cut_north);
+  assign east_overlap = stage5_fold_east ? west_sliver : overlap;
+  assign north_overlap = stage5_fold_north ? south_sliver : overlap;
+  assign v_east = {8'b0, east_overlap};
+  assign v_north = {8'b0, north_overlap};
+
+  // the far word's offset serves both seams, so a vertical fold gives it the west sliver
+  assign far_overlap = stage5_fold_east ? west_sliver[2:0] : north_overlap[2:0];
 
   // vertical seam, phase from stage 5
   logic        pe;
+  logic        pe_cut;
   logic [11:0] near_width;
   logic [11:0] far_width;
   logic [15:0] far_x;
   logic [3:0]  east_offset;
+  logic [3:0]  east_far_offset;
 
   assign pe = stage5_phase_vertical;
-  assign near_width = pe ? west_width : west_width + v;
-  assign far_width = pe ? east_width + v : east_width;
-  assign far_x = pe ? east_cut - {12'b0, overlap} : east_cut;
-  assign east_offset = pe ? overlap : 4'd0;
+  assign pe_cut = pe || stage5_fold_east;
+  assign near_width = pe_cut ? west_width : west_width + v_east;
+  assign far_width = pe_cut ? east_width + v_east : east_width;
+  assign far_x = pe_cut ? east_cut - {12'b0, east_overlap} : east_cut;
+  assign east_offset = pe_cut ? east_overlap : 4'd0;
+  assign east_far_offset = pe_cut ? {east_overlap[3], far_overlap} : 4'd0;
 
   // horizontal seam, both overlap variants
   logic [11:0] near_height_low;
   logic [11:0] far_height_high;
   logic [15:0] far_y_high;
 
-  assign near_height_low = south_height + v;
-  assign far_height_high = north_height + v;
-  assign far_y_high = north_cut - {12'b0, overlap};
+  assign near_height_low = south_height + v_north;
+  assign far_height_high = north_height + v_north;
+  assign far_y_high = north_cut - {12'b0, north_overlap};
 
   // registered phase for north halves and a corner's second part
   logic        pn;
+  logic        pn_cut;
   logic [11:0] near_height;
   logic [11:0] far_height;
   logic [15:0] far_y;
   logic [3:0]  north_offset;
+  logic [3:0]  north_far_offset;
 
   assign pn = stage5_phase_horizontal;
-  assign near_height = pn ? south_height : near_height_low;
-  assign far_height = pn ? far_height_high : north_height;
-  assign far_y = pn ? far_y_high : north_cut;
-  assign north_offset = pn ? overlap : 4'd0;
+  assign pn_cut = pn || stage5_fold_north;
+  assign near_height = pn_cut ? south_height : near_height_low;
+  assign far_height = pn_cut ? far_height_high : north_height;
+  assign far_y = pn_cut ? far_y_high : north_cut;
+  assign north_offset = pn_cut ? north_overlap : 4'd0;
+  assign north_far_offset = pn_cut ? {north_overlap[3], far_overlap} : 4'd0;
 
   // late select for a corner's first part, from the tracker's compare
   logic        pn_first;
@@ -196,10 +247,10 @@
   logic [11:0] first_far_height;
   logic [3:0]  first_north_offset;
 
-  assign pn_first = tracker_phase;
+  assign pn_first = tracker_phase && stage5_first || stage5_fold_north;
   assign first_near_height = pn_first ? south_height : near_height_low;
   assign first_far_height = pn_first ? far_height_high : north_height;
-  assign first_north_offset = pn_first ? overlap : 4'd0;
+  assign first_north_offset = pn_first ? {north_overlap[3], far_overlap} : 4'd0;
 
   // targets
   logic [5:0] column_east;
@@ -238,11 +289,12 @@
   logic [63:0] south_east_word;
   logic [63:0] north_east_word;
 
-  assign east_half_word = {east_offset, stage5_row, east_column, pe, pe, WORD_HALF, dose, h, far_width, y};
-  assign north_half_word = {north_offset, north_row, stage5_column, pn, pn, WORD_HALF, dose, far_height, w, x};
-  assign north_west_word = {first_north_offset, north_row, stage5_column, !pe || pn_first, pe, WORD_CORNER_SIDE,
+  assign east_half_word = {east_far_offset, stage5_row, east_column, pe_cut, pe_cut, WORD_HALF, dose, h, far_width, y};
+  assign north_half_word = {north_far_offset, north_row, stage5_column, pn_cut, pn_cut, WORD_HALF, dose, far_height, w,
+                            x};
+  assign north_west_word = {first_north_offset, north_row, stage5_column, !pe_cut || pn_first, pe_cut, WORD_CORNER_SIDE,
                             dose, first_far_height, near_width, x};
-  assign south_east_word = {east_offset, stage5_row, east_column, pe || !pn, pe, WORD_CORNER_SIDE,
+  assign south_east_word = {east_far_offset, stage5_row, east_column, pe_cut || !pn_cut, pe_cut, WORD_CORNER_SIDE,
                             dose, near_height, far_width, y};
 
   // at both field edges x is taken in the north-east field, whose west edge is the east cut
@@ -258,63 +310,98 @@
     end
   end
 
-  assign north_east_word = {corner_queue == QUEUE_EF ? east_offset : north_offset, corner_row, east_column, pe || pn, pe,
-                            WORD_CORNER_NE, dose, far_height, far_width, corner_free};
+  assign north_east_word = {corner_queue == QUEUE_EF ? east_offset : north_offset, corner_row, east_column,
+                            pe_cut || pn_cut, pe_cut, WORD_CORNER_NE, dose, far_height, far_width, corner_free};
 
   // pieces of the record
+  logic        live_present;
+  logic        far_present;
+  logic [63:0] far_word;
+
   always_comb begin
-    out_live_present = 1'b1;
+    live_present = 1'b1;
     out_live = '0;
     out_live.data = stage5_data;
-    out_far_present = 1'b0;
+    far_present = 1'b0;
     out_far_queue = QUEUE_ES;
-    out_far_word = east_half_word;
+    far_word = east_half_word;
     if (stage5_marker) begin
       out_live.is_marker = 1'b1;
       out_live.kind = PIECE_MARKER;
-    end else if (stage5_first) begin
+    end else if (first) begin
       out_live.data = {dose, shape, first_near_height, near_width, y, x};
       out_live.kind = PIECE_SW;
-      out_live.phase = pe;
-      out_live.overlap = !pe || !pn_first;
+      out_live.phase = pe_cut;
+      out_live.overlap = !pe_cut || !pn_first;
       out_live.seam = SEAM_VERTICAL;
       out_live.pair_queue = north_queue;
-      out_far_present = 1'b1;
+      far_present = 1'b1;
       out_far_queue = north_queue;
-      out_far_word = north_west_word;
-    end else if (stage5_second) begin
-      out_live_present = 1'b0;
-      out_far_present = 1'b1;
+      far_word = north_west_word;
+    end else if (second) begin
+      live_present = 1'b0;
+      far_present = 1'b1;
       out_far_queue = east_queue;
-      out_far_word = south_east_word;
-    end else if (stage5_cut_east) begin
+      far_word = south_east_word;
+    end else if (cut_east) begin
       out_live.data = {dose, shape, h, near_width, y, x};
       out_live.kind = PIECE_NEAR;
-      out_live.phase = pe;
-      out_live.overlap = !pe;
+      out_live.phase = pe_cut;
+      out_live.overlap = !pe_cut;
       out_live.seam = SEAM_VERTICAL;
       out_live.pair_queue = east_queue;
-      out_far_present = 1'b1;
+      far_present = 1'b1;
       out_far_queue = east_queue;
-      out_far_word = east_half_word;
-    end else if (stage5_cut_north) begin
+      far_word = east_half_word;
+    end else if (cut_north) begin
       out_live.data = {dose, shape, near_height, w, y, x};
       out_live.kind = PIECE_NEAR;
-      out_live.phase = pn;
-      out_live.overlap = !pn;
+      out_live.phase = pn_cut;
+      out_live.overlap = !pn_cut;
       out_live.seam = SEAM_HORIZONTAL;
       out_live.pair_queue = north_queue;
-      out_far_present = 1'b1;
+      far_present = 1'b1;
       out_far_queue = north_queue;
-      out_far_word = north_half_word;
+      far_word = north_half_word;
     end else begin
       out_live.kind = PIECE_WHOLE;
     end
   end
 
+  // A folded seam has no live piece, and with both seams folded the whole
+  // shot is the north-east piece.
+  assign out_live_present = live_present && !fold;
+  assign out_far_present = far_present && !both_folded;
+
+  // Bits 47:44 of the far and north-east words take the phase and kind of a
+  // folded piece. A north half parked in EF is marked by unequal overlap and
+  // phase bits. These terms, like the fold terms above, also decide records
+  // that the classifier never forms and pieces that are not sent, in the same
+  // way as the ECO netlist, so that each of its registers can be proved
+  // against this RTL.
+  logic [3:0] far_bits;
+  logic [3:0] corner_bits;
+  logic       east_field_queue;
+
+  assign east_field_queue = corner_queue == QUEUE_EF;
+
+  assign far_bits[3] = fold ? (stage5_cut_east ? !pe : stage5_cut_north && !pn) : far_word[47];
+  assign far_bits[2] = stage5_cut_east || !fold ? far_word[46] : stage5_cut_north && pn;
+  assign far_bits[1] = far_word[45] || fold && !stage5_cut_east;
+  assign far_bits[0] = far_word[44] || fold;
+
+  assign corner_bits[3] = !fold ? north_east_word[47]
+                          : stage5_cut_east ? north_east_word[46] : stage5_cut_north && (east_field_queue ^ pn);
+  assign corner_bits[2] = stage5_fold_east ? stage5_cut_north && pn : north_east_word[46];
+  assign corner_bits[1] = north_east_word[45] && !(stage5_fold_east && stage5_cut_north);
+  assign corner_bits[0] = north_east_word[44] || both_folded;
+
+  assign out_far_word = {far_word[63:48], far_bits, far_word[43:0]};
+
   // north-east piece, held in the router until the next marker
   assign out_corner_present = stage5_second;
+  assign out_corner_folded = fold && (stage5_cut_east || stage5_cut_north) || both_folded;
   assign out_corner_queue = corner_queue;
-  assign out_corner_word = north_east_word;
+  assign out_corner_word = {north_east_word[63:48], corner_bits, north_east_word[43:0]};
 
 endmodule
--- a/rtl/shrew_sbc.sv
+++ b/rtl/shrew_sbc.sv
@@ -65,6 +65,7 @@
   logic           settings_req;
   logic           settings_ack;
   settings_link_t settings_payload;
+  logic [3:0]     payload_threshold;
   logic           calib_req;
   logic           calib_ack;
   calib_link_t    calib_payload;
@@ -76,6 +77,7 @@
 
   // core settings and events
   settings_t     settings;
+  logic [3:0]    sliver_threshold;
   logic          run;
   front_events_t front_events;
   logic [3:0]    stale_events;
@@ -99,6 +101,7 @@
     .pslverr          (apb_pslverr),
     .settings_req     (settings_req),
     .settings_payload (settings_payload),
+    .sliver_threshold (payload_threshold),
     .settings_ack     (settings_ack),
     .calib_req        (calib_req),
     .calib_payload    (calib_payload),
@@ -115,6 +118,7 @@
     .rst_n              (core_rst_n),
     .settings_req       (settings_req),
     .settings_payload   (settings_payload),
+    .payload_threshold  (payload_threshold),
     .settings_ack       (settings_ack),
     .calib_req          (calib_req),
     .calib_payload      (calib_payload),
@@ -125,6 +129,7 @@
     .core_alive         (core_alive),
     .settings_wanted    (settings_wanted),
     .settings           (settings),
+    .sliver_threshold   (sliver_threshold),
     .run                (run),
     .grid_write_valid   (grid_write_valid),
     .grid_write_address (grid_write_address),
@@ -151,6 +156,7 @@
     .clk             (clk_core),
     .rst_n           (core_rst_n),
     .settings        (settings),
+    .sliver_threshold (sliver_threshold),
     .run             (run),
     .shot_valid      (shot_valid),
     .shot_ready      (shot_ready),
