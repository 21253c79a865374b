module sbc_link_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic finish,
  input  logic drop,
  input  logic ack,
  output logic req,
  output logic acknowledged,
  output logic idle
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT
  } state_t;

  state_t state;
  state_t next_state;

  sbc_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (acknowledged)
  );

  // a new request only after the acknowledge of the last one has been seen low
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = REQUEST;
        end
      end
      REQUEST: begin
        if (drop) begin
          next_state = IDLE;
        end else if (finish) begin
          next_state = WAIT;
        end
      end
      WAIT: begin
        if (!acknowledged) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      state <= next_state;
      req <= next_state == REQUEST;
    end
  end

  assign idle = state == IDLE;

endmodule
