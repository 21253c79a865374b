module sbc_input_buffer
  import sbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        shot_valid,
  output logic        shot_ready,
  input  logic [63:0] shot_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        pop,

  output logic        shot_accepted,
  output logic        marker_accepted
);

  logic [63:0] slot [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_kept;
  logic [1:0]  count_taken;
  logic        push;
  logic        take;

  // both outcomes ahead of the late pop
  assign push = shot_valid && shot_ready;
  assign take = pop && out_valid;
  assign count_kept = count + {1'b0, push};
  assign count_taken = count_kept - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      shot_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      count <= take ? count_taken : count_kept;
      shot_ready <= run && (take ? count_taken != 2'd2 : count_kept != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= shot_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = slot[read_pointer];

  // input events
  logic marker_in;

  assign marker_in = shot_data[59:56] == SHAPE_MARKER;
  assign shot_accepted = push && !marker_in;
  assign marker_accepted = push && marker_in;

endmodule
