module sbc_eco_far_test #(
  parameter bit FINISH_TOP_INVERTED = 1'b0
) (
  input  logic [11:0] finish,
  input  logic [11:0] boundary,
  input  logic [3:1]  boundary_n,
  input  logic [3:0]  threshold_n,
  output logic [3:0]  width,
  output logic        sliver
);

  // low nibble of finish - boundary with its carry
  logic [4:1] carry;

  assign width[0] = finish[0] ^ boundary[0];
  assign carry[1] = finish[0] || !boundary[0];

  for (genvar i = 1; i < 4; i++) begin : g_low
    sky130_fd_sc_hd__fa_1 u_add (
      .A    (finish[i]),
      .B    (boundary_n[i]),
      .CIN  (carry[i]),
      .COUT (carry[i + 1]),
      .SUM  (width[i])
    );
  end

  // bits 11:4 zero, tested bit by bit as in the near test
  logic [11:4] miss;

  sky130_fd_sc_hd__xnor3_1 u_miss_low (
    .A (finish[4]),
    .B (boundary[4]),
    .C (carry[4]),
    .X (miss[4])
  );

  for (genvar i = 5; i < 11; i++) begin : g_high
    sky130_fd_sc_hd__xnor3_1 u_miss (
      .A (finish[i]),
      .B (boundary[i]),
      .C (finish[i - 1] || !boundary[i - 1]),
      .X (miss[i])
    );
  end

  // an inverted top bit of finish takes the parity cell of the other sense
  if (FINISH_TOP_INVERTED) begin : g_top_inverted
    sky130_fd_sc_hd__xor3_1 u_miss (
      .A (finish[11]),
      .B (boundary[11]),
      .C (finish[10] || !boundary[10]),
      .X (miss[11])
    );
  end else begin : g_top
    sky130_fd_sc_hd__xnor3_1 u_miss (
      .A (finish[11]),
      .B (boundary[11]),
      .C (finish[10] || !boundary[10]),
      .X (miss[11])
    );
  end

  // carry of width - threshold, clear when the width is below it
  logic [4:1] above;

  assign above[1] = width[0] || threshold_n[0];

  for (genvar i = 1; i < 4; i++) begin : g_above
    sky130_fd_sc_hd__maj3_1 u_carry (
      .A (width[i]),
      .B (threshold_n[i]),
      .C (above[i]),
      .X (above[i + 1])
    );
  end

  // Bit 4 and the comparison wait for the low nibble's carry, so they join at
  // the final gate.
  logic [1:0] miss_any;

  sky130_fd_sc_hd__or4_1 u_miss_low_any (
    .A (miss[5]),
    .B (miss[6]),
    .C (miss[7]),
    .D (miss[8]),
    .X (miss_any[0])
  );

  sky130_fd_sc_hd__or3_1 u_miss_high_any (
    .A (miss[9]),
    .B (miss[10]),
    .C (miss[11]),
    .X (miss_any[1])
  );

  sky130_fd_sc_hd__nor4_1 u_sliver (
    .A (miss_any[0]),
    .B (miss_any[1]),
    .C (miss[4]),
    .D (above[4]),
    .Y (sliver)
  );

endmodule
