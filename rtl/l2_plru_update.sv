// Pseudo-LRU update

module l2_plru_update (
  input logic [6:0] bits,
  input logic [2:0] way,
  output logic [6:0] next_bits
);

  // Point the root away from the used half
  assign next_bits[0] = ~way[2];

  // Point the middle node of that half away from the used pair
  assign next_bits[1] = way[2] ? bits[1] : ~way[1];
  assign next_bits[2] = way[2] ? ~way[1] : bits[2];

  // Point the leaf node of that pair away from the used way
  assign next_bits[3] = (way[2:1] == 2'd0) ? ~way[0] : bits[3];
  assign next_bits[4] = (way[2:1] == 2'd1) ? ~way[0] : bits[4];
  assign next_bits[5] = (way[2:1] == 2'd2) ? ~way[0] : bits[5];
  assign next_bits[6] = (way[2:1] == 2'd3) ? ~way[0] : bits[6];

endmodule
