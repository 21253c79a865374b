module sbc_corrector
  import sbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the lanes use the pitch, dose adjustment and drift only
  input  settings_t       settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            in_valid,
  input  lane_t           in_record,

  output logic            grid_read_valid,
  output logic [8:0]      grid_read_address,
  input  logic [31:0]     grid_read_point,

  output logic            out_valid,
  output output_t         out_record,

  output logic [3:0]      flight_valid,
  output logic [3:0][3:0] flight_epoch
);

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] tag;
    logic [3:0]  epoch;
    logic        is_marker;
    logic        vertical;
    logic        horizontal;
  } piece_t;

  // carry-save adders keep one carry-propagate add per stage
  function automatic logic [31:0] compress16(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [14:0] carry;
    carry = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [47:0] compress24(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [22:0] carry;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  logic   stage8_valid;
  logic   stage9_valid;
  logic   stage10_valid;
  logic   stage11_valid;
  lane_t  stage8;
  piece_t stage9;
  piece_t stage10;
  piece_t stage11;
  logic [15:0] stage11_offset;
  logic [15:0] stage11_product_sum;
  logic [15:0] stage11_product_carry;
  logic        stage11_product_round;

  // valid bits on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
      stage11_valid <= 1'b0;
    end else begin
      stage8_valid <= in_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
      stage11_valid <= stage10_valid;
    end
  end

  // stage 8 register on the free clock
  // in_valid comes late from the merge's choice, so it enables this register
  // and stays off the gate of the later stages.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage8 <= in_record;
    end
  end

  // data registers on the gated clock
  logic gated_clk;

  sbc_clock_gate u_gate (
    .clk       (clk),
    .enable    (stage8_valid || stage9_valid || stage10_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // boundary times pitch less the offset: six shifted pitches and the inverted offset in carry-save form
  function automatic logic [15:0] boundary_less_offset(input logic [5:0] target, input logic [11:0] pitch,
                                                       input logic [3:0] offset);
    logic [15:0] term [6];
    logic [31:0] level1a;
    logic [31:0] level1b;
    logic [31:0] level2;
    logic [31:0] level3;
    logic [31:0] level4;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      term[bit_index] = target[bit_index] ? 16'({4'b0, pitch} << bit_index) : '0;
    end
    level1a = compress16(term[0], term[1], term[2]);
    level1b = compress16(term[3], term[4], term[5]);
    level2 = compress16(level1a[15:0], level1a[31:16], level1b[15:0]);
    level3 = compress16(level2[15:0], level2[31:16], level1b[31:16]);
    level4 = compress16(level3[15:0], level3[31:16], ~{12'b0, offset});
    // the carry vector's free low bit takes the +1 of the negation
    return level4[15:0] + (level4[31:16] | 16'd1);
  endfunction

  // stage 8: rebuild of a released piece
  /* verilator lint_off UNUSEDSIGNAL */
  // the merge decodes the word's kind, phase and overlap bits
  logic [63:0] word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        north_queue;
  logic [15:0] east_fixed;
  logic [15:0] north_fixed;
  logic [15:0] field_north_fixed;
  logic [63:0] released_data;
  logic [63:0] stage8_data;
  logic        stage8_vertical;
  logic        stage8_horizontal;

  assign word = stage8.data;
  assign north_queue = stage8.queue == QUEUE_NS || stage8.queue == QUEUE_NF;

  // one product per queue side keeps the queue select out of the product; the NF target row is 0
  assign east_fixed = boundary_less_offset(word[53:48], settings.pitch, word[63:60]);
  assign north_fixed = boundary_less_offset(word[59:54], settings.pitch, word[63:60]);
  assign field_north_fixed = 16'd0 - {12'b0, word[63:60]};

  always_comb begin
    released_data = '0;
    released_data[43:32] = word[27:16];
    released_data[55:44] = word[39:28];
    released_data[59:56] = SHAPE_RECTANGLE;
    released_data[63:60] = word[43:40];
    case (stage8.queue)
      QUEUE_NS: released_data[31:0] = {north_fixed, word[15:0]};
      QUEUE_NF: released_data[31:0] = {field_north_fixed, word[15:0]};
      default:  released_data[31:0] = {word[15:0], east_fixed};
    endcase
  end

  assign stage8_data = stage8.released ? released_data : stage8.data;
  assign stage8_vertical = stage8.seam == SEAM_VERTICAL;
  assign stage8_horizontal = stage8.seam == SEAM_HORIZONTAL;

  // stage 8: grid address, with the rebuilt coordinates selected last because they come late
  logic [7:0] near_coordinate;
  logic       from_north;
  logic       from_field_north;
  logic       from_east;

  assign near_coordinate = stage8.released ? word[15:8] : stage8_horizontal ? stage8.data[15:8] : stage8.data[31:24];
  assign from_north = stage8.released && stage8.queue == QUEUE_NS && stage8_vertical;
  assign from_field_north = stage8.released && stage8.queue == QUEUE_NF && stage8_vertical;
  assign from_east = stage8.released && !north_queue && stage8_horizontal;

  assign grid_read_valid = stage8_valid && (stage8_vertical || stage8_horizontal);
  assign grid_read_address[8] = stage8_horizontal;
  assign grid_read_address[7:0] = from_north ? north_fixed[15:8]
                                : from_east ? east_fixed[15:8]
                                : from_field_north ? field_north_fixed[15:8]
                                : near_coordinate;

  // whole records and markers carry no pair tag and no phase
  logic        plain_tag;
  logic [15:0] stage8_tag;

  assign plain_tag = stage8.kind == PIECE_WHOLE || stage8.kind == PIECE_MARKER;
  assign stage8_tag = {stage8.overlap, stage8.phase && !plain_tag, stage8.kind,
                       plain_tag ? 11'b0 : {stage8.queue, stage8.slot}};

  // stage 10: slope times the fine coordinate, left in carry-save form above the fraction
  logic [7:0]       fine;
  logic [7:0][23:0] product_term;
  logic [47:0]      product_level1a;
  logic [47:0]      product_level1b;
  logic [47:0]      product_level2a;
  logic [47:0]      product_level2b;
  logic [47:0]      product_level3;
  logic [47:0]      product_level4;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the carry out of the fraction is kept
  logic [8:0]       product_fraction;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fine = stage10.vertical ? stage10.data[23:16] : stage10.data[7:0];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_product_term
    assign product_term[bit_index] = fine[bit_index] ? 24'($signed(grid_read_point[31:16])) << bit_index : '0;
  end

  assign product_level1a = compress24(product_term[0], product_term[1], product_term[2]);
  assign product_level1b = compress24(product_term[3], product_term[4], product_term[5]);
  assign product_level2a = compress24(product_level1a[23:0], product_level1a[47:24], product_level1b[23:0]);
  assign product_level2b = compress24(product_level1b[47:24], product_term[6], product_term[7]);
  assign product_level3 = compress24(product_level2a[23:0], product_level2a[47:24], product_level2b[23:0]);
  assign product_level4 = compress24(product_level3[23:0], product_level3[47:24], product_level2b[47:24]);
  assign product_fraction = {1'b0, product_level4[7:0]} + {1'b0, product_level4[31:24]};

  // pipeline
  always_ff @(posedge gated_clk) begin
    stage9.data <= stage8_data;
    stage9.tag <= stage8_tag;
    stage9.epoch <= stage8.epoch;
    stage9.is_marker <= stage8.is_marker;
    stage9.vertical <= stage8_vertical;
    stage9.horizontal <= stage8_horizontal;

    stage10 <= stage9;

    stage11 <= stage10;
    stage11_offset <= grid_read_point[15:0];
    stage11_product_sum <= product_level4[23:8];
    stage11_product_carry <= product_level4[47:32];
    stage11_product_round <= product_fraction[8];
  end

  // stage 11: correction, dose factor and drift
  logic [15:0]       x;
  logic [15:0]       y;
  logic signed [5:0] dose_sum;
  logic [3:0]        dose;
  logic [63:0]       corrected;

  // coordinate plus drift plus, across the seam, offset and the product's sum, carry and rounding carry
  function automatic logic [15:0] correct(input logic [15:0] coordinate, input logic [15:0] drift,
                                          input logic [15:0] offset, input logic [15:0] product_sum,
                                          input logic [15:0] product_carry, input logic product_round);
    logic [31:0] level1;
    logic [31:0] level2;
    logic [31:0] level3;
    level1 = compress16(coordinate, drift, offset);
    level2 = compress16(level1[15:0], level1[31:16], product_sum);
    level3 = compress16(level2[15:0], level2[31:16], product_carry);
    return level3[15:0] + (level3[31:16] | {15'b0, product_round});
  endfunction

  assign x = correct(stage11.data[15:0], settings.drift_x, stage11.vertical ? stage11_offset : '0,
                     stage11.vertical ? stage11_product_sum : '0, stage11.vertical ? stage11_product_carry : '0,
                     stage11.vertical && stage11_product_round);
  assign y = correct(stage11.data[31:16], settings.drift_y, stage11.horizontal ? stage11_offset : '0,
                     stage11.horizontal ? stage11_product_sum : '0, stage11.horizontal ? stage11_product_carry : '0,
                     stage11.horizontal && stage11_product_round);

  assign dose_sum = $signed({2'b00, stage11.data[63:60]})
                  + $signed({{2{settings.dose_adjust[3]}}, settings.dose_adjust});

  always_comb begin
    if (!stage11.tag[15]) begin
      dose = stage11.data[63:60];
    end else if (dose_sum < 0) begin
      dose = 4'd0;
    end else if (dose_sum > 15) begin
      dose = 4'd15;
    end else begin
      dose = dose_sum[3:0];
    end
  end

  always_comb begin
    corrected = stage11.data;
    if (!stage11.is_marker) begin
      corrected[15:0] = x;
      corrected[31:16] = y;
      corrected[63:60] = dose;
    end
  end

  assign out_valid = stage11_valid;
  assign out_record.data = corrected;
  assign out_record.tag = stage11.tag;
  assign out_record.epoch = stage11.epoch;
  assign out_record.is_marker = stage11.is_marker;

  // stages 8 to 11 for the barrier and the credits
  assign flight_valid = {stage11_valid, stage10_valid, stage9_valid, stage8_valid};
  assign flight_epoch[0] = stage8.epoch;
  assign flight_epoch[1] = stage9.epoch;
  assign flight_epoch[2] = stage10.epoch;
  assign flight_epoch[3] = stage11.epoch;

endmodule
