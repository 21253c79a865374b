module sbc_eco_classifier (
  input  logic [11:0] x,
  input  logic [11:0] y,
  input  logic [10:0] y_end,
  input  logic        y_end_n_11,
  input  logic [11:0] x_end,
  input  logic [11:0] east_edge,
  input  logic [11:0] north_edge,
  input  logic        east_edge_n_2,
  input  logic [2:1]  north_edge_n_2_1,
  input  logic [3:0]  threshold,
  input  logic [3:0]  threshold_n,

  input  logic        cut_east_base,
  input  logic        cut_north_base,
  input  logic        north_line_base,

  output logic        north_line,
  output logic        east_line,
  output logic        cut_east,
  output logic        cut_north,
  output logic        fold_east,
  output logic        fold_north
);

  // width tests on each side of both lines
  logic [3:1] east_edge_n;
  logic [3:1] north_edge_n;
  logic [3:0] west_width_n;
  logic [3:0] east_width;
  logic [3:0] south_width_n;
  logic [3:0] north_width;
  logic       west_sliver;
  logic       east_sliver;
  logic       south_sliver;
  logic       north_sliver;

  // the base has inverters on some of these edge bits
  assign east_edge_n = {~east_edge[3], east_edge_n_2, ~east_edge[1]};
  assign north_edge_n = {~north_edge[3], north_edge_n_2_1};

  sbc_eco_near_test u_west (
    .boundary   (east_edge),
    .boundary_n (east_edge_n),
    .start      (x),
    .threshold  (threshold),
    .width_n    (west_width_n),
    .sliver     (west_sliver)
  );

  sbc_eco_far_test u_east (
    .finish      (x_end),
    .boundary    (east_edge),
    .boundary_n  (east_edge_n),
    .threshold_n (threshold_n),
    .width       (east_width),
    .sliver      (east_sliver)
  );

  sbc_eco_near_test u_south (
    .boundary   (north_edge),
    .boundary_n (north_edge_n),
    .start      (y),
    .threshold  (threshold),
    .width_n    (south_width_n),
    .sliver     (south_sliver)
  );

  // The base forms y + h for its own end multiplexer, bit 11 only inverted.
  sbc_eco_far_test #(.FINISH_TOP_INVERTED(1'b1)) u_north (
    .finish      ({y_end_n_11, y_end}),
    .boundary    (north_edge),
    .boundary_n  (north_edge_n),
    .threshold_n (threshold_n),
    .width       (north_width),
    .sliver      (north_sliver)
  );

  // near width below the far width, for a tie of two slivers
  logic [4:1] west_narrower;
  logic [4:1] south_narrower;

  assign west_narrower[1] = west_width_n[0] && east_width[0];
  assign south_narrower[1] = south_width_n[0] && north_width[0];

  for (genvar i = 1; i < 4; i++) begin : g_tie
    sky130_fd_sc_hd__maj3_1 u_west (
      .A (west_width_n[i]),
      .B (east_width[i]),
      .C (west_narrower[i]),
      .X (west_narrower[i + 1])
    );
    sky130_fd_sc_hd__maj3_1 u_south (
      .A (south_width_n[i]),
      .B (north_width[i]),
      .C (south_narrower[i]),
      .X (south_narrower[i + 1])
    );
  end

  // The base's line select is low for a crossed east line. A vertical seam
  // with a sliver gives way to the north line. The base's multiplexers also
  // take the crossing uninverted, which gets the east line select.
  sky130_fd_sc_hd__or3_1 u_north_line (
    .A (north_line_base),
    .B (west_sliver),
    .C (east_sliver),
    .X (north_line)
  );

  sky130_fd_sc_hd__nor3_1 u_east_line (
    .A (north_line_base),
    .B (west_sliver),
    .C (east_sliver),
    .Y (east_line)
  );

  assign cut_east = cut_east_base && !west_sliver && !east_sliver;
  assign cut_north = cut_north_base && !south_sliver && !north_sliver;
  assign fold_east = cut_east_base && west_sliver && (!east_sliver || west_narrower[4]);
  assign fold_north = cut_north_base && south_sliver && (!north_sliver || south_narrower[4]);

endmodule
