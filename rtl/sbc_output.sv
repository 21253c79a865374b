module sbc_output
  import sbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      in_valid,
  input  output_t         lane0_in,
  /* verilator lint_off UNUSEDSIGNAL */
  // lane 1 never carries a marker
  input  output_t         lane1_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][3:0] flight_valid,
  input  logic [3:0][3:0] lane1_flight_epoch,
  output logic [1:0]      lane_credit,

  output logic            lane0_valid,
  input  logic            lane0_ready,
  output logic [63:0]     lane0_data,
  output logic [15:0]     lane0_tag,

  output logic            lane1_valid,
  input  logic            lane1_ready,
  output logic [63:0]     lane1_data,
  output logic [15:0]     lane1_tag
);

  logic [63:0] in_data [2];
  logic [15:0] in_tag [2];
  logic [3:0]  in_epoch [2];
  logic        in_marker;
  logic [1:0]  lane_ready;
  logic [1:0]  lane_valid;
  logic [1:0]  pop;

  assign in_data[0] = lane0_in.data;
  assign in_data[1] = lane1_in.data;
  assign in_tag[0] = lane0_in.tag;
  assign in_tag[1] = lane1_in.tag;
  assign in_epoch[0] = lane0_in.epoch;
  assign in_epoch[1] = lane1_in.epoch;
  assign in_marker = lane0_in.is_marker;
  assign lane_ready = {lane1_ready, lane0_ready};
  assign pop = lane_valid & lane_ready;

  // six-entry buffers, entry 0 is the head
  logic [63:0] entry_data [2][OUTPUT_DEPTH];
  logic [15:0] entry_tag [2][OUTPUT_DEPTH];
  logic [3:0]  entry_epoch [2][OUTPUT_DEPTH];
  logic        entry_marker [OUTPUT_DEPTH];
  logic [2:0]  count [2];

  // head candidates for the next cycle, without and with a pop
  logic [3:0] kept_epoch [2];
  logic [3:0] popped_epoch [2];
  logic       kept_marker;
  logic       popped_marker;
  logic [1:0] kept_present;
  logic [1:0] popped_present;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [2:0] write_index;

    assign write_index = pop[lane] ? count[lane] - 3'd1 : count[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[lane] <= '0;
      end else begin
        count[lane] <= count[lane] + {2'b0, in_valid[lane]} - {2'b0, pop[lane]};
      end
    end

    // data entries are guarded by the count
    for (genvar index = 0; index < OUTPUT_DEPTH; index++) begin : g_entry
      always_ff @(posedge clk) begin
        if (in_valid[lane] && write_index == index) begin
          entry_data[lane][index] <= in_data[lane];
          entry_tag[lane][index] <= in_tag[lane];
          entry_epoch[lane][index] <= in_epoch[lane];
        end else if (pop[lane] && index < OUTPUT_DEPTH - 1) begin
          entry_data[lane][index] <= entry_data[lane][(index + 1) % OUTPUT_DEPTH];
          entry_tag[lane][index] <= entry_tag[lane][(index + 1) % OUTPUT_DEPTH];
          entry_epoch[lane][index] <= entry_epoch[lane][(index + 1) % OUTPUT_DEPTH];
        end
      end

      if (lane == 0) begin : g_marker
        always_ff @(posedge clk) begin
          if (in_valid[0] && write_index == index) begin
            entry_marker[index] <= in_marker;
          end else if (pop[0] && index < OUTPUT_DEPTH - 1) begin
            entry_marker[index] <= entry_marker[(index + 1) % OUTPUT_DEPTH];
          end
        end
      end
    end

    assign kept_epoch[lane] = count[lane] != 0 ? entry_epoch[lane][0] : in_epoch[lane];
    assign popped_epoch[lane] = count[lane] > 1 ? entry_epoch[lane][1] : in_epoch[lane];
    assign kept_present[lane] = count[lane] != 0 || in_valid[lane];
    assign popped_present[lane] = count[lane] > 1 || in_valid[lane];

    // a credit is a free entry not yet spent on a record in stages 8 to 11
    assign lane_credit[lane] = {1'b0, count[lane]} + 4'(flight_valid[lane][0]) + 4'(flight_valid[lane][1])
                             + 4'(flight_valid[lane][2]) + 4'(flight_valid[lane][3]) < 4'(OUTPUT_DEPTH);
  end

  // lane-1 records of one epoch left after this cycle, the head aside
  function automatic logic lane1_behind(input logic [3:0] epoch);
    logic found;
    found = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      found |= flight_valid[1][stage] && lane1_flight_epoch[stage] == epoch;
    end
    for (int index = 1; index < OUTPUT_DEPTH; index++) begin
      found |= index < count[1] && entry_epoch[1][index] == epoch;
    end
    return found;
  endfunction

  // a marker waits for every lane-1 record of the epoch before it
  function automatic logic marker_blocked(input logic is_marker, input logic [3:0] epoch);
    logic [3:0] previous;
    previous = epoch - 4'd1;
    return is_marker && (lane1_behind(previous) || (count[1] != 0 && entry_epoch[1][0] == previous && !pop[1]));
  endfunction

  assign kept_marker = count[0] != 0 ? entry_marker[0] : in_marker;
  assign popped_marker = count[0] > 1 ? entry_marker[1] : in_marker;

  // last marker accepted on lane 0
  logic [3:0] marker_epoch;
  logic       marker_accepted;

  assign marker_accepted = pop[0] && entry_marker[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_epoch <= '0;
    end else if (marker_accepted) begin
      marker_epoch <= entry_epoch[0][0];
    end
  end

  // a lane-1 record waits for the marker of its epoch
  function automatic logic record_allowed(input logic [3:0] epoch);
    return marker_accepted ? epoch == entry_epoch[0][0] : epoch == marker_epoch;
  endfunction

  // valid registers, evaluated for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      if (pop[0]) begin
        lane_valid[0] <= popped_present[0] && !marker_blocked(popped_marker, popped_epoch[0]);
      end else begin
        lane_valid[0] <= kept_present[0] && !marker_blocked(kept_marker, kept_epoch[0]);
      end
      if (pop[1]) begin
        lane_valid[1] <= popped_present[1] && record_allowed(popped_epoch[1]);
      end else begin
        lane_valid[1] <= kept_present[1] && record_allowed(kept_epoch[1]);
      end
    end
  end

  assign lane0_valid = lane_valid[0];
  assign lane0_data = entry_data[0][0];
  assign lane0_tag = entry_tag[0][0];
  assign lane1_valid = lane_valid[1];
  assign lane1_data = entry_data[1][0];
  assign lane1_tag = entry_tag[1][0];

endmodule
