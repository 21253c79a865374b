module sbc_eco_splitter (
  input  logic        stage4_clk,
  input  logic        stage5_clk,
  input  logic        load,
  input  logic        tracker_done,
  input  logic        fold_east_in,
  input  logic        fold_north_in,

  input  logic [15:0] x,
  input  logic [15:0] y,
  input  logic [15:0] east_cut_base,
  input  logic [15:0] north_cut_base,
  input  logic        pe_base,
  input  logic        pn_base,
  input  logic        tracker_phase_base,
  input  logic        cut_east_base,
  input  logic        cut_north_base,
  input  logic        first_base,
  input  logic        second_base,
  input  logic        east_field_edge,
  input  logic        north_field_edge,
  input  logic [1:0]  corner_queue,

  input  logic        live_present_base,
  input  logic        far_present_base,
  input  logic [3:0]  far_offset_base,
  input  logic [2:0]  far_bits_base,
  input  logic [3:0]  corner_offset_base,
  input  logic [3:0]  corner_bits_base,
  input  logic [15:0] corner_free_base,

  output logic [15:0] east_cut,
  output logic [15:0] north_cut,
  output logic        pe,
  output logic        pn,
  output logic        tracker_phase,
  output logic        cut_east,
  output logic        cut_north,
  output logic        first,
  output logic        second,
  output logic        corner_present,
  output logic        live_present,
  output logic        far_present,
  output logic [3:0]  far_offset,
  output logic [2:0]  far_bits,
  output logic [3:0]  corner_offset,
  output logic [3:0]  corner_bits,
  output logic [15:0] corner_free
);

  // fold flags beside the stage 4 and stage 5 records
  logic stage4_fold_east;
  logic stage4_fold_north;
  logic stage5_fold_east;
  logic stage5_fold_north;

  always_ff @(posedge stage4_clk) begin
    if (load) begin
      stage4_fold_east <= fold_east_in;
      stage4_fold_north <= fold_north_in;
    end
  end

  always_ff @(posedge stage5_clk) begin
    if (tracker_done) begin
      stage5_fold_east <= stage4_fold_east;
      stage5_fold_north <= stage4_fold_north;
    end
  end

  // a folded seam moves its cut to the shot's own edge and takes no overlap
  assign east_cut = stage5_fold_east ? x : east_cut_base;
  assign north_cut = stage5_fold_north ? y : north_cut_base;
  assign pe = pe_base && !stage5_fold_east;
  assign pn = pn_base && !stage5_fold_north;
  assign tracker_phase = tracker_phase_base && first_base;

  // branches of the base record: a folded seam takes its cut seam's branch,
  // a west sliver with a north cut the second part, a south sliver with an
  // east cut the first part
  assign cut_east = cut_east_base || stage5_fold_east;
  assign cut_north = cut_north_base || stage5_fold_north;
  assign first = first_base || cut_east_base && stage5_fold_north;
  assign second = second_base || stage5_fold_east && cut_north_base || cut_east_base && stage5_fold_north;
  assign corner_present = second || stage5_fold_east && stage5_fold_north;

  assign live_present = live_present_base && !stage5_fold_east && !stage5_fold_north;
  assign far_present = far_present_base && !(stage5_fold_east && stage5_fold_north);

  // offsets are the near sliver, which is 0 in the base words once pe and pn are cleared
  logic [3:0] west_sliver;
  logic [3:0] south_sliver;
  logic       east_field_queue;

  sbc_eco_nibble_difference u_west (
    .minuend    (east_cut_base[3:0]),
    .subtrahend (x[3:0]),
    .difference (west_sliver)
  );

  sbc_eco_nibble_difference u_south (
    .minuend    (north_cut_base[3:0]),
    .subtrahend (y[3:0]),
    .difference (south_sliver)
  );

  assign east_field_queue = corner_queue == 2'd2;

  assign far_offset = far_offset_base | (stage5_fold_east ? west_sliver : stage5_fold_north ? south_sliver : 4'd0);
  assign corner_offset = corner_offset_base
                         | (east_field_queue ? (stage5_fold_east ? west_sliver : 4'd0) : (stage5_fold_north ? south_sliver : 4'd0));

  // bits 46:44 of the far word and 47:44 of the north-east word
  assign far_bits[2] = far_bits_base[2] || stage5_fold_east && cut_north_base && pn_base;
  assign far_bits[1] = far_bits_base[1] || stage5_fold_east || stage5_fold_north && !cut_east_base;
  assign far_bits[0] = far_bits_base[0] || stage5_fold_east || stage5_fold_north;

  assign corner_bits[3] = corner_bits_base[3] ^ (stage5_fold_east && cut_north_base && east_field_queue);
  assign corner_bits[2] = corner_bits_base[2] || stage5_fold_east && pn;
  assign corner_bits[1] = corner_bits_base[1] && !(stage5_fold_east && !stage5_fold_north);
  assign corner_bits[0] = corner_bits_base[0] || stage5_fold_east && stage5_fold_north;

  // at both field edges the free coordinate is minus the east offset, and 0 in
  // the base word once pe is cleared
  logic both_edges;

  assign both_edges = east_field_edge && north_field_edge && stage5_fold_east;
  assign corner_free = corner_free_base | {16{both_edges}} & (16'd0 - {12'd0, west_sliver});

endmodule
