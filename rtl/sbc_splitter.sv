module sbc_splitter
  import sbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  overlap,
  input  logic        enable,

  input  logic        load,
  input  logic [63:0] in_data,
  input  logic        in_marker,
  input  logic        in_cut_east,
  input  logic        in_cut_north,
  input  logic [15:0] in_east_edge,
  input  logic [15:0] in_north_edge,
  input  logic [5:0]  in_column,
  input  logic [5:0]  in_row,
  input  logic [5:0]  in_field_column,
  input  logic        in_east_field_edge,
  input  logic        in_north_field_edge,

  input  logic        tracker_done,
  input  logic        tracker_corner_first,
  input  logic        tracker_corner_second,
  input  logic        tracker_phase,

  output logic        out_valid,
  output logic        out_live_present,
  output live_t       out_live,
  output logic        out_far_present,
  output logic [1:0]  out_far_queue,
  output logic [63:0] out_far_word,

  output logic        out_corner_present,
  output logic [1:0]  out_corner_queue,
  output logic [63:0] out_corner_word
);

  // stage 4 payload
  logic [63:0] stage4_data;
  logic        stage4_marker;
  logic        stage4_cut_east;
  logic        stage4_cut_north;
  logic [15:0] stage4_east_edge;
  logic [15:0] stage4_north_edge;
  logic [5:0]  stage4_column;
  logic [5:0]  stage4_row;
  logic [5:0]  stage4_field_column;
  logic        stage4_east_field_edge;
  logic        stage4_north_field_edge;

  always_ff @(posedge clk) begin
    if (load) begin
      stage4_data <= in_data;
      stage4_marker <= in_marker;
      stage4_cut_east <= in_cut_east;
      stage4_cut_north <= in_cut_north;
      stage4_east_edge <= in_east_edge;
      stage4_north_edge <= in_north_edge;
      stage4_column <= in_column;
      stage4_row <= in_row;
      stage4_field_column <= in_field_column;
      stage4_east_field_edge <= in_east_field_edge;
      stage4_north_field_edge <= in_north_field_edge;
    end
  end

  // stage 5 record
  logic        stage5_valid;
  logic        stage5_first;
  logic        stage5_second;
  logic [63:0] stage5_data;
  logic        stage5_marker;
  logic        stage5_cut_east;
  logic        stage5_cut_north;
  logic [15:0] stage5_east_edge;
  logic [15:0] stage5_north_edge;
  logic [5:0]  stage5_column;
  logic [5:0]  stage5_row;
  logic [5:0]  stage5_field_column;
  logic        stage5_east_field_edge;
  logic        stage5_north_field_edge;
  logic        stage5_phase_vertical;
  logic        stage5_phase_horizontal;

  // a corner's first part waits for its north-line operation
  logic first_waiting;

  assign first_waiting = stage5_first && !(tracker_done && tracker_corner_second);
  assign out_valid = stage5_valid && !first_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_first <= 1'b0;
      stage5_second <= 1'b0;
    end else if (tracker_done) begin
      stage5_valid <= 1'b1;
      stage5_first <= tracker_corner_first;
      stage5_second <= tracker_corner_second;
    end else if (enable && !first_waiting) begin
      stage5_valid <= 1'b0;
      stage5_first <= 1'b0;
      stage5_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_done) begin
      stage5_data <= stage4_data;
      stage5_marker <= stage4_marker;
      stage5_cut_east <= stage4_cut_east;
      stage5_cut_north <= stage4_cut_north;
      stage5_east_edge <= stage4_east_edge;
      stage5_north_edge <= stage4_north_edge;
      stage5_column <= stage4_column;
      stage5_row <= stage4_row;
      stage5_field_column <= stage4_field_column;
      stage5_east_field_edge <= stage4_east_field_edge;
      stage5_north_field_edge <= stage4_north_field_edge;
      stage5_phase_vertical <= tracker_corner_second ? stage5_phase_vertical : tracker_phase;
      stage5_phase_horizontal <= tracker_phase;
    end
  end

  // shot fields
  logic [15:0] x;
  logic [15:0] y;
  logic [11:0] w;
  logic [11:0] h;
  logic [3:0]  shape;
  logic [3:0]  dose;

  assign x = stage5_data[15:0];
  assign y = stage5_data[31:16];
  assign w = stage5_data[43:32];
  assign h = stage5_data[55:44];
  assign shape = stage5_data[59:56];
  assign dose = stage5_data[63:60];

  // extents on each side of the cuts, before the overlap
  logic [15:0] east_cut;
  logic [15:0] north_cut;
  logic [11:0] west_width;
  logic [11:0] east_width;
  logic [11:0] south_height;
  logic [11:0] north_height;
  logic [11:0] v;

  assign east_cut = stage5_east_edge;
  assign north_cut = stage5_north_edge;
  assign west_width = 12'(east_cut - x);
  assign east_width = 12'(x + {4'b0, w} - east_cut);
  assign south_height = 12'(north_cut - y);
  assign north_height = 12'(y + {4'b0, h} - north_cut);
  assign v = {8'b0, overlap};

  // vertical seam, phase from stage 5
  logic        pe;
  logic [11:0] near_width;
  logic [11:0] far_width;
  logic [15:0] far_x;
  logic [3:0]  east_offset;

  assign pe = stage5_phase_vertical;
  assign near_width = pe ? west_width : west_width + v;
  assign far_width = pe ? east_width + v : east_width;
  assign far_x = pe ? east_cut - {12'b0, overlap} : east_cut;
  assign east_offset = pe ? overlap : 4'd0;

  // horizontal seam, both overlap variants
  logic [11:0] near_height_low;
  logic [11:0] far_height_high;
  logic [15:0] far_y_high;

  assign near_height_low = south_height + v;
  assign far_height_high = north_height + v;
  assign far_y_high = north_cut - {12'b0, overlap};

  // registered phase for north halves and a corner's second part
  logic        pn;
  logic [11:0] near_height;
  logic [11:0] far_height;
  logic [15:0] far_y;
  logic [3:0]  north_offset;

  assign pn = stage5_phase_horizontal;
  assign near_height = pn ? south_height : near_height_low;
  assign far_height = pn ? far_height_high : north_height;
  assign far_y = pn ? far_y_high : north_cut;
  assign north_offset = pn ? overlap : 4'd0;

  // late select for a corner's first part, from the tracker's compare
  logic        pn_first;
  logic [11:0] first_near_height;
  logic [11:0] first_far_height;
  logic [3:0]  first_north_offset;

  assign pn_first = tracker_phase;
  assign first_near_height = pn_first ? south_height : near_height_low;
  assign first_far_height = pn_first ? far_height_high : north_height;
  assign first_north_offset = pn_first ? overlap : 4'd0;

  // targets
  logic [5:0] column_east;
  logic [5:0] row_north;
  logic [5:0] east_column;
  logic [5:0] north_row;
  logic [5:0] corner_row;
  logic [1:0] east_queue;
  logic [1:0] north_queue;
  logic [1:0] corner_queue;

  assign column_east = stage5_column + 6'd1;
  assign row_north = stage5_row + 6'd1;
  assign east_column = stage5_east_field_edge ? 6'd0 : column_east;
  assign north_row = stage5_north_field_edge ? stage5_field_column : row_north;
  assign east_queue = stage5_east_field_edge ? QUEUE_EF : QUEUE_ES;
  assign north_queue = stage5_north_field_edge ? QUEUE_NF : QUEUE_NS;

  always_comb begin
    if (stage5_north_field_edge) begin
      corner_queue = QUEUE_NF;
      corner_row = stage5_east_field_edge ? stage5_field_column + 6'd1 : stage5_field_column;
    end else if (stage5_east_field_edge) begin
      corner_queue = QUEUE_EF;
      corner_row = row_north;
    end else begin
      corner_queue = QUEUE_NS;
      corner_row = row_north;
    end
  end

  // queue words: offset, row, column, overlap, phase, kind, dose, h, w, free coordinate
  logic [63:0] east_half_word;
  logic [63:0] north_half_word;
  logic [63:0] north_west_word;
  logic [63:0] south_east_word;
  logic [63:0] north_east_word;

  assign east_half_word = {east_offset, stage5_row, east_column, pe, pe, WORD_HALF, dose, h, far_width, y};
  assign north_half_word = {north_offset, north_row, stage5_column, pn, pn, WORD_HALF, dose, far_height, w, x};
  assign north_west_word = {first_north_offset, north_row, stage5_column, !pe || pn_first, pe, WORD_CORNER_SIDE,
                            dose, first_far_height, near_width, x};
  assign south_east_word = {east_offset, stage5_row, east_column, pe || !pn, pe, WORD_CORNER_SIDE,
                            dose, near_height, far_width, y};

  // at both field edges x is taken in the north-east field, whose west edge is the east cut
  logic [15:0] corner_free;

  always_comb begin
    if (corner_queue == QUEUE_EF) begin
      corner_free = far_y;
    end else if (stage5_north_field_edge && stage5_east_field_edge) begin
      corner_free = 16'd0 - {12'b0, east_offset};
    end else begin
      corner_free = far_x;
    end
  end

  assign north_east_word = {corner_queue == QUEUE_EF ? east_offset : north_offset, corner_row, east_column, pe || pn, pe,
                            WORD_CORNER_NE, dose, far_height, far_width, corner_free};

  // pieces of the record
  always_comb begin
    out_live_present = 1'b1;
    out_live = '0;
    out_live.data = stage5_data;
    out_far_present = 1'b0;
    out_far_queue = QUEUE_ES;
    out_far_word = east_half_word;
    if (stage5_marker) begin
      out_live.is_marker = 1'b1;
      out_live.kind = PIECE_MARKER;
    end else if (stage5_first) begin
      out_live.data = {dose, shape, first_near_height, near_width, y, x};
      out_live.kind = PIECE_SW;
      out_live.phase = pe;
      out_live.overlap = !pe || !pn_first;
      out_live.seam = SEAM_VERTICAL;
      out_live.pair_queue = north_queue;
      out_far_present = 1'b1;
      out_far_queue = north_queue;
      out_far_word = north_west_word;
    end else if (stage5_second) begin
      out_live_present = 1'b0;
      out_far_present = 1'b1;
      out_far_queue = east_queue;
      out_far_word = south_east_word;
    end else if (stage5_cut_east) begin
      out_live.data = {dose, shape, h, near_width, y, x};
      out_live.kind = PIECE_NEAR;
      out_live.phase = pe;
      out_live.overlap = !pe;
      out_live.seam = SEAM_VERTICAL;
      out_live.pair_queue = east_queue;
      out_far_present = 1'b1;
      out_far_queue = east_queue;
      out_far_word = east_half_word;
    end else if (stage5_cut_north) begin
      out_live.data = {dose, shape, near_height, w, y, x};
      out_live.kind = PIECE_NEAR;
      out_live.phase = pn;
      out_live.overlap = !pn;
      out_live.seam = SEAM_HORIZONTAL;
      out_live.pair_queue = north_queue;
      out_far_present = 1'b1;
      out_far_queue = north_queue;
      out_far_word = north_half_word;
    end else begin
      out_live.kind = PIECE_WHOLE;
    end
  end

  // north-east piece, held in the router until the next marker
  assign out_corner_present = stage5_second;
  assign out_corner_queue = corner_queue;
  assign out_corner_word = north_east_word;

endmodule
