module sbc_queue #(
  parameter int DEPTH = 256,
  parameter int TRANSPORT = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enqueue_valid,
  input  logic [63:0] enqueue_word,
  input  logic        credit,
  output logic        refill_valid,
  output logic [63:0] refill_word
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int STORE_ENTRIES = 8;

  logic gated_clk;
  logic gate_enable;

  // enqueue and credit capture
  // Both load at every edge on the free clock. The word and the credit arrive
  // over the long wire from the centre and must be taken at the edge at which
  // they arrive, before any local state could open the gate.
  logic        enqueue_pending;
  logic [63:0] enqueue_data;
  logic        credit_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_pending <= 1'b0;
      credit_captured <= 1'b0;
    end else begin
      enqueue_pending <= enqueue_valid;
      credit_captured <= credit;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_data <= enqueue_word;
  end

  // pointers with a wrap bit, so that a full macro differs from an empty one
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic                  unread;
  logic                  read_issue;

  // head store entries that the refill may still claim
  logic [3:0] credit_count;

  assign unread = write_pointer != read_pointer;
  assign read_issue = unread && (credit_count != '0 || credit_captured);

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 4'(STORE_ENTRIES);
    end else if (credit_captured && !read_issue) begin
      credit_count <= credit_count + 4'd1;
    end else if (read_issue && !credit_captured) begin
      credit_count <= credit_count - 4'd1;
    end
  end

  // macros
  logic [63:0] capture_word;

  if (DEPTH == 256) begin : memory
    /* verilator lint_off PINCONNECTEMPTY */
    sbc_sram_256x32 #(
      .PORT0_READ (1'b0)
    ) u_ram_lo (
      .clk              (clk),
      .capture_clk      (gated_clk),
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

    sbc_sram_256x32 #(
      .PORT0_READ (1'b0)
    ) u_ram_hi (
      .clk              (clk),
      .capture_clk      (gated_clk),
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
    sbc_sram_512x32 #(
      .PORT0_READ (1'b0)
    ) u_ram_lo (
      .clk              (clk),
      .capture_clk      (gated_clk),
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

    sbc_sram_512x32 #(
      .PORT0_READ (1'b0)
    ) u_ram_hi (
      .clk              (clk),
      .capture_clk      (gated_clk),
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

  // transport registers towards the head store
  logic [63:0] transport_data [TRANSPORT];

  always_ff @(posedge gated_clk) begin
    transport_data[0] <= capture_word;
    for (int stage = 1; stage < TRANSPORT; stage++) begin
      transport_data[stage] <= transport_data[stage-1];
    end
  end

  assign refill_valid = transport_valid[TRANSPORT-1];
  assign refill_word = transport_data[TRANSPORT-1];

  // clock gate
  // The gate also opens in reset, so that the gated registers are cleared even
  // when rst_n has been low since power-up and the clear sees no falling edge.
  // A local register holds it open, because the reset's release from the
  // synchronizer at the west end reached the gate's enable too late, and it
  // stays open for one cycle after the release.
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  assign gate_enable = reset_hold || enqueue_pending || read_issue || credit_captured || read_valid || capture_valid || (|transport_valid);

  sbc_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // interface rules
  credit_within_store: assert property (@(posedge clk) credit_count + 4'(credit_captured) <= 4'(STORE_ENTRIES));
  enqueue_within_depth: assert property (@(posedge clk) !(enqueue_pending && write_pointer == {~read_pointer[ADDRESS_BITS], read_pointer[ADDRESS_BITS-1:0]}));

endmodule
