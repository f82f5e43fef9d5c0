// Pseudo-LRU victim choice

module l2_plru_victim (
  input logic [6:0] bits,
  input logic [7:0] excluded,
  output logic [2:0] way,
  output logic none
);

  // Tree nodes: bits[0] is the root, bits[1] and bits[2] split ways 0-3 and 4-7,
  // bits[3] to bits[6] split the pairs 0-1, 2-3, 4-5 and 6-7. A node at 0 points
  // to its lower half.
  logic [3:0] pair_full;
  logic [1:0] half_full;
  logic middle_node;
  logic lower_pair_full;
  logic upper_pair_full;
  logic leaf_node;
  logic lower_way_out;
  logic upper_way_out;

  // Find excluded subtrees
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_full[pair] = &excluded[2 * pair +: 2];
  end

  assign half_full[0] = &pair_full[1:0];
  assign half_full[1] = &pair_full[3:2];
  assign none = &half_full;

  // Choose the half
  assign way[2] = half_full[0] | (bits[0] & ~half_full[1]);

  // Choose the pair
  assign middle_node = way[2] ? bits[2] : bits[1];
  assign lower_pair_full = way[2] ? pair_full[2] : pair_full[0];
  assign upper_pair_full = way[2] ? pair_full[3] : pair_full[1];
  assign way[1] = lower_pair_full | (middle_node & ~upper_pair_full);

  // Choose the way
  assign leaf_node = bits[3 + way[2:1]];
  assign lower_way_out = excluded[{way[2:1], 1'b0}];
  assign upper_way_out = excluded[{way[2:1], 1'b1}];
  assign way[0] = lower_way_out | (leaf_node & ~upper_way_out);

endmodule
