module sbc_eco_classifier (
  input  logic [59:0] data,
  input  logic [11:0] east_edge,
  input  logic [11:0] north_edge,
  input  logic [11:0] x_end,
  input  logic [3:0]  threshold,

  input  logic        cut_east_base,
  input  logic        cut_north_base,
  input  logic [6:0]  key_base,
  input  logic [15:0] start_base,
  input  logic [15:0] end_base,
  input  logic [5:0]  north_key,
  input  logic [15:0] north_start,
  input  logic [15:0] north_end,

  output logic [6:0]  key,
  output logic [15:0] start,
  output logic [15:0] end_point,
  output logic        cut_east,
  output logic        cut_north,
  output logic        fold_east,
  output logic        fold_north
);

  logic [11:0] x;
  logic [11:0] y;
  logic [11:0] h;
  logic [11:0] y_end;

  assign x = data[11:0];
  assign y = data[27:16];
  assign h = data[55:44];
  assign y_end = y + h;

  // value == base + step (down = 0) or base - step (down = 1), modulo 2^8
  function automatic logic steps_from(input logic [7:0] value, input logic [7:0] base, input logic step,
                                      input logic down);
    logic [7:0] toggle;
    logic       run;
    run = 1'b1;
    for (int b = 0; b < 8; b++) begin
      toggle[b] = step && run;
      run = run && base[b] != down;
    end
    return (value ^ base) == toggle;
  endfunction

  logic [4:0] west_low;
  logic [4:0] east_low;
  logic [4:0] south_low;
  logic [4:0] north_low;
  logic       west_sliver;
  logic       east_sliver;
  logic       south_sliver;
  logic       north_sliver;

  assign west_low = {1'b0, east_edge[3:0]} - {1'b0, x[3:0]};
  assign east_low = {1'b0, x_end[3:0]} - {1'b0, east_edge[3:0]};
  assign south_low = {1'b0, north_edge[3:0]} - {1'b0, y[3:0]};
  assign north_low = {1'b0, y_end[3:0]} - {1'b0, north_edge[3:0]};

  assign west_sliver = west_low[3:0] < threshold && steps_from(x[11:4], east_edge[11:4], west_low[4], 1'b1);
  assign east_sliver = east_low[3:0] < threshold && steps_from(x_end[11:4], east_edge[11:4], east_low[4], 1'b0);
  assign south_sliver = south_low[3:0] < threshold && steps_from(y[11:4], north_edge[11:4], south_low[4], 1'b1);
  assign north_sliver = north_low[3:0] < threshold && steps_from(y_end[11:4], north_edge[11:4], north_low[4], 1'b0);

  // key bit 6 is the inverted east crossing, and a vertical seam with a sliver gives way to the north line
  logic east_dropped;

  assign east_dropped = !key_base[6] && (west_sliver || east_sliver);
  assign key = east_dropped ? {1'b1, north_key} : key_base;
  assign start = east_dropped ? north_start : start_base;
  assign end_point = east_dropped ? north_end : end_base;

  assign cut_east = cut_east_base && !west_sliver && !east_sliver;
  assign cut_north = cut_north_base && !south_sliver && !north_sliver;
  assign fold_east = cut_east_base && west_sliver && (!east_sliver || west_low[3:0] < east_low[3:0]);
  assign fold_north = cut_north_base && south_sliver && (!north_sliver || south_low[3:0] < north_low[3:0]);

endmodule
