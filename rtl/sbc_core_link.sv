module sbc_core_link
  import sbc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           settings_req,
  input  settings_link_t settings_payload,
  output logic           settings_ack,
  input  logic           calib_req,
  input  calib_link_t    calib_payload,
  output logic           calib_ack,
  output logic           status_req,
  output status_t        status_payload,
  input  logic           status_ack,
  output logic           core_alive,
  output logic           settings_wanted,

  output settings_t      settings,
  output logic           run,

  output logic           grid_write_valid,
  output logic [8:0]     grid_write_address,
  output logic [31:0]    grid_write_point,
  input  logic           grid_write_done,

  input  front_events_t  front_events,
  input  logic [3:0]     stale_events
);

  // settings channel
  settings_link_t settings_captured;
  logic           settings_commit;
  logic           last_clear;
  logic           clear;

  sbc_link_receiver #(
    .WIDTH ($bits(settings_link_t))
  ) u_settings_link (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (settings_req),
    .payload  (settings_payload),
    .captured (settings_captured),
    .commit   (settings_commit),
    /* verilator lint_off PINCONNECTEMPTY */
    .pending  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done     (1'b0),
    .ack      (settings_ack)
  );

  assign clear = settings_commit && settings_captured.clear != last_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings.pitch <= 12'h400;
      settings.last_column <= 6'h3F;
      settings.last_row <= 6'h3F;
      settings.overlap <= '0;
      settings.dose_adjust <= '0;
      settings.drift_x <= '0;
      settings.drift_y <= '0;
      last_clear <= 1'b0;
      run <= 1'b0;
    end else if (settings_commit) begin
      settings <= settings_captured.settings;
      last_clear <= settings_captured.clear;
      run <= 1'b1;
    end
  end

  // core alive and settings wanted are levels for the APB domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      settings_wanted <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      settings_wanted <= !run && !settings_commit;
    end
  end

  // calibration channel; the pending write is the committed capture register
  calib_link_t calib_captured;

  sbc_link_receiver #(
    .WIDTH        ($bits(calib_link_t)),
    .DEFERRED_ACK (1'b1)
  ) u_calib_link (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (calib_req),
    .payload  (calib_payload),
    .captured (calib_captured),
    /* verilator lint_off PINCONNECTEMPTY */
    .commit   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .pending  (grid_write_valid),
    .done     (grid_write_done),
    .ack      (calib_ack)
  );

  assign grid_write_address = calib_captured.address;
  assign grid_write_point = calib_captured.point;

  // drains come straight from the merge and are registered once, like the front's events
  logic [3:0] stale_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_seen <= '0;
    end else begin
      stale_seen <= stale_events;
    end
  end

  // status counters, in the order of status_t
  localparam int COUNTERS = 16;

  logic [COUNTERS-1:0] events;
  logic [15:0]         counter [COUNTERS];
  logic                input_error;
  logic                overflow_error;
  logic                stale_error;

  assign events = {
    front_events.shot_accepted,
    front_events.marker_accepted,
    front_events.oversized,
    front_events.triangle,
    front_events.reserved_shape,
    front_events.second_corner,
    front_events.overflow[QUEUE_ES],
    front_events.overflow[QUEUE_NS],
    front_events.overflow[QUEUE_EF],
    front_events.overflow[QUEUE_NF],
    stale_seen[QUEUE_ES],
    stale_seen[QUEUE_NS],
    stale_seen[QUEUE_EF],
    stale_seen[QUEUE_NF],
    front_events.replacement,
    front_events.restore
  };

  // counters stop at 0xFFFF; a clear wins over an event in the same cycle
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= '0;
      end else if (events[COUNTERS - 1 - index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_error <= 1'b0;
      overflow_error <= 1'b0;
      stale_error <= 1'b0;
    end else if (clear) begin
      input_error <= 1'b0;
      overflow_error <= 1'b0;
      stale_error <= 1'b0;
    end else begin
      input_error <= input_error || front_events.oversized || front_events.triangle
                   || front_events.reserved_shape || front_events.second_corner;
      overflow_error <= overflow_error || front_events.overflow != '0;
      stale_error <= stale_error || stale_seen != '0;
    end
  end

  // status channel: a snapshot is taken at every request and held while it is high
  logic status_acknowledged;
  logic status_idle;

  sbc_link_sender u_status_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (1'b1),
    .finish       (status_acknowledged),
    .drop         (1'b0),
    .ack          (status_ack),
    .req          (status_req),
    .acknowledged (status_acknowledged),
    .idle         (status_idle)
  );

  always_ff @(posedge clk) begin
    if (status_idle) begin
      status_payload.shots <= counter[0];
      status_payload.markers <= counter[1];
      status_payload.oversized <= counter[2];
      status_payload.triangle <= counter[3];
      status_payload.reserved_shape <= counter[4];
      status_payload.second_corner <= counter[5];
      status_payload.overflow_es <= counter[6];
      status_payload.overflow_ns <= counter[7];
      status_payload.overflow_ef <= counter[8];
      status_payload.overflow_nf <= counter[9];
      status_payload.stale_es <= counter[10];
      status_payload.stale_ns <= counter[11];
      status_payload.stale_ef <= counter[12];
      status_payload.stale_nf <= counter[13];
      status_payload.replacements <= counter[14];
      status_payload.restores <= counter[15];
      status_payload.input_error <= input_error;
      status_payload.overflow_error <= overflow_error;
      status_payload.stale_error <= stale_error;
      status_payload.settings_committed <= run;
    end
  end

endmodule
