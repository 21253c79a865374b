module sbc_sram_512x32 #(
  parameter bit PORT0_READ = 1'b1
) (
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        scan_en,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic [31:0] port0_macro_data;
  logic [31:0] port1_macro_data;

  // chip selects stay off while scan shifts
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!(port0_enable && !scan_en)),
    .web0   (!port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_macro_data),
    .clk1   (clk),
    .csb1   (!(port1_enable && !scan_en)),
    .addr1  (port1_address),
    .dout1  (port1_macro_data)
  );

  // capture flops at the macro pins; read data is valid one cycle after the read
  always_ff @(posedge capture_clk) begin
    port1_read_data <= port1_macro_data;
  end

  // A port that only writes gets no capture flops. Its dout pins pass through
  // unregistered, because a constant output would cost a buffer per bit.
  if (PORT0_READ) begin : port0_capture
    always_ff @(posedge capture_clk) begin
      port0_read_data <= port0_macro_data;
    end
  end else begin : port0_unread
    assign port0_read_data = port0_macro_data;
  end

endmodule
