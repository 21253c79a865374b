module sbc_queue #(
  parameter int DEPTH = 256,
  parameter int TRANSPORT = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enqueue_valid,
  input  logic [63:0] enqueue_word,
  output logic [8:0]  next_slot,
  output logic [9:0]  occupancy,
  output logic        full,
  output logic        head_valid,
  output logic [63:0] head_word,
  output logic [8:0]  head_slot,
  input  logic        pop
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int HEAD_ENTRIES = 8;
  localparam int STORE_ENTRIES = HEAD_ENTRIES - 1;

  logic gated_clk;
  logic gate_enable;

  // enqueue register
  logic        enqueue_pending;
  logic [63:0] enqueue_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_pending <= 1'b0;
    end else begin
      enqueue_pending <= enqueue_valid;
    end
  end

  // the data loads in every cycle and enqueue_pending marks a word, because
  // enqueue_valid settles late in the router cycle
  always_ff @(posedge clk) begin
    enqueue_data <= enqueue_word;
  end

  // slot of the next enqueue, on the free clock to keep enqueue_valid off the gate
  logic [ADDRESS_BITS-1:0] enqueue_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_slot <= '0;
    end else if (enqueue_valid) begin
      enqueue_slot <= enqueue_slot + 1'b1;
    end
  end

  assign next_slot = 9'(enqueue_slot);

  // occupancy
  // the count is an and-or of its three next values so that synthesis does not
  // fold the late enqueue_valid and pop into the carry chain
  logic [ADDRESS_BITS:0] count;
  logic [ADDRESS_BITS:0] count_up;
  logic [ADDRESS_BITS:0] count_down;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= ({(ADDRESS_BITS+1){enqueue_valid && !pop}} & count_up)
             | ({(ADDRESS_BITS+1){pop && !enqueue_valid}} & count_down)
             | ({(ADDRESS_BITS+1){enqueue_valid == pop}} & count);
    end
  end

  assign occupancy = 10'(count);
  assign full = count[ADDRESS_BITS];

  // macro pointers, with a wrap bit so that a full macro differs from an empty one
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic                  unread;
  logic                  read_issue;

  // entries held or in flight
  logic [3:0] claimed;

  assign unread = write_pointer != read_pointer;
  assign read_issue = unread && claimed < 4'(HEAD_ENTRIES);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (enqueue_pending) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // a popped entry is free from the edge that ends the pop cycle, so the refill
  // sees only the registered claim count and pop stays off the read enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
    end else if (read_issue && !pop) begin
      claimed <= claimed + 1'b1;
    end else if (pop && !read_issue) begin
      claimed <= claimed - 1'b1;
    end
  end

  // macros
  logic [63:0] capture_word;

  if (DEPTH == 256) begin : memory
    /* verilator lint_off PINCONNECTEMPTY */
    sbc_sram_256x32 u_ram_lo (
      .clk              (clk),
      .scan_en          (scan_en),
      .port0_enable     (enqueue_pending),
      .port0_write      (1'b1),
      .port0_address    (write_pointer[ADDRESS_BITS-1:0]),
      .port0_write_data (enqueue_data[31:0]),
      .port0_read_data  (),
      .port1_enable     (read_issue),
      .port1_address    (read_pointer[ADDRESS_BITS-1:0]),
      .port1_read_data  (capture_word[31:0])
    );

    sbc_sram_256x32 u_ram_hi (
      .clk              (clk),
      .scan_en          (scan_en),
      .port0_enable     (enqueue_pending),
      .port0_write      (1'b1),
      .port0_address    (write_pointer[ADDRESS_BITS-1:0]),
      .port0_write_data (enqueue_data[63:32]),
      .port0_read_data  (),
      .port1_enable     (read_issue),
      .port1_address    (read_pointer[ADDRESS_BITS-1:0]),
      .port1_read_data  (capture_word[63:32])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end else begin : memory
    /* verilator lint_off PINCONNECTEMPTY */
    sbc_sram_512x32 u_ram_lo (
      .clk              (clk),
      .scan_en          (scan_en),
      .port0_enable     (enqueue_pending),
      .port0_write      (1'b1),
      .port0_address    (write_pointer[ADDRESS_BITS-1:0]),
      .port0_write_data (enqueue_data[31:0]),
      .port0_read_data  (),
      .port1_enable     (read_issue),
      .port1_address    (read_pointer[ADDRESS_BITS-1:0]),
      .port1_read_data  (capture_word[31:0])
    );

    sbc_sram_512x32 u_ram_hi (
      .clk              (clk),
      .scan_en          (scan_en),
      .port0_enable     (enqueue_pending),
      .port0_write      (1'b1),
      .port0_address    (write_pointer[ADDRESS_BITS-1:0]),
      .port0_write_data (enqueue_data[63:32]),
      .port0_read_data  (),
      .port1_enable     (read_issue),
      .port1_address    (read_pointer[ADDRESS_BITS-1:0]),
      .port1_read_data  (capture_word[63:32])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // refill valids
  logic                 read_valid;
  logic                 capture_valid;
  logic [TRANSPORT-1:0] transport_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      transport_valid <= '0;
    end else begin
      read_valid <= read_issue;
      capture_valid <= read_valid;
      transport_valid[0] <= capture_valid;
      for (int stage = 1; stage < TRANSPORT; stage++) begin
        transport_valid[stage] <= transport_valid[stage-1];
      end
    end
  end

  // transport registers
  logic [63:0] transport_data [TRANSPORT];

  always_ff @(posedge gated_clk) begin
    transport_data[0] <= capture_word;
    for (int stage = 1; stage < TRANSPORT; stage++) begin
      transport_data[stage] <= transport_data[stage-1];
    end
  end

  logic        arrival_valid;
  logic [63:0] arrival_word;

  assign arrival_valid = transport_valid[TRANSPORT-1];
  assign arrival_word = transport_data[TRANSPORT-1];

  // head buffer
  // the oldest entry has its own register so that the merge compares straight
  // from flops, and the other seven form a ring behind it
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
  assign store_write = arrival_valid && !(head_load && !store_ready);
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
      head_valid <= store_ready || arrival_valid;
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

  // an arriving word is written into the free entry at the write select even
  // when it goes on to the head register, so the write enables never wait for pop
  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      head_data <= store_ready ? store_oldest : arrival_word;
    end
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      if (arrival_valid && store_write_select[entry]) begin
        store_data[entry] <= arrival_word;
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
    end else if (pop) begin
      head_pointer <= head_pointer + 1'b1;
    end
  end

  assign head_word = head_data;
  assign head_slot = 9'(head_pointer);

  // clock gate
  // the enable comes from registers only, and pop is covered by head_valid,
  // which keeps the merge's late choice off the gate
  // the gate also opens in reset, so that the gated registers are cleared even
  // when rst_n has been low since power-up and the clear sees no falling edge
  assign gate_enable = !rst_n || enqueue_pending || read_issue || capture_valid || (|transport_valid) || head_valid;

  sbc_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // interface rules
  pop_needs_head: assert property (@(posedge clk) !pop || head_valid);
  enqueue_needs_room: assert property (@(posedge clk) !(enqueue_valid && full));
  arrival_needs_entry: assert property (@(posedge clk) !(arrival_valid && head_valid && !pop && store_count == 3'(STORE_ENTRIES)));

endmodule
