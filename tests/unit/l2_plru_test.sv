// Pseudo-LRU test

module l2_plru_test;

  logic [6:0] bits;
  logic [7:0] excluded;
  logic [2:0] victim_way;
  logic none;
  logic [2:0] used_way;
  logic [6:0] next_bits;
  int checked = 0;

  l2_plru_victim u_victim (
    .bits(bits),
    .excluded(excluded),
    .way(victim_way),
    .none(none)
  );

  l2_plru_update u_update (
    .bits(bits),
    .way(used_way),
    .next_bits(next_bits)
  );

  // Walk the tree from the root. Node n has children 2n+1 (lower ways) and
  // 2n+2 (upper ways), and a subtree of excluded ways is never entered.
  function automatic int reference_victim(logic [6:0] tree, logic [7:0] mask);
    int node;
    int first;
    int size;
    logic lower_full;
    logic upper_full;
    node = 0;
    first = 0;
    size = 8;
    while (size > 1) begin
      lower_full = 1'b1;
      upper_full = 1'b1;
      for (int way = first; way < first + size / 2; way++) begin
        lower_full &= mask[way];
      end
      for (int way = first + size / 2; way < first + size; way++) begin
        upper_full &= mask[way];
      end
      size = size / 2;
      if (lower_full || (tree[node] && !upper_full)) begin
        first = first + size;
        node = 2 * node + 2;
      end else begin
        node = 2 * node + 1;
      end
    end
    return first;
  endfunction

  // Point every node on the way's path away from it
  function automatic logic [6:0] reference_update(logic [6:0] tree, int way);
    int node;
    logic upper;
    node = 0;
    for (int level = 2; level >= 0; level--) begin
      upper = way[level];
      tree[node] = !upper;
      node = 2 * node + 1 + int'(upper);
    end
    return tree;
  endfunction

  // Stop at the first mismatch
  task automatic fail(string what);
    $error("mismatch: %s", what);
  endtask

  // Compare the victim for one tree state and exclusion mask
  task automatic check_victim(int state, int mask);
    int expected;
    bits = 7'(state);
    excluded = 8'(mask);
    #1;
    checked++;
    expected = reference_victim(bits, excluded);
    if (none !== (mask == 255)) begin
      fail($sformatf("bits %b excluded %b: none %b", bits, excluded, none));
    end else if (mask != 255 && (victim_way !== 3'(expected) || excluded[victim_way])) begin
      fail($sformatf("bits %b excluded %b: way %0d, expected %0d", bits, excluded, victim_way, expected));
    end
  endtask

  // Compare the update for one tree state and way, then see that the way
  // is not the next victim
  task automatic check_update(int state, int way);
    logic [6:0] expected;
    bits = 7'(state);
    used_way = 3'(way);
    excluded = '0;
    #1;
    checked++;
    expected = reference_update(bits, way);
    if (next_bits !== expected) begin
      fail($sformatf("bits %b way %0d: next %b, expected %b", bits, way, next_bits, expected));
    end
    bits = next_bits;
    #1;
    if (victim_way === used_way) begin
      fail($sformatf("way %0d is the victim right after its use", way));
    end
  endtask

  initial begin
    used_way = '0;

    // Try every exclusion mask on every tree state
    $display("checking the victim for 128 tree states and 256 exclusion masks");
    for (int state = 0; state < 128; state++) begin
      if (state % 32 == 0) begin
        $display("tree states %0d to %0d", state, state + 31);
      end
      for (int mask = 0; mask < 256; mask++) begin
        check_victim(state, mask);
      end
    end

    // Update every tree state for every way
    $display("checking the update for 128 tree states and 8 ways");
    for (int state = 0; state < 128; state++) begin
      for (int way = 0; way < 8; way++) begin
        check_update(state, way);
      end
    end

    $display("%0d cases checked", checked);
    $display("TEST PASS");
    $finish;
  end

endmodule
