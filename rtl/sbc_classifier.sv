module sbc_classifier
  import sbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] pitch,
  input  logic [5:0]  last_column,
  input  logic [5:0]  last_row,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        shift,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_marker,
  output logic        out_field_start,
  output logic [5:0]  out_marker_row,
  output logic        out_cut_east,
  output logic        out_cut_north,
  output logic [6:0]  out_key,
  output logic [15:0] out_start,
  output logic [15:0] out_end,
  output logic [6:0]  out_north_key,
  output logic [15:0] out_north_start,
  output logic [15:0] out_north_end,
  output logic [15:0] out_east_edge,
  output logic [15:0] out_north_edge,
  output logic [5:0]  out_column,
  output logic [5:0]  out_row,
  output logic [5:0]  out_field_column,
  output logic        out_east_field_edge,
  output logic        out_north_field_edge,

  output logic        oversized,
  output logic        triangle,
  output logic        reserved_shape
);

  // stage 2 and stage 3 records
  logic        stage2_valid;
  logic [63:0] stage2_data;
  logic        stage3_valid;
  logic [63:0] stage3_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (shift) begin
      stage2_valid <= in_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      stage2_data <= in_data;
      stage3_data <= stage2_data;
    end
  end

  // marker decode
  logic       stage2_marker;
  logic       marker_moves;
  logic [5:0] marker_column;
  logic [5:0] marker_row;

  assign stage2_marker = stage2_data[59:56] == SHAPE_MARKER;
  assign marker_moves = shift && stage2_valid && stage2_marker;
  assign marker_column = stage2_data[5:0];
  assign marker_row = stage2_data[21:16];

  // edges of the marker's subfield
  logic [16:0] east_edge;
  logic [16:0] north_edge;

  assign east_edge = edge_of(marker_column, pitch);
  assign north_edge = edge_of(marker_row, pitch);

  // (index + 1) * pitch as a balanced tree of shifted pitches, modulo 2^17
  function automatic logic [16:0] edge_of(input logic [5:0] index, input logic [11:0] step);
    logic [6:0]  count;
    logic [16:0] term [7];
    logic [16:0] pair01;
    logic [16:0] pair23;
    logic [16:0] pair45;
    logic [16:0] lower;
    logic [16:0] upper;
    count = {1'b0, index} + 7'd1;
    for (int b = 0; b < 7; b++) begin
      term[b] = count[b] ? 17'({5'b0, step} << b) : 17'd0;
    end
    pair01 = term[0] + term[1];
    pair23 = term[2] + term[3];
    pair45 = term[4] + term[5];
    lower = pair01 + pair23;
    upper = pair45 + term[6];
    return lower + upper;
  endfunction

  // current subfield, loaded as a marker moves into stage 3
  logic [16:0] subfield_east;
  logic [16:0] subfield_north;
  logic [5:0]  subfield_column;
  logic [5:0]  subfield_row;
  logic [5:0]  field_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subfield_east <= '0;
      subfield_north <= '0;
      subfield_column <= '0;
      subfield_row <= '0;
      field_column <= '0;
    end else if (marker_moves) begin
      subfield_east <= east_edge;
      subfield_north <= north_edge;
      subfield_column <= marker_column;
      subfield_row <= marker_row;
      if (stage2_data[60]) begin
        field_column <= stage2_data[37:32];
      end
    end
  end

  // stage 3 fields
  logic [15:0] x;
  logic [15:0] y;
  logic [11:0] w;
  logic [11:0] h;
  logic [3:0]  shape;
  logic        marker;

  assign x = stage3_data[15:0];
  assign y = stage3_data[31:16];
  assign w = stage3_data[43:32];
  assign h = stage3_data[55:44];
  assign shape = stage3_data[59:56];
  assign marker = shape == SHAPE_MARKER;

  // classification
  logic [16:0] x_end;
  logic [16:0] y_end;
  logic        cross_east;
  logic        cross_north;
  logic        too_large;
  logic        rectangle;
  logic        triangle_shape;
  logic        reserved;
  logic        cut;

  assign x_end = {1'b0, x} + {5'b0, w};
  assign y_end = {1'b0, y} + {5'b0, h};
  assign cross_east = x_end > subfield_east;
  assign cross_north = y_end > subfield_north;

  assign too_large = w > pitch || h > pitch;
  assign rectangle = shape == SHAPE_RECTANGLE;
  assign triangle_shape = shape >= 4'd1 && shape <= 4'd4;
  assign reserved = shape >= 4'd5 && shape <= 4'd14;
  assign cut = rectangle && !too_large;

  // error events
  logic leaving;

  assign leaving = shift && stage3_valid && !marker;
  assign oversized = leaving && too_large;
  assign triangle = leaving && !too_large && triangle_shape && (cross_east || cross_north);
  assign reserved_shape = leaving && !too_large && reserved;

  // record for stage 4
  assign out_valid = stage3_valid;
  assign out_data = stage3_data;
  assign out_marker = marker;
  assign out_field_start = stage3_data[60];
  assign out_marker_row = stage3_data[21:16];
  assign out_cut_east = !marker && cut && cross_east;
  assign out_cut_north = !marker && cut && cross_north;

  // vertical line first for a corner
  assign out_key = cross_east ? {1'b0, subfield_column} : {1'b1, subfield_row};
  assign out_start = cross_east ? y : x;
  assign out_end = cross_east ? y_end[15:0] : x_end[15:0];
  assign out_north_key = {1'b1, subfield_row};
  assign out_north_start = x;
  assign out_north_end = x_end[15:0];

  assign out_east_edge = subfield_east[15:0];
  assign out_north_edge = subfield_north[15:0];
  assign out_column = subfield_column;
  assign out_row = subfield_row;
  assign out_field_column = field_column;
  assign out_east_field_edge = subfield_column == last_column;
  assign out_north_field_edge = subfield_row == last_row;

endmodule
