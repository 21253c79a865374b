`timescale 1ns/1ps

module shrew_sbc_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_GRID = 12'h004;
  localparam logic [11:0] ADDR_SEAM = 12'h008;
  localparam logic [11:0] ADDR_DRIFT = 12'h00C;
  localparam logic [11:0] ADDR_CAL_ADDR = 12'h010;
  localparam logic [11:0] ADDR_CAL_DATA = 12'h014;
  localparam logic [11:0] ADDR_CTRL = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_RECORDS = 12'h020;
  localparam logic [11:0] ADDR_INPUT_ERRORS_A = 12'h024;
  localparam logic [11:0] ADDR_INPUT_ERRORS_B = 12'h028;
  localparam logic [11:0] ADDR_OVERFLOW_SUBFIELD = 12'h02C;
  localparam logic [11:0] ADDR_OVERFLOW_FIELD = 12'h030;
  localparam logic [11:0] ADDR_STALE_SUBFIELD = 12'h034;
  localparam logic [11:0] ADDR_STALE_FIELD = 12'h038;
  localparam logic [11:0] ADDR_TRACKER = 12'h03C;
  localparam logic [11:0] ADDR_LINK = 12'h040;

  localparam logic [31:0] IDENTIFIER = 32'h5342_0100;

  // GRID stores a larger pitch as this one
  localparam int PITCH_LIMIT = 4080;

  localparam int KIND_WHOLE = 0;
  localparam int KIND_NEAR = 1;
  localparam int KIND_FAR = 2;
  localparam int KIND_SW = 3;
  localparam int KIND_SE = 4;
  localparam int KIND_NW = 5;
  localparam int KIND_NE = 6;
  localparam int KIND_MARKER = 7;

  localparam int QUEUE_ES = 0;
  localparam int QUEUE_NS = 1;
  localparam int QUEUE_EF = 2;
  localparam int QUEUE_NF = 3;

  localparam int SEAM_NONE = 0;
  localparam int SEAM_VERTICAL = 1;
  localparam int SEAM_HORIZONTAL = 2;

  localparam int LANE_ALWAYS = 0;
  localparam int LANE_RANDOM = 1;
  localparam int LANE_BURST = 2;
  localparam int LANE_PULSE = 3;

  localparam int WORKLOAD_WINDOW = 10000;

  // clocks

  real core_period;
  int core_high_ps;
  int core_low_ps;
  logic clk_core;
  logic clk_apb;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.195;
    core_high_ps = $rtoi(core_period * 500.0);
    core_low_ps = $rtoi(core_period * 1000.0 + 0.5) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0);
      clk_core = 1'b1;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // apb_clk starts 7.3 ns in, so its edges drift against clk_core
  initial begin
    clk_apb = 1'b0;
    #7.3;
    forever begin
      clk_apb = 1'b1;
      #10.0;
      clk_apb = 1'b0;
      #10.0;
    end
  end

  // inputs

  logic rst_core_n;
  logic rst_apb_n;
  logic shot_valid;
  logic [63:0] shot_data;
  logic lane0_ready;
  logic lane1_ready;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;

  // outputs of the design and of the model

  logic dut_shot_ready;
  logic dut_lane0_valid;
  logic [63:0] dut_lane0_data;
  logic [15:0] dut_lane0_tag;
  logic dut_lane1_valid;
  logic [63:0] dut_lane1_data;
  logic [15:0] dut_lane1_tag;
  logic [31:0] dut_apb_prdata;
  logic dut_apb_pready;
  logic dut_apb_pslverr;
  logic [8:0] dut_scan_out;

  logic model_shot_ready;
  logic model_lane0_valid;
  logic [63:0] model_lane0_data;
  logic [15:0] model_lane0_tag;
  logic model_lane1_valid;
  logic [63:0] model_lane1_data;
  logic [15:0] model_lane1_tag;
  logic [31:0] model_apb_prdata;
  logic model_apb_pready;
  logic model_apb_pslverr;
  logic [8:0] model_scan_out;

  shrew_sbc dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .shot_valid  (shot_valid),
    .shot_ready  (dut_shot_ready),
    .shot_data   (shot_data),
    .lane0_valid (dut_lane0_valid),
    .lane0_ready (lane0_ready),
    .lane0_data  (dut_lane0_data),
    .lane0_tag   (dut_lane0_tag),
    .lane1_valid (dut_lane1_valid),
    .lane1_ready (lane1_ready),
    .lane1_data  (dut_lane1_data),
    .lane1_tag   (dut_lane1_tag),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (dut_apb_prdata),
    .apb_pready  (dut_apb_pready),
    .apb_pslverr (dut_apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (dut_scan_out)
  );

  sbc_model model (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .shot_valid  (shot_valid),
    .shot_ready  (model_shot_ready),
    .shot_data   (shot_data),
    .lane0_valid (model_lane0_valid),
    .lane0_ready (lane0_ready),
    .lane0_data  (model_lane0_data),
    .lane0_tag   (model_lane0_tag),
    .lane1_valid (model_lane1_valid),
    .lane1_ready (lane1_ready),
    .lane1_data  (model_lane1_data),
    .lane1_tag   (model_lane1_tag),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (model_apb_prdata),
    .apb_pready  (model_apb_pready),
    .apb_pslverr (model_apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (model_scan_out)
  );

  // run state

  bit failed;
  bit compare_on;
  longint core_edge;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0t ps, core cycle %0d: %s", $time, core_edge, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // pseudo-random streams, independent of the simulator's own seed

  logic [63:0] random_state [3];

  function automatic int unsigned random_word(int source);
    logic [63:0] state;
    state = random_state[source];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[source] = state;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int random_range(int source, int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word(source) % (high - low + 1));
  endfunction

  // committed settings as the bench expects them in the core

  int cfg_pitch;
  int cfg_last_column;
  int cfg_last_row;
  int cfg_overlap;
  int cfg_dose_adjust;
  logic [15:0] cfg_drift_x;
  logic [15:0] cfg_drift_y;
  logic [31:0] cfg_grid;
  logic [31:0] cfg_seam;
  logic [31:0] cfg_drift;

  // calibration grid as written
  // a rewritten point's previous value stays acceptable, because a read already in flight returns it

  logic [31:0] grid_value [512];
  logic [31:0] grid_previous [512];
  bit grid_loaded [512];
  bit grid_has_previous [512];

  function automatic void note_grid_write(int index, logic [31:0] value);
    if (grid_loaded[index]) begin
      grid_previous[index] = grid_value[index];
      grid_has_previous[index] = 1'b1;
    end
    grid_value[index] = value;
    grid_loaded[index] = 1'b1;
  endfunction

  function automatic logic [15:0] correction(logic [31:0] point, logic [7:0] fine);
    logic signed [23:0] product;
    product = $signed(point[31:16]) * $signed({1'b0, fine});
    return point[15:0] + product[23:8];
  endfunction

  function automatic logic [3:0] adjusted_dose(logic [3:0] dose, int adjust);
    int value;
    value = int'(dose) + adjust;
    if (value < 0)
      value = 0;
    if (value > 15)
      value = 15;
    return value[3:0];
  endfunction

  function automatic int position(int field_column, int field_row, int column, int row);
    return (field_column << 18) | (field_row << 12) | (column << 6) | row;
  endfunction

  function automatic string position_text(int value);
    return $sformatf("field (%0d,%0d) subfield (%0d,%0d)", value >> 18, (value >> 12) & 63,
                     (value >> 6) & 63, value & 63);
  endfunction

  // expected records

  class piece;
    int kind;
    int queue;
    int seam;
    logic [15:0] x;
    logic [15:0] y;
    logic [11:0] w;
    logic [11:0] h;
    logic [3:0] shape;
    logic [3:0] dose;
    logic phase;
    logic overlap;
    logic [63:0] record;
    int target;
    longint entry_edge;
    int slot;
    bit needs_partner;
    piece partner;

    function new(int kind_value);
      kind = kind_value;
      queue = 0;
      seam = SEAM_NONE;
      x = '0;
      y = '0;
      w = '0;
      h = '0;
      shape = '0;
      dose = '0;
      phase = 1'b0;
      overlap = 1'b0;
      record = '0;
      target = 0;
      entry_edge = 0;
      slot = -1;
      needs_partner = 1'b0;
      partner = null;
    endfunction
  endclass

  piece live_fifo [$];
  piece pending_es [$];
  piece pending_ns [$];
  piece pending_ef [$];
  piece pending_nf [$];
  piece ne_hold;

  function automatic void park(piece item);
    case (item.queue)
      QUEUE_ES: pending_es.push_back(item);
      QUEUE_NS: pending_ns.push_back(item);
      QUEUE_EF: pending_ef.push_back(item);
      default: pending_nf.push_back(item);
    endcase
  endfunction

  function automatic int pending_count(int queue);
    case (queue)
      QUEUE_ES: return pending_es.size();
      QUEUE_NS: return pending_ns.size();
      QUEUE_EF: return pending_ef.size();
      default: return pending_nf.size();
    endcase
  endfunction

  function automatic logic [63:0] piece_data(piece item, logic [31:0] point);
    logic [15:0] x;
    logic [15:0] y;
    logic [3:0] dose;
    if (item.kind == KIND_MARKER)
      return item.record;
    x = item.x;
    y = item.y;
    if (item.seam == SEAM_VERTICAL)
      x = x + correction(point, item.y[7:0]);
    if (item.seam == SEAM_HORIZONTAL)
      y = y + correction(point, item.x[7:0]);
    x = x + cfg_drift_x;
    y = y + cfg_drift_y;
    dose = item.overlap ? adjusted_dose(item.dose, cfg_dose_adjust) : item.dose;
    return {dose, item.shape, item.h, item.w, y, x};
  endfunction

  function automatic bit data_matches(piece item, logic [63:0] data);
    int index;
    if (item.seam == SEAM_NONE)
      return data == piece_data(item, 32'd0);
    index = (item.seam == SEAM_VERTICAL) ? {1'b0, item.y[15:8]} : {1'b1, item.x[15:8]};
    if (!grid_loaded[index]) begin
      fail($sformatf("bench error: calibration point %0d is read but was never loaded", index));
      return 1'b0;
    end
    if (data == piece_data(item, grid_value[index]))
      return 1'b1;
    if (grid_has_previous[index] && data == piece_data(item, grid_previous[index]))
      return 1'b1;
    return 1'b0;
  endfunction

  // classifier state of the bench, in input order

  int field_column;
  int field_row;
  int subfield_column;
  int subfield_row;
  logic [15:0] line_end [int];
  bit line_phase [int];

  // counts since the last core reset or clear

  int count_shots;
  int count_markers;
  int count_oversized;
  int count_triangle;
  int count_reserved;
  int count_second_corner;

  // seam table without a size limit, which gives every phase because replacement never changes one
  function automatic bit seam_cut(int key, logic [15:0] start, logic [15:0] finish);
    bit phase;
    phase = 1'b0;
    if (line_end.exists(key))
      if (line_end[key] == start)
        phase = !line_phase[key];
    line_end[key] = finish;
    line_phase[key] = phase;
    return phase;
  endfunction

  function automatic piece whole_piece(logic [63:0] record);
    piece item;
    item = new(KIND_WHOLE);
    item.x = record[15:0];
    item.y = record[31:16];
    item.w = record[43:32];
    item.h = record[55:44];
    item.shape = record[59:56];
    item.dose = record[63:60];
    return item;
  endfunction

  function automatic void classify(logic [63:0] record, longint edge_number);
    logic [15:0] x;
    logic [15:0] y;
    logic [11:0] w;
    logic [11:0] h;
    logic [3:0] shape;
    logic [3:0] dose;
    logic [16:0] east_edge;
    logic [16:0] north_edge;
    logic [15:0] east_offset;
    logic [15:0] north_offset;
    bit crosses_east;
    bit crosses_north;
    bit east_field_edge;
    bit north_field_edge;
    bit phase_east;
    bit phase_north;
    bit live_phase;
    int east_target;
    int north_target;
    piece live;
    piece far;
    piece north_west;
    piece south_east;
    piece north_east;

    x = record[15:0];
    y = record[31:16];
    w = record[43:32];
    h = record[55:44];
    shape = record[59:56];
    dose = record[63:60];

    // markers
    if (shape == 4'd15) begin
      if (ne_hold != null) begin
        park(ne_hold);
        ne_hold = null;
      end
      if (record[60]) begin
        field_column = int'(record[37:32]);
        field_row = int'(record[49:44]);
        line_end.delete();
        line_phase.delete();
      end else if (int'(record[21:16]) != subfield_row) begin
        line_end.delete(64 + subfield_row);
        line_phase.delete(64 + subfield_row);
      end
      subfield_column = int'(record[5:0]);
      subfield_row = int'(record[21:16]);
      live = new(KIND_MARKER);
      live.record = record;
      live.target = position(field_column, field_row, subfield_column, subfield_row);
      live.entry_edge = edge_number;
      live_fifo.push_back(live);
      return;
    end

    east_edge = 17'((subfield_column + 1) * cfg_pitch);
    north_edge = 17'((subfield_row + 1) * cfg_pitch);
    crosses_east = ({1'b0, x} + 17'(w)) > east_edge;
    crosses_north = ({1'b0, y} + 17'(h)) > north_edge;
    east_field_edge = subfield_column == cfg_last_column;
    north_field_edge = subfield_row == cfg_last_row;

    // input errors and whole records
    if (int'(w) > cfg_pitch || int'(h) > cfg_pitch) begin
      count_oversized++;
      live = whole_piece(record);
    end else if (shape >= 4'd1 && shape <= 4'd4) begin
      if (crosses_east || crosses_north)
        count_triangle++;
      live = whole_piece(record);
    end else if (shape != 4'd0) begin
      count_reserved++;
      live = whole_piece(record);
    end else if (!crosses_east && !crosses_north) begin
      live = whole_piece(record);
    end else begin
      east_target = east_field_edge ? position(field_column + 1, field_row, 0, subfield_row)
                                    : position(field_column, field_row, subfield_column + 1, subfield_row);
      north_target = north_field_edge ? position(field_column, field_row + 1, subfield_column, 0)
                                      : position(field_column, field_row, subfield_column, subfield_row + 1);
      phase_east = 1'b0;
      phase_north = 1'b0;
      if (crosses_east)
        phase_east = seam_cut(subfield_column, y, y + 16'(h));
      if (crosses_north)
        phase_north = seam_cut(64 + subfield_row, x, x + 16'(w));
      live_phase = crosses_east ? phase_east : phase_north;
      east_offset = phase_east ? 16'(cfg_overlap) : 16'd0;
      north_offset = phase_north ? 16'(cfg_overlap) : 16'd0;

      if (crosses_east && !crosses_north) begin
        live = new(KIND_NEAR);
        live.x = x;
        live.y = y;
        live.w = 12'(east_edge - 17'(x) + (phase_east ? 17'd0 : 17'(cfg_overlap)));
        live.h = h;
        live.overlap = !phase_east;
        live.seam = SEAM_VERTICAL;
        far = new(KIND_FAR);
        far.queue = east_field_edge ? QUEUE_EF : QUEUE_ES;
        far.x = east_field_edge ? (16'd0 - east_offset) : (east_edge[15:0] - east_offset);
        far.y = y;
        far.w = 12'(17'(x) + 17'(w) - east_edge + 17'(east_offset));
        far.h = h;
        far.overlap = phase_east;
        far.phase = phase_east;
        far.seam = SEAM_VERTICAL;
        far.target = east_target;
      end else if (crosses_north && !crosses_east) begin
        live = new(KIND_NEAR);
        live.x = x;
        live.y = y;
        live.w = w;
        live.h = 12'(north_edge - 17'(y) + (phase_north ? 17'd0 : 17'(cfg_overlap)));
        live.overlap = !phase_north;
        live.seam = SEAM_HORIZONTAL;
        far = new(KIND_FAR);
        far.queue = north_field_edge ? QUEUE_NF : QUEUE_NS;
        far.x = x;
        far.y = north_field_edge ? (16'd0 - north_offset) : (north_edge[15:0] - north_offset);
        far.w = w;
        far.h = 12'(17'(y) + 17'(h) - north_edge + 17'(north_offset));
        far.overlap = phase_north;
        far.phase = phase_north;
        far.seam = SEAM_HORIZONTAL;
        far.target = north_target;
      end else begin
        // corner pieces, the north-east one held until the next marker
        live = new(KIND_SW);
        live.x = x;
        live.y = y;
        live.w = 12'(east_edge - 17'(x) + (phase_east ? 17'd0 : 17'(cfg_overlap)));
        live.h = 12'(north_edge - 17'(y) + (phase_north ? 17'd0 : 17'(cfg_overlap)));
        live.overlap = !phase_east || !phase_north;
        live.seam = SEAM_VERTICAL;

        north_west = new(KIND_NW);
        north_west.queue = north_field_edge ? QUEUE_NF : QUEUE_NS;
        north_west.x = x;
        north_west.y = north_field_edge ? (16'd0 - north_offset) : (north_edge[15:0] - north_offset);
        north_west.w = live.w;
        north_west.h = 12'(17'(y) + 17'(h) - north_edge + 17'(north_offset));
        north_west.overlap = !phase_east || phase_north;
        north_west.target = north_target;

        south_east = new(KIND_SE);
        south_east.queue = east_field_edge ? QUEUE_EF : QUEUE_ES;
        south_east.x = east_field_edge ? (16'd0 - east_offset) : (east_edge[15:0] - east_offset);
        south_east.y = y;
        south_east.w = 12'(17'(x) + 17'(w) - east_edge + 17'(east_offset));
        south_east.h = live.h;
        south_east.overlap = phase_east || !phase_north;
        south_east.target = east_target;

        north_east = new(KIND_NE);
        north_east.x = east_edge[15:0] - east_offset;
        north_east.y = north_edge[15:0] - north_offset;
        north_east.w = south_east.w;
        north_east.h = north_west.h;
        north_east.overlap = phase_east || phase_north;
        if (north_field_edge) begin
          north_east.queue = QUEUE_NF;
          north_east.y = 16'd0 - north_offset;
          north_east.target = east_field_edge ? position(field_column + 1, field_row + 1, 0, 0)
                                              : position(field_column, field_row + 1, subfield_column + 1, 0);
          if (east_field_edge)
            north_east.x = 16'd0 - east_offset;
        end else if (east_field_edge) begin
          north_east.queue = QUEUE_EF;
          north_east.x = 16'd0 - east_offset;
          north_east.target = position(field_column + 1, field_row, 0, subfield_row + 1);
        end else begin
          north_east.queue = QUEUE_NS;
          north_east.target = position(field_column, field_row, subfield_column + 1, subfield_row + 1);
        end

        north_west.seam = SEAM_VERTICAL;
        south_east.seam = SEAM_VERTICAL;
        north_east.seam = SEAM_VERTICAL;
        north_west.phase = phase_east;
        south_east.phase = phase_east;
        north_east.phase = phase_east;
        north_west.dose = dose;
        south_east.dose = dose;
        north_east.dose = dose;

        park(north_west);
        park(south_east);
        if (ne_hold != null)
          count_second_corner++;
        else
          ne_hold = north_east;
        far = north_west;
      end

      live.phase = live_phase;
      live.dose = dose;
      live.partner = far;
      live.queue = far.queue;
      far.dose = dose;
      far.needs_partner = 1'b1;
      if (far.kind == KIND_FAR)
        park(far);
    end

    live.entry_edge = edge_number;
    live_fifo.push_back(live);
  endfunction

  // lane checks

  int last_marker_position;
  int lane_markers;
  int marker_before_edge;
  bit marker_this_edge;
  longint latency_max;
  bit check_on;
  bit probe_on;
  bit probe_seen;
  logic [63:0] probe_data;

  // released pieces by queue and lane, and the bits that their queue words have shown
  int released_count [4][2];
  logic [43:0] released_ones [4];
  logic [43:0] released_zeros [4];
  int released_target;

  function automatic void clear_released();
    released_log.delete();
    released_lanes.delete();
    for (int queue = 0; queue < 4; queue++) begin
      released_count[queue][0] = 0;
      released_count[queue][1] = 0;
      released_ones[queue] = '0;
      released_zeros[queue] = '0;
      released_slot_max[queue] = -1;
      released_slot_last[queue] = -1;
      released_slot_wraps[queue] = 0;
    end
  endfunction

  int released_slot_max [4];
  int released_slot_last [4];
  int released_slot_wraps [4];
  piece released_log [$];
  int released_lanes [$];

  function automatic void note_slot(int queue, int slot);
    if (slot > released_slot_max[queue])
      released_slot_max[queue] = slot;
    if (released_slot_last[queue] >= 0 && slot < released_slot_last[queue])
      released_slot_wraps[queue]++;
    released_slot_last[queue] = slot;
  endfunction

  function automatic void note_released(int lane, piece item);
    logic [43:0] fields;
    fields = {item.dose, item.h, item.w, (item.queue == QUEUE_ES || item.queue == QUEUE_EF) ? item.y : item.x};
    released_count[item.queue][lane]++;
    released_ones[item.queue] |= fields;
    released_zeros[item.queue] |= ~fields;
    released_target = item.target;
    released_log.push_back(item);
    released_lanes.push_back(lane);
  endfunction

  // lane on which a piece of a queue and kind for a target left, or -1
  function automatic int released_lane(int queue, int kind, int target);
    foreach (released_log[i])
      if (released_log[i].queue == queue && released_log[i].kind == kind && released_log[i].target == target)
        return released_lanes[i];
    return -1;
  endfunction

  // a parked piece of a queue and kind for a target that never left
  function automatic bit never_left(int queue, int kind, int target);
    piece items [$];
    case (queue)
      QUEUE_ES: items = pending_es;
      QUEUE_NS: items = pending_ns;
      QUEUE_EF: items = pending_ef;
      default: items = pending_nf;
    endcase
    foreach (items[i])
      if (items[i].kind == kind && items[i].target == target)
        return 1'b1;
    return 1'b0;
  endfunction

  // whether the marker barrier lets a piece for a target leave on a lane now
  function automatic bit leaves_in_order(int lane, int target);
    if (lane == 0)
      return target == last_marker_position;
    return target == marker_before_edge || (marker_this_edge && target == last_marker_position);
  endfunction

  // Pieces cut alike in different fields have the same data and kind, so a released record is
  // matched first against the parked pieces that may leave now, and only then against the rest.
  function automatic int find_parked(int lane, int queue, int kind, logic [63:0] data);
    piece items [$];
    case (queue)
      QUEUE_ES: items = pending_es;
      QUEUE_NS: items = pending_ns;
      QUEUE_EF: items = pending_ef;
      default: items = pending_nf;
    endcase
    foreach (items[i])
      if (items[i].kind == kind && leaves_in_order(lane, items[i].target) && data_matches(items[i], data))
        return i;
    foreach (items[i])
      if (items[i].kind == kind && data_matches(items[i], data))
        return i;
    return -1;
  endfunction

  function automatic void released_record(int lane, logic [63:0] data, logic [15:0] tag);
    int queue;
    int kind;
    int index;
    piece item;
    queue = int'(tag[10:9]);
    kind = int'(tag[13:11]);
    index = find_parked(lane, queue, kind, data);
    if (index < 0) begin
      fail($sformatf("lane %0d released piece data %h tag %h matches no parked piece of queue %0d", lane, data, tag, queue));
      return;
    end
    case (queue)
      QUEUE_ES: begin item = pending_es[index]; pending_es.delete(index); end
      QUEUE_NS: begin item = pending_ns[index]; pending_ns.delete(index); end
      QUEUE_EF: begin item = pending_ef[index]; pending_ef.delete(index); end
      default: begin item = pending_nf[index]; pending_nf.delete(index); end
    endcase
    note_released(lane, item);
    note_slot(queue, int'(tag[8:0]));

    if (tag[15] != item.overlap || tag[14] != item.phase)
      fail($sformatf("lane %0d released piece tag %h: expected overlap %0d phase %0d", lane, tag, item.overlap, item.phase));
    if (item.needs_partner) begin
      if (item.slot < 0)
        fail($sformatf("lane %0d released piece tag %h left before the live piece that carries its tag", lane, tag));
      else if (int'(tag[8:0]) != item.slot)
        fail($sformatf("lane %0d released piece tag %h: its live partner carried slot %0d", lane, tag, item.slot));
    end

    // marker barrier
    if (lane == 0) begin
      if (item.target != last_marker_position)
        fail($sformatf("lane 0 released piece for %s accepted after the marker of %s", position_text(item.target),
                       position_text(last_marker_position)));
    end else begin
      if (item.target != marker_before_edge && !(marker_this_edge && item.target == last_marker_position))
        fail($sformatf("lane 1 released piece for %s accepted while the last marker on lane 0 was %s", position_text(item.target),
                       position_text(marker_this_edge ? last_marker_position : marker_before_edge)));
    end
  endfunction

  function automatic void lane0_record(logic [63:0] data, logic [15:0] tag, longint edge_number);
    int kind;
    piece item;
    logic [15:0] expected_tag;
    kind = int'(tag[13:11]);
    if (!check_on) begin
      if (probe_on && kind == KIND_NEAR) begin
        probe_data = data;
        probe_seen = 1'b1;
      end
      return;
    end
    if (kind == KIND_FAR || kind == KIND_SE || kind == KIND_NW || kind == KIND_NE) begin
      released_record(0, data, tag);
      return;
    end
    if (live_fifo.size() == 0) begin
      fail($sformatf("lane 0 record %h tag %h with no live record outstanding", data, tag));
      return;
    end
    item = live_fifo.pop_front();
    if (kind != item.kind) begin
      fail($sformatf("lane 0 record %h tag %h: expected piece kind %0d", data, tag, item.kind));
      return;
    end
    if (!data_matches(item, data)) begin
      fail($sformatf("lane 0 record %h (kind %0d): expected %h", data, kind, piece_data(item, grid_value[item.seam == SEAM_HORIZONTAL ? {1'b1, item.x[15:8]} : {1'b0, item.y[15:8]}])));
      return;
    end
    if (kind == KIND_WHOLE || kind == KIND_MARKER) begin
      expected_tag = {2'b00, 3'(kind), 11'd0};
      if (tag != expected_tag)
        fail($sformatf("lane 0 tag %h: expected %h", tag, expected_tag));
    end else begin
      if (tag[15] != item.overlap || tag[14] != item.phase || int'(tag[10:9]) != item.queue)
        fail($sformatf("lane 0 live piece tag %h: expected overlap %0d phase %0d queue %0d", tag, item.overlap, item.phase, item.queue));
      item.partner.slot = int'(tag[8:0]);
    end
    if (edge_number - item.entry_edge > latency_max)
      latency_max = edge_number - item.entry_edge;
    if (kind == KIND_MARKER) begin
      last_marker_position = item.target;
      marker_this_edge = 1'b1;
      lane_markers++;
    end
  endfunction

  function automatic void lane1_record(logic [63:0] data, logic [15:0] tag);
    int kind;
    kind = int'(tag[13:11]);
    if (!check_on)
      return;
    if (kind == KIND_FAR || kind == KIND_SE || kind == KIND_NW || kind == KIND_NE)
      released_record(1, data, tag);
    else
      fail($sformatf("lane 1 carries record %h with tag %h, which is not a released piece", data, tag));
  endfunction

  // shot stream

  typedef struct {
    logic [63:0] data;
    int gap;
    bit window_begin;
    bit window_end;
    int window_expected;
    int window_tolerance;
    int stall_mask;
    int stall_cycles;
    bit pulse_set;
    int pulse_mask;
    int pulse_period;
  } entry_t;

  entry_t stream_queue [$];
  int gap_left;
  bit gap_loaded;
  bit shot_fire;

  bit window_active;
  longint window_first;
  int window_count;
  bit workload_on;
  longint workload_first;
  int workload_count;
  bit workload_started;

  function automatic void push_record(logic [63:0] data, int gap);
    entry_t entry;
    entry.data = data;
    entry.gap = gap;
    entry.window_begin = 1'b0;
    entry.window_end = 1'b0;
    entry.window_expected = 0;
    entry.window_tolerance = 0;
    entry.stall_mask = 0;
    entry.stall_cycles = 0;
    entry.pulse_set = 1'b0;
    entry.pulse_mask = 0;
    entry.pulse_period = 0;
    stream_queue.push_back(entry);
  endfunction

  function automatic void flush_stream();
    stream_queue.delete();
    gap_loaded = 1'b0;
    gap_left = 0;
  endfunction

  // lane ready patterns

  int lane_mode [2];
  int lane_percent [2];
  int burst_off_max [2];
  int burst_on_max [2];
  int burst_left [2];
  bit burst_ready [2];
  int stall_left [2];
  int pulse_period [2];
  int pulse_count [2];

  function automatic bit next_ready(int lane);
    if (stall_left[lane] > 0) begin
      stall_left[lane]--;
      return 1'b0;
    end
    case (lane_mode[lane])
      LANE_RANDOM: return random_range(1, 0, 99) < lane_percent[lane];
      LANE_BURST: begin
        if (burst_left[lane] == 0) begin
          burst_ready[lane] = !burst_ready[lane];
          burst_left[lane] = burst_ready[lane] ? random_range(1, 1, burst_on_max[lane]) : random_range(1, 1, burst_off_max[lane]);
        end
        burst_left[lane]--;
        return burst_ready[lane];
      end
      LANE_PULSE: begin
        pulse_count[lane]++;
        return pulse_count[lane] % pulse_period[lane] == 0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // core-side drive, a quarter period after each rising edge
  initial begin
    core_edge = 0;
    forever begin
      @(posedge clk_core);
      core_edge++;
      #(core_period * 0.25);
      if (shot_fire) begin
        shot_fire = 1'b0;
        if (stream_queue.size() != 0)
          void'(stream_queue.pop_front());
        gap_loaded = 1'b0;
      end
      if (stream_queue.size() == 0) begin
        shot_valid = 1'b0;
      end else begin
        if (!gap_loaded) begin
          gap_left = stream_queue[0].gap;
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          shot_valid = 1'b0;
          gap_left--;
        end else begin
          shot_valid = 1'b1;
          shot_data = stream_queue[0].data;
        end
      end
      lane0_ready = next_ready(0);
      lane1_ready = next_ready(1);
    end
  end

  // core-side sampling at the falling edge, for the handshakes of the next rising edge

  bit in_core_reset;
  bit core_reset_seen;
  logic [1:0] waited_valid;
  logic [1:0] waited_held;
  bit waited_piece;
  bit waited_marker;
  int marker_waits [16];
  int piece_waits [16];
  int lane0_idle;
  int pieces_behind;
  int marker_waits_behind [16];
  int quiet_cycles;
  int stuck_cycles;
  bit hold_armed [2];
  logic [63:0] hold_data [2];
  logic [15:0] hold_tag [2];

  function automatic void mismatch(string name, logic [63:0] dut_value, logic [63:0] model_value);
    fail($sformatf("%s differs: dut %h, model %h", name, dut_value, model_value));
  endfunction

  function automatic void compare_core();
    if (dut_shot_ready !== model_shot_ready)
      mismatch("shot_ready", 64'(dut_shot_ready), 64'(model_shot_ready));
    if (dut_lane0_valid !== model_lane0_valid)
      mismatch("lane0_valid", 64'(dut_lane0_valid), 64'(model_lane0_valid));
    if (dut_lane1_valid !== model_lane1_valid)
      mismatch("lane1_valid", 64'(dut_lane1_valid), 64'(model_lane1_valid));
    if (dut_lane0_valid === 1'b1) begin
      if (dut_lane0_data !== model_lane0_data)
        mismatch("lane0_data", dut_lane0_data, model_lane0_data);
      if (dut_lane0_tag !== model_lane0_tag)
        mismatch("lane0_tag", 64'(dut_lane0_tag), 64'(model_lane0_tag));
    end
    if (dut_lane1_valid === 1'b1) begin
      if (dut_lane1_data !== model_lane1_data)
        mismatch("lane1_data", dut_lane1_data, model_lane1_data);
      if (dut_lane1_tag !== model_lane1_tag)
        mismatch("lane1_tag", 64'(dut_lane1_tag), 64'(model_lane1_tag));
    end
  endfunction

  function automatic void check_hold();
    if (rst_core_n === 1'b1 && !core_reset_seen) begin
      if (hold_armed[0] && (dut_lane0_valid !== 1'b1 || dut_lane0_data !== hold_data[0] || dut_lane0_tag !== hold_tag[0]))
        fail("lane 0 valid, data or tag changed while valid and not ready");
      if (hold_armed[1] && (dut_lane1_valid !== 1'b1 || dut_lane1_data !== hold_data[1] || dut_lane1_tag !== hold_tag[1]))
        fail("lane 1 valid, data or tag changed while valid and not ready");
    end
    hold_armed[0] = rst_core_n === 1'b1 && dut_lane0_valid === 1'b1 && lane0_ready === 1'b0;
    hold_armed[1] = rst_core_n === 1'b1 && dut_lane1_valid === 1'b1 && lane1_ready === 1'b0;
    hold_data[0] = dut_lane0_data;
    hold_tag[0] = dut_lane0_tag;
    hold_data[1] = dut_lane1_data;
    hold_tag[1] = dut_lane1_tag;
  endfunction

  function automatic void clear_counts();
    count_shots = 0;
    count_markers = 0;
    count_oversized = 0;
    count_triangle = 0;
    count_reserved = 0;
    count_second_corner = 0;
  endfunction

  function automatic void core_reset_flush();
    live_fifo.delete();
    pending_es.delete();
    pending_ns.delete();
    pending_ef.delete();
    pending_nf.delete();
    ne_hold = null;
    line_end.delete();
    line_phase.delete();
    field_column = 0;
    field_row = 0;
    subfield_column = 0;
    subfield_row = 0;
    last_marker_position = 0;
    lane_markers = 0;
    window_active = 1'b0;
    clear_counts();
  endfunction

  function automatic void accept_input(longint edge_number);
    entry_t entry;
    entry = stream_queue[0];
    if (entry.data !== shot_data)
      fail("bench error: offered record is not the head of the stream");
    if (shot_data[59:56] == 4'd15)
      count_markers++;
    else
      count_shots++;

    // input rate windows
    if (entry.window_begin) begin
      window_active = 1'b1;
      window_first = edge_number;
      window_count = 0;
    end
    if (window_active)
      window_count++;
    if (entry.window_end && window_active) begin
      window_active = 1'b0;
      $display("input window: %0d records in %0d cycles, expected %0d +/- %0d", window_count, edge_number - window_first + 1,
               entry.window_expected, entry.window_tolerance);
      if (edge_number - window_first + 1 > entry.window_expected + entry.window_tolerance ||
          edge_number - window_first + 1 < entry.window_expected - entry.window_tolerance)
        fail($sformatf("input took %0d cycles for %0d records, expected %0d", edge_number - window_first + 1, window_count,
                       entry.window_expected));
    end
    if (entry.stall_mask[0])
      stall_left[0] = entry.stall_cycles;
    if (entry.stall_mask[1])
      stall_left[1] = entry.stall_cycles;
    if (entry.pulse_set)
      for (int lane = 0; lane < 2; lane++) begin
        lane_mode[lane] = (entry.pulse_mask[lane] && entry.pulse_period > 0) ? LANE_PULSE : LANE_ALWAYS;
        pulse_period[lane] = entry.pulse_period;
        pulse_count[lane] = 0;
      end

    if (workload_on) begin
      if (!workload_started) begin
        workload_started = 1'b1;
        workload_first = edge_number;
        workload_count = 0;
      end
      if (edge_number < workload_first + WORKLOAD_WINDOW)
        workload_count++;
    end

    if (check_on)
      classify(shot_data, edge_number);
  endfunction

  // a core reset pulse in test mode can fall between two samples
  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  always @(negedge clk_core) begin
    bit lane0_fire;
    bit lane1_fire;
    longint next_edge;
    if (compare_on)
      compare_core();
    check_hold();
    if (rst_core_n !== 1'b1 || core_reset_seen) begin
      if (!in_core_reset)
        core_reset_flush();
      in_core_reset = rst_core_n !== 1'b1;
      core_reset_seen = 1'b0;
      shot_fire = 1'b0;
      waited_valid = 2'b00;
      waited_held = 2'b00;
      waited_piece = 1'b0;
      waited_marker = 1'b0;
      lane0_idle = 0;
      pieces_behind = 0;
    end else begin
      in_core_reset = 1'b0;
      next_edge = core_edge + 1;
      shot_fire = shot_valid === 1'b1 && dut_shot_ready === 1'b1;
      lane0_fire = dut_lane0_valid === 1'b1 && lane0_ready === 1'b1;
      lane1_fire = dut_lane1_valid === 1'b1 && lane1_ready === 1'b1;

      // barrier waits: a marker presented just after a held lane-1 piece of the subfield before it
      // left while lane 0 was idle, and a lane-1 piece presented just after its held marker left
      if (check_on && dut_lane0_valid === 1'b1 && !waited_valid[0] && int'(dut_lane0_tag[13:11]) == KIND_MARKER && waited_piece) begin
        marker_waits[(lane_markers + 1) % 16]++;
        if (pieces_behind >= 2)
          marker_waits_behind[(lane_markers + 1) % 16]++;
      end
      if (check_on && dut_lane1_valid === 1'b1 && !waited_valid[1] && waited_marker)
        piece_waits[lane_markers % 16]++;

      if (shot_fire)
        accept_input(next_edge);
      marker_before_edge = last_marker_position;
      marker_this_edge = 1'b0;
      released_target = -1;
      if (lane0_fire)
        lane0_record(dut_lane0_data, dut_lane0_tag, next_edge);
      waited_marker = marker_this_edge && waited_held[0];
      if (lane1_fire)
        lane1_record(dut_lane1_data, dut_lane1_tag);
      waited_piece = lane1_fire && released_target == last_marker_position && waited_held[1] && !waited_valid[0] &&
                     dut_lane0_valid !== 1'b1;

      // held lane-1 pieces of the current epoch that leave one per pulse while lane 1 stays valid,
      // counted once lane 0 has been idle for the six cycles that a marker takes from the merge to its head
      if (dut_lane0_valid === 1'b1 || dut_lane1_valid !== 1'b1)
        pieces_behind = 0;
      else if (waited_piece && lane0_idle >= 6)
        pieces_behind++;
      lane0_idle = dut_lane0_valid === 1'b1 ? 0 : lane0_idle + 1;

      waited_valid = {dut_lane1_valid === 1'b1, dut_lane0_valid === 1'b1};
      waited_held = {dut_lane1_valid === 1'b1 && lane1_ready !== 1'b1, dut_lane0_valid === 1'b1 && lane0_ready !== 1'b1};

      // idle and progress
      if (shot_valid === 1'b1 || dut_lane0_valid === 1'b1 || dut_lane1_valid === 1'b1)
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (shot_fire || lane0_fire || lane1_fire || (stream_queue.size() == 0 && live_fifo.size() == 0))
        stuck_cycles = 0;
      else
        stuck_cycles++;
      if (stuck_cycles > 4000)
        fail($sformatf("no progress for 4000 cycles: %0d records to send, %0d live records outstanding", stream_queue.size(),
                       live_fifo.size()));
    end
  end

  // apb-side sampling at the falling edge

  always @(negedge clk_apb) begin
    if (compare_on) begin
      if (dut_apb_pready !== model_apb_pready)
        mismatch("apb_pready", 64'(dut_apb_pready), 64'(model_apb_pready));
      if (dut_apb_pready === 1'b1) begin
        if (dut_apb_prdata !== model_apb_prdata)
          mismatch("apb_prdata", 64'(dut_apb_prdata), 64'(model_apb_prdata));
        if (dut_apb_pslverr !== model_apb_pslverr)
          mismatch("apb_pslverr", 64'(dut_apb_pslverr), 64'(model_apb_pslverr));
        if (apb_psel !== 1'b1 || apb_penable !== 1'b1)
          fail("apb_pready high outside an access cycle");
      end
    end
  end

  realtime pready_time = 0.0;

  always @(negedge clk_apb)
    if (dut_apb_pready === 1'b1)
      pready_time = $realtime;

  // apb accesses, driven 5 ns after the rising edge

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, input bit aligned);
    if (!aligned) begin
      @(posedge clk_apb);
      #5.0;
    end
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : 32'd0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge clk_apb);
    #5.0;
    apb_penable = 1'b1;
    @(negedge clk_apb);
    while (dut_apb_pready !== 1'b1)
      @(negedge clk_apb);
    read_data = dut_apb_prdata;
    error = dut_apb_pslverr;
    @(posedge clk_apb);
    #5.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, data, ignored, error, 1'b0);
    if (error)
      fail($sformatf("apb write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error, 1'b0);
    if (error)
      fail($sformatf("apb read of %h ended with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // settings and calibration

  task automatic wait_link_idle();
    logic [31:0] link;
    logic [31:0] status;
    link = 32'd1;
    while (link[1:0] != 2'b00)
      apb_read(ADDR_LINK, link);
    status = 32'd0;
    while (!status[3])
      apb_read(ADDR_STATUS, status);
  endtask

  task automatic load_grid_range(int first, int last);
    logic [31:0] value;
    apb_write(ADDR_CAL_ADDR, 32'(first));
    for (int index = first; index <= last; index++) begin
      value[15:0] = 16'(random_range(2, -64, 63));
      value[31:16] = 16'(random_range(2, -512, 511));
      note_grid_write(index, value);
      apb_write(ADDR_CAL_DATA, value);
    end
  endtask

  // load every point that the current geometry can read and that holds no known value
  task automatic load_grid_for_settings();
    int last_index [2];
    int first;
    last_index[0] = ((cfg_last_row + 2) * cfg_pitch) >> 8;
    last_index[1] = ((cfg_last_column + 2) * cfg_pitch) >> 8;
    for (int orientation = 0; orientation < 2; orientation++) begin
      if (last_index[orientation] > 255)
        last_index[orientation] = 255;
      first = -1;
      for (int index = 0; index <= last_index[orientation] + 1; index++) begin
        if (index <= last_index[orientation] && !grid_loaded[orientation * 256 + index]) begin
          if (first < 0)
            first = index;
        end else if (first >= 0) begin
          load_grid_range(orientation * 256 + first, orientation * 256 + index - 1);
          first = -1;
        end
      end
    end
    if (!grid_loaded[255])
      load_grid_range(255, 255);
  endtask

  function automatic void take_settings(logic [31:0] grid, logic [31:0] seam, logic [31:0] drift);
    cfg_grid = grid;
    cfg_seam = seam;
    cfg_drift = drift;
    cfg_pitch = int'(grid[11:0]) > PITCH_LIMIT ? PITCH_LIMIT : int'(grid[11:0]);
    cfg_last_column = int'(grid[21:16]);
    cfg_last_row = int'(grid[29:24]);
    cfg_overlap = int'(seam[3:0]);
    cfg_dose_adjust = int'($signed(seam[7:4]));
    cfg_drift_x = drift[15:0];
    cfg_drift_y = drift[31:16];
  endfunction

  task automatic wait_shot_ready();
    int cycles;
    cycles = 0;
    while (dut_shot_ready !== 1'b1) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 2000)
        fail("shot_ready stays low after the settings were committed");
    end
  endtask

  task automatic apply_settings(logic [31:0] grid, logic [31:0] seam, logic [31:0] drift);
    apb_write(ADDR_GRID, grid);
    apb_write(ADDR_SEAM, seam);
    apb_write(ADDR_DRIFT, drift);
    wait_link_idle();
    take_settings(grid, seam, drift);
    load_grid_for_settings();
    wait_shot_ready();
  endtask

  // waits

  task automatic wait_consumed();
    while (stream_queue.size() != 0)
      @(posedge clk_core);
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    wait_consumed();
    while (live_fifo.size() != 0 || quiet_cycles < 64) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 20000)
        fail($sformatf("traffic does not drain: %0d live records outstanding", live_fifo.size()));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(core_period * 0.3);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge clk_apb);
    #5.0;
  endtask

  // status

  logic [11:0] expect_address [$];
  logic [31:0] expect_value [$];
  bit tracker_expect_zero;

  function automatic logic [15:0] saturated(int value);
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  task automatic check_status();
    logic [31:0] value [18];
    logic [31:0] expected;
    int drops [4];
    int drains [4];
    bit input_error;
    wait_idle();
    apb_cycles(150);

    for (int index = 0; index < 17; index++)
      apb_read(12'(index * 4), value[index]);
    $display("status: records %h, input errors %h %h, overflow %h %h, stale %h %h, tracker %h, status %h", value[8], value[9],
             value[10], value[11], value[12], value[13], value[14], value[15], value[7]);

    // counters that the bench counts itself
    expected = {saturated(count_markers), saturated(count_shots)};
    if (value[8] !== expected)
      fail($sformatf("RECORDS reads %h, expected %h", value[8], expected));
    expected = {saturated(count_triangle), saturated(count_oversized)};
    if (value[9] !== expected)
      fail($sformatf("INPUT_ERRORS_A reads %h, expected %h", value[9], expected));
    expected = {saturated(count_second_corner), saturated(count_reserved)};
    if (value[10] !== expected)
      fail($sformatf("INPUT_ERRORS_B reads %h, expected %h", value[10], expected));

    // counters given by the case, zero otherwise
    for (int index = 11; index < 16; index++) begin
      bit given;
      given = 1'b0;
      foreach (expect_address[i])
        if (int'(expect_address[i]) == index * 4)
          given = 1'b1;
      if (!given && (index < 15 || tracker_expect_zero) && value[index] !== 32'd0)
        fail($sformatf("status register %h reads %h, expected 0", index * 4, value[index]));
    end
    foreach (expect_address[i])
      if (value[int'(expect_address[i]) / 4] !== expect_value[i])
        fail($sformatf("register %h reads %h, the case expects %h", expect_address[i], value[int'(expect_address[i]) / 4],
                       expect_value[i]));

    // pieces never released are exactly the dropped and drained ones
    drops[0] = int'(value[11][15:0]);
    drops[1] = int'(value[11][31:16]);
    drops[2] = int'(value[12][15:0]);
    drops[3] = int'(value[12][31:16]);
    drains[0] = int'(value[13][15:0]);
    drains[1] = int'(value[13][31:16]);
    drains[2] = int'(value[14][15:0]);
    drains[3] = int'(value[14][31:16]);
    for (int queue = 0; queue < 4; queue++)
      if (pending_count(queue) != drops[queue] + drains[queue])
        fail($sformatf("queue %0d: %0d parked pieces never left, but %0d drops and %0d stale drains are counted", queue,
                       pending_count(queue), drops[queue], drains[queue]));
    if (ne_hold != null)
      fail("a north-east piece was never released by a following marker");

    input_error = count_oversized + count_triangle + count_reserved + count_second_corner > 0;
    expected = {28'd0, 1'b1, (drains[0] + drains[1] + drains[2] + drains[3]) > 0, (drops[0] + drops[1] + drops[2] + drops[3]) > 0,
                input_error};
    if (value[7] !== expected)
      fail($sformatf("STATUS reads %h, expected %h", value[7], expected));
  endtask

  task automatic clear_status();
    apb_write(ADDR_CTRL, 32'd1);
    wait_link_idle();
    clear_counts();
    pending_es.delete();
    pending_ns.delete();
    pending_ef.delete();
    pending_nf.delete();
    expect_address.delete();
    expect_value.delete();
  endtask

  // register map

  task automatic check_registers();
    logic [31:0] value;
    bit error;
    expect_register(ADDR_ID, IDENTIFIER, "ID");
    expect_register(ADDR_GRID, 32'h3F3F_0400, "GRID after reset");
    expect_register(ADDR_SEAM, 32'd0, "SEAM after reset");
    expect_register(ADDR_DRIFT, 32'd0, "DRIFT after reset");
    expect_register(ADDR_CAL_ADDR, 32'd0, "CAL_ADDR after reset");

    apb_access(1'b0, 12'h044, 32'd0, value, error, 1'b0);
    if (!error)
      fail("read of an unmapped address ended without pslverr");
    apb_access(1'b1, 12'hFFC, 32'hFFFF_FFFF, value, error, 1'b0);
    if (!error)
      fail("write to an unmapped address ended without pslverr");
    expect_register(ADDR_CAL_DATA, 32'd0, "CAL_DATA (write only)");
    expect_register(ADDR_CTRL, 32'd0, "CTRL (write only)");

    apb_write(ADDR_RECORDS, 32'hFFFF_FFFF);
    apb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, IDENTIFIER, "ID after a write");
    apb_write(ADDR_SEAM, 32'hFFFF_FFFF);
    expect_register(ADDR_SEAM, 32'h0000_00FF, "SEAM with reserved bits written");
    apb_write(ADDR_GRID, 32'hFFFF_FFFF);
    expect_register(ADDR_GRID, 32'h3F3F_0FF0, "GRID with every bit written");
    // back to back, each setup cycle right after the last access cycle
    apb_access(1'b1, ADDR_CAL_ADDR, 32'hFFFF_FFFF, value, error, 1'b0);
    apb_access(1'b0, ADDR_CAL_ADDR, 32'd0, value, error, 1'b1);
    if (error || value !== 32'h0000_01FF)
      fail($sformatf("CAL_ADDR with unused bits written reads %h, pslverr %0d", value, error));
    note_grid_write(511, 32'h0005_FFFD);
    apb_access(1'b1, ADDR_CAL_DATA, 32'h0005_FFFD, value, error, 1'b1);
    if (error)
      fail("CAL_DATA write ended with pslverr");
    apb_access(1'b0, ADDR_CAL_ADDR, 32'd0, value, error, 1'b1);
    if (error || value !== 32'd0)
      fail($sformatf("CAL_ADDR after a write to point 511 reads %h, expected 0", value));
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, 1'b1);
    if (error || value !== IDENTIFIER)
      fail($sformatf("ID read back to back reads %h", value));
    apb_write(ADDR_DRIFT, 32'h8001_7FFE);
    expect_register(ADDR_DRIFT, 32'h8001_7FFE, "DRIFT");
    wait_link_idle();
  endtask

  // reset of both domains

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    apb_cycles(4);
    compare_on = 1'b1;
    apb_cycles(2);
    rst_apb_n = 1'b1;
    core_cycles(1);
    rst_core_n = 1'b1;
    apb_cycles(4);
  endtask

  // directed cases from tests/cases

  logic [79:0] case_memory [32768];

  task automatic load_case(string name);
    string path;
    logic [15:0] control;
    logic [63:0] data;
    logic [31:0] next_grid;
    logic [31:0] next_seam;
    logic [31:0] next_drift;
    int mark_stall_mask;
    int mark_stall_cycles;
    bit mark_pulse;
    int mark_pulse_mask;
    int mark_pulse_period;
    bit mark_window;
    int lines;

    path = {"tests/cases/", name, ".hex"};
    foreach (case_memory[i])
      case_memory[i] = '1;
    $readmemh(path, case_memory);
    if (case_memory[0][79:64] == 16'hFFFF)
      fail({"case file ", path, " is missing or empty"});
    next_grid = cfg_grid;
    next_seam = cfg_seam;
    next_drift = cfg_drift;
    mark_stall_mask = 0;
    mark_stall_cycles = 0;
    mark_pulse = 1'b0;
    mark_pulse_mask = 0;
    mark_pulse_period = 0;
    mark_window = 1'b0;
    lines = 0;

    foreach (case_memory[i]) begin
      control = case_memory[i][79:64];
      data = case_memory[i][63:0];
      if (control == 16'hFFFF)
        break;
      lines++;
      if (control < 16'hF000) begin
        push_record(data, int'(control));
        stream_queue[stream_queue.size() - 1].window_begin = mark_window;
        stream_queue[stream_queue.size() - 1].stall_mask = mark_stall_mask;
        stream_queue[stream_queue.size() - 1].stall_cycles = mark_stall_cycles;
        stream_queue[stream_queue.size() - 1].pulse_set = mark_pulse;
        stream_queue[stream_queue.size() - 1].pulse_mask = mark_pulse_mask;
        stream_queue[stream_queue.size() - 1].pulse_period = mark_pulse_period;
        mark_window = 1'b0;
        mark_stall_mask = 0;
        mark_pulse = 1'b0;
      end else begin
        case (control)
          16'hF000: next_grid = data[31:0];
          16'hF001: next_seam = data[31:0];
          16'hF002: next_drift = data[31:0];
          16'hF003: begin
            wait_idle();
            apply_settings(next_grid, next_seam, next_drift);
          end
          16'hF010: begin
            expect_address.push_back(data[43:32]);
            expect_value.push_back(data[31:0]);
          end
          16'hF020: begin
            mark_stall_mask = int'(data[1:0]);
            mark_stall_cycles = int'(data[31:16]);
          end
          16'hF021: begin
            mark_pulse = 1'b1;
            mark_pulse_mask = int'(data[1:0]);
            mark_pulse_period = int'(data[31:16]);
          end
          16'hF040: mark_window = 1'b1;
          16'hF041: begin
            if (stream_queue.size() == 0)
              fail("bench error: rate window ends on a record already sent");
            stream_queue[stream_queue.size() - 1].window_end = 1'b1;
            stream_queue[stream_queue.size() - 1].window_expected = int'(data[31:0]);
            stream_queue[stream_queue.size() - 1].window_tolerance = int'(data[47:32]);
          end
          default: fail($sformatf("case %s line %0d: unknown control %h", name, i + 2, control));
        endcase
      end
    end
    $display("case %s: %0d lines", name, lines);
  endtask

  task automatic run_case(string name);
    load_case(name);
    wait_consumed();
    set_lanes(LANE_ALWAYS, LANE_ALWAYS);
    check_status();
  endtask

  // random streams

  int stream_field_columns;
  int stream_field_rows;
  logic [15:0] generated_line_end [int];

  function automatic logic [63:0] marker_record(int column, int row, bit field_start, int marker_field_column, int marker_field_row,
                                                bit noise);
    logic [63:0] record;
    record = noise ? {random_word(0), random_word(0)} : 64'd0;
    record[5:0] = 6'(column);
    record[21:16] = 6'(row);
    record[59:56] = 4'd15;
    record[60] = field_start;
    if (field_start) begin
      record[37:32] = 6'(marker_field_column);
      record[49:44] = 6'(marker_field_row);
    end
    return record;
  endfunction

  function automatic logic [63:0] shot_record(int x, int y, int w, int h, int shape, int dose);
    return {4'(dose), 4'(shape), 12'(h), 12'(w), 16'(y), 16'(x)};
  endfunction

  // most shots are small, as in fractured data
  function automatic logic [63:0] random_shot(int column, int row, int marker_field_column, int marker_field_row, bit allow_errors,
                                              inout bit corner_used);
    int east;
    int north;
    int west;
    int south;
    int pitch;
    int size_max;
    int roll;
    int x;
    int y;
    int w;
    int h;
    int shape;
    bit can_east;
    bit can_north;
    bit can_corner;
    pitch = cfg_pitch;
    west = column * pitch;
    south = row * pitch;
    east = west + pitch;
    north = south + pitch;
    size_max = pitch < 96 ? pitch : 96;
    can_east = column < cfg_last_column || marker_field_column < stream_field_columns - 1;
    can_north = row < cfg_last_row || marker_field_row < stream_field_rows - 1;
    can_corner = can_east && can_north && !corner_used;
    shape = 0;
    roll = random_range(0, 0, 99);

    if (roll < 16 && can_east) begin
      x = random_range(0, east - size_max + 1, east - 1);
      w = random_range(0, east - x + 1, size_max);
      y = random_range(0, south, north - 1);
      if (generated_line_end.exists(column) && random_range(0, 0, 1) == 1)
        if (int'(generated_line_end[column]) >= south && int'(generated_line_end[column]) < north)
          y = int'(generated_line_end[column]);
      h = random_range(0, 1, (north - y) < size_max ? (north - y) : size_max);
      generated_line_end[column] = 16'(y + h);
    end else if (roll < 32 && can_north) begin
      y = random_range(0, north - size_max + 1, north - 1);
      h = random_range(0, north - y + 1, size_max);
      x = random_range(0, west, east - 1);
      if (generated_line_end.exists(64 + row) && random_range(0, 0, 1) == 1)
        if (int'(generated_line_end[64 + row]) >= west && int'(generated_line_end[64 + row]) < east)
          x = int'(generated_line_end[64 + row]);
      w = random_range(0, 1, (east - x) < size_max ? (east - x) : size_max);
      generated_line_end[64 + row] = 16'(x + w);
    end else if (roll < 38 && can_corner) begin
      corner_used = 1'b1;
      x = random_range(0, east - size_max + 1, east - 1);
      w = random_range(0, east - x + 1, size_max);
      y = random_range(0, north - size_max + 1, north - 1);
      h = random_range(0, north - y + 1, size_max);
      generated_line_end[column] = 16'(y + h);
      generated_line_end[64 + row] = 16'(x + w);
    end else begin
      x = random_range(0, west, east - 1);
      y = random_range(0, south, north - 1);
      w = random_range(0, 1, (east - x) < size_max ? (east - x) : size_max);
      h = random_range(0, 1, (north - y) < size_max ? (north - y) : size_max);
      if (roll >= 90 && roll < 95)
        shape = random_range(0, 1, 4);
      if (allow_errors && roll >= 95) begin
        case (roll)
          95: w = pitch + random_range(0, 1, 40);
          96: h = pitch + random_range(0, 1, 40);
          97: shape = random_range(0, 5, 14);
          default: begin
            shape = random_range(0, 1, 4);
            if (can_east) begin
              x = east - 2;
              w = 6;
            end
          end
        endcase
      end
    end
    return shot_record(x, y, w, h, shape, random_range(0, 0, 15));
  endfunction

  task automatic random_settings();
    logic [31:0] grid;
    logic [31:0] seam;
    logic [31:0] drift;
    grid = {2'b00, 6'(random_range(0, 1, 4)), 2'b00, 6'(random_range(0, 2, 5)), 4'd0, 12'(128 + 32 * random_range(0, 0, 8))};
    seam = {24'd0, 4'(random_range(0, -8, 7)), 4'(random_range(0, 0, 15))};
    drift = {16'(random_range(0, -300, 300)), 16'(random_range(0, -300, 300))};
    apply_settings(grid, seam, drift);
  endtask

  // fields in raster order, with pieces crossing only into fields that the stream visits next
  task automatic random_stream(int passes, int shots_max, int empty_percent, bit allow_errors);
    int empty_run;
    int shots;
    bit corner_used;
    empty_run = 0;
    for (int pass = 0; pass < passes; pass++)
      for (int marker_field_row = 0; marker_field_row < stream_field_rows; marker_field_row++)
        for (int marker_field_column = 0; marker_field_column < stream_field_columns; marker_field_column++) begin
          generated_line_end.delete();
          for (int row = 0; row <= cfg_last_row; row++) begin
            if (row > 0)
              generated_line_end.delete(64 + row - 1);
            for (int column = 0; column <= cfg_last_column; column++) begin
              push_record(marker_record(column, row, column == 0 && row == 0, marker_field_column, marker_field_row, 1'b1), 0);
              if (empty_run > 0) begin
                empty_run--;
                continue;
              end
              if (random_range(0, 0, 99) < 3) begin
                empty_run = random_range(0, 6, 24);
                continue;
              end
              if (random_range(0, 0, 99) < empty_percent)
                continue;
              shots = random_range(0, 1, shots_max);
              corner_used = 1'b0;
              for (int index = 0; index < shots; index++)
                push_record(random_shot(column, row, marker_field_column, marker_field_row, allow_errors, corner_used),
                            random_range(0, 0, 9) == 0 ? random_range(0, 1, 4) : 0);
            end
          end
        end
  endtask

  // calibration writes while records flow

  bit calibration_stop;
  bit calibration_busy;
  int calibration_writes;

  task automatic calibration_traffic();
    int index;
    logic [31:0] value;
    index = 0;
    calibration_busy = 1'b1;
    calibration_writes = 0;
    while (!calibration_stop) begin
      core_cycles(random_range(2, 20, 120));
      while (!grid_loaded[index])
        index = (index + 1) % 512;
      value = {16'(random_range(2, -512, 511)), 16'(random_range(2, -64, 63))};
      apb_write(ADDR_CAL_ADDR, 32'(index));
      note_grid_write(index, value);
      apb_write(ADDR_CAL_DATA, value);
      calibration_writes++;
      index = (index + 1) % 512;
    end
    calibration_busy = 1'b0;
  endtask

  // probe of the settings in the core: one east straddler on a fresh line

  task automatic probe_settings(input logic [31:0] seam_a, input logic [31:0] seam_b, output int which);
    logic [63:0] expected [2];
    logic [31:0] seams [2];
    logic [15:0] x;
    logic [15:0] y;
    logic [31:0] point;
    x = 16'(cfg_pitch - 3);
    y = 16'd21;
    seams[0] = seam_a;
    seams[1] = seam_b;
    point = grid_value[{1'b0, y[15:8]}];
    for (int index = 0; index < 2; index++)
      expected[index] = {adjusted_dose(4'd9, int'($signed(seams[index][7:4]))), 4'd0, 12'd7, 12'(3 + int'(seams[index][3:0])),
                         y + cfg_drift_y, x + correction(point, y[7:0]) + cfg_drift_x};
    check_on = 1'b0;
    probe_on = 1'b1;
    probe_seen = 1'b0;
    push_record(marker_record(0, 0, 1'b1, 0, 0, 1'b0), 0);
    push_record(shot_record(int'(x), int'(y), 8, 7, 0, 9), 0);
    push_record(marker_record(1, 0, 1'b0, 0, 0, 1'b0), 0);
    wait_idle();
    check_on = 1'b1;
    probe_on = 1'b0;
    which = -1;
    if (!probe_seen)
      fail("settings probe: no near half left lane 0");
    else if (probe_data == expected[0])
      which = 0;
    else if (probe_data == expected[1])
      which = 1;
    else
      fail($sformatf("settings probe: near half %h matches neither the old settings (%h) nor the new (%h)", probe_data, expected[0],
                     expected[1]));
  endtask

  // probe of calibration point 0 in the core: which of two values a near half is corrected with

  task automatic probe_point(input logic [31:0] point_a, input logic [31:0] point_b, output int which);
    logic [63:0] expected [2];
    logic [31:0] points [2];
    logic [15:0] x;
    logic [15:0] y;
    x = 16'(cfg_pitch - 3);
    y = 16'd21;
    points[0] = point_a;
    points[1] = point_b;
    for (int index = 0; index < 2; index++)
      expected[index] = {adjusted_dose(4'd9, cfg_dose_adjust), 4'd0, 12'd7, 12'(3 + cfg_overlap), y + cfg_drift_y,
                         x + correction(points[index], y[7:0]) + cfg_drift_x};
    check_on = 1'b0;
    probe_on = 1'b1;
    probe_seen = 1'b0;
    push_record(marker_record(0, 0, 1'b1, 0, 0, 1'b0), 0);
    push_record(shot_record(int'(x), int'(y), 8, 7, 0, 9), 0);
    push_record(marker_record(1, 0, 1'b0, 0, 0, 1'b0), 0);
    wait_idle();
    check_on = 1'b1;
    probe_on = 1'b0;
    which = -1;
    if (!probe_seen)
      fail("point probe: no near half left lane 0");
    else if (probe_data == expected[0])
      which = 0;
    else if (probe_data == expected[1])
      which = 1;
    else
      fail($sformatf("point probe: near half %h matches neither point %h (%h) nor %h (%h)", probe_data, point_a, expected[0],
                     point_b, expected[1]));
  endtask

  // runs

  task automatic set_lanes(int mode0, int mode1);
    lane_mode[0] = mode0;
    lane_mode[1] = mode1;
  endtask

  task automatic test_workload();
    reset_both();
    workload_on = 1'b1;
    workload_started = 1'b0;
    run_case("workload");
    workload_on = 1'b0;
    if (!workload_started)
      fail("workload: no record accepted");
    $display("FIGURE sustained_shots_per_kcycle %0d", workload_count * 1000 / WORKLOAD_WINDOW);
    $display("FIGURE live_latency_max_cycles %0d", latency_max);
  endtask

  task automatic test_random(string stall, bit calibrate);
    reset_both();
    stream_field_columns = 2;
    stream_field_rows = 2;
    random_settings();
    $display("random: pitch %0d, %0d by %0d subfields, overlap %0d, dose adjustment %0d, drift %h", cfg_pitch, cfg_last_column + 1,
             cfg_last_row + 1, cfg_overlap, cfg_dose_adjust, cfg_drift);
    lane_percent[0] = 55;
    lane_percent[1] = 55;
    if (stall == "lane0")
      set_lanes(LANE_RANDOM, LANE_ALWAYS);
    else if (stall == "lane1")
      set_lanes(LANE_ALWAYS, LANE_RANDOM);
    else if (stall == "both")
      set_lanes(LANE_RANDOM, LANE_RANDOM);
    else
      fail({"unknown +stall=", stall});
    random_stream(3, 16, 12, 1'b1);
    $display("random: %0d records", stream_queue.size());
    if (calibrate) begin
      calibration_stop = 1'b0;
      fork
        calibration_traffic();
      join_none
      #1;
    end
    wait_consumed();
    if (calibrate) begin
      calibration_stop = 1'b1;
      while (calibration_busy)
        @(posedge clk_core);
      $display("random: %0d calibration writes during traffic", calibration_writes);
      if (calibration_writes < 5)
        fail("too few calibration writes during traffic");
    end
    set_lanes(LANE_ALWAYS, LANE_ALWAYS);
    check_status();
  endtask

  task automatic test_barrier();
    int half;
    reset_both();
    stream_field_columns = 2;
    stream_field_rows = 1;
    apply_settings({2'b00, 6'd3, 2'b00, 6'd5, 4'd0, 12'd160}, 32'h0000_0034, 32'h0000_0000);
    random_stream(2, 12, 5, 1'b0);
    half = stream_queue.size() / 2;
    $display("barrier: %0d records", stream_queue.size());

    // lane 1 stalled in long bursts, lane 0 ready
    burst_off_max[1] = 160;
    burst_on_max[1] = 24;
    set_lanes(LANE_ALWAYS, LANE_BURST);
    while (stream_queue.size() > half)
      @(posedge clk_core);

    // lane 0 stalled in long bursts, lane 1 ready
    burst_off_max[0] = 160;
    burst_on_max[0] = 24;
    set_lanes(LANE_BURST, LANE_ALWAYS);
    wait_consumed();
    set_lanes(LANE_ALWAYS, LANE_ALWAYS);
    check_status();

    // directed stretch in which the barrier holds at every epoch value in both directions
    clear_status();
    for (int epoch = 0; epoch < 16; epoch++) begin
      marker_waits[epoch] = 0;
      piece_waits[epoch] = 0;
      marker_waits_behind[epoch] = 0;
    end
    run_case("barrier");
    for (int epoch = 0; epoch < 16; epoch++) begin
      $display("barrier: epoch %0d, %0d markers waited for lane 1 (%0d for two or more pieces), %0d lane-1 pieces waited for their marker",
               epoch, marker_waits[epoch], marker_waits_behind[epoch], piece_waits[epoch]);
      if (marker_waits[epoch] == 0 || piece_waits[epoch] == 0)
        fail($sformatf("barrier: the directed stretch never held the barrier in both directions at epoch %0d", epoch));
      if (marker_waits_behind[epoch] == 0)
        fail($sformatf("barrier: no marker of epoch %0d waited while two or more lane-1 pieces left one per pulse", epoch));
    end
  endtask

  task automatic test_corners();
    reset_both();

    // a north-east piece that enters NF with the marker of its own subfield
    clear_released();
    run_case("field_start");
    if (released_lane(QUEUE_NF, KIND_NE, position(1, 1, 0, 0)) < 0)
      fail("corners: the north-east piece for field (1,1) did not leave in its subfield");
    clear_status();

    run_case("corners");
  endtask

  task automatic test_fields();
    string names [4];
    names = '{"ES", "NS", "EF", "NF"};
    reset_both();

    // north-east pieces enqueued behind a void one
    clear_released();
    run_case("void_behind");
    if (!never_left(QUEUE_NF, KIND_NE, position(64, 1, 0, 0)))
      fail("fields: the void north-east piece for field (64,1) was not drained from NF");
    if (released_lane(QUEUE_NF, KIND_NE, position(63, 1, 0, 0)) < 0 || released_lane(QUEUE_NF, KIND_NW, position(63, 1, 0, 0)) < 0)
      fail("fields: the two NF pieces ahead of the void piece did not leave in field (63,1)");
    if (released_lane(QUEUE_NF, KIND_NE, position(63, 2, 0, 0)) < 0)
      fail("fields: the north-east piece enqueued behind the void piece did not leave in field (63,2)");
    clear_status();

    // a north-east piece for a field row that the job skips
    clear_released();
    run_case("row_skip");
    if (!never_left(QUEUE_NF, KIND_NE, position(2, 1, 0, 0)))
      fail("fields: the north-east piece for field (2,1) was not drained from NF");
    clear_status();

    // a job on a grid of two subfield columns parks a north piece for subfield (1,0) of field
    // (0,1), and the next job, on fields of one subfield, parks one for field (0,1) behind it
    clear_released();
    run_case("new_grid");
    if (!never_left(QUEUE_NF, KIND_FAR, position(0, 1, 1, 0)))
      fail("fields: the north piece for subfield (1,0) of field (0,1), which the second grid lacks, was not drained from NF");
    if (released_lane(QUEUE_NF, KIND_FAR, position(0, 1, 0, 0)) < 0)
      fail("fields: the north piece of the second job did not leave in field (0,1)");
    clear_status();

    run_case("fields");

    // coordinates, sizes and doses over their whole range in every queue and on both lanes
    clear_status();
    clear_released();
    run_case("coordinates");
    for (int queue = 0; queue < 4; queue++) begin
      $display("coordinates: %s released %0d on lane 0 and %0d on lane 1, word bits set %h, clear %h", names[queue],
               released_count[queue][0], released_count[queue][1], released_ones[queue], released_zeros[queue]);
      if (released_count[queue][0] == 0 || released_count[queue][1] == 0)
        fail($sformatf("coordinates: %s pieces did not leave on both lanes", names[queue]));
      if (!(&released_ones[queue]) || !(&released_zeros[queue]))
        fail($sformatf("coordinates: %s pieces left some bit of dose, h, w or the free coordinate constant", names[queue]));
    end
  endtask

  task automatic test_errors();
    reset_both();

    // a pitch above the limit, so that no piece outgrows the 12-bit width and height
    run_case("width");
    expect_register(ADDR_GRID, 32'h0F0F_0FF0, "GRID after a write of pitch 4095");
    apb_write(ADDR_GRID, 32'h0F0F_0FF1);
    expect_register(ADDR_GRID, 32'h0F0F_0FF0, "GRID after a write of pitch 4081");
    apb_write(ADDR_GRID, 32'h0F0F_0FEF);
    expect_register(ADDR_GRID, 32'h0F0F_0FEF, "GRID after a write of pitch 4079");
    clear_status();

    reset_both();
    check_registers();
    run_case("errors");
    clear_status();
    check_status();
  endtask

  // a functional core reset held two cycles, or in test mode a pulse inside the clock's high phase
  task automatic core_reset(bit direct);
    rst_core_n = 1'b0;
    if (direct) begin
      #(core_period * 0.15);
      rst_core_n = 1'b1;
      flush_stream();
    end else begin
      @(negedge clk_core);
      flush_stream();
      core_cycles(2);
      rst_core_n = 1'b1;
    end
  endtask

  task automatic test_resets();
    int cut_writes;
    logic [31:0] grid_a;
    logic [31:0] seam_a;
    logic [31:0] seam_b;
    logic [31:0] drift_a;
    logic [31:0] drift_b;
    logic [31:0] value;
    bit error;
    int which;
    int half;

    reset_both();
    stream_field_columns = 2;
    stream_field_rows = 1;
    grid_a = {2'b00, 6'd2, 2'b00, 6'd3, 4'd0, 12'd192};
    seam_a = 32'h0000_0025;
    seam_b = 32'h0000_00D9;
    drift_a = 32'h0003_FFFB;
    drift_b = 32'hFFF0_0011;
    apply_settings(grid_a, seam_a, drift_a);

    // core reset alone in mid-traffic, with a settings write while the core is in reset
    random_stream(1, 10, 5, 1'b0);
    half = stream_queue.size() / 2;
    while (stream_queue.size() > half)
      @(posedge clk_core);
    core_cycles(1);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    flush_stream();
    core_cycles(6);
    apb_access(1'b0, ADDR_STATUS, 32'd0, value, error, 1'b0);
    if (!error || value !== 32'd0)
      fail($sformatf("STATUS read while the core is in reset: pslverr %0d, data %h", error, value));
    apb_access(1'b1, ADDR_CAL_DATA, 32'h1234_5678, value, error, 1'b0);
    if (!error)
      fail("CAL_DATA write while the core is in reset ended without pslverr");
    apb_write(ADDR_DRIFT, drift_b);
    take_settings(grid_a, seam_a, drift_b);
    random_stream(1, 10, 5, 1'b0);
    core_cycles(2);
    rst_core_n = 1'b1;
    apb_access(1'b0, ADDR_RECORDS, 32'd0, value, error, 1'b0);
    $display("resets: first access after the core reset: pslverr %0d, data %h", error, value);
    wait_idle();
    check_status();

    // apb reset alone in mid-traffic, the core keeping its settings
    random_stream(1, 10, 5, 1'b0);
    half = stream_queue.size() / 2;
    while (stream_queue.size() > half)
      @(posedge clk_core);
    apb_cycles(1);
    rst_apb_n = 1'b0;
    apb_cycles(4);
    rst_apb_n = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, 1'b1);
    if (error || value !== IDENTIFIER)
      fail($sformatf("first access after the apb reset: pslverr %0d, data %h", error, value));
    wait_idle();
    check_status();
    expect_register(ADDR_GRID, 32'h3F3F_0400, "GRID after the apb reset");

    // apb reset one to three cycles after a settings write
    apply_settings(grid_a, seam_a, drift_a);
    for (int offset = 0; offset < 3; offset++) begin
      wait_idle();
      apb_write(ADDR_SEAM, seam_b);
      repeat (offset + 1) @(posedge clk_apb);
      #5.0;
      rst_apb_n = 1'b0;
      apb_cycles(3);
      rst_apb_n = 1'b1;
      apb_cycles(4);
      probe_settings(seam_a, seam_b, which);
      $display("resets: apb reset %0d cycles after the settings write: core holds the %s settings", offset + 1,
               which == 0 ? "old" : "new");
      apply_settings(grid_a, seam_a, drift_a);
    end

    // core reset swept across a status snapshot period
    for (int offset = 0; offset < 28; offset++) begin
      push_record(marker_record(0, 0, 1'b1, 0, 0, 1'b0), 0);
      push_record(shot_record(30, 40, 20, 20, 0, 3), 0);
      push_record(marker_record(1, 0, 1'b0, 0, 0, 1'b0), 0);
      push_record(shot_record(200, 40, 20, 20, 0, 3), 0);
      wait_consumed();
      core_cycles(24 + offset);
      rst_core_n = 1'b0;
      @(negedge clk_core);
      flush_stream();
      core_cycles(3);
      rst_core_n = 1'b1;
      wait_shot_ready();
    end
    wait_idle();
    check_status();

    // core reset swept across a stretch in which both lanes carry records in every stage, first with
    // the lanes ready and then with both stalled so that the output buffers fill. The second pass
    // repeats the sweep in test mode with pulses that fall between two clock edges.
    for (int pass = 0; pass < 2; pass++) begin
      test_mode = pass[0];
      for (int offset = 0; offset < 40; offset++) begin
        push_record(marker_record(0, 0, 1'b1, 0, 0, 1'b0), 0);
        for (int index = 0; index < 20; index++)
          push_record(shot_record(186 + index % 4, 4 + index * 9, 10, 8, 0, index % 16), 0);
        push_record(marker_record(1, 0, 1'b0, 0, 0, 1'b0), 0);
        for (int index = 0; index < 20; index++)
          push_record(shot_record(200 + index * 4, 10 + index * 8, 3, 5, 0, index % 16), 0);
        push_record(marker_record(2, 0, 1'b0, 0, 0, 1'b0), 0);
        while (stream_queue.size() > 21)
          @(posedge clk_core);
        if (offset < 32) begin
          core_cycles(offset);
        end else begin
          core_cycles(12);
          stall_left[0] = 40;
          stall_left[1] = 40;
          core_cycles(offset - 32);
        end
        core_reset(pass == 1);
        stall_left[0] = 0;
        stall_left[1] = 0;
        wait_shot_ready();
      end
    end
    test_mode = 1'b0;
    wait_idle();
    check_status();

    // core reset swept across a waiting calibration write, held two cycles and then as a short pulse
    // in test mode. A write still waiting once the apb domain has seen the reset must end with pslverr.
    cut_writes = 0;
    for (int pass = 0; pass < 2; pass++) begin
      test_mode = pass[0];
      for (int offset = 0; offset < 48; offset++) begin
        logic [31:0] point;
        realtime reset_time;
        point = {16'(pass * 64 + offset), 16'(offset - 24)};
        apb_write(ADDR_CAL_ADDR, 32'd3);
        note_grid_write(3, point);
        fork
          begin
            apb_access(1'b1, ADDR_CAL_DATA, point, value, error, 1'b0);
          end
          begin
            @(posedge clk_apb);
            #(5.0 + offset * 4.1);
            reset_time = $realtime;
            if (pass == 0) begin
              rst_core_n = 1'b0;
              core_cycles(2);
              rst_core_n = 1'b1;
            end else begin
              rst_core_n = 1'b0;
              #3.0;
              rst_core_n = 1'b1;
            end
          end
        join
        if (error)
          cut_writes++;
        if (pass == 0 && !error && pready_time > reset_time + 100.0)
          fail($sformatf("calibration write ended %0.1f ns after the core reset without pslverr", pready_time - reset_time));
        wait_shot_ready();
      end
    end
    test_mode = 1'b0;
    $display("resets: %0d of 96 calibration writes cut by a core reset", cut_writes);
    if (cut_writes == 0)
      fail("no calibration write was cut by a core reset");
    apb_write(ADDR_CAL_ADDR, 32'd3);
    note_grid_write(3, 32'h0013_FFF9);
    apb_write(ADDR_CAL_DATA, 32'h0013_FFF9);
    note_grid_write(3, 32'h0013_FFF9);

    // resets in test mode act directly
    test_mode = 1'b1;
    core_cycles(1);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    apb_cycles(2);
    rst_apb_n = 1'b1;
    core_cycles(1);
    rst_core_n = 1'b1;
    apply_settings(grid_a, seam_a, drift_a);
    random_stream(1, 6, 5, 1'b0);
    wait_idle();
    check_status();
    test_mode = 1'b0;

    test_domain_resets(grid_a, seam_a, drift_a);
  endtask

  // status copy and clear request across a reset of one domain, and a calibration write cut by an apb reset
  task automatic test_domain_resets(logic [31:0] grid, logic [31:0] seam, logic [31:0] drift);
    logic [31:0] snapshot;
    logic [31:0] value;
    bit error;
    int refused;
    int old_reads;
    bit new_read;
    int committed;
    int dropped;
    int which;

    // a core register keeps the snapshot from before a core reset until the first one after it
    push_record(marker_record(0, 0, 1'b1, 0, 0, 1'b0), 0);
    push_record(shot_record(10, 10, cfg_pitch + 5, 4, 0, 1), 0);
    push_record(marker_record(1, 0, 1'b0, 0, 0, 1'b0), 0);
    wait_idle();
    apb_cycles(150);
    apb_read(ADDR_STATUS, snapshot);
    if (snapshot !== 32'h0000_0009)
      fail($sformatf("resets: STATUS reads %h before the core reset, expected 00000009", snapshot));
    core_cycles(1);
    rst_core_n = 1'b0;
    core_cycles(3);
    rst_core_n = 1'b1;
    refused = 0;
    old_reads = 0;
    new_read = 1'b0;
    for (int index = 0; index < 200 && !new_read; index++) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, value, error, 1'b0);
      if (error)
        refused++;
      else if (value === snapshot && refused > 0)
        old_reads++;
      else
        new_read = 1'b1;
    end
    $display("resets: STATUS after a core reset: %0d reads refused, %0d of the old snapshot, then %h", refused, old_reads, value);
    if (refused == 0 || old_reads == 0 || !new_read)
      fail("resets: STATUS did not show the snapshot from before the core reset between the refused reads and the new snapshot");
    wait_shot_ready();

    // after an apb reset alone the first settings transfer carries clear bit 0 and clears the core
    rst_apb_n = 1'b0;
    apb_cycles(3);
    rst_apb_n = 1'b1;
    apb_cycles(4);
    apply_settings(grid, seam, drift);
    clear_status();
    random_stream(1, 6, 5, 1'b0);
    wait_idle();
    apb_cycles(150);
    rst_apb_n = 1'b0;
    apb_cycles(3);
    rst_apb_n = 1'b1;
    apb_cycles(4);
    value = 32'd0;
    for (int index = 0; index < 40 && value == 32'd0; index++)
      apb_read(ADDR_RECORDS, value);
    $display("resets: RECORDS after the apb reset reads %h", value);
    if (value !== {saturated(count_markers), saturated(count_shots)} || value == 32'd0)
      fail($sformatf("resets: RECORDS after the apb reset reads %h, expected %h", value,
                     {saturated(count_markers), saturated(count_shots)}));
    apb_write(ADDR_DRIFT, drift);
    wait_link_idle();
    apb_cycles(150);
    apb_read(ADDR_RECORDS, value);
    $display("resets: RECORDS after the first settings write reads %h", value);
    if (value !== 32'd0)
      fail("resets: the first settings transfer after an apb reset alone did not clear the counters");
    clear_counts();
    pending_es.delete();
    pending_ns.delete();
    pending_ef.delete();
    pending_nf.delete();
    take_settings(32'h3F3F_0400, 32'd0, drift);
    apply_settings(grid, seam, drift);

    // apb reset swept across a CAL_DATA write to point 0
    committed = 0;
    dropped = 0;
    for (int offset = 0; offset < 32; offset++) begin
      logic [31:0] old_point;
      logic [31:0] new_point;
      bit completed;
      old_point = {16'(offset + 3), 16'(40 - offset)};
      new_point = {16'(-20 - offset), 16'(offset - 9)};
      apb_write(ADDR_CAL_ADDR, 32'd0);
      note_grid_write(0, old_point);
      apb_write(ADDR_CAL_DATA, old_point);
      apb_write(ADDR_CAL_ADDR, 32'd0);
      @(posedge clk_apb);
      #5.0;
      apb_paddr = ADDR_CAL_DATA;
      apb_pwrite = 1'b1;
      apb_pwdata = new_point;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(posedge clk_apb);
      #5.0;
      apb_penable = 1'b1;
      completed = 1'b0;
      for (int cycle = 0; cycle < offset && !completed; cycle++) begin
        @(negedge clk_core);
        completed = dut_apb_pready === 1'b1;
      end
      if (completed) begin
        @(posedge clk_apb);
        #5.0;
      end
      rst_apb_n = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_cycles(3);
      rst_apb_n = 1'b1;
      apb_cycles(4);
      probe_point(old_point, new_point, which);
      if (which == 1 && !completed)
        committed++;
      if (which == 0)
        dropped++;
      grid_value[0] = which == 1 ? new_point : old_point;
      grid_has_previous[0] = 1'b0;
    end
    $display("resets: %0d CAL_DATA writes cut by an apb reset still written, %0d dropped", committed, dropped);
    if (committed == 0 || dropped == 0)
      fail("resets: the apb reset sweep must leave some cut CAL_DATA writes written and drop others");
    wait_idle();
    check_status();
  endtask

  // Conditions inside the queues are read from the reference model, whose outputs the comparison
  // ties to the design's in every cycle.

  int transport_waits [4];
  int fresh_passes [4];
  int pop_run [4];
  int pop_run_max [4];
  bit refill_stall_armed [4];
  int refill_stalls [4];
  int idle_words [4];
  int idle_credits [4];
  int marker_stall_drops [4];
  int pop_drops [4];
  int marker_ne_drops [4];
  bit last_marker_pass;
  int last_stall_queue;
  int last_pop_queue;
  int pop_then_enqueue_queue;
  int ne_drop_queue;

  function automatic void clear_queue_counts();
    for (int queue = 0; queue < 4; queue++) begin
      transport_waits[queue] = 0;
      fresh_passes[queue] = 0;
      pop_run[queue] = 0;
      pop_run_max[queue] = 0;
      refill_stall_armed[queue] = 1'b0;
      refill_stalls[queue] = 0;
      idle_words[queue] = 0;
      idle_credits[queue] = 0;
      marker_stall_drops[queue] = 0;
      pop_drops[queue] = 0;
      marker_ne_drops[queue] = 0;
    end
    last_marker_pass = 1'b0;
    last_stall_queue = -1;
    last_pop_queue = -1;
    pop_then_enqueue_queue = -1;
    ne_drop_queue = -1;
  endfunction

  function automatic bit body_idle(int queue);
    return !model.enqueue_valid[queue] && !model.read_issue[queue] && !model.read_valid[queue] && !model.capture_valid[queue]
           && !model.credit_capture[queue];
  endfunction

  function automatic bit refill_in_flight(int queue);
    return model.read_valid[queue] || model.capture_valid[queue] || model.transport_valid[queue][0] ||
           model.transport_valid[queue][1] || model.credit_capture[queue] || model.credit_launch[queue];
  endfunction

  always @(negedge clk_core) begin
    int router_queue;
    int next_pop_queue;
    if (rst_core_n !== 1'b1) begin
      last_marker_pass = 1'b0;
      last_stall_queue = -1;
      last_pop_queue = -1;
      pop_then_enqueue_queue = -1;
      ne_drop_queue = -1;
    end else begin
      router_queue = int'(model.router_queue);

      // full queue: a stall after a passing marker and a drop after a pop, each then dropping
      if (model.drop_now && last_stall_queue == router_queue)
        marker_stall_drops[router_queue]++;
      if (model.drop_now && pop_then_enqueue_queue == router_queue)
        pop_drops[router_queue]++;
      if (ne_drop_queue >= 0 && model.pop[ne_drop_queue])
        marker_ne_drops[ne_drop_queue]++;
      pop_then_enqueue_queue = (last_pop_queue >= 0 && model.enqueue_now && router_queue == last_pop_queue &&
                                !model.pop[last_pop_queue] && !model.marker_pass) ? last_pop_queue : -1;
      last_stall_queue = (last_marker_pass && model.router_stall) ? router_queue : -1;
      ne_drop_queue = (model.drop_now && model.stage6_marker) ? router_queue : -1;
      next_pop_queue = -1;

      for (int queue = 0; queue < 4; queue++) begin
        if (model.marker_waiting && !model.marker_pass && model.occupancy[queue] != 0 && model.head_count[queue] == 0 &&
            (model.marker_field_start || model.occupancy[queue] != model.fresh_count[queue]))
          transport_waits[queue]++;
        if (model.marker_pass && !model.marker_field_start && model.occupancy[queue] != 0 && model.head_count[queue] == 0 &&
            model.occupancy[queue] == model.fresh_count[queue])
          fresh_passes[queue]++;
        if (model.launch_valid[queue] && body_idle(queue) && model.write_pointer[queue] == model.read_pointer[queue])
          idle_words[queue]++;
        if (model.credit_launch[queue] && body_idle(queue) && model.credit_count[queue] == 0 &&
            model.write_pointer[queue] == model.read_pointer[queue])
          idle_credits[queue]++;

        // one pop per cycle, and a due head left in the store while its refill is in flight
        if (model.pop[queue] && !model.drain[queue]) begin
          pop_run[queue]++;
          if (pop_run[queue] > pop_run_max[queue])
            pop_run_max[queue] = pop_run[queue];
          if (refill_stall_armed[queue] && pop_run[queue] >= 8) begin
            refill_stalls[queue]++;
            refill_stall_armed[queue] = 1'b0;
          end
        end else begin
          if (pop_run[queue] >= 5 && model.status[queue] == 2'd1 && refill_in_flight(queue))
            refill_stall_armed[queue] = 1'b1;
          pop_run[queue] = 0;
        end
        if (model.pop[queue] && !model.marker_pass)
          next_pop_queue = queue;
      end
      last_pop_queue = next_pop_queue;
      last_marker_pass = model.marker_pass;
    end
  end

  function automatic void expect_each(string what, int counts [4], int minimum);
    string names [4];
    names = '{"ES", "NS", "EF", "NF"};
    for (int queue = 0; queue < 4; queue++) begin
      $display("queues: %s %s %0d", names[queue], what, counts[queue]);
      if (counts[queue] < minimum)
        fail($sformatf("queues: %s %s %0d times, at least %0d expected", names[queue], what, counts[queue], minimum));
    end
  endfunction

  // core reset at the first cycle in which the reference model shows the condition
  task automatic reset_when(string name, int limit);
    int cycles;
    bit seen;
    cycles = 0;
    seen = 1'b0;
    while (!seen) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit)
        fail($sformatf("queues: no %s within %0d cycles", name, limit));
      case (name)
        "word and credit in flight":
          for (int queue = 0; queue < 4; queue++)
            for (int other = 0; other < 4; other++)
              if ((model.launch_valid[queue] || model.enqueue_valid[queue] || model.capture_valid[queue] ||
                   model.transport_valid[queue][0] || model.transport_valid[queue][1]) &&
                  (model.credit_launch[other] || model.credit_capture[other]))
                seen = 1'b1;
        "held north-east piece": seen = model.hold_valid;
        "full queue with its droppable flag set":
          for (int queue = 0; queue < 4; queue++)
            if (model.droppable[queue] && model.full[queue])
              seen = 1'b1;
        default: fail({"bench error: unknown reset condition ", name});
      endcase
    end
    $display("queues: core reset with a %s, %0d cycles into the stream", name, cycles);
    #(core_period * 0.3);
    core_reset(1'b0);
    expect_address.delete();
    expect_value.delete();
    wait_shot_ready();
  endtask

  task automatic test_queues();
    reset_both();

    // markers passing over pieces in transport, and the live latency behind them
    clear_queue_counts();
    latency_max = 0;
    run_case("fresh");
    expect_each("marker passes over a piece in transport", fresh_passes, 1);
    $display("queues: live latency %0d cycles behind markers that pass over pieces in transport", latency_max);
    if (latency_max > 16)
      fail($sformatf("queues: live latency %0d cycles behind a marker passing over a piece in transport", latency_max));

    // rows of straddlers at the rates of the specification
    clear_status();
    run_case("rate");

    // Waits for pieces in transport, field queues at one piece per cycle, a stall mid-refill and
    // idle bodies. Three passes let a body that lost the credit reaching it while idle run short
    // enough for a field queue to leave gaps in the last pass.
    for (int pass = 0; pass < 3; pass++) begin
      clear_status();
      clear_queue_counts();
      run_case("transport");
      expect_each("credits reaching an idle body with none counted", idle_credits, 1);
    end
    expect_each("marker waits for a piece in transport", transport_waits, 1);
    expect_each("words reaching an idle body", idle_words, 1);
    $display("queues: longest runs of one pop per cycle ES %0d NS %0d EF %0d NF %0d, refill stalls on ES %0d",
             pop_run_max[0], pop_run_max[1], pop_run_max[2], pop_run_max[3], refill_stalls[0]);
    if (pop_run_max[QUEUE_EF] < 20 || pop_run_max[QUEUE_NF] < 20)
      fail("queues: EF and NF must each feed a lane at one piece per cycle for 20 cycles");
    if (refill_stalls[QUEUE_ES] == 0)
      fail("queues: lane 1 never stalled ES in the middle of a refill with one pop per cycle on both sides");

    // pair tags past the end of every queue
    clear_status();
    clear_released();
    run_case("slots");
    $display("queues: released slots up to ES %0d NS %0d EF %0d NF %0d, wraps ES %0d NS %0d", released_slot_max[0],
             released_slot_max[1], released_slot_max[2], released_slot_max[3], released_slot_wraps[0], released_slot_wraps[1]);
    if (released_slot_max[QUEUE_ES] != 255 || released_slot_max[QUEUE_NS] != 255 ||
        released_slot_wraps[QUEUE_ES] == 0 || released_slot_wraps[QUEUE_NS] == 0)
      fail("queues: ES and NS pair tags must reach slot 255 and wrap to 0");
    if (released_slot_max[QUEUE_EF] < 256 || released_slot_max[QUEUE_NF] < 256)
      fail("queues: EF and NF pair tags must pass slot 255");

    // full queue after a passing marker, after a pop, and under a marker that carries a north-east piece
    clear_status();
    clear_queue_counts();
    run_case("full");
    $display("queues: NS drops after a stall behind a passing marker %0d, two cycles after a pop %0d, of a held piece %0d",
             marker_stall_drops[QUEUE_NS], pop_drops[QUEUE_NS], marker_ne_drops[QUEUE_NS]);
    if (marker_stall_drops[QUEUE_NS] == 0 || pop_drops[QUEUE_NS] == 0 || marker_ne_drops[QUEUE_NS] == 0)
      fail("queues: the full NS queue did not stall and drop after a marker, drop after a pop, and drop a held piece");

    // core resets with state in the queues, each followed by a clean run of the same stream
    load_case("transport");
    reset_when("word and credit in flight", 4000);
    flush_stream();
    load_case("full");
    reset_when("held north-east piece", 4000);
    flush_stream();
    load_case("full");
    reset_when("full queue with its droppable flag set", 4000);
    flush_stream();
    run_case("full");
    clear_status();
    clear_queue_counts();
    run_case("transport");
    if (pop_run_max[QUEUE_EF] < 20 || pop_run_max[QUEUE_NF] < 20)
      fail("queues: after the core resets EF and NF no longer feed a lane at one piece per cycle");
  endtask

  // run selection

  string test_name;
  int seed;
  string stall;
  real watchdog_ns;

  initial begin
    failed = 1'b0;
    compare_on = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    shot_valid = 1'b0;
    shot_data = 64'd0;
    lane0_ready = 1'b1;
    lane1_ready = 1'b1;
    apb_paddr = 12'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    shot_fire = 1'b0;
    gap_left = 0;
    gap_loaded = 1'b0;
    in_core_reset = 1'b0;
    core_reset_seen = 1'b0;
    waited_valid = 2'b00;
    waited_held = 2'b00;
    waited_piece = 1'b0;
    waited_marker = 1'b0;
    lane0_idle = 0;
    pieces_behind = 0;
    quiet_cycles = 0;
    stuck_cycles = 0;
    hold_armed[0] = 1'b0;
    hold_armed[1] = 1'b0;
    latency_max = 0;
    check_on = 1'b1;
    probe_on = 1'b0;
    probe_seen = 1'b0;
    probe_data = 64'd0;
    window_active = 1'b0;
    workload_on = 1'b0;
    workload_started = 1'b0;
    workload_count = 0;
    tracker_expect_zero = 1'b1;
    calibration_stop = 1'b1;
    calibration_busy = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_mode[lane] = LANE_ALWAYS;
      lane_percent[lane] = 100;
      burst_off_max[lane] = 1;
      burst_on_max[lane] = 1;
      burst_left[lane] = 0;
      burst_ready[lane] = 1'b0;
      stall_left[lane] = 0;
      pulse_period[lane] = 1;
      pulse_count[lane] = 0;
    end
    for (int index = 0; index < 512; index++) begin
      grid_value[index] = 32'd0;
      grid_previous[index] = 32'd0;
      grid_loaded[index] = 1'b0;
      grid_has_previous[index] = 1'b0;
    end
    core_reset_flush();
    clear_released();
    clear_queue_counts();
    released_target = -1;
    for (int epoch = 0; epoch < 16; epoch++) begin
      marker_waits[epoch] = 0;
      piece_waits[epoch] = 0;
      marker_waits_behind[epoch] = 0;
    end
    take_settings(32'h3F3F_0400, 32'd0, 32'd0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%s", stall))
      stall = "none";
    random_state[0] = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    random_state[1] = 64'hBF58_476D_1CE4_E5B9 ^ (64'(seed) << 17);
    random_state[2] = 64'h94D0_49BB_1331_11EB ^ (64'(seed) << 33);
    for (int index = 0; index < 3; index++)
      void'(random_word(index));

    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 2.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "random": test_random(stall, $test$plusargs("calibrate"));
      "barrier": test_barrier();
      "corners": test_corners();
      "empty": begin
        reset_both();
        run_case("empty");
      end
      "tracker": begin
        reset_both();
        tracker_expect_zero = 1'b0;
        run_case("tracker");
      end
      "errors": test_errors();
      "fields": test_fields();
      "resets": test_resets();
      "queues": test_queues();
      default: fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
