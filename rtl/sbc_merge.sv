module sbc_merge
  import sbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             live_valid,
  input  live_t            live,
  output logic             live_taken,
  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_word,
  input  logic [3:0][8:0]  head_slot,
  output logic [3:0]       head_pop,
  input  logic             enqueue_valid,
  input  logic [1:0]       enqueue_queue,
  output logic [3:0]       queue_full,
  output logic [3:0]       queue_droppable,
  input  logic [1:0]       lane_credit,
  output logic [1:0]       lane_issue,
  output lane_t            lane0_record,
  output lane_t            lane1_record,
  output logic [3:0]       stale_events
);

  // position S
  logic [5:0] position_column;
  logic [5:0] position_row;
  logic [5:0] position_field_column;
  logic [5:0] position_field_row;

  // old-entry counts of the field queues, with their nonzero flags in flops
  // a count loads in the cycle after its field-start marker passes, when the
  // occupancy includes a north-east piece enqueued with the marker, and in that
  // cycle the reload flag stands for the count because an empty queue has no head
  logic [9:0] old_count_ef;
  logic [9:0] old_count_nf;
  logic       old_flag_ef;
  logic       old_flag_nf;
  logic       reload_ef;
  logic       reload_nf;
  logic       old_ef;
  logic       old_nf;

  // a north-east piece that the hold register enqueues into NF with a
  // field-start marker M whose field row is neither S's nor the next, or while
  // S lies in field column 63, has no field that the job can still open: it is
  // void, and its queue head is drained as stale when it comes up. The count
  // holds the NF words ahead of it, and the flag in a flop marks it at the head.
  logic [9:0] void_ahead_nf;
  logic       void_pending_nf;
  logic       void_head_nf;
  logic       void_target;

  logic [3:0] epoch;

  // waiting marker M
  logic       marker_waiting;
  logic       shot_waiting;
  logic [5:0] marker_column;
  logic [5:0] marker_row;
  logic [5:0] marker_field_column;
  logic [5:0] marker_field_row;
  logic       field_start;
  logic       same_field_row;
  logic       next_field_row;
  logic       east_neighbour;

  assign marker_waiting = live_valid && live.is_marker;
  assign shot_waiting = live_valid && !live.is_marker;
  assign marker_column = live.data[5:0];
  assign marker_row = live.data[21:16];
  assign marker_field_column = live.data[37:32];
  assign marker_field_row = live.data[49:44];
  assign field_start = live.data[60];

  assign old_ef = reload_ef || old_flag_ef;
  assign old_nf = reload_nf || old_flag_nf;

  assign same_field_row = marker_field_row == position_field_row;
  assign next_field_row = 7'(marker_field_row) == 7'(position_field_row) + 7'd1;
  assign east_neighbour = same_field_row && 7'(marker_field_column) == 7'(position_field_column) + 7'd1;
  assign void_target = position_field_column == 6'd63 || !(same_field_row || next_field_row);

  // head status against S, and where each head lies against M
  logic [3:0] due_plain;
  logic [3:0] stale_plain;
  logic [3:0] before_marker;
  logic [3:0] before_field_start;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [5:0]  target_column;
      logic [5:0]  target_row;
      logic [11:0] target;
      logic        at_position;
      logic        before_position;
      logic        before_ordinary;

      target_column = head_word[q][53:48];
      target_row = head_word[q][59:54];

      // an NF word keeps the target field column where the others keep the row
      target = q == int'(QUEUE_NF) ? {6'd0, target_column} : {target_row, target_column};
      at_position = target == {position_row, position_column};
      before_position = target < {position_row, position_column};
      before_ordinary = target < {marker_row, marker_column};

      if (q == int'(QUEUE_EF)) begin
        due_plain[q] = old_ef && at_position;
        stale_plain[q] = old_ef && before_position;
        before_marker[q] = old_ef && before_ordinary;
        before_field_start[q] = old_ef || !east_neighbour;
      end else if (q == int'(QUEUE_NF)) begin
        if (void_head_nf) begin
          due_plain[q] = 1'b0;
          stale_plain[q] = 1'b1;
          before_marker[q] = 1'b1;
          before_field_start[q] = 1'b1;
        end else if (!old_nf) begin
          due_plain[q] = 1'b0;
          stale_plain[q] = 1'b0;
          before_marker[q] = 1'b0;
          before_field_start[q] = !(same_field_row || (next_field_row && target_row >= marker_field_column));
        end else if (target_row == position_field_column) begin
          due_plain[q] = at_position;
          stale_plain[q] = before_position;
          before_marker[q] = before_ordinary;
          before_field_start[q] = !(same_field_row && target_row >= marker_field_column);
        end else begin
          due_plain[q] = 1'b0;
          stale_plain[q] = target_row < position_field_column;
          before_marker[q] = 1'b0;
          before_field_start[q] = !(same_field_row && target_row >= marker_field_column);
        end
      end else begin
        due_plain[q] = at_position;
        stale_plain[q] = before_position;
        before_marker[q] = before_ordinary;
        before_field_start[q] = 1'b1;
      end
    end
  end

  // a waiting marker turns heads that lie before it from later to stale
  logic [3:0] due;
  logic [3:0] stale;
  logic [3:0] later;
  logic [3:0] later_plain;
  logic [3:0] before_waiting;

  assign before_waiting = !marker_waiting ? 4'd0 : field_start ? before_field_start : before_marker;
  assign due = head_valid & due_plain;
  assign later_plain = head_valid & ~due_plain & ~stale_plain;
  assign stale = head_valid & ~due_plain & (stale_plain | before_waiting);
  assign later = head_valid & ~due & ~stale;

  // queue status
  logic [3:0][9:0] occupancy;
  logic [3:0][9:0] fresh_count;
  logic [3:0]      all_fresh;
  logic [3:0]      enqueue;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      all_fresh[q] = fresh_count[q] == occupancy[q];
      enqueue[q] = enqueue_valid && enqueue_queue == 2'(q);
    end
  end

  // marker pass
  // Words enqueued since the last marker passed, other than the piece enqueued
  // with a field-start marker, target the next subfield or later, so an
  // ordinary marker may pass them while they are still in transport.
  logic marker_pass;
  logic heads_clear;

  always_comb begin
    heads_clear = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (field_start ? occupancy[q] != '0 && !later[q] : !all_fresh[q] && !later[q]) begin
        heads_clear = 1'b0;
      end
    end
  end

  assign marker_pass = marker_waiting && lane_credit[0] && heads_clear;
  assign live_taken = marker_pass || (shot_waiting && lane_credit[0]);

  // due heads to the lanes
  // a due head always holds the marker back, so these choices leave out
  // marker_pass and do not wait for the occupancy test
  logic [3:0] first_due;
  logic [3:0] second_due;
  logic [3:0] lane1_pick;
  logic [3:0] lane0_pick;
  logic       lane0_open;

  assign first_due = due & (~due + 4'd1);
  assign second_due = (due & ~first_due) & (~(due & ~first_due) + 4'd1);
  assign lane0_open = lane_credit[0] && !shot_waiting;
  assign lane1_pick = lane_credit[1] ? first_due : 4'd0;
  assign lane0_pick = !lane0_open ? 4'd0 : lane_credit[1] ? second_due : first_due;

  assign head_pop = stale | lane1_pick | lane0_pick;
  assign stale_events = stale;
  assign lane_issue = {|lane1_pick, live_taken || (|lane0_pick)};

  // released records
  lane_t released [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0] word_kind;
      logic       east;

      word_kind = head_word[q][45:44];
      east = q == int'(QUEUE_ES) || q == int'(QUEUE_EF);

      released[q].data = head_word[q];
      released[q].released = 1'b1;
      released[q].is_marker = 1'b0;
      released[q].queue = 2'(q);
      released[q].slot = head_slot[q];
      released[q].phase = head_word[q][46];
      released[q].overlap = head_word[q][47];
      released[q].epoch = epoch;

      case (word_kind)
        WORD_HALF: begin
          released[q].kind = PIECE_FAR;
          released[q].seam = east ? SEAM_VERTICAL : SEAM_HORIZONTAL;
        end
        WORD_CORNER_SIDE: begin
          released[q].kind = east ? PIECE_SE : PIECE_NW;
          released[q].seam = SEAM_VERTICAL;
        end
        WORD_CORNER_NE: begin
          released[q].kind = PIECE_NE;
          released[q].seam = SEAM_VERTICAL;
        end
        WORD_FOLDED: begin
          released[q].kind = PIECE_WHOLE;
          released[q].seam = SEAM_NONE;
        end
      endcase
    end
  end

  // live record
  lane_t live_record;

  always_comb begin
    live_record.data = live.data;
    live_record.released = 1'b0;
    live_record.is_marker = live.is_marker;
    live_record.queue = live.pair_queue;
    live_record.slot = live.pair_slot;
    live_record.kind = live.kind;
    live_record.phase = live.phase;
    live_record.overlap = live.overlap;
    live_record.seam = live.seam;
    live_record.epoch = live.is_marker ? epoch + 4'd1 : epoch;
  end

  // lane records
  // the data muxes select on the due bits in priority order, which keeps the
  // one-hot picks off the path from the status compare to the records
  // lane 0 falls through to the live record when no head is due for it,
  // because a marker passes only when no head is due
  lane_t first_from_ef;
  lane_t first_from_ns;
  lane_t second_from_ns;
  lane_t lane0_head_record;

  assign first_from_ef = due[QUEUE_EF] ? released[QUEUE_EF] : due[QUEUE_NF] ? released[QUEUE_NF] : live_record;
  assign first_from_ns = due[QUEUE_NS] ? released[QUEUE_NS] : first_from_ef;
  assign second_from_ns = due[QUEUE_NS] ? first_from_ef : due[QUEUE_EF] ? released[QUEUE_NF] : live_record;

  always_comb begin
    if (due[QUEUE_ES]) begin
      lane0_head_record = lane_credit[1] ? first_from_ns : released[QUEUE_ES];
    end else begin
      lane0_head_record = lane_credit[1] ? second_from_ns : first_from_ns;
    end
  end

  assign lane0_record = shot_waiting ? live_record : lane0_head_record;
  assign lane1_record = due[QUEUE_ES] ? released[QUEUE_ES] : first_from_ns;

  // position, counts and epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_column <= '0;
      position_row <= '0;
      position_field_column <= '0;
      position_field_row <= '0;
      epoch <= '0;
    end else if (marker_pass) begin
      position_column <= marker_column;
      position_row <= marker_row;
      epoch <= epoch + 4'd1;
      if (field_start) begin
        position_field_column <= marker_field_column;
        position_field_row <= marker_field_row;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_ef <= 1'b0;
      reload_nf <= 1'b0;
    end else begin
      reload_ef <= marker_pass && field_start;
      reload_nf <= marker_pass && field_start && !same_field_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_count_ef <= '0;
      old_flag_ef <= 1'b0;
    end else if (reload_ef) begin
      old_count_ef <= head_pop[QUEUE_EF] ? occupancy[QUEUE_EF] - 10'd1 : occupancy[QUEUE_EF];
      old_flag_ef <= occupancy[QUEUE_EF] > 10'(head_pop[QUEUE_EF]);
    end else if (head_pop[QUEUE_EF] && old_flag_ef) begin
      old_count_ef <= old_count_ef - 10'd1;
      old_flag_ef <= old_count_ef != 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_count_nf <= '0;
      old_flag_nf <= 1'b0;
    end else if (reload_nf) begin
      old_count_nf <= head_pop[QUEUE_NF] ? occupancy[QUEUE_NF] - 10'd1 : occupancy[QUEUE_NF];
      old_flag_nf <= occupancy[QUEUE_NF] > 10'(head_pop[QUEUE_NF]);
    end else if (head_pop[QUEUE_NF] && old_flag_nf) begin
      old_count_nf <= old_count_nf - 10'd1;
      old_flag_nf <= old_count_nf != 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      void_ahead_nf <= '0;
      void_pending_nf <= 1'b0;
      void_head_nf <= 1'b0;
    end else if (marker_pass && field_start && enqueue[QUEUE_NF] && void_target) begin
      void_ahead_nf <= occupancy[QUEUE_NF] - 10'(head_pop[QUEUE_NF]);
      void_pending_nf <= 1'b1;
      void_head_nf <= occupancy[QUEUE_NF] == 10'(head_pop[QUEUE_NF]);
    end else if (head_pop[QUEUE_NF] && void_pending_nf) begin
      void_ahead_nf <= void_ahead_nf - 10'd1;
      void_pending_nf <= void_ahead_nf != 10'd0;
      void_head_nf <= void_ahead_nf == 10'd1;
    end
  end

  // Occupancy and the full flag are an and-or of their next values, so that
  // the late enqueue and pop stay out of the carry chain. The subfield queues
  // count to 256 and keep nine bits.
  logic [3:0][9:0] count_mask;
  logic [3:0][9:0] depth;

  assign count_mask = {10'h3FF, 10'h3FF, 10'h1FF, 10'h1FF};
  assign depth = {10'd512, 10'd512, 10'd256, 10'd256};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      queue_full <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        logic up;
        logic down;

        up = enqueue[q] && !head_pop[q];
        down = head_pop[q] && !enqueue[q];
        occupancy[q] <= count_mask[q] & (({10{up}} & (occupancy[q] + 10'd1))
                                       | ({10{down}} & (occupancy[q] - 10'd1))
                                       | ({10{!up && !down}} & occupancy[q]));
        queue_full[q] <= (up && occupancy[q] == depth[q] - 10'd1) || (!down && queue_full[q]);
      end
    end
  end

  // The fresh count is an and-or of its next values, as the occupancy is, so
  // that the late marker pass, enqueue and pop stay out of the carry chain.
  // The north-east piece that a field-start marker enqueues is judged as an
  // old word, so that marker's pass clears the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_count <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        logic down;
        logic up;
        logic fall;
        logic keep;

        down = head_pop[q] && all_fresh[q];
        up = !marker_pass && enqueue[q] && !down;
        fall = !marker_pass && down && !enqueue[q];
        keep = !marker_pass && !up && !fall;
        fresh_count[q] <= 10'(marker_pass && !field_start && enqueue[q])
                        | ({10{up}} & count_mask[q] & (fresh_count[q] + 10'd1))
                        | ({10{fall}} & count_mask[q] & (fresh_count[q] - 10'd1))
                        | ({10{keep}} & fresh_count[q]);
      end
    end
  end

  // A head that is later than S, not popped and not passed by a marker stays
  // later in the next cycle, so the flag is exact when the router reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_droppable <= '0;
    end else begin
      queue_droppable <= later_plain & ~head_pop & {4{!marker_pass}};
    end
  end

  // a passing marker sends no head, though it may see a fresh word drained
  marker_sends_nothing: assert property (@(posedge clk) !(marker_pass && (|(lane0_pick | lane1_pick))));
  enqueue_needs_room: assert property (@(posedge clk) !(enqueue_valid && queue_full[enqueue_queue]));
  // the void count tracks one piece: a field-start marker that would make a
  // second NF piece void lies in a field row after the words ahead of the
  // pending one, so it waits until that piece has been drained
  one_void_piece: assert property (@(posedge clk) !(void_pending_nf && marker_pass && field_start && enqueue[QUEUE_NF] && void_target));
  fresh_within_occupancy: assert property (@(posedge clk) fresh_count[0] <= occupancy[0] && fresh_count[1] <= occupancy[1] && fresh_count[2] <= occupancy[2] && fresh_count[3] <= occupancy[3]);

endmodule
