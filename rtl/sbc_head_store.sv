module sbc_head_store #(
  parameter int DEPTH = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        refill_valid,
  input  logic [63:0] refill_word,
  output logic        head_valid,
  output logic [63:0] head_word,
  output logic [8:0]  head_slot,
  input  logic        pop,
  output logic        credit
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int STORE_ENTRIES = 7;

  logic gated_clk;
  logic gate_enable;

  // The oldest word has its own register so that the merge compares straight
  // from flops, and the other seven entries form a ring behind it.
  logic [63:0]              head_data;
  logic [63:0]              store_data [STORE_ENTRIES];
  logic [2:0]               store_count;
  logic [STORE_ENTRIES-1:0] store_write_select;
  logic [STORE_ENTRIES-1:0] store_read_select;
  logic [63:0]              store_oldest;
  logic [ADDRESS_BITS-1:0]  head_pointer;
  logic                     store_ready;
  logic                     head_load;
  logic                     store_write;
  logic                     store_read;

  assign store_ready = store_count != '0;
  assign head_load = !head_valid || pop;
  assign store_write = refill_valid && !(head_load && !store_ready);
  assign store_read = head_load && store_ready;

  always_comb begin
    store_oldest = '0;
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      if (store_read_select[entry]) begin
        store_oldest = store_oldest | store_data[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= store_ready || refill_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
    end else if (store_write && !store_read) begin
      store_count <= store_count + 3'd1;
    end else if (store_read && !store_write) begin
      store_count <= store_count - 3'd1;
    end
  end

  // an arriving word is written into the ring even when it goes on to the
  // head register, so the write enables never wait for pop
  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      head_data <= store_ready ? store_oldest : refill_word;
    end
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      if (refill_valid && store_write_select[entry]) begin
        store_data[entry] <= refill_word;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_select <= {{(STORE_ENTRIES-1){1'b0}}, 1'b1};
    end else if (store_write) begin
      store_write_select <= {store_write_select[STORE_ENTRIES-2:0], store_write_select[STORE_ENTRIES-1]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read_select <= {{(STORE_ENTRIES-1){1'b0}}, 1'b1};
    end else if (store_read) begin
      store_read_select <= {store_read_select[STORE_ENTRIES-2:0], store_read_select[STORE_ENTRIES-1]};
    end
  end

  // slot of the head word, counted by pops because the queue is a FIFO
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
    end else if (pop) begin
      head_pointer <= head_pointer + 1'b1;
    end
  end

  assign head_word = head_data;
  assign head_slot = 9'(head_pointer);

  // credit launch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // clock gate
  // The enable comes from registers only, and pop is covered by head_valid,
  // which keeps the merge's late choice off the gate. The gate also opens in
  // reset, so that the gated registers are cleared from power-up, through a
  // local register that keeps the reset's release off the gate's enable.
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  assign gate_enable = reset_hold || refill_valid || head_valid;

  sbc_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // interface rules
  pop_needs_head: assert property (@(posedge clk) !pop || head_valid);
  refill_needs_entry: assert property (@(posedge clk) !(refill_valid && head_valid && !pop && store_count == 3'(STORE_ENTRIES)));

endmodule
