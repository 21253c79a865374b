--- a/model/sbc_model.sv
+++ b/model/sbc_model.sv
@@ -50,6 +50,11 @@
   localparam logic [1:0] PART_FIRST = 2'd1;
   localparam logic [1:0] PART_SECOND = 2'd2;
 
+  // outcome of one seam under the sliver threshold
+  localparam logic [1:0] SEAM_CUT = 2'd0;
+  localparam logic [1:0] FOLD_NEAR = 2'd1;
+  localparam logic [1:0] FOLD_FAR = 2'd2;
+
   // receiver states of a crossing
   localparam logic [2:0] RECEIVE_IDLE = 3'd0;
   localparam logic [2:0] RECEIVE_CHECK1 = 3'd1;
@@ -85,6 +90,8 @@
     logic        field_start;
     logic        cut_east;
     logic        cut_north;
+    logic        fold_east;
+    logic        fold_north;
     logic        oversized;
     logic        triangle;
     logic        reserved_shape;
@@ -206,15 +213,26 @@
     return result;
   endfunction
 
+  // widths on either side of a line, modulo 2^12; a tie stays on the near side
+  function automatic logic [1:0] seam_outcome(input logic [11:0] near_width, input logic [11:0] far_width,
+                                              input logic [3:0] threshold);
+    if (near_width >= {8'd0, threshold} && far_width >= {8'd0, threshold}) return SEAM_CUT;
+    if (far_width < {8'd0, threshold} && far_width <= near_width) return FOLD_NEAR;
+    return FOLD_FAR;
+  endfunction
+
   // stage 3 classifier tests and errors
 
-  function automatic front_t classify(input logic [63:0] data, input place_t place, input settings_t settings);
+  function automatic front_t classify(input logic [63:0] data, input place_t place, input settings_t settings,
+                                      input logic [3:0] threshold);
     front_t result;
     logic [3:0] shape;
     logic [16:0] east_end;
     logic [16:0] north_end;
     logic beyond_east;
     logic beyond_north;
+    logic [1:0] east_outcome;
+    logic [1:0] north_outcome;
     result = '0;
     result.data = data;
     shape = data[59:56];
@@ -236,9 +254,14 @@
     result.oversized = data[43:32] > settings.pitch || data[55:44] > settings.pitch;
     result.triangle = !result.oversized && shape >= 4'd1 && shape <= 4'd4 && (beyond_east || beyond_north);
     result.reserved_shape = !result.oversized && shape >= 4'd5 && shape <= 4'd14;
+    east_outcome = seam_outcome(place.east_edge[11:0] - data[11:0], east_end[11:0] - place.east_edge[11:0], threshold);
+    north_outcome = seam_outcome(place.north_edge[11:0] - data[27:16], north_end[11:0] - place.north_edge[11:0],
+                                 threshold);
     if (shape == SHAPE_RECTANGLE && !result.oversized) begin
-      result.cut_east = beyond_east;
-      result.cut_north = beyond_north;
+      result.cut_east = beyond_east && east_outcome == SEAM_CUT;
+      result.cut_north = beyond_north && north_outcome == SEAM_CUT;
+      result.fold_east = beyond_east && east_outcome == FOLD_FAR;
+      result.fold_north = beyond_north && north_outcome == FOLD_FAR;
     end
     return result;
   endfunction
@@ -266,6 +289,10 @@
     logic [15:0] north_height;
     logic [3:0] east_offset;
     logic [3:0] north_offset;
+    logic [15:0] east_sliver;
+    logic [15:0] north_sliver;
+    logic [15:0] folded_x;
+    logic [15:0] folded_y;
     logic [5:0] column;
     logic [5:0] row;
     logic [5:0] field_column;
@@ -301,6 +328,13 @@
     north_height = y + h - seam_y + (north_phase ? v : 16'd0);
     east_offset = east_phase ? overlap : 4'd0;
     north_offset = north_phase ? overlap : 4'd0;
+    east_sliver = seam_x - x;
+    north_sliver = seam_y - y;
+
+    // across a folded seam the coordinate is the line less the 4-bit sliver,
+    // which is x or y for every shot whose corner lies in its subfield
+    folded_x = seam_x - {12'd0, east_sliver[3:0]};
+    folded_y = seam_y - {12'd0, north_sliver[3:0]};
 
     if (record.marker) begin
       result.live = 1'b1;
@@ -308,6 +342,75 @@
       result.live_data = record.data;
       result.live_kind = PIECE_MARKER;
       result.live_seam = SEAM_NONE;
+    end else if (record.fold_east && record.fold_north) begin
+      // two near slivers: the whole shot waits in the hold register
+      result.has_ne = 1'b1;
+      if (north_field) begin
+        result.ne_queue = QUEUE_NF;
+        result.ne_word = queue_word(east_field ? folded_x - seam_x : folded_x, w[11:0], h[11:0], dose, WORD_FOLDED, 1'b0, 1'b0,
+                                    east_field ? 6'd0 : column + 6'd1,
+                                    east_field ? field_column + 6'd1 : field_column, north_sliver[3:0]);
+      end else if (east_field) begin
+        result.ne_queue = QUEUE_EF;
+        result.ne_word = queue_word(folded_y, w[11:0], h[11:0], dose, WORD_FOLDED, 1'b0, 1'b0, 6'd0, row + 6'd1,
+                                    east_sliver[3:0]);
+      end else begin
+        result.ne_queue = QUEUE_NS;
+        result.ne_word = queue_word(folded_x, w[11:0], h[11:0], dose, WORD_FOLDED, 1'b0, 1'b0, column + 6'd1, row + 6'd1,
+                                    north_sliver[3:0]);
+      end
+    end else if (record.fold_east && record.cut_north) begin
+      // west sliver: south piece parked, north piece held
+      result.has_far = 1'b1;
+      result.has_ne = 1'b1;
+      result.far_queue = east_field ? QUEUE_EF : QUEUE_ES;
+      result.far_word = queue_word(y, w[11:0], south_height[11:0], dose, WORD_FOLDED, north_phase, !north_phase,
+                                   east_field ? 6'd0 : column + 6'd1, row, east_sliver[3:0]);
+      if (north_field) begin
+        result.ne_queue = QUEUE_NF;
+        result.ne_word = queue_word(east_field ? folded_x - seam_x : folded_x, w[11:0], north_height[11:0], dose, WORD_HALF,
+                                    north_phase, north_phase, east_field ? 6'd0 : column + 6'd1,
+                                    east_field ? field_column + 6'd1 : field_column, north_offset);
+      end else if (east_field) begin
+        result.ne_queue = QUEUE_EF;
+        result.ne_word = queue_word(north_y, w[11:0], north_height[11:0], dose, WORD_HALF, north_phase, !north_phase,
+                                    6'd0, row + 6'd1, east_sliver[3:0]);
+      end else begin
+        result.ne_queue = QUEUE_NS;
+        result.ne_word = queue_word(folded_x, w[11:0], north_height[11:0], dose, WORD_HALF, north_phase, north_phase,
+                                    column + 6'd1, row + 6'd1, north_offset);
+      end
+    end else if (record.fold_east) begin
+      result.has_far = 1'b1;
+      result.far_queue = east_field ? QUEUE_EF : QUEUE_ES;
+      result.far_word = queue_word(y, w[11:0], h[11:0], dose, WORD_FOLDED, 1'b0, 1'b0,
+                                   east_field ? 6'd0 : column + 6'd1, row, east_sliver[3:0]);
+    end else if (record.fold_north && record.cut_east) begin
+      // south sliver: north-west piece parked, north-east piece held
+      result.has_far = 1'b1;
+      result.has_ne = 1'b1;
+      result.far_queue = north_field ? QUEUE_NF : QUEUE_NS;
+      result.far_word = queue_word(x, west_width[11:0], h[11:0], dose, WORD_CORNER_SIDE, east_phase, !east_phase,
+                                   column, north_field ? field_column : row + 6'd1, north_sliver[3:0]);
+      if (north_field) begin
+        result.ne_queue = QUEUE_NF;
+        result.ne_word = queue_word(east_field ? east_x - seam_x : east_x, east_width[11:0], h[11:0], dose,
+                                    WORD_CORNER_NE, east_phase, east_phase, east_field ? 6'd0 : column + 6'd1,
+                                    east_field ? field_column + 6'd1 : field_column, north_sliver[3:0]);
+      end else if (east_field) begin
+        result.ne_queue = QUEUE_EF;
+        result.ne_word = queue_word(folded_y, east_width[11:0], h[11:0], dose, WORD_CORNER_NE, east_phase, east_phase,
+                                    6'd0, row + 6'd1, east_offset);
+      end else begin
+        result.ne_queue = QUEUE_NS;
+        result.ne_word = queue_word(east_x, east_width[11:0], h[11:0], dose, WORD_CORNER_NE, east_phase, east_phase,
+                                    column + 6'd1, row + 6'd1, north_sliver[3:0]);
+      end
+    end else if (record.fold_north) begin
+      result.has_far = 1'b1;
+      result.far_queue = north_field ? QUEUE_NF : QUEUE_NS;
+      result.far_word = queue_word(x, w[11:0], h[11:0], dose, WORD_FOLDED, 1'b0, 1'b0, column,
+                                   north_field ? field_column : row + 6'd1, north_sliver[3:0]);
     end else if (!record.cut_east && !record.cut_north) begin
       result.live = 1'b1;
       result.live_data = record.data;
@@ -518,6 +621,7 @@
   // core state
 
   settings_t settings;
+  logic [3:0] threshold;
   logic core_alive;
   logic settings_committed;
   logic settings_commit;
@@ -927,7 +1031,7 @@
       // stages 2 to 4
       if (front_shift) begin
         s4_valid <= s3_valid;
-        s4_record <= classify(s3_data, place, settings);
+        s4_record <= classify(s3_data, place, settings, threshold);
         s4_second <= 1'b0;
         s3_valid <= s2_valid;
         s3_data <= s2_data;
@@ -1102,6 +1206,18 @@
         merge_record[l].overlap = word[47];
         merge_record[l].tag = {word[47], word[46], released_kind(queue, word[45:44]), queue,
                                head_slot[queue]};
+
+        // an east-queue word with unequal bits 47:46 is a half of the north seam
+        if (is_east_queue(queue) && word[47] != word[46] && word[45:44] == WORD_FOLDED) begin
+          merge_record[l].seam = SEAM_HORIZONTAL;
+          merge_record[l].tag[13:11] = PIECE_NEAR;
+        end else if (is_east_queue(queue) && word[47] != word[46] && word[45:44] == WORD_HALF) begin
+          merge_record[l].seam = SEAM_HORIZONTAL;
+          merge_record[l].overlap = word[46];
+          merge_record[l].tag[15] = word[46];
+        end else if (word[45:44] == WORD_FOLDED && word[47:46] == 2'b00) begin
+          merge_record[l].tag = '0;
+        end
       end
     end
   end
@@ -1288,7 +1404,7 @@
   logic event_overflow [4];
 
   always_comb begin
-    automatic front_t leaving = classify(s3_data, place, settings);
+    automatic front_t leaving = classify(s3_data, place, settings, threshold);
     automatic logic leaves = front_shift && s3_valid;
     event_oversized = leaves && leaving.oversized;
     event_triangle = leaves && leaving.triangle;
@@ -1404,10 +1520,12 @@
   logic [2:0] calibration_receive;
   logic [1:0] status_send;
   settings_link_t settings_capture;
+  logic [3:0] threshold_capture;
   calib_link_t calibration_capture;
   logic last_clear;
   logic [31:0] status_payload [9];
   settings_link_t settings_payload;
+  logic [3:0] threshold_payload;
   calib_link_t calibration_payload;
 
   logic [1:0] settings_request_meta;
@@ -1427,6 +1545,7 @@
       settings_committed <= 1'b0;
       settings <= '{pitch: 12'h400, last_column: 6'd63, last_row: 6'd63, overlap: 4'd0, dose_adjust: 4'd0,
                     drift_x: 16'd0, drift_y: 16'd0};
+      threshold <= 4'd0;
       last_clear <= 1'b0;
       settings_request_meta <= 2'b00;
       calibration_request_meta <= 2'b00;
@@ -1449,6 +1568,7 @@
         RECEIVE_IDLE: begin
           if (settings_request_sync) begin
             settings_capture <= settings_payload;
+            threshold_capture <= threshold_payload;
             settings_receive <= RECEIVE_CHECK1;
           end
         end
@@ -1461,6 +1581,7 @@
             settings_receive <= RECEIVE_IDLE;
           end else begin
             settings <= settings_capture.settings;
+            threshold <= threshold_capture;
             last_clear <= settings_capture.clear;
             settings_committed <= 1'b1;
             settings_ack <= 1'b1;
@@ -1547,6 +1668,7 @@
   logic [5:0] grid_last_row;
   logic [3:0] seam_overlap;
   logic [3:0] seam_dose_adjust;
+  logic [3:0] seam_threshold;
   logic [15:0] drift_x;
   logic [15:0] drift_y;
   logic [8:0] cal_address;
@@ -1579,6 +1701,7 @@
                                        overlap: seam_overlap, dose_adjust: seam_dose_adjust,
                                        drift_x: drift_x, drift_y: drift_y};
   assign settings_payload.clear = clear_request;
+  assign threshold_payload = seam_threshold;
 
   logic settings_start;
   assign settings_start = settings_send == SEND_IDLE && core_alive_sync && (settings_pending || settings_wanted_sync);
@@ -1603,7 +1726,7 @@
     case (word_address)
       10'd0: read_value = ID_VALUE;
       10'd1: read_value = {2'd0, grid_last_row, 2'd0, grid_last_column, 4'd0, grid_pitch};
-      10'd2: read_value = {24'd0, seam_dose_adjust, seam_overlap};
+      10'd2: read_value = {20'd0, seam_threshold, seam_dose_adjust, seam_overlap};
       10'd3: read_value = {drift_y, drift_x};
       10'd4: read_value = {23'd0, cal_address};
       10'd16: read_value = {30'd0, !core_alive_sync, settings_send != SEND_IDLE};
@@ -1618,6 +1741,7 @@
       grid_last_row <= 6'd63;
       seam_overlap <= 4'd0;
       seam_dose_adjust <= 4'd0;
+      seam_threshold <= 4'd0;
       drift_x <= 16'd0;
       drift_y <= 16'd0;
       cal_address <= 9'd0;
@@ -1714,6 +1838,7 @@
             10'd2: begin
               seam_overlap <= apb_pwdata[3:0];
               seam_dose_adjust <= apb_pwdata[7:4];
+              seam_threshold <= apb_pwdata[11:8];
               settings_pending <= 1'b1;
             end
             10'd3: begin
