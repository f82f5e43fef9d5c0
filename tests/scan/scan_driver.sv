// Scan shift driver and checker

module scan_driver #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 256
) (
  input logic clk,
  output logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];
  int longest;
  int edges;
  int failed;

  // Read each chain's length. A chain of odd length comes out inverted, since every SDFH stage inverts.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = length[chain] % 2;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d edges", CHAINS, longest, longest + MARGIN);
  end

  // Drive a pseudo-random bit into every chain between edges
  task automatic drive_next();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = state[chain] ^ (state[chain] << 13);
      state[chain] = state[chain] ^ (state[chain] >> 17);
      state[chain] = state[chain] ^ (state[chain] << 5);
      scan_in[chain] = state[chain][0];
    end
  endtask

  initial begin
    scan_in = '0;
    edges = 0;
    @(negedge clk);
    drive_next();
    while (edges < longest + MARGIN) begin
      @(posedge clk);
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(scan_in[chain]);
      end
      @(negedge clk);

      // Compare each full chain's output with the bit sent length edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = sent[chain].pop_front() ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
      end
      if (edges % 1000 == 0) begin
        $display("scan shift: %0d edges", edges);
      end
      drive_next();
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= MARGIN) begin
        $display("PASS  chain %0d: %0d flops, %s, %0d bits out as sent", chain, length[chain],
          inverted[chain] ? "inverted" : "not inverted", compared[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d: %0d flops, %s, %0d of %0d bits wrong, first after edge %0d", chain,
          length[chain], inverted[chain] ? "inverted" : "not inverted", mismatches[chain], compared[chain],
          first_mismatch[chain]);
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
