module sbc_eco_near_test (
  input  logic [11:0] boundary,
  input  logic [3:1]  boundary_n,
  input  logic [11:0] start,
  input  logic [3:0]  threshold,
  output logic [3:0]  width_n,
  output logic        sliver
);

  // low nibble of boundary - start, inverted, with its borrow
  logic [4:1] borrow;

  assign width_n[0] = boundary[0] == start[0];
  assign borrow[1] = !boundary[0] && start[0];

  for (genvar i = 1; i < 4; i++) begin : g_low
    sky130_fd_sc_hd__fa_1 u_add (
      .A    (boundary_n[i]),
      .B    (start[i]),
      .CIN  (borrow[i]),
      .COUT (borrow[i + 1]),
      .SUM  (width_n[i])
    );
  end

  // Bits 11:4 of the difference are zero exactly when every bit agrees with
  // the carry that a zero below it would give, so no carry chain is built.
  logic [11:5] miss;
  logic        agree_low;

  sky130_fd_sc_hd__xnor3_1 u_agree_low (
    .A (boundary[4]),
    .B (start[4]),
    .C (borrow[4]),
    .X (agree_low)
  );

  for (genvar i = 5; i < 12; i++) begin : g_high
    sky130_fd_sc_hd__xnor3_1 u_miss (
      .A (boundary[i]),
      .B (start[i]),
      .C (boundary[i - 1] || !start[i - 1]),
      .X (miss[i])
    );
  end

  // low nibble below the threshold
  logic [4:1] below;

  assign below[1] = width_n[0] && threshold[0];

  for (genvar i = 1; i < 4; i++) begin : g_below
    sky130_fd_sc_hd__maj3_1 u_carry (
      .A (width_n[i]),
      .B (threshold[i]),
      .C (below[i]),
      .X (below[i + 1])
    );
  end

  // Bit 4 and the comparison wait for the low nibble's borrow, so they join at
  // the final gate.
  logic [1:0] agree;

  sky130_fd_sc_hd__nor4_1 u_agree_middle (
    .A (miss[5]),
    .B (miss[6]),
    .C (miss[7]),
    .D (miss[8]),
    .Y (agree[0])
  );

  sky130_fd_sc_hd__nor3_1 u_agree_high (
    .A (miss[9]),
    .B (miss[10]),
    .C (miss[11]),
    .Y (agree[1])
  );

  sky130_fd_sc_hd__and4_1 u_sliver (
    .A (agree[0]),
    .B (agree[1]),
    .C (agree_low),
    .D (below[4]),
    .X (sliver)
  );

endmodule
