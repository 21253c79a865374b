module sbc_eco (
  input  logic        registers_apb_clk,
  input  logic        registers_apb_rst_n,
  input  logic [11:2] registers_paddr,
  input  logic        registers_psel,
  input  logic        registers_penable,
  input  logic        registers_pwrite,
  input  logic [11:8] registers_pwdata,
  input  logic        registers_pready,
  input  logic        registers_pslverr,
  input  logic        registers_calib_idle,
  input  logic        registers_calib_req,
  input  logic [11:8] registers_prdata_next_base,
  input  logic        registers_core_clk,
  input  logic        registers_capture,
  input  logic        registers_commit,
  output logic [11:8] registers_prdata_next,

  input  logic [11:0] classifier_x,
  input  logic [11:0] classifier_y,
  input  logic [10:0] classifier_y_end,
  input  logic [11:11] classifier_y_end_n,
  input  logic [11:0] classifier_x_end,
  input  logic [11:0] classifier_east_edge,
  input  logic [11:0] classifier_north_edge,
  input  logic [2:2]  classifier_east_edge_n,
  input  logic [2:1]  classifier_north_edge_n,
  input  logic        classifier_cut_east_base,
  input  logic        classifier_cut_north_base,
  input  logic        classifier_north_line_base,
  output logic        classifier_north_line,
  output logic        classifier_east_line,
  output logic        classifier_cut_east,
  output logic        classifier_cut_north,

  input  logic        splitter_stage4_clk,
  input  logic        splitter_stage5_clk,
  input  logic        splitter_load,
  input  logic        splitter_tracker_done,
  input  logic [3:0]  splitter_x,
  input  logic [3:0]  splitter_y,
  input  logic [3:0]  splitter_east_cut,
  input  logic [3:0]  splitter_north_cut,
  input  logic [2:1]  splitter_east_cut_n,
  input  logic [2:1]  splitter_north_cut_n,
  input  logic [3:0]  splitter_overlap,
  input  logic        splitter_pe_base,
  input  logic        splitter_pn_base,
  input  logic        splitter_tracker_phase_base,
  input  logic        splitter_cut_east_base,
  input  logic        splitter_cut_north_base,
  input  logic        splitter_first_base,
  input  logic        splitter_second_base,
  input  logic [1:0]  splitter_corner_queue,
  input  logic        splitter_live_present_base,
  input  logic        splitter_far_present_base,
  input  logic [3:0]  splitter_far_bits_base,
  input  logic [3:0]  splitter_corner_bits_base,
  output logic [3:0]  splitter_east_overlap,
  output logic [3:0]  splitter_north_overlap,
  output logic [2:0]  splitter_far_overlap_n,
  output logic        splitter_pe,
  output logic        splitter_pn,
  output logic        splitter_tracker_phase,
  output logic        splitter_cut_east,
  output logic        splitter_cut_north,
  output logic        splitter_first,
  output logic        splitter_second,
  output logic        splitter_corner_present,
  output logic        splitter_live_present,
  output logic        splitter_far_present,
  output logic [3:0]  splitter_far_bits,
  output logic [3:0]  splitter_corner_bits,

  input  logic [87:0] merge_lane0_base,
  input  logic [87:0] merge_lane1_base,
  output logic        merge_lane0_kind,
  output logic [6:4]  merge_lane0_fields,
  output logic        merge_lane1_kind,
  output logic [6:4]  merge_lane1_fields
);

  logic [3:0] threshold;
  logic [3:0] threshold_n;
  logic       fold_east;
  logic       fold_north;

  sbc_eco_registers u_registers (
    .apb_clk          (registers_apb_clk),
    .apb_rst_n        (registers_apb_rst_n),
    .paddr            (registers_paddr),
    .psel             (registers_psel),
    .penable          (registers_penable),
    .pwrite           (registers_pwrite),
    .pwdata           (registers_pwdata),
    .pready           (registers_pready),
    .pslverr          (registers_pslverr),
    .calib_idle       (registers_calib_idle),
    .calib_req        (registers_calib_req),
    .prdata_next_base (registers_prdata_next_base),
    .core_clk         (registers_core_clk),
    .capture          (registers_capture),
    .commit           (registers_commit),
    .prdata_next      (registers_prdata_next),
    .threshold        (threshold),
    .threshold_n      (threshold_n)
  );

  sbc_eco_classifier u_classifier (
    .x               (classifier_x),
    .y               (classifier_y),
    .y_end           (classifier_y_end),
    .y_end_n_11      (classifier_y_end_n[11]),
    .x_end           (classifier_x_end),
    .east_edge       (classifier_east_edge),
    .north_edge      (classifier_north_edge),
    .east_edge_n_2   (classifier_east_edge_n[2]),
    .north_edge_n_2_1 (classifier_north_edge_n),
    .threshold       (threshold),
    .threshold_n     (threshold_n),
    .cut_east_base   (classifier_cut_east_base),
    .cut_north_base  (classifier_cut_north_base),
    .north_line_base (classifier_north_line_base),
    .north_line      (classifier_north_line),
    .east_line       (classifier_east_line),
    .cut_east        (classifier_cut_east),
    .cut_north       (classifier_cut_north),
    .fold_east       (fold_east),
    .fold_north      (fold_north)
  );

  sbc_eco_splitter u_splitter (
    .stage4_clk           (splitter_stage4_clk),
    .stage5_clk           (splitter_stage5_clk),
    .load                 (splitter_load),
    .tracker_done         (splitter_tracker_done),
    .fold_east_in         (fold_east),
    .fold_north_in        (fold_north),
    .x                    (splitter_x),
    .y                    (splitter_y),
    .east_cut             (splitter_east_cut),
    .north_cut            (splitter_north_cut),
    .east_cut_n           (splitter_east_cut_n),
    .north_cut_n          (splitter_north_cut_n),
    .overlap              (splitter_overlap),
    .pe_base              (splitter_pe_base),
    .pn_base              (splitter_pn_base),
    .tracker_phase_base   (splitter_tracker_phase_base),
    .cut_east_base        (splitter_cut_east_base),
    .cut_north_base       (splitter_cut_north_base),
    .first_base           (splitter_first_base),
    .second_base          (splitter_second_base),
    .corner_queue         (splitter_corner_queue),
    .live_present_base    (splitter_live_present_base),
    .far_present_base     (splitter_far_present_base),
    .far_bits_base        (splitter_far_bits_base),
    .corner_bits_base     (splitter_corner_bits_base),
    .east_overlap         (splitter_east_overlap),
    .north_overlap        (splitter_north_overlap),
    .far_overlap_n        (splitter_far_overlap_n),
    .pe                   (splitter_pe),
    .pn                   (splitter_pn),
    .tracker_phase        (splitter_tracker_phase),
    .cut_east             (splitter_cut_east),
    .cut_north            (splitter_cut_north),
    .first                (splitter_first),
    .second               (splitter_second),
    .corner_present       (splitter_corner_present),
    .live_present         (splitter_live_present),
    .far_present          (splitter_far_present),
    .far_bits             (splitter_far_bits),
    .corner_bits          (splitter_corner_bits)
  );

  sbc_eco_merge u_merge (
    .lane0_base   (merge_lane0_base),
    .lane1_base   (merge_lane1_base),
    .lane0_kind   (merge_lane0_kind),
    .lane0_fields (merge_lane0_fields),
    .lane1_kind   (merge_lane1_kind),
    .lane1_fields (merge_lane1_fields)
  );

endmodule
