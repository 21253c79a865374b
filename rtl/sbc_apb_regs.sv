module sbc_apb_regs
  import sbc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  // byte address, bits 1:0 ignored
  input  logic [11:0]    paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [31:0]    pwdata,
  output logic [31:0]    prdata,
  output logic           pready,
  output logic           pslverr,

  output logic           settings_req,
  output settings_link_t settings_payload,
  input  logic           settings_ack,
  output logic           calib_req,
  output calib_link_t    calib_payload,
  input  logic           calib_ack,
  input  logic           status_req,
  input  status_t        status_payload,
  output logic           status_ack,
  input  logic           core_alive,
  input  logic           settings_wanted
);

  // the largest pitch at which a cut piece, at most P + V wide with V up to
  // 15, still fits the record's 12-bit width and height
  localparam logic [11:0] PITCH_LIMIT = 12'd4080;

  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_GRID = 10'd1;
  localparam logic [9:0] REG_SEAM = 10'd2;
  localparam logic [9:0] REG_DRIFT = 10'd3;
  localparam logic [9:0] REG_CAL_ADDR = 10'd4;
  localparam logic [9:0] REG_CAL_DATA = 10'd5;
  localparam logic [9:0] REG_CTRL = 10'd6;
  localparam logic [9:0] REG_STATUS = 10'd7;
  localparam logic [9:0] REG_RECORDS = 10'd8;
  localparam logic [9:0] REG_INPUT_ERRORS_A = 10'd9;
  localparam logic [9:0] REG_INPUT_ERRORS_B = 10'd10;
  localparam logic [9:0] REG_OVERFLOW_SUBFIELD = 10'd11;
  localparam logic [9:0] REG_OVERFLOW_FIELD = 10'd12;
  localparam logic [9:0] REG_STALE_SUBFIELD = 10'd13;
  localparam logic [9:0] REG_STALE_FIELD = 10'd14;
  localparam logic [9:0] REG_TRACKER = 10'd15;
  localparam logic [9:0] REG_LINK = 10'd16;

  localparam logic [31:0] IDENTIFIER = 32'h5342_0100;

  // levels from the core
  logic alive;
  logic wanted;

  sbc_sync2 u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (alive)
  );

  sbc_sync2 u_wanted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_wanted),
    .q     (wanted)
  );

  // access decode
  logic [9:0] index;
  logic       decode;
  logic       complete;
  logic       known;
  logic       core_register;
  logic       settings_register;
  logic       calib_write;

  assign index = paddr[11:2];
  assign decode = psel && (!penable || !pready);
  assign complete = psel && penable && pready;
  assign known = index <= REG_LINK;
  assign core_register = index == REG_CAL_DATA || (index >= REG_STATUS && index <= REG_TRACKER);
  assign settings_register = index == REG_GRID || index == REG_SEAM || index == REG_DRIFT || index == REG_CTRL;
  assign calib_write = pwrite && index == REG_CAL_DATA;

  // channel state
  logic settings_acknowledged;
  logic settings_idle;
  logic settings_start;
  logic calib_acknowledged;
  logic calib_idle;
  logic calib_requested;

  // response of a decode cycle, in priority order
  logic respond;
  logic error;
  logic calib_start;
  logic calib_drop;

  always_comb begin
    respond = 1'b0;
    error = 1'b0;
    calib_start = 1'b0;
    calib_drop = 1'b0;
    if (calib_idle || calib_requested) begin
      if (!known) begin
        respond = 1'b1;
        error = 1'b1;
      end else if (core_register && !alive) begin
        respond = 1'b1;
        error = 1'b1;
        calib_drop = 1'b1;
      end else if (calib_write) begin
        calib_start = calib_idle;
        respond = calib_requested && calib_acknowledged;
      end else if (pwrite && settings_register && (!settings_idle || settings_start)) begin
        respond = 1'b0;
      end else begin
        respond = 1'b1;
      end
    end
  end

  // registers
  settings_t   settings;
  logic        clear;
  logic [8:0]  calib_address;
  logic [31:0] calib_point;
  status_t     status;
  logic [31:0] prdata_next;

  always_comb begin
    case (index)
      REG_ID:                prdata_next = IDENTIFIER;
      REG_GRID:              prdata_next = {2'b0, settings.last_row, 2'b0, settings.last_column,
                                            4'b0, settings.pitch};
      REG_SEAM:              prdata_next = {24'b0, settings.dose_adjust, settings.overlap};
      REG_DRIFT:             prdata_next = {settings.drift_y, settings.drift_x};
      REG_CAL_ADDR:          prdata_next = {23'b0, calib_address};
      REG_STATUS:            prdata_next = {28'b0, status.settings_committed, status.stale_error,
                                            status.overflow_error, status.input_error};
      REG_RECORDS:           prdata_next = {status.markers, status.shots};
      REG_INPUT_ERRORS_A:    prdata_next = {status.triangle, status.oversized};
      REG_INPUT_ERRORS_B:    prdata_next = {status.second_corner, status.reserved_shape};
      REG_OVERFLOW_SUBFIELD: prdata_next = {status.overflow_ns, status.overflow_es};
      REG_OVERFLOW_FIELD:    prdata_next = {status.overflow_nf, status.overflow_ef};
      REG_STALE_SUBFIELD:    prdata_next = {status.stale_ns, status.stale_es};
      REG_STALE_FIELD:       prdata_next = {status.stale_nf, status.stale_ef};
      REG_TRACKER:           prdata_next = {status.restores, status.replacements};
      REG_LINK:              prdata_next = {30'b0, !alive, !settings_idle};
      default:               prdata_next = '0;
    endcase
  end

  // response registers, loaded at the end of a decode cycle that can complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= decode && respond;
      if (decode && respond) begin
        pslverr <= error;
        prdata <= (pwrite || error) ? '0 : prdata_next;
      end
    end
  end

  // writes take effect when the access completes
  logic write;

  assign write = complete && pwrite && !pslverr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings.pitch <= 12'h400;
      settings.last_column <= 6'h3F;
      settings.last_row <= 6'h3F;
      settings.overlap <= '0;
      settings.dose_adjust <= '0;
      settings.drift_x <= '0;
      settings.drift_y <= '0;
      clear <= 1'b0;
      calib_address <= '0;
    end else if (write) begin
      case (index)
        REG_GRID: begin
          settings.pitch <= pwdata[11:0] > PITCH_LIMIT ? PITCH_LIMIT : pwdata[11:0];
          settings.last_column <= pwdata[21:16];
          settings.last_row <= pwdata[29:24];
        end
        REG_SEAM: begin
          settings.overlap <= pwdata[3:0];
          settings.dose_adjust <= pwdata[7:4];
        end
        REG_DRIFT: begin
          settings.drift_x <= pwdata[15:0];
          settings.drift_y <= pwdata[31:16];
        end
        REG_CAL_ADDR: calib_address <= pwdata[8:0];
        REG_CAL_DATA: calib_address <= calib_address + 9'd1;
        REG_CTRL:     clear <= clear ^ pwdata[0];
        default:      ;
      endcase
    end
  end

  // settings channel
  logic settings_pending;

  assign settings_start = settings_idle && alive && (settings_pending || wanted);

  // a write that completes at a start edge leaves another transfer pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_pending <= 1'b0;
    end else if (write && settings_register) begin
      settings_pending <= 1'b1;
    end else if (settings_start) begin
      settings_pending <= 1'b0;
    end
  end

  sbc_link_sender u_settings_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (settings_start),
    .finish       (settings_acknowledged),
    .drop         (!alive),
    .ack          (settings_ack),
    .req          (settings_req),
    .acknowledged (settings_acknowledged),
    .idle         (settings_idle)
  );

  assign settings_payload.settings = settings;
  assign settings_payload.clear = clear;

  // calibration channel
  always_ff @(posedge clk) begin
    if (decode && calib_start) begin
      calib_point <= pwdata;
    end
  end

  sbc_link_sender u_calib_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (decode && calib_start),
    .finish       (write && index == REG_CAL_DATA),
    .drop         (decode && calib_drop),
    .ack          (calib_ack),
    .req          (calib_req),
    .acknowledged (calib_acknowledged),
    .idle         (calib_idle)
  );

  assign calib_requested = calib_req;
  assign calib_payload.address = calib_address;
  assign calib_payload.point = calib_point;

  // status channel
  status_t status_captured;
  logic    status_commit;

  sbc_link_receiver #(
    .WIDTH ($bits(status_t))
  ) u_status_link (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (status_req),
    .payload  (status_payload),
    .captured (status_captured),
    .commit   (status_commit),
    /* verilator lint_off PINCONNECTEMPTY */
    .pending  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done     (1'b0),
    .ack      (status_ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (status_commit) begin
      status <= status_captured;
    end
  end

endmodule
