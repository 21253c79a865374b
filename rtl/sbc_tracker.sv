module sbc_tracker #(
  parameter int ENTRIES = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        in_field_start,
  input  logic [5:0]  in_row,
  input  logic        in_cut,
  input  logic        in_corner,
  input  logic [6:0]  in_key,
  input  logic [15:0] in_start,
  input  logic [15:0] in_end,
  input  logic [6:0]  in_north_key,
  input  logic [15:0] in_north_start,
  input  logic [15:0] in_north_end,
  output logic        accept,

  output logic        done,
  output logic        corner_first,
  output logic        corner_second,
  output logic        phase,
  output logic        replacement,
  output logic        restore
);

  localparam int LINES = 65;
  localparam logic [6:0] NORTH_LINE = 7'd64;
  localparam logic [6:0] NORTH_KEY = 7'h40;
  localparam logic [5:0] OLDEST = 6'(ENTRIES - 1);

  // stage 4 record
  logic        stage_valid;
  logic        stage_marker;
  logic        stage_field_start;
  logic [5:0]  stage_row;
  logic        stage_cut;
  logic        stage_corner;
  logic        stage_second;
  logic        stall_taken;
  logic [6:0]  op_key;
  logic [15:0] op_start;
  logic [15:0] op_end;
  logic [6:0]  north_key;
  logic [15:0] north_start;
  logic [15:0] north_end;
  logic [LINES-1:0] op_line;
  logic [5:0]  current_row;

  // seam records
  logic [ENTRIES-1:0] entry_valid;
  logic [6:0]         entry_key   [ENTRIES];
  logic [15:0]        entry_end   [ENTRIES];
  logic               entry_phase [ENTRIES];
  logic [5:0]         entry_age   [ENTRIES];

  // backing array, one entry per line
  logic [LINES-1:0] backing_valid;
  logic [15:0]      backing_end   [LINES];
  logic             backing_phase [LINES];

  // key match and seam compare over all records
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] continues;
  logic               hit;
  logic [5:0]         hit_age;
  logic               hit_phase;

  always_comb begin
    hit_age = '0;
    hit_phase = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_key[i] == op_key;
      continues[i] = entry_end[i] == op_start;
      hit_age = hit_age | ({6{match[i]}} & entry_age[i]);
      hit_phase = hit_phase | (match[i] && continues[i] && !entry_phase[i]);
    end
  end

  assign hit = |match;

  // backing entry of the line
  logic        backing_hit;
  logic [15:0] backing_end_line;
  logic        backing_phase_line;
  logic        restored_phase;

  always_comb begin
    backing_end_line = '0;
    backing_phase_line = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      backing_end_line = backing_end_line | ({16{op_line[l]}} & backing_end[l]);
      backing_phase_line = backing_phase_line | (op_line[l] && backing_phase[l]);
    end
  end

  assign backing_hit = |(op_line & backing_valid);
  assign restored_phase = backing_hit && backing_end_line == op_start && !backing_phase_line;

  // lowest free record
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_below;
  logic [ENTRIES-1:0] allocate;
  logic               full;

  assign free = ~entry_valid;
  assign full = &entry_valid;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_below[i] = seen;
      seen = seen || free[i];
    end
  end

  assign allocate = free & ~free_below;

  // least recently cut record, used only when the table is full
  logic [ENTRIES-1:0] victim;
  logic [6:0]         victim_key;
  logic [15:0]        victim_end;
  logic               victim_phase;
  logic [6:0]         victim_line;

  always_comb begin
    victim_key = '0;
    victim_end = '0;
    victim_phase = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      victim[i] = entry_age[i] == OLDEST;
      victim_key = victim_key | ({7{victim[i]}} & entry_key[i]);
      victim_end = victim_end | ({16{victim[i]}} & entry_end[i]);
      victim_phase = victim_phase | (victim[i] && entry_phase[i]);
    end
  end

  assign victim_line = victim_key[6] ? NORTH_LINE : {1'b0, victim_key[5:0]};

  function automatic logic [LINES-1:0] line_of(input logic [6:0] key);
    line_of = '0;
    line_of[key[6] ? NORTH_LINE : {1'b0, key[5:0]}] = 1'b1;
  endfunction

  // north-line record retired by a new row
  logic [ENTRIES-1:0] north_record;
  logic [5:0]         retired_age;
  logic               north_present;

  // without a north record a new row changes no age
  assign north_present = |north_record;

  always_comb begin
    retired_age = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      north_record[i] = entry_valid[i] && entry_key[i][6];
      retired_age = retired_age | ({6{north_record[i]}} & entry_age[i]);
    end
  end

  // operation of this cycle
  logic op_active;
  logic may_stall;
  logic stall;
  logic write;
  logic insert;
  logic evict;
  logic marker_here;
  logic retire;
  logic clear;

  // the stall needs only the key match, never the seam compare
  assign op_active = stage_valid && stage_cut;
  assign may_stall = op_active && !stall_taken && (full || backing_hit);
  assign stall = may_stall && !hit;
  assign write = op_active && !stall;
  assign insert = write && !hit;
  assign evict = stall && full;

  assign marker_here = stage_valid && stage_marker;
  assign clear = marker_here && stage_field_start;
  assign retire = marker_here && !stage_field_start && stage_row != current_row;

  assign phase = op_active && (hit ? hit_phase : restored_phase);
  assign replacement = enable && evict;
  assign restore = enable && insert && backing_hit;

  // stage 4 hand-over
  assign corner_first = stage_corner && !stage_second;
  assign corner_second = stage_corner && stage_second;
  assign done = enable && stage_valid && (hit || !may_stall);
  assign accept = enable && (!stage_valid || (!corner_first && (hit || !may_stall)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_second <= 1'b0;
      stall_taken <= 1'b0;
      current_row <= '0;
    end else if (enable) begin
      if (op_active) begin
        stall_taken <= stall;
      end
      if (marker_here) begin
        current_row <= stage_row;
      end
      if (!stage_valid || (!stall && !corner_first)) begin
        stage_valid <= in_valid;
        stage_second <= 1'b0;
      end else if (!stall && corner_first) begin
        stage_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (!stage_valid || (!stall && !corner_first)) begin
        stage_marker <= in_marker;
        stage_field_start <= in_field_start;
        stage_row <= in_row;
        stage_cut <= in_cut;
        stage_corner <= in_corner;
        op_key <= in_key;
        op_start <= in_start;
        op_end <= in_end;
        north_key <= in_north_key;
        north_start <= in_north_start;
        north_end <= in_north_end;
        op_line <= line_of(in_key);
      end else if (!stall && corner_first) begin
        op_key <= north_key;
        op_start <= north_start;
        op_end <= north_end;
        op_line <= line_of(NORTH_KEY);
      end
    end
  end

  // record valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (enable) begin
      if (clear) begin
        entry_valid <= '0;
      end else begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (retire && north_record[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (evict && victim[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (insert && allocate[i]) begin
            entry_valid[i] <= 1'b1;
          end
        end
      end
    end
  end

  // record contents and ages
  // a free record is never read, so the lowest free record is loaded in every operation cycle,
  // hit or stall included, to keep the hit and the stall off the data enables
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] older;
  logic [ENTRIES-1:0] younger;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      load[i] = op_active && (match[i] || allocate[i]);
      younger[i] = entry_age[i] < hit_age;
      older[i] = entry_age[i] > retired_age;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (load[i]) begin
          entry_key[i] <= op_key;
          entry_end[i] <= op_end;
          entry_phase[i] <= match[i] ? continues[i] && !entry_phase[i] : restored_phase;
          entry_age[i] <= '0;
        end else if (write && entry_valid[i] && (hit ? younger[i] : 1'b1)) begin
          entry_age[i] <= entry_age[i] + 6'd1;
        end else if (retire && north_present && entry_valid[i] && older[i]) begin
          entry_age[i] <= entry_age[i] - 6'd1;
        end
      end
    end
  end

  // backing array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backing_valid <= '0;
    end else if (enable) begin
      if (clear) begin
        backing_valid <= '0;
      end else if (evict) begin
        backing_valid[victim_line] <= 1'b1;
      end else if (insert && backing_hit) begin
        backing_valid <= backing_valid & ~op_line;
      end else if (retire) begin
        backing_valid[NORTH_LINE] <= 1'b0;
      end
    end
  end

  // a line never has a record and a valid backing entry at once, so the victim's backing entry is
  // written after every operation cycle with a full table, to keep the stall off its enables.
  // The write lands one cycle late, which no read can see: the only read is the restore of an
  // operation's own line, and that line was not the victim of the cycle before.
  logic        backing_write;
  logic [6:0]  backing_write_line;
  logic [15:0] backing_write_end;
  logic        backing_write_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backing_write <= 1'b0;
    end else begin
      backing_write <= enable && op_active && full;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && op_active && full) begin
      backing_write_line <= victim_line;
      backing_write_end <= victim_end;
      backing_write_phase <= victim_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (backing_write) begin
      backing_end[backing_write_line] <= backing_write_end;
      backing_phase[backing_write_line] <= backing_write_phase;
    end
  end

endmodule
