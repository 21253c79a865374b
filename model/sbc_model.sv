module sbc_model
  import sbc_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,

  input  logic        shot_valid,
  output logic        shot_ready,
  input  logic [63:0] shot_data,

  output logic        lane0_valid,
  input  logic        lane0_ready,
  output logic [63:0] lane0_data,
  output logic [15:0] lane0_tag,

  output logic        lane1_valid,
  input  logic        lane1_ready,
  output logic [63:0] lane1_data,
  output logic [15:0] lane1_tag,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LINES = 65;
  localparam int NORTH_LINE = 64;
  localparam int HEAD_DEPTH = 8;

  localparam logic [1:0] HEAD_NONE = 2'd0;
  localparam logic [1:0] HEAD_DUE = 2'd1;
  localparam logic [1:0] HEAD_STALE = 2'd2;
  localparam logic [1:0] HEAD_LATER = 2'd3;

  localparam logic [1:0] PART_SINGLE = 2'd0;
  localparam logic [1:0] PART_FIRST = 2'd1;
  localparam logic [1:0] PART_SECOND = 2'd2;

  // receiver states of a crossing
  localparam logic [2:0] RECEIVE_IDLE = 3'd0;
  localparam logic [2:0] RECEIVE_CHECK1 = 3'd1;
  localparam logic [2:0] RECEIVE_CHECK2 = 3'd2;
  localparam logic [2:0] RECEIVE_CHECK3 = 3'd3;
  localparam logic [2:0] RECEIVE_PENDING = 3'd4;
  localparam logic [2:0] RECEIVE_ACK = 3'd5;

  // sender states of a crossing
  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_REQUEST = 2'd1;
  localparam logic [1:0] SEND_WAIT = 2'd2;

  localparam logic [31:0] ID_VALUE = 32'h5342_0100;

  // the largest pitch whose pieces, up to P + 15 wide, fit the 12-bit size fields
  localparam logic [11:0] PITCH_LIMIT = 12'd4080;

  typedef struct packed {
    logic [5:0]  column;
    logic [5:0]  row;
    logic [5:0]  field_column;
    logic [5:0]  field_row;
    logic [16:0] east_edge;
    logic [16:0] north_edge;
    logic        east_field_edge;
    logic        north_field_edge;
  } place_t;

  typedef struct packed {
    logic [63:0] data;
    logic        marker;
    logic        field_start;
    logic        cut_east;
    logic        cut_north;
    logic        oversized;
    logic        triangle;
    logic        reserved_shape;
    place_t      place;
  } front_t;

  typedef struct packed {
    front_t     record;
    logic [1:0] part;
    logic       phase;
    logic       north_phase;
  } split_t;

  typedef struct packed {
    logic        live;
    logic [63:0] live_data;
    logic        live_marker;
    logic [2:0]  live_kind;
    logic        live_phase;
    logic        live_overlap;
    logic [1:0]  live_seam;
    logic        has_far;
    logic [1:0]  far_queue;
    logic [63:0] far_word;
    logic        has_ne;
    logic [1:0]  ne_queue;
    logic [63:0] ne_word;
  } routed_t;

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] tag;
    logic [3:0]  epoch;
    logic        marker;
    logic        released;
    logic [1:0]  source;
    logic [1:0]  seam;
    logic        overlap;
  } lane_record_t;

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] tag;
    logic [3:0]  epoch;
    logic        marker;
  } output_entry_t;

  typedef struct packed {
    logic [5:0] field_column;
    logic [5:0] field_row;
    logic [5:0] column;
    logic [5:0] row;
  } position_t;

  bit trace;
  initial trace = $test$plusargs("model_trace");

  // scan chains are a netlist feature
  assign scan_out = '0;

  // record arithmetic

  function automatic logic [63:0] shot_record(input logic [15:0] x, input logic [15:0] y,
                                              input logic [11:0] w, input logic [11:0] h,
                                              input logic [3:0] dose);
    return {dose, SHAPE_RECTANGLE, h, w, y, x};
  endfunction

  function automatic logic [63:0] queue_word(input logic [15:0] free, input logic [11:0] w,
                                             input logic [11:0] h, input logic [3:0] dose,
                                             input logic [1:0] kind, input logic phase,
                                             input logic overlap, input logic [5:0] column,
                                             input logic [5:0] row, input logic [3:0] offset);
    return {offset, row, column, overlap, phase, kind, dose, h, w, free};
  endfunction

  function automatic logic [16:0] edge_of(input logic [5:0] index, input logic [11:0] pitch);
    logic [18:0] product;
    product = ({13'd0, index} + 19'd1) * {7'd0, pitch};
    return product[16:0];
  endfunction

  function automatic int queue_depth(input int queue);
    return (queue == int'(QUEUE_EF) || queue == int'(QUEUE_NF)) ? 512 : 256;
  endfunction

  function automatic logic is_east_queue(input logic [1:0] queue);
    return queue == QUEUE_ES || queue == QUEUE_EF;
  endfunction

  function automatic logic [3:0] saturate_dose(input logic [3:0] dose, input logic [3:0] adjust);
    logic signed [5:0] sum;
    sum = $signed({2'b00, dose}) + $signed({{2{adjust[3]}}, adjust});
    if (sum < 0) return 4'd0;
    if (sum > 15) return 4'd15;
    return sum[3:0];
  endfunction

  function automatic logic [15:0] grid_correction(input logic [15:0] offset, input logic signed [23:0] product);
    logic signed [23:0] shifted;
    shifted = product >>> 8;
    return offset + shifted[15:0];
  endfunction

  // stage 2 marker edges

  function automatic place_t marker_place(input logic [63:0] data, input place_t current,
                                          input settings_t settings);
    place_t result;
    result = current;
    result.column = data[5:0];
    result.row = data[21:16];
    if (data[60]) begin
      result.field_column = data[37:32];
      result.field_row = data[49:44];
    end
    result.east_edge = edge_of(data[5:0], settings.pitch);
    result.north_edge = edge_of(data[21:16], settings.pitch);
    return result;
  endfunction

  // stage 3 classifier tests and errors

  function automatic front_t classify(input logic [63:0] data, input place_t place, input settings_t settings);
    front_t result;
    logic [3:0] shape;
    logic [16:0] east_end;
    logic [16:0] north_end;
    logic beyond_east;
    logic beyond_north;
    result = '0;
    result.data = data;
    shape = data[59:56];
    if (shape == SHAPE_MARKER) begin
      result.marker = 1'b1;
      result.field_start = data[60];
      result.place = place;
      result.place.column = data[5:0];
      result.place.row = data[21:16];
      return result;
    end
    result.place = place;
    result.place.east_field_edge = place.column == settings.last_column;
    result.place.north_field_edge = place.row == settings.last_row;
    east_end = {1'b0, data[15:0]} + {5'd0, data[43:32]};
    north_end = {1'b0, data[31:16]} + {5'd0, data[55:44]};
    beyond_east = east_end > place.east_edge;
    beyond_north = north_end > place.north_edge;
    result.oversized = data[43:32] > settings.pitch || data[55:44] > settings.pitch;
    result.triangle = !result.oversized && shape >= 4'd1 && shape <= 4'd4 && (beyond_east || beyond_north);
    result.reserved_shape = !result.oversized && shape >= 4'd5 && shape <= 4'd14;
    if (shape == SHAPE_RECTANGLE && !result.oversized) begin
      result.cut_east = beyond_east;
      result.cut_north = beyond_north;
    end
    return result;
  endfunction

  // stage 5 splitter

  function automatic routed_t split(input split_t entry, input logic north_phase_now, input logic [3:0] overlap);
    routed_t result;
    front_t record;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] w;
    logic [15:0] h;
    logic [3:0] dose;
    logic [15:0] seam_x;
    logic [15:0] seam_y;
    logic [15:0] v;
    logic east_phase;
    logic north_phase;
    logic [15:0] west_width;
    logic [15:0] east_x;
    logic [15:0] east_width;
    logic [15:0] south_height;
    logic [15:0] north_y;
    logic [15:0] north_height;
    logic [3:0] east_offset;
    logic [3:0] north_offset;
    logic [5:0] column;
    logic [5:0] row;
    logic [5:0] field_column;
    logic east_field;
    logic north_field;

    result = '0;
    record = entry.record;
    x = record.data[15:0];
    y = record.data[31:16];
    w = {4'd0, record.data[43:32]};
    h = {4'd0, record.data[55:44]};
    dose = record.data[63:60];
    seam_x = record.place.east_edge[15:0];
    seam_y = record.place.north_edge[15:0];
    v = {12'd0, overlap};
    column = record.place.column;
    row = record.place.row;
    field_column = record.place.field_column;
    east_field = record.place.east_field_edge;
    north_field = record.place.north_field_edge;

    east_phase = entry.phase;
    if (entry.part == PART_FIRST) north_phase = north_phase_now;
    else if (entry.part == PART_SECOND) north_phase = entry.north_phase;
    else north_phase = entry.phase;

    west_width = seam_x - x + (east_phase ? 16'd0 : v);
    east_x = seam_x - (east_phase ? v : 16'd0);
    east_width = x + w - seam_x + (east_phase ? v : 16'd0);
    south_height = seam_y - y + (north_phase ? 16'd0 : v);
    north_y = seam_y - (north_phase ? v : 16'd0);
    north_height = y + h - seam_y + (north_phase ? v : 16'd0);
    east_offset = east_phase ? overlap : 4'd0;
    north_offset = north_phase ? overlap : 4'd0;

    if (record.marker) begin
      result.live = 1'b1;
      result.live_marker = 1'b1;
      result.live_data = record.data;
      result.live_kind = PIECE_MARKER;
      result.live_seam = SEAM_NONE;
    end else if (!record.cut_east && !record.cut_north) begin
      result.live = 1'b1;
      result.live_data = record.data;
      result.live_kind = PIECE_WHOLE;
      result.live_seam = SEAM_NONE;
    end else if (record.cut_east && !record.cut_north) begin
      result.live = 1'b1;
      result.live_data = shot_record(x, y, west_width[11:0], h[11:0], dose);
      result.live_kind = PIECE_NEAR;
      result.live_phase = east_phase;
      result.live_overlap = !east_phase;
      result.live_seam = SEAM_VERTICAL;
      result.has_far = 1'b1;
      result.far_queue = east_field ? QUEUE_EF : QUEUE_ES;
      result.far_word = queue_word(y, east_width[11:0], h[11:0], dose, WORD_HALF, east_phase, east_phase,
                                   east_field ? 6'd0 : column + 6'd1, row, east_offset);
    end else if (!record.cut_east && record.cut_north) begin
      result.live = 1'b1;
      result.live_data = shot_record(x, y, w[11:0], south_height[11:0], dose);
      result.live_kind = PIECE_NEAR;
      result.live_phase = north_phase;
      result.live_overlap = !north_phase;
      result.live_seam = SEAM_HORIZONTAL;
      result.has_far = 1'b1;
      result.far_queue = north_field ? QUEUE_NF : QUEUE_NS;
      result.far_word = queue_word(x, w[11:0], north_height[11:0], dose, WORD_HALF, north_phase, north_phase,
                                   column, north_field ? field_column : row + 6'd1, north_offset);
    end else if (entry.part == PART_FIRST) begin
      // south-west live, north-west parked
      result.live = 1'b1;
      result.live_data = shot_record(x, y, west_width[11:0], south_height[11:0], dose);
      result.live_kind = PIECE_SW;
      result.live_phase = east_phase;
      result.live_overlap = !east_phase || !north_phase;
      result.live_seam = SEAM_VERTICAL;
      result.has_far = 1'b1;
      result.far_queue = north_field ? QUEUE_NF : QUEUE_NS;
      result.far_word = queue_word(x, west_width[11:0], north_height[11:0], dose, WORD_CORNER_SIDE, east_phase,
                                   !east_phase || north_phase, column,
                                   north_field ? field_column : row + 6'd1, north_offset);
    end else begin
      // south-east parked, north-east held until the next marker
      result.has_far = 1'b1;
      result.has_ne = 1'b1;
      result.far_queue = east_field ? QUEUE_EF : QUEUE_ES;
      result.far_word = queue_word(y, east_width[11:0], south_height[11:0], dose, WORD_CORNER_SIDE, east_phase,
                                   east_phase || !north_phase, east_field ? 6'd0 : column + 6'd1, row,
                                   east_offset);
      if (north_field) begin
        result.ne_queue = QUEUE_NF;
        result.ne_word = queue_word(east_field ? east_x - seam_x : east_x, east_width[11:0], north_height[11:0],
                                    dose, WORD_CORNER_NE, east_phase, east_phase || north_phase,
                                    east_field ? 6'd0 : column + 6'd1,
                                    east_field ? field_column + 6'd1 : field_column, north_offset);
      end else if (east_field) begin
        result.ne_queue = QUEUE_EF;
        result.ne_word = queue_word(north_y, east_width[11:0], north_height[11:0], dose, WORD_CORNER_NE,
                                    east_phase, east_phase || north_phase, 6'd0, row + 6'd1, east_offset);
      end else begin
        result.ne_queue = QUEUE_NS;
        result.ne_word = queue_word(east_x, east_width[11:0], north_height[11:0], dose, WORD_CORNER_NE,
                                    east_phase, east_phase || north_phase, column + 6'd1, row + 6'd1,
                                    north_offset);
      end
    end
    return result;
  endfunction

  // merge head status

  function automatic logic [1:0] compare_position(input logic [5:0] target_column, input logic [5:0] target_row,
                                                   input logic [5:0] column, input logic [5:0] row);
    if ({target_row, target_column} == {row, column}) return HEAD_DUE;
    if ({target_row, target_column} < {row, column}) return HEAD_STALE;
    return HEAD_LATER;
  endfunction

  function automatic logic [1:0] head_status(input logic [1:0] queue, input logic [63:0] word, input logic old,
                                              input position_t position, input logic marker_waiting,
                                              input logic marker_field_start, input position_t marker);
    logic [5:0] target_column;
    logic [5:0] target_row;
    logic [5:0] compare_column;
    logic [5:0] compare_row;
    logic [1:0] base;
    logic ordinary_rule;
    target_column = word[53:48];
    target_row = word[59:54];
    compare_column = target_column;
    compare_row = target_row;
    ordinary_rule = 1'b0;
    case (queue)
      QUEUE_ES, QUEUE_NS: begin
        base = compare_position(target_column, target_row, position.column, position.row);
        ordinary_rule = 1'b1;
      end
      QUEUE_EF: begin
        compare_column = 6'd0;
        base = old ? compare_position(6'd0, target_row, position.column, position.row) : HEAD_LATER;
        ordinary_rule = old;
      end
      default: begin
        // the target row field holds the target field's column
        compare_row = 6'd0;
        if (!old) begin
          base = HEAD_LATER;
        end else if (target_row == position.field_column) begin
          base = compare_position(target_column, 6'd0, position.column, position.row);
          ordinary_rule = 1'b1;
        end else begin
          base = target_row < position.field_column ? HEAD_STALE : HEAD_LATER;
        end
      end
    endcase
    if (base != HEAD_LATER || !marker_waiting) return base;

    if (!marker_field_start) begin
      if (ordinary_rule && compare_position(compare_column, compare_row, marker.column, marker.row) == HEAD_STALE)
        return HEAD_STALE;
      return HEAD_LATER;
    end

    case (queue)
      QUEUE_ES, QUEUE_NS: return HEAD_STALE;
      QUEUE_EF: begin
        if (old) return HEAD_STALE;
        if (marker.field_row == position.field_row && {1'b0, marker.field_column} == {1'b0, position.field_column} + 7'd1)
          return HEAD_LATER;
        return HEAD_STALE;
      end
      default: begin
        if (old) return (marker.field_row == position.field_row && target_row >= marker.field_column) ? HEAD_LATER : HEAD_STALE;
        if (marker.field_row == position.field_row) return HEAD_LATER;
        if ({1'b0, marker.field_row} == {1'b0, position.field_row} + 7'd1 && target_row >= marker.field_column)
          return HEAD_LATER;
        return HEAD_STALE;
      end
    endcase
  endfunction

  function automatic logic [2:0] released_kind(input logic [1:0] queue, input logic [1:0] word_kind);
    case (word_kind)
      WORD_HALF: return PIECE_FAR;
      WORD_CORNER_SIDE: return is_east_queue(queue) ? PIECE_SE : PIECE_NW;
      WORD_CORNER_NE: return PIECE_NE;
      default: return PIECE_WHOLE;
    endcase
  endfunction

  function automatic logic [1:0] released_seam(input logic [1:0] queue, input logic [1:0] word_kind);
    case (word_kind)
      WORD_HALF: return is_east_queue(queue) ? SEAM_VERTICAL : SEAM_HORIZONTAL;
      WORD_FOLDED: return SEAM_NONE;
      default: return SEAM_VERTICAL;
    endcase
  endfunction

  // stage 8 release of a parked piece
  function automatic logic [63:0] release_record(input logic [1:0] queue, input logic [63:0] word,
                                                 input logic [11:0] pitch);
    logic [17:0] boundary;
    logic [15:0] fixed;
    if (is_east_queue(queue)) boundary = {12'd0, word[53:48]} * {6'd0, pitch};
    else if (queue == QUEUE_NS) boundary = {12'd0, word[59:54]} * {6'd0, pitch};
    else boundary = 18'd0;
    fixed = boundary[15:0] - {12'd0, word[63:60]};
    if (is_east_queue(queue)) return shot_record(fixed, word[15:0], word[27:16], word[39:28], word[43:40]);
    return shot_record(word[15:0], fixed, word[27:16], word[39:28], word[43:40]);
  endfunction

  function automatic logic [8:0] grid_address(input logic [1:0] seam, input logic [63:0] record);
    if (seam == SEAM_HORIZONTAL) return {1'b1, record[15:8]};
    return {1'b0, record[31:24]};
  endfunction

  // resets

  logic core_reset_first;
  logic core_reset_second;
  logic core_rst_n;
  logic apb_reset_first;
  logic apb_reset_second;
  logic apb_rst_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_first <= 1'b0;
      core_reset_second <= 1'b0;
    end else begin
      core_reset_first <= 1'b1;
      core_reset_second <= core_reset_first;
    end
  end

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_reset_first <= 1'b0;
      apb_reset_second <= 1'b0;
    end else begin
      apb_reset_first <= 1'b1;
      apb_reset_second <= apb_reset_first;
    end
  end

  assign core_rst_n = test_mode ? rst_core_n : core_reset_second;
  assign apb_rst_n = test_mode ? rst_apb_n : apb_reset_second;

  // core state

  settings_t settings;
  logic core_alive;
  logic settings_committed;
  logic settings_commit;
  logic settings_wanted;

  logic [63:0] input_entry [2];
  logic input_head;
  logic [1:0] input_count;

  logic s2_valid;
  logic [63:0] s2_data;
  logic s3_valid;
  logic [63:0] s3_data;
  place_t place;
  logic s4_valid;
  front_t s4_record;
  logic s4_second;
  logic s4_stalled;
  logic s5_valid;
  split_t s5_entry;
  logic skid_valid;
  routed_t skid_entry;
  logic s6_valid;
  routed_t s6_entry;

  logic record_valid [TRACKER_ENTRIES];
  logic [6:0] record_key [TRACKER_ENTRIES];
  logic [15:0] record_end [TRACKER_ENTRIES];
  logic record_phase [TRACKER_ENTRIES];
  logic [5:0] record_age [TRACKER_ENTRIES];
  logic backing_valid [LINES];
  logic [15:0] backing_end [LINES];
  logic backing_phase [LINES];
  logic [5:0] tracker_row;

  // router side
  logic [8:0] tail_slot [4];
  logic launch_valid [4];
  logic [63:0] launch_word [4];

  // queue bodies
  logic [63:0] queue_memory [4][512];
  logic enqueue_valid [4];
  logic [63:0] enqueue_word [4];
  logic [8:0] write_pointer [4];
  logic [8:0] read_pointer [4];
  logic credit_capture [4];
  logic [3:0] credit_count [4];
  logic read_valid [4];
  logic [8:0] read_address [4];
  logic capture_valid [4];
  logic [63:0] capture_word [4];

  // refill transport, two registers for the field queues
  logic transport_valid [4][2];
  logic [63:0] transport_word [4][2];

  // head stores and queue status at the merge
  logic [63:0] head_word [4][HEAD_DEPTH];
  logic [2:0] head_read [4];
  logic [3:0] head_count [4];
  logic [8:0] head_slot [4];
  logic credit_launch [4];
  logic [9:0] occupancy [4];
  logic full [4];
  logic [9:0] fresh_count [4];
  logic droppable [4];
  logic [9:0] old_count [4];
  logic void_word [512];

  position_t position;
  logic [3:0] merge_epoch;
  logic hold_valid;
  logic [1:0] hold_queue;
  logic [63:0] hold_word;

  logic [31:0] grid [512];
  logic stage_valid [2][8:11];
  lane_record_t stage_record [2][8:11];
  logic [31:0] macro_out [2];
  logic [31:0] capture [2];
  logic signed [23:0] stage_product [2];
  logic [15:0] stage_offset [2];

  output_entry_t output_entry [2][OUTPUT_DEPTH];
  logic [2:0] output_read [2];
  logic [2:0] output_count [2];
  logic [3:0] accepted_marker_epoch;

  // stage 1 input buffer

  logic front_advance;
  logic front_shift;
  logic input_push;
  logic input_pop;
  logic [1:0] input_count_next;

  assign input_push = shot_valid && shot_ready;
  assign input_pop = front_shift && input_count != 2'd0;
  assign input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_head <= 1'b0;
      input_count <= 2'd0;
      shot_ready <= 1'b0;
    end else begin
      if (input_push) input_entry[input_head ^ input_count[0]] <= shot_data;
      if (input_pop) input_head <= !input_head;
      input_count <= input_count_next;
      shot_ready <= input_count_next < 2'd2 && settings_committed;
      if (trace && input_push)
        $display("model %0t accept %016h", $time, shot_data);
    end
  end

  // stage 4 seam tracker lookup

  logic tracker_active;
  logic tracker_north;
  logic [6:0] tracker_key;
  int tracker_line;
  logic [15:0] cut_start;
  logic [15:0] cut_end;
  logic tracker_hit;
  int hit_index;
  int free_index;
  int victim_index;
  logic tracker_full;
  logic tracker_stall;
  logic tracker_phase;

  always_comb begin
    int victim_age;
    tracker_active = s4_valid && (s4_record.cut_east || s4_record.cut_north);
    tracker_north = s4_record.cut_north && (!s4_record.cut_east || s4_second);
    tracker_key = tracker_north ? {1'b1, s4_record.place.row} : {1'b0, s4_record.place.column};
    tracker_line = tracker_north ? NORTH_LINE : int'(s4_record.place.column);
    cut_start = tracker_north ? s4_record.data[15:0] : s4_record.data[31:16];
    cut_end = tracker_north ? s4_record.data[15:0] + {4'd0, s4_record.data[43:32]}
                            : s4_record.data[31:16] + {4'd0, s4_record.data[55:44]};
    tracker_hit = 1'b0;
    hit_index = 0;
    free_index = -1;
    victim_index = 0;
    victim_age = -1;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (record_valid[i] && record_key[i] == tracker_key && !tracker_hit) begin
        tracker_hit = 1'b1;
        hit_index = i;
      end
      if (!record_valid[i] && free_index < 0) free_index = i;
      if (record_valid[i] && int'(record_age[i]) > victim_age) begin
        victim_age = int'(record_age[i]);
        victim_index = i;
      end
    end
    tracker_full = free_index < 0;
    tracker_stall = tracker_active && !tracker_hit && !s4_stalled && (tracker_full || backing_valid[tracker_line]);
    if (tracker_hit)
      tracker_phase = cut_start == record_end[hit_index] ? !record_phase[hit_index] : 1'b0;
    else if (s4_stalled && backing_valid[tracker_line])
      tracker_phase = cut_start == backing_end[tracker_line] ? !backing_phase[tracker_line] : 1'b0;
    else
      tracker_phase = 1'b0;
  end

  // router and merge

  logic [3:0] credit0_free;
  logic [3:0] credit1_free;
  logic credit0;
  logic credit1;
  logic [1:0] status [4];
  logic [1:0] base_status [4];
  logic marker_waiting;
  logic marker_field_start;
  logic void_target;
  position_t marker_position;
  logic router_has_far;
  logic [1:0] router_queue;
  logic [63:0] router_word;
  logic router_full;
  logic router_stall;
  logic router_drop;
  logic router_enqueue;
  logic live_present;
  logic marker_pass;
  logic live_take;
  logic queues_clear;
  logic drain [4];
  logic lane1_head;
  logic [1:0] lane1_queue;
  logic lane0_head;
  logic [1:0] lane0_queue;
  logic pop [4];
  logic s6_leaves;
  logic s5_moves;

  always_comb begin
    credit0_free = 4'(OUTPUT_DEPTH) - {1'b0, output_count[0]};
    credit1_free = 4'(OUTPUT_DEPTH) - {1'b0, output_count[1]};
    for (int s = 8; s <= 11; s++) begin
      credit0_free = credit0_free - {3'd0, stage_valid[0][s]};
      credit1_free = credit1_free - {3'd0, stage_valid[1][s]};
    end
    credit0 = credit0_free != 4'd0 && !credit0_free[3];
    credit1 = credit1_free != 4'd0 && !credit1_free[3];
  end

  logic stage6_marker;

  always_comb begin
    stage6_marker = s6_valid && s6_entry.live && s6_entry.live_marker;
    marker_field_start = s6_entry.live_data[60];
    marker_position.column = s6_entry.live_data[5:0];
    marker_position.row = s6_entry.live_data[21:16];
    marker_position.field_column = marker_field_start ? s6_entry.live_data[37:32] : position.field_column;
    marker_position.field_row = marker_field_start ? s6_entry.live_data[49:44] : position.field_row;

    // a north-east piece that enters NF with a field-start marker whose field row is neither the
    // position's nor the next, or from field column 63, has no field left to open
    void_target = position.field_column == 6'd63
               || !(marker_position.field_row == position.field_row
                    || {1'b0, marker_position.field_row} == {1'b0, position.field_row} + 7'd1);

    for (int q = 0; q < 4; q++) begin
      if (head_count[q] == 4'd0) base_status[q] = HEAD_NONE;
      else if (q == int'(QUEUE_NF) && void_word[head_slot[q]]) base_status[q] = HEAD_STALE;
      else base_status[q] = head_status(2'(q), head_word[q][head_read[q]], old_count[q] != 10'd0, position,
                                        1'b0, 1'b0, marker_position);
    end

    // full-queue rule from the registered flags
    if (stage6_marker) begin
      router_has_far = hold_valid;
      router_queue = hold_queue;
      router_word = hold_word;
    end else begin
      router_has_far = s6_valid && s6_entry.has_far;
      router_queue = s6_entry.far_queue;
      router_word = s6_entry.far_word;
    end
    router_full = full[router_queue];
    router_stall = router_has_far && router_full && !droppable[router_queue];
    router_drop = router_has_far && router_full && droppable[router_queue];
    router_enqueue = router_has_far && !router_full;

    // a record held by the router is not offered to the merge
    live_present = s6_valid && s6_entry.live && !router_stall;
    marker_waiting = live_present && s6_entry.live_marker;

    for (int q = 0; q < 4; q++) begin
      if (head_count[q] == 4'd0) status[q] = HEAD_NONE;
      else if (q == int'(QUEUE_NF) && void_word[head_slot[q]]) status[q] = HEAD_STALE;
      else status[q] = head_status(2'(q), head_word[q][head_read[q]], old_count[q] != 10'd0, position,
                                   marker_waiting, marker_field_start, marker_position);
    end

    queues_clear = 1'b1;
    for (int q = 0; q < 4; q++) begin
      drain[q] = status[q] == HEAD_STALE;
      if (occupancy[q] != 10'd0 && status[q] != HEAD_LATER && (marker_field_start || occupancy[q] != fresh_count[q]))
        queues_clear = 1'b0;
    end
    marker_pass = marker_waiting && credit0 && queues_clear;
    live_take = live_present && !s6_entry.live_marker && credit0;

    lane1_head = 1'b0;
    lane1_queue = 2'd0;
    if (credit1 && !marker_pass) begin
      for (int q = 0; q < 4; q++) begin
        if (!lane1_head && status[q] == HEAD_DUE) begin
          lane1_head = 1'b1;
          lane1_queue = 2'(q);
        end
      end
    end
    lane0_head = 1'b0;
    lane0_queue = 2'd0;
    if (credit0 && (!live_present || (marker_waiting && !marker_pass))) begin
      for (int q = 0; q < 4; q++) begin
        if (!lane0_head && status[q] == HEAD_DUE && !(lane1_head && lane1_queue == 2'(q))) begin
          lane0_head = 1'b1;
          lane0_queue = 2'(q);
        end
      end
    end
    for (int q = 0; q < 4; q++)
      pop[q] = drain[q] || (lane1_head && lane1_queue == 2'(q)) || (lane0_head && lane0_queue == 2'(q));

    if (!s6_valid) s6_leaves = 1'b1;
    else if (s6_entry.live) s6_leaves = marker_pass || live_take;
    else s6_leaves = !router_stall;

    front_advance = !skid_valid;
    s5_moves = !(s4_valid && s4_second && tracker_stall);
    front_shift = front_advance && (!s4_valid || (!tracker_stall && (!(s4_record.cut_east && s4_record.cut_north) || s4_second)));
  end

  // stages 2 to 6 and the tracker tables

  routed_t split_now;
  logic hold_load;
  assign split_now = split(s5_entry, tracker_phase, settings.overlap);
  assign hold_load = s6_valid && s6_leaves && s6_entry.has_ne;

  // stage 6 and the skid register in front of it
  logic s5_leaves;
  assign s5_leaves = front_advance && s5_valid && s5_moves;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else if (s6_leaves) begin
      s6_valid <= skid_valid || s5_leaves;
      s6_entry <= skid_valid ? skid_entry : split_now;
      skid_valid <= 1'b0;
    end else if (s5_leaves) begin
      skid_valid <= 1'b1;
      skid_entry <= split_now;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_second <= 1'b0;
      s4_stalled <= 1'b0;
      s5_valid <= 1'b0;
      place <= '0;
      tracker_row <= 6'd0;
      for (int i = 0; i < TRACKER_ENTRIES; i++) record_valid[i] <= 1'b0;
      for (int l = 0; l < LINES; l++) backing_valid[l] <= 1'b0;
    end else if (front_advance) begin
      // stage 5
      if (s4_valid && s4_second) begin
        if (!tracker_stall) begin
          s5_valid <= 1'b1;
          s5_entry.record <= s4_record;
          s5_entry.part <= PART_SECOND;
          s5_entry.phase <= s5_entry.phase;
          s5_entry.north_phase <= tracker_phase;
        end
      end else if (s4_valid && !tracker_stall) begin
        s5_valid <= 1'b1;
        s5_entry.record <= s4_record;
        s5_entry.part <= (s4_record.cut_east && s4_record.cut_north) ? PART_FIRST : PART_SINGLE;
        s5_entry.phase <= tracker_phase;
        s5_entry.north_phase <= 1'b0;
      end else begin
        s5_valid <= 1'b0;
      end

      // tracker write
      if (tracker_active && tracker_stall) begin
        if (tracker_full) begin
          automatic int victim_line = record_key[victim_index][6] ? NORTH_LINE : int'(record_key[victim_index][5:0]);
          backing_valid[victim_line] <= 1'b1;
          backing_end[victim_line] <= record_end[victim_index];
          backing_phase[victim_line] <= record_phase[victim_index];
          record_valid[victim_index] <= 1'b0;
        end
        s4_stalled <= 1'b1;
      end else if (tracker_active) begin
        if (tracker_hit) begin
          for (int j = 0; j < TRACKER_ENTRIES; j++)
            if (record_valid[j] && j != hit_index && record_age[j] < record_age[hit_index])
              record_age[j] <= record_age[j] + 6'd1;
          record_age[hit_index] <= 6'd0;
          record_end[hit_index] <= cut_end;
          record_phase[hit_index] <= tracker_phase;
        end else begin
          for (int j = 0; j < TRACKER_ENTRIES; j++)
            if (record_valid[j]) record_age[j] <= record_age[j] + 6'd1;
          record_valid[free_index] <= 1'b1;
          record_key[free_index] <= tracker_key;
          record_age[free_index] <= 6'd0;
          record_end[free_index] <= cut_end;
          record_phase[free_index] <= tracker_phase;
          if (s4_stalled) backing_valid[tracker_line] <= 1'b0;
        end
        s4_stalled <= 1'b0;
      end

      // row and field rules
      if (s4_valid && s4_record.marker) begin
        if (s4_record.field_start) begin
          for (int i = 0; i < TRACKER_ENTRIES; i++) record_valid[i] <= 1'b0;
          for (int l = 0; l < LINES; l++) backing_valid[l] <= 1'b0;
        end else if (s4_record.place.row != tracker_row) begin
          for (int i = 0; i < TRACKER_ENTRIES; i++) begin
            if (record_valid[i] && record_key[i] == {1'b1, tracker_row}) begin
              record_valid[i] <= 1'b0;
              for (int j = 0; j < TRACKER_ENTRIES; j++)
                if (record_valid[j] && record_age[j] > record_age[i]) record_age[j] <= record_age[j] - 6'd1;
            end
          end
          backing_valid[NORTH_LINE] <= 1'b0;
        end
        tracker_row <= s4_record.place.row;
      end

      // stages 2 to 4
      if (front_shift) begin
        s4_valid <= s3_valid;
        s4_record <= classify(s3_data, place, settings);
        s4_second <= 1'b0;
        s3_valid <= s2_valid;
        s3_data <= s2_data;
        if (s2_valid && s2_data[59:56] == SHAPE_MARKER) place <= marker_place(s2_data, place, settings);
        s2_valid <= input_count != 2'd0;
        s2_data <= input_entry[input_head];
      end else if (s4_valid && !tracker_stall && s4_record.cut_east && s4_record.cut_north) begin
        s4_second <= 1'b1;
      end
    end
  end

  // boundary queues

  logic read_issue [4];
  logic enqueue_now;
  logic drop_now;

  always_comb
    for (int q = 0; q < 4; q++)
      read_issue[q] = write_pointer[q] != read_pointer[q] && (credit_count[q] != 4'd0 || credit_capture[q]);

  assign enqueue_now = s6_valid && s6_leaves && router_enqueue;
  assign drop_now = s6_valid && s6_leaves && router_drop;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int q = 0; q < 4; q++) begin
        tail_slot[q] <= 9'd0;
        launch_valid[q] <= 1'b0;
        enqueue_valid[q] <= 1'b0;
        write_pointer[q] <= 9'd0;
        read_pointer[q] <= 9'd0;
        credit_capture[q] <= 1'b0;
        credit_count[q] <= 4'(HEAD_DEPTH);
        read_valid[q] <= 1'b0;
        capture_valid[q] <= 1'b0;
        transport_valid[q][0] <= 1'b0;
        transport_valid[q][1] <= 1'b0;
        head_read[q] <= 3'd0;
        head_count[q] <= 4'd0;
        head_slot[q] <= 9'd0;
        credit_launch[q] <= 1'b0;
        occupancy[q] <= 10'd0;
        full[q] <= 1'b0;
        fresh_count[q] <= 10'd0;
        droppable[q] <= 1'b0;
        old_count[q] <= 10'd0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        automatic int depth = queue_depth(q);
        automatic int last = depth == 512 ? 1 : 0;
        automatic logic enqueue_here = enqueue_now && router_queue == 2'(q);
        automatic logic written = transport_valid[q][last];
        automatic logic [9:0] occupancy_next = occupancy[q] + {9'd0, enqueue_here} - {9'd0, pop[q]};

        // router: tail slot and enqueue launch register
        launch_valid[q] <= enqueue_here;
        if (enqueue_here) begin
          launch_word[q] <= router_word;
          tail_slot[q] <= 9'((int'(tail_slot[q]) + 1) % depth);
        end
        if (enqueue_here && q == int'(QUEUE_NF))
          void_word[tail_slot[q]] <= marker_pass && marker_field_start && void_target;

        // body: enqueue register and macro write
        enqueue_valid[q] <= launch_valid[q];
        enqueue_word[q] <= launch_word[q];
        if (enqueue_valid[q]) begin
          queue_memory[q][write_pointer[q]] <= enqueue_word[q];
          write_pointer[q] <= 9'((int'(write_pointer[q]) + 1) % depth);
        end

        // body: credits and refill read
        credit_capture[q] <= credit_launch[q];
        credit_count[q] <= credit_count[q] + {3'd0, credit_capture[q]} - {3'd0, read_issue[q]};
        read_valid[q] <= read_issue[q];
        read_address[q] <= read_pointer[q];
        if (read_issue[q]) read_pointer[q] <= 9'((int'(read_pointer[q]) + 1) % depth);
        capture_valid[q] <= read_valid[q];
        capture_word[q] <= queue_memory[q][read_address[q]];

        // transport
        transport_valid[q][0] <= capture_valid[q];
        transport_word[q][0] <= capture_word[q];
        transport_valid[q][1] <= last == 1 && transport_valid[q][0];
        transport_word[q][1] <= transport_word[q][0];

        // head store
        if (written) head_word[q][3'(head_read[q] + head_count[q][2:0])] <= transport_word[q][last];
        if (pop[q]) begin
          head_read[q] <= head_read[q] + 3'd1;
          head_slot[q] <= 9'((int'(head_slot[q]) + 1) % depth);
        end
        head_count[q] <= head_count[q] + {3'd0, written} - {3'd0, pop[q]};
        credit_launch[q] <= pop[q];

        // queue status
        occupancy[q] <= occupancy_next;
        full[q] <= int'(occupancy_next) == depth;
        // the piece that a field-start marker enqueues targets that marker's subfield or an earlier one
        if (marker_pass)
          fresh_count[q] <= marker_field_start ? 10'd0 : {9'd0, enqueue_here};
        else
          fresh_count[q] <= fresh_count[q] + {9'd0, enqueue_here} - {9'd0, pop[q] && fresh_count[q] == occupancy[q]};
        droppable[q] <= base_status[q] == HEAD_LATER && !pop[q] && !marker_pass;

        // old entries, counted after the field-start marker's own edge
        if (marker_pass && marker_field_start && q == int'(QUEUE_EF))
          old_count[q] <= occupancy_next;
        else if (marker_pass && marker_field_start && q == int'(QUEUE_NF) && marker_position.field_row != position.field_row)
          old_count[q] <= occupancy_next;
        else if (pop[q] && old_count[q] != 10'd0)
          old_count[q] <= old_count[q] - 10'd1;
      end
    end
  end

  // merge position, epochs and the north-east hold register

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      position <= '0;
      merge_epoch <= 4'd0;
      hold_valid <= 1'b0;
    end else begin
      if (marker_pass) begin
        position <= marker_position;
        merge_epoch <= merge_epoch + 4'd1;
      end
      if (s6_valid && s6_leaves && marker_waiting) hold_valid <= 1'b0;
      if (hold_load && !hold_valid) begin
        hold_valid <= 1'b1;
        hold_queue <= s6_entry.ne_queue;
        hold_word <= s6_entry.ne_word;
      end
    end
  end

  // records sent by the merge

  lane_record_t merge_record [2];
  logic merge_send [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      merge_send[l] = 1'b0;
      merge_record[l] = '0;
      merge_record[l].epoch = merge_epoch;
    end
    if (marker_pass || live_take) begin
      merge_send[0] = 1'b1;
      merge_record[0].data = s6_entry.live_data;
      merge_record[0].marker = s6_entry.live_marker;
      merge_record[0].seam = s6_entry.live_seam;
      merge_record[0].overlap = s6_entry.live_overlap;
      merge_record[0].tag = {s6_entry.live_overlap, s6_entry.live_phase, s6_entry.live_kind, 11'd0};
      if (s6_entry.has_far) merge_record[0].tag[10:0] = {s6_entry.far_queue, tail_slot[s6_entry.far_queue]};
      if (marker_pass) merge_record[0].epoch = merge_epoch + 4'd1;
    end
    for (int l = 0; l < 2; l++) begin
      automatic logic take = l == 0 ? lane0_head : lane1_head;
      automatic logic [1:0] queue = l == 0 ? lane0_queue : lane1_queue;
      automatic logic [63:0] word = head_word[queue][head_read[queue]];
      if (take) begin
        merge_send[l] = 1'b1;
        merge_record[l].data = word;
        merge_record[l].released = 1'b1;
        merge_record[l].source = queue;
        merge_record[l].seam = released_seam(queue, word[45:44]);
        merge_record[l].overlap = word[47];
        merge_record[l].tag = {word[47], word[46], released_kind(queue, word[45:44]), queue,
                               head_slot[queue]};
      end
    end
  end

  // corrector lanes

  logic [63:0] stage8_data [2];
  logic [8:0] stage8_address [2];
  logic stage8_reads [2];

  logic calibration_pending;
  logic [8:0] calibration_address;
  logic [31:0] calibration_point;
  logic calibration_write;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      stage8_data[l] = stage_record[l][8].released
                     ? release_record(stage_record[l][8].source, stage_record[l][8].data, settings.pitch)
                     : stage_record[l][8].data;
      stage8_address[l] = grid_address(stage_record[l][8].seam, stage8_data[l]);
      stage8_reads[l] = stage_valid[l][8] && stage_record[l][8].seam != SEAM_NONE;
    end
    calibration_write = calibration_pending && !stage8_reads[0]
                     && !(stage8_reads[1] && stage8_address[1] == calibration_address);
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int l = 0; l < 2; l++)
        for (int s = 8; s <= 11; s++) stage_valid[l][s] <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        // stage 8
        stage_valid[l][8] <= merge_send[l];
        stage_record[l][8] <= merge_record[l];

        // stage 9, grid read taken
        stage_valid[l][9] <= stage_valid[l][8];
        stage_record[l][9] <= stage_record[l][8];
        stage_record[l][9].data <= stage8_data[l];
        stage_record[l][9].released <= 1'b0;
        if (stage8_reads[l]) macro_out[l] <= grid[stage8_address[l]];

        // stage 10, slope times the fine coordinate
        stage_valid[l][10] <= stage_valid[l][9];
        stage_record[l][10] <= stage_record[l][9];
        capture[l] <= macro_out[l];

        // stage 11
        stage_valid[l][11] <= stage_valid[l][10];
        stage_record[l][11] <= stage_record[l][10];
        stage_offset[l] <= capture[l][15:0];
        stage_product[l] <= $signed(capture[l][31:16])
                          * $signed({1'b0, stage_record[l][10].seam == SEAM_HORIZONTAL
                                                 ? stage_record[l][10].data[7:0]
                                                 : stage_record[l][10].data[23:16]});
      end
      if (calibration_write) grid[calibration_address] <= calibration_point;
    end
  end

  // stage 11 result
  output_entry_t corrected [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      automatic lane_record_t record = stage_record[l][11];
      automatic logic [15:0] correction = grid_correction(stage_offset[l], stage_product[l]);
      automatic logic [15:0] x = record.data[15:0];
      automatic logic [15:0] y = record.data[31:16];
      automatic logic [3:0] dose = record.data[63:60];
      corrected[l].tag = record.tag;
      corrected[l].epoch = record.epoch;
      corrected[l].marker = record.marker;
      if (record.marker) begin
        corrected[l].data = record.data;
      end else begin
        if (record.seam == SEAM_VERTICAL) x = x + correction;
        if (record.seam == SEAM_HORIZONTAL) y = y + correction;
        if (record.overlap) dose = saturate_dose(dose, settings.dose_adjust);
        x = x + settings.drift_x;
        y = y + settings.drift_y;
        corrected[l].data = {dose, record.data[59:32], y, x};
      end
    end
  end

  // output buffers and the marker barrier

  logic accept [2];
  output_entry_t head_next [2];
  logic head_next_valid [2];
  logic [3:0] accepted_marker_epoch_next;
  logic lane1_epoch_left;

  assign accept[0] = lane0_valid && lane0_ready;
  assign accept[1] = lane1_valid && lane1_ready;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      automatic logic [2:0] remaining = output_count[l] - {2'd0, accept[l]};
      automatic logic [2:0] first = 3'((int'(output_read[l]) + int'(accept[l])) % OUTPUT_DEPTH);
      head_next_valid[l] = remaining != 3'd0 || stage_valid[l][11];
      head_next[l] = remaining != 3'd0 ? output_entry[l][first] : corrected[l];
    end
    accepted_marker_epoch_next = accepted_marker_epoch;
    if (accept[0] && output_entry[0][output_read[0]].marker)
      accepted_marker_epoch_next = output_entry[0][output_read[0]].epoch;

    // lane-1 records of the epoch before the marker at lane 0's head
    lane1_epoch_left = 1'b0;
    for (int s = 8; s <= 11; s++)
      if (stage_valid[1][s] && stage_record[1][s].epoch == head_next[0].epoch - 4'd1) lane1_epoch_left = 1'b1;
    if (merge_send[1] && merge_record[1].epoch == head_next[0].epoch - 4'd1) lane1_epoch_left = 1'b1;
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (i < int'(output_count[1]) && !(i == 0 && accept[1])
          && output_entry[1][(int'(output_read[1]) + i) % OUTPUT_DEPTH].epoch == head_next[0].epoch - 4'd1)
        lane1_epoch_left = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int l = 0; l < 2; l++) begin
        output_read[l] <= 3'd0;
        output_count[l] <= 3'd0;
      end
      accepted_marker_epoch <= 4'd0;
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
      lane0_data <= '0;
      lane1_data <= '0;
      lane0_tag <= '0;
      lane1_tag <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (stage_valid[l][11])
          output_entry[l][(int'(output_read[l]) + int'(output_count[l])) % OUTPUT_DEPTH] <= corrected[l];
        if (accept[l]) output_read[l] <= 3'((int'(output_read[l]) + 1) % OUTPUT_DEPTH);
        output_count[l] <= output_count[l] + {2'd0, stage_valid[l][11]} - {2'd0, accept[l]};
      end
      accepted_marker_epoch <= accepted_marker_epoch_next;

      lane0_valid <= head_next_valid[0] && !(head_next[0].marker && lane1_epoch_left);
      lane0_data <= head_next[0].data;
      lane0_tag <= head_next[0].tag;
      lane1_valid <= head_next_valid[1] && head_next[1].epoch == accepted_marker_epoch_next;
      lane1_data <= head_next[1].data;
      lane1_tag <= head_next[1].tag;

      if (trace && accept[0]) $display("model %0t lane0 %016h tag %04h", $time, lane0_data, lane0_tag);
      if (trace && accept[1]) $display("model %0t lane1 %016h tag %04h", $time, lane1_data, lane1_tag);
    end
  end

  // status counters

  logic [15:0] count_shots;
  logic [15:0] count_markers;
  logic [15:0] count_oversized;
  logic [15:0] count_triangle;
  logic [15:0] count_reserved;
  logic [15:0] count_second_corner;
  logic [15:0] count_overflow [4];
  logic [15:0] count_stale [4];
  logic [15:0] count_replacements;
  logic [15:0] count_restores;
  logic sticky_input_error;
  logic sticky_overflow;
  logic sticky_stale;
  logic clear_counters;

  function automatic logic [15:0] bump(input logic [15:0] count, input logic event_now);
    return (event_now && count != 16'hFFFF) ? count + 16'd1 : count;
  endfunction

  logic event_oversized;
  logic event_triangle;
  logic event_reserved;
  logic event_second_corner;
  logic event_replacement;
  logic event_restore;
  logic event_overflow [4];

  always_comb begin
    automatic front_t leaving = classify(s3_data, place, settings);
    automatic logic leaves = front_shift && s3_valid;
    event_oversized = leaves && leaving.oversized;
    event_triangle = leaves && leaving.triangle;
    event_reserved = leaves && leaving.reserved_shape;
    event_second_corner = hold_load && hold_valid;
    event_replacement = front_advance && tracker_active && tracker_stall && tracker_full;
    event_restore = front_advance && tracker_active && !tracker_stall && !tracker_hit && s4_stalled
                 && backing_valid[tracker_line];
    for (int q = 0; q < 4; q++) event_overflow[q] = drop_now && router_queue == 2'(q);
  end

  typedef struct packed {
    logic shot;
    logic marker;
    logic oversized;
    logic triangle;
    logic reserved_shape;
    logic second_corner;
    logic replacement;
    logic restore;
    logic [3:0] overflow;
    logic [3:0] stale;
  } events_t;

  events_t events;

  // every event reaches its counter one cycle after its cause
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      events <= '0;
    end else begin
      events.shot <= input_push && shot_data[59:56] != SHAPE_MARKER;
      events.marker <= input_push && shot_data[59:56] == SHAPE_MARKER;
      events.oversized <= event_oversized;
      events.triangle <= event_triangle;
      events.reserved_shape <= event_reserved;
      events.second_corner <= event_second_corner;
      events.replacement <= event_replacement;
      events.restore <= event_restore;
      for (int q = 0; q < 4; q++) begin
        events.overflow[q] <= event_overflow[q];
        events.stale[q] <= drain[q];
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_shots <= '0;
      count_markers <= '0;
      count_oversized <= '0;
      count_triangle <= '0;
      count_reserved <= '0;
      count_second_corner <= '0;
      for (int q = 0; q < 4; q++) begin
        count_overflow[q] <= '0;
        count_stale[q] <= '0;
      end
      count_replacements <= '0;
      count_restores <= '0;
      sticky_input_error <= 1'b0;
      sticky_overflow <= 1'b0;
      sticky_stale <= 1'b0;
    end else if (clear_counters) begin
      // events of the commit cycle are lost with the clear
      count_shots <= '0;
      count_markers <= '0;
      count_oversized <= '0;
      count_triangle <= '0;
      count_reserved <= '0;
      count_second_corner <= '0;
      for (int q = 0; q < 4; q++) begin
        count_overflow[q] <= '0;
        count_stale[q] <= '0;
      end
      count_replacements <= '0;
      count_restores <= '0;
      sticky_input_error <= 1'b0;
      sticky_overflow <= 1'b0;
      sticky_stale <= 1'b0;
    end else begin
      count_shots <= bump(count_shots, events.shot);
      count_markers <= bump(count_markers, events.marker);
      count_oversized <= bump(count_oversized, events.oversized);
      count_triangle <= bump(count_triangle, events.triangle);
      count_reserved <= bump(count_reserved, events.reserved_shape);
      count_second_corner <= bump(count_second_corner, events.second_corner);
      for (int q = 0; q < 4; q++) begin
        count_overflow[q] <= bump(count_overflow[q], events.overflow[q]);
        count_stale[q] <= bump(count_stale[q], events.stale[q]);
      end
      count_replacements <= bump(count_replacements, events.replacement);
      count_restores <= bump(count_restores, events.restore);
      if (events.overflow != 4'd0) sticky_overflow <= 1'b1;
      if (events.stale != 4'd0) sticky_stale <= 1'b1;
      if (events.oversized || events.triangle || events.reserved_shape || events.second_corner)
        sticky_input_error <= 1'b1;
    end
  end

  // core side of the crossings

  logic settings_request_sync;
  logic calibration_request_sync;
  logic status_ack_sync;
  logic settings_request;
  logic calibration_request;
  logic status_request;
  logic settings_ack;
  logic calibration_ack;
  logic status_ack;
  logic [2:0] settings_receive;
  logic [2:0] calibration_receive;
  logic [1:0] status_send;
  settings_link_t settings_capture;
  calib_link_t calibration_capture;
  logic last_clear;
  logic [31:0] status_payload [9];
  settings_link_t settings_payload;
  calib_link_t calibration_payload;

  logic [1:0] settings_request_meta;
  logic [1:0] calibration_request_meta;
  logic [1:0] status_ack_meta;

  assign settings_request_sync = settings_request_meta[1];
  assign calibration_request_sync = calibration_request_meta[1];
  assign status_ack_sync = status_ack_meta[1];
  assign settings_commit = settings_receive == RECEIVE_CHECK3 && settings_request_sync;
  assign clear_counters = settings_commit && settings_capture.clear != last_clear;
  assign settings_wanted = core_alive && !settings_committed;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      settings_committed <= 1'b0;
      settings <= '{pitch: 12'h400, last_column: 6'd63, last_row: 6'd63, overlap: 4'd0, dose_adjust: 4'd0,
                    drift_x: 16'd0, drift_y: 16'd0};
      last_clear <= 1'b0;
      settings_request_meta <= 2'b00;
      calibration_request_meta <= 2'b00;
      status_ack_meta <= 2'b00;
      settings_receive <= RECEIVE_IDLE;
      calibration_receive <= RECEIVE_IDLE;
      settings_ack <= 1'b0;
      calibration_ack <= 1'b0;
      calibration_pending <= 1'b0;
      status_send <= SEND_IDLE;
      status_request <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      settings_request_meta <= {settings_request_meta[0], settings_request};
      calibration_request_meta <= {calibration_request_meta[0], calibration_request};
      status_ack_meta <= {status_ack_meta[0], status_ack};

      // settings receiver
      case (settings_receive)
        RECEIVE_IDLE: begin
          if (settings_request_sync) begin
            settings_capture <= settings_payload;
            settings_receive <= RECEIVE_CHECK1;
          end
        end
        RECEIVE_CHECK1, RECEIVE_CHECK2: begin
          if (!settings_request_sync) settings_receive <= RECEIVE_IDLE;
          else settings_receive <= settings_receive + 3'd1;
        end
        RECEIVE_CHECK3: begin
          if (!settings_request_sync) begin
            settings_receive <= RECEIVE_IDLE;
          end else begin
            settings <= settings_capture.settings;
            last_clear <= settings_capture.clear;
            settings_committed <= 1'b1;
            settings_ack <= 1'b1;
            settings_receive <= RECEIVE_ACK;
          end
        end
        default: begin
          if (!settings_request_sync) begin
            settings_ack <= 1'b0;
            settings_receive <= RECEIVE_IDLE;
          end
        end
      endcase

      // calibration receiver, acknowledged once the point is written
      case (calibration_receive)
        RECEIVE_IDLE: begin
          if (calibration_request_sync) begin
            calibration_capture <= calibration_payload;
            calibration_receive <= RECEIVE_CHECK1;
          end
        end
        RECEIVE_CHECK1, RECEIVE_CHECK2: begin
          if (!calibration_request_sync) calibration_receive <= RECEIVE_IDLE;
          else calibration_receive <= calibration_receive + 3'd1;
        end
        RECEIVE_CHECK3: begin
          if (!calibration_request_sync) begin
            calibration_receive <= RECEIVE_IDLE;
          end else begin
            calibration_pending <= 1'b1;
            calibration_address <= calibration_capture.address;
            calibration_point <= calibration_capture.point;
            calibration_receive <= RECEIVE_PENDING;
          end
        end
        RECEIVE_PENDING: begin
          if (calibration_write) begin
            calibration_pending <= 1'b0;
            calibration_ack <= 1'b1;
            calibration_receive <= RECEIVE_ACK;
          end
        end
        default: begin
          if (!calibration_request_sync) begin
            calibration_ack <= 1'b0;
            calibration_receive <= RECEIVE_IDLE;
          end
        end
      endcase

      // status sender
      case (status_send)
        SEND_IDLE: begin
          status_payload[0] <= {28'd0, settings_committed, sticky_stale, sticky_overflow, sticky_input_error};
          status_payload[1] <= {count_markers, count_shots};
          status_payload[2] <= {count_triangle, count_oversized};
          status_payload[3] <= {count_second_corner, count_reserved};
          status_payload[4] <= {count_overflow[QUEUE_NS], count_overflow[QUEUE_ES]};
          status_payload[5] <= {count_overflow[QUEUE_NF], count_overflow[QUEUE_EF]};
          status_payload[6] <= {count_stale[QUEUE_NS], count_stale[QUEUE_ES]};
          status_payload[7] <= {count_stale[QUEUE_NF], count_stale[QUEUE_EF]};
          status_payload[8] <= {count_restores, count_replacements};
          status_request <= 1'b1;
          status_send <= SEND_REQUEST;
        end
        SEND_REQUEST: begin
          if (status_ack_sync) begin
            status_request <= 1'b0;
            status_send <= SEND_WAIT;
          end
        end
        default: begin
          if (!status_ack_sync) status_send <= SEND_IDLE;
        end
      endcase
    end
  end

  // APB domain

  logic [11:0] grid_pitch;
  logic [5:0] grid_last_column;
  logic [5:0] grid_last_row;
  logic [3:0] seam_overlap;
  logic [3:0] seam_dose_adjust;
  logic [15:0] drift_x;
  logic [15:0] drift_y;
  logic [8:0] cal_address;
  logic clear_request;
  logic settings_pending;
  logic [1:0] settings_send;
  logic [1:0] calibration_send;
  logic [2:0] status_receive;
  logic [31:0] status_capture [9];
  logic [31:0] status_copy [9];

  logic [1:0] core_alive_meta;
  logic [1:0] settings_wanted_meta;
  logic [1:0] settings_ack_meta;
  logic [1:0] calibration_ack_meta;
  logic [1:0] status_request_meta;
  logic core_alive_sync;
  logic settings_wanted_sync;
  logic settings_ack_sync;
  logic calibration_ack_sync;
  logic status_request_sync;

  assign core_alive_sync = core_alive_meta[1];
  assign settings_wanted_sync = settings_wanted_meta[1];
  assign settings_ack_sync = settings_ack_meta[1];
  assign calibration_ack_sync = calibration_ack_meta[1];
  assign status_request_sync = status_request_meta[1];

  assign settings_payload.settings = '{pitch: grid_pitch, last_column: grid_last_column, last_row: grid_last_row,
                                       overlap: seam_overlap, dose_adjust: seam_dose_adjust,
                                       drift_x: drift_x, drift_y: drift_y};
  assign settings_payload.clear = clear_request;

  logic settings_start;
  assign settings_start = settings_send == SEND_IDLE && core_alive_sync && (settings_pending || settings_wanted_sync);

  // access decode
  logic [9:0] word_address;
  logic decode;
  logic complete;
  logic known_address;
  logic core_register;
  logic settings_register;
  logic [31:0] read_value;

  assign word_address = apb_paddr[11:2];
  assign decode = apb_psel && (!apb_penable || !apb_pready);
  assign complete = apb_psel && apb_penable && apb_pready;
  assign known_address = word_address <= 10'd16;
  assign core_register = word_address >= 10'd7 && word_address <= 10'd15;
  assign settings_register = word_address >= 10'd1 && word_address <= 10'd3;

  always_comb begin
    case (word_address)
      10'd0: read_value = ID_VALUE;
      10'd1: read_value = {2'd0, grid_last_row, 2'd0, grid_last_column, 4'd0, grid_pitch};
      10'd2: read_value = {24'd0, seam_dose_adjust, seam_overlap};
      10'd3: read_value = {drift_y, drift_x};
      10'd4: read_value = {23'd0, cal_address};
      10'd16: read_value = {30'd0, !core_alive_sync, settings_send != SEND_IDLE};
      default: read_value = core_register ? status_copy[4'(word_address - 10'd7)] : 32'd0;
    endcase
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      grid_pitch <= 12'h400;
      grid_last_column <= 6'd63;
      grid_last_row <= 6'd63;
      seam_overlap <= 4'd0;
      seam_dose_adjust <= 4'd0;
      drift_x <= 16'd0;
      drift_y <= 16'd0;
      cal_address <= 9'd0;
      clear_request <= 1'b0;
      settings_pending <= 1'b0;
      settings_send <= SEND_IDLE;
      settings_request <= 1'b0;
      calibration_send <= SEND_IDLE;
      calibration_request <= 1'b0;
      status_receive <= RECEIVE_IDLE;
      status_ack <= 1'b0;
      for (int i = 0; i < 9; i++) status_copy[i] <= 32'd0;
      core_alive_meta <= 2'b00;
      settings_wanted_meta <= 2'b00;
      settings_ack_meta <= 2'b00;
      calibration_ack_meta <= 2'b00;
      status_request_meta <= 2'b00;
      apb_pready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      core_alive_meta <= {core_alive_meta[0], core_alive};
      settings_wanted_meta <= {settings_wanted_meta[0], settings_wanted};
      settings_ack_meta <= {settings_ack_meta[0], settings_ack};
      calibration_ack_meta <= {calibration_ack_meta[0], calibration_ack};
      status_request_meta <= {status_request_meta[0], status_request};

      // settings sender
      case (settings_send)
        SEND_IDLE: begin
          if (settings_start) begin
            settings_request <= 1'b1;
            settings_pending <= 1'b0;
            settings_send <= SEND_REQUEST;
          end
        end
        SEND_REQUEST: begin
          if (!core_alive_sync) begin
            settings_request <= 1'b0;
            settings_send <= SEND_IDLE;
          end else if (settings_ack_sync) begin
            settings_request <= 1'b0;
            settings_send <= SEND_WAIT;
          end
        end
        default: begin
          if (!settings_ack_sync) settings_send <= SEND_IDLE;
        end
      endcase

      // calibration sender after its access
      if (calibration_send == SEND_WAIT && !calibration_ack_sync) calibration_send <= SEND_IDLE;

      // status receiver
      case (status_receive)
        RECEIVE_IDLE: begin
          if (status_request_sync) begin
            status_capture <= status_payload;
            status_receive <= RECEIVE_CHECK1;
          end
        end
        RECEIVE_CHECK1, RECEIVE_CHECK2: begin
          if (!status_request_sync) status_receive <= RECEIVE_IDLE;
          else status_receive <= status_receive + 3'd1;
        end
        RECEIVE_CHECK3: begin
          if (!status_request_sync) begin
            status_receive <= RECEIVE_IDLE;
          end else begin
            status_copy <= status_capture;
            status_ack <= 1'b1;
            status_receive <= RECEIVE_ACK;
          end
        end
        default: begin
          if (!status_request_sync) begin
            status_ack <= 1'b0;
            status_receive <= RECEIVE_IDLE;
          end
        end
      endcase

      // access response
      if (complete) begin
        apb_pready <= 1'b0;
        if (apb_pwrite && !apb_pslverr) begin
          case (word_address)
            10'd1: begin
              grid_pitch <= apb_pwdata[11:0] > PITCH_LIMIT ? PITCH_LIMIT : apb_pwdata[11:0];
              grid_last_column <= apb_pwdata[21:16];
              grid_last_row <= apb_pwdata[29:24];
              settings_pending <= 1'b1;
            end
            10'd2: begin
              seam_overlap <= apb_pwdata[3:0];
              seam_dose_adjust <= apb_pwdata[7:4];
              settings_pending <= 1'b1;
            end
            10'd3: begin
              drift_x <= apb_pwdata[15:0];
              drift_y <= apb_pwdata[31:16];
              settings_pending <= 1'b1;
            end
            10'd4: cal_address <= apb_pwdata[8:0];
            10'd5: begin
              calibration_request <= 1'b0;
              calibration_send <= SEND_WAIT;
              cal_address <= cal_address + 9'd1;
            end
            10'd6: begin
              if (apb_pwdata[0]) clear_request <= !clear_request;
              settings_pending <= 1'b1;
            end
            default: ;
          endcase
        end
      end else if (decode) begin
        apb_pready <= 1'b0;
        if (calibration_send == SEND_WAIT) begin
          // the previous calibration write is still being acknowledged
        end else if (!known_address) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if ((core_register || word_address == 10'd5) && !core_alive_sync) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
          calibration_request <= 1'b0;
          calibration_send <= SEND_IDLE;
        end else if (word_address == 10'd5 && apb_pwrite) begin
          if (calibration_send == SEND_IDLE) begin
            calibration_request <= 1'b1;
            calibration_payload <= '{address: cal_address, point: apb_pwdata};
            calibration_send <= SEND_REQUEST;
          end else if (calibration_ack_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
          end
        end else if (apb_pwrite && (settings_register || word_address == 10'd6)
                     && (settings_send != SEND_IDLE || settings_start)) begin
          // settings transfer in flight
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        end
      end
    end
  end

endmodule
