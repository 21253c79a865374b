module sbc_eco_merge (
  input  logic [87:0] lane0_base,
  input  logic [87:0] lane1_base,
  output logic [10:4] lane0,
  output logic [10:4] lane1
);

  // lane record bits: 71:68 word bits 47:44, 23 released, 20 queue bit 0,
  // 10:8 kind, 6 overlap, 5:4 seam
  function automatic logic [10:4] release_fields(input logic [87:0] record);
    logic north_seam;
    logic folded;
    logic [10:4] fields;
    north_seam = record[23] && !record[20] && record[71] != record[70] && record[69] == record[68];
    folded = record[69];
    fields = record[10:4];
    fields[8] = record[8] || north_seam && folded;
    fields[6] = record[6] ^ (north_seam && !folded);
    fields[5] = record[5] || north_seam;
    fields[4] = record[4] && !north_seam;
    return fields;
  endfunction

  assign lane0 = release_fields(lane0_base);
  assign lane1 = release_fields(lane1_base);

endmodule
