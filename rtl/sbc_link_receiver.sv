module sbc_link_receiver #(
  parameter int WIDTH = 1,
  parameter bit DEFERRED_ACK = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] payload,
  output logic [WIDTH-1:0] captured,
  output logic             commit,
  output logic             pending,
  input  logic             done,
  output logic             ack
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK1,
    CHECK2,
    CHECK3,
    PENDING,
    ACKED
  } state_t;

  logic   synced_req;
  state_t state;
  state_t next_state;

  sbc_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (synced_req)
  );

  // capture once, then commit only if the request is still high three edges later
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (synced_req) begin
          next_state = CHECK1;
        end
      end
      CHECK1: begin
        if (synced_req) begin
          next_state = CHECK2;
        end else begin
          next_state = IDLE;
        end
      end
      CHECK2: begin
        if (synced_req) begin
          next_state = CHECK3;
        end else begin
          next_state = IDLE;
        end
      end
      CHECK3: begin
        if (!synced_req) begin
          next_state = IDLE;
        end else if (DEFERRED_ACK) begin
          next_state = PENDING;
        end else begin
          next_state = ACKED;
        end
      end
      PENDING: begin
        if (done) begin
          next_state = ACKED;
        end
      end
      ACKED: begin
        if (!synced_req) begin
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
      ack <= 1'b0;
    end else begin
      state <= next_state;
      ack <= next_state == ACKED;
    end
  end

  // payload held by the sender while the request is high
  always_ff @(posedge clk) begin
    if (state == IDLE && synced_req) begin
      captured <= payload;
    end
  end

  assign commit = state == CHECK3 && synced_req;
  assign pending = state == PENDING;

endmodule
