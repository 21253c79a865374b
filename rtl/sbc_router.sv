module sbc_router
  import sbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  output logic            advance,

  input  logic            in_valid,
  input  logic            in_live_present,
  input  live_t           in_live,
  input  logic            in_far_present,
  input  logic [1:0]      in_far_queue,
  input  logic [63:0]     in_far_word,

  input  logic            hold_valid,
  input  logic [1:0]      hold_queue,
  input  logic [63:0]     hold_word,
  output logic            hold_release,

  output logic            live_valid,
  output live_t           live,
  input  logic            live_taken,
  output logic            enqueue_valid,
  output logic [1:0]      enqueue_queue,
  output logic [63:0]     enqueue_word,
  input  logic [3:0][8:0] next_slot,
  input  logic [3:0]      queue_full,
  input  logic [3:0]      queue_droppable,

  output logic [3:0]      overflow
);

  // stage 6 record
  logic        stage6_valid;
  logic        stage6_live_present;
  live_t       stage6_live;
  logic        stage6_far_present;
  logic [1:0]  stage6_far_queue;
  logic [63:0] stage6_far_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else if (advance) begin
      stage6_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage6_live_present <= in_live_present;
      stage6_live <= in_live;
      stage6_far_present <= in_far_present;
      stage6_far_queue <= in_far_queue;
      stage6_far_word <= in_far_word;
    end
  end

  // a marker carries the held north-east piece
  logic        marker;
  logic        piece_valid;
  logic [1:0]  piece_queue;
  logic        blocked;
  logic        stall;
  logic        drop;
  logic        leave;

  assign marker = stage6_live.is_marker;
  assign piece_valid = marker ? hold_valid : stage6_far_present;
  assign piece_queue = marker ? hold_queue : stage6_far_queue;
  assign blocked = piece_valid && queue_full[piece_queue];
  assign stall = stage6_valid && blocked && !queue_droppable[piece_queue];
  assign drop = blocked && queue_droppable[piece_queue];

  // live record to the merge
  always_comb begin
    live = stage6_live;
    if (stage6_far_present) begin
      live.pair_slot = next_slot[stage6_far_queue];
    end
  end

  assign live_valid = stage6_valid && stage6_live_present && !stall;
  assign leave = stage6_valid && !stall && (!stage6_live_present || live_taken);
  assign advance = !stage6_valid || leave;

  // far piece to its queue
  assign enqueue_valid = leave && piece_valid && !drop;
  assign enqueue_queue = piece_queue;
  assign enqueue_word = marker ? hold_word : stage6_far_word;
  assign hold_release = leave && marker && hold_valid;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      overflow[q] = leave && drop && piece_queue == 2'(q);
    end
  end

endmodule
