module sbc_eco_merge (
  input  logic [87:0] lane0_base,
  input  logic [87:0] lane1_base,
  output logic        lane0_kind,
  output logic [6:4]  lane0_fields,
  output logic        lane1_kind,
  output logic [6:4]  lane1_fields
);

  // lane record bits: 71:68 word bits 47:44, 23 released, 20 queue bit 0,
  // 8 kind bit 2, 6 overlap, 5:4 seam
  logic [87:0] record [2];
  logic [1:0]  kind;
  logic [6:4]  fields [2];

  assign record[0] = lane0_base;
  assign record[1] = lane1_base;

  // A released east-queue word of kind 0 or 3 with unequal overlap and phase
  // bits is a half of the north seam. Cells are placed by hand because the
  // area mapper gave 22 cells for these 16.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic differ;
    logic same;
    logic north_seam;
    logic near;

    sky130_fd_sc_hd__xor2_1 u_differ (
      .A (record[lane][71]),
      .B (record[lane][70]),
      .X (differ)
    );

    sky130_fd_sc_hd__xnor2_1 u_same (
      .A (record[lane][69]),
      .B (record[lane][68]),
      .Y (same)
    );

    sky130_fd_sc_hd__and4b_1 u_north_seam (
      .A_N (record[lane][20]),
      .B   (record[lane][23]),
      .C   (differ),
      .D   (same),
      .X   (north_seam)
    );

    sky130_fd_sc_hd__a21o_1 u_kind (
      .A1 (north_seam),
      .A2 (record[lane][69]),
      .B1 (record[lane][8]),
      .X  (kind[lane])
    );

    sky130_fd_sc_hd__and2b_1 u_near (
      .A_N (record[lane][69]),
      .B   (north_seam),
      .X   (near)
    );

    sky130_fd_sc_hd__xor2_1 u_overlap (
      .A (record[lane][6]),
      .B (near),
      .X (fields[lane][6])
    );

    sky130_fd_sc_hd__or2_1 u_horizontal (
      .A (record[lane][5]),
      .B (north_seam),
      .X (fields[lane][5])
    );

    sky130_fd_sc_hd__nor2b_1 u_vertical (
      .A   (north_seam),
      .B_N (record[lane][4]),
      .Y   (fields[lane][4])
    );
  end

  assign lane0_kind = kind[0];
  assign lane0_fields = fields[0];
  assign lane1_kind = kind[1];
  assign lane1_fields = fields[1];

endmodule
