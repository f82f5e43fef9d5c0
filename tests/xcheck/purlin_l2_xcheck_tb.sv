// Unknown control outputs after reset

`timescale 1ns / 1ps

module purlin_l2_xcheck_tb;

  localparam int RESET_EDGES = 8;
  localparam int SYNC_EDGES = 2;
  localparam int RUN_EDGES = 400;
  localparam int LINK_TIMEOUT = 300;
  localparam int SIGNALS = 11;

  logic clk;
  logic rst_n;
  logic [4:0] mesh_tx_credit;
  logic mesh_rx_active;

  logic core_req_ready;
  logic core_rsp_valid;
  logic core_rsp_last;
  logic core_inv_valid;
  logic mesh_tx_valid;
  logic mesh_tx_last;
  logic mesh_tx_active;
  logic [3:0] mesh_rx_credit;

  // Run at the functional 889 ps period
  initial begin
    clk = 1'b0;
    forever #0.4445 clk = ~clk;
  end

  // Hold every data input at zero, the core ready for responses and the mesh idle
  purlin_l2 u_top (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .core_req_valid(1'b0),
    .core_req_ready(core_req_ready),
    .core_req_op('0),
    .core_req_id('0),
    .core_req_addr('0),
    .core_req_wdata('0),
    .core_req_be('0),
    .core_req_wtag('0),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(1'b1),
    .core_rsp_op(),
    .core_rsp_id(),
    .core_rsp_data(),
    .core_rsp_tag(),
    .core_rsp_last(core_rsp_last),
    .core_rsp_err(),
    .core_inv_valid(core_inv_valid),
    .core_inv_addr(),
    .mesh_tx_valid(mesh_tx_valid),
    .mesh_tx_class(),
    .mesh_tx_op(),
    .mesh_tx_txn(),
    .mesh_tx_addr(),
    .mesh_tx_data(),
    .mesh_tx_tag(),
    .mesh_tx_poison(),
    .mesh_tx_last(mesh_tx_last),
    .mesh_tx_credit(mesh_tx_credit),
    .mesh_tx_active(mesh_tx_active),
    .mesh_rx_valid(1'b0),
    .mesh_rx_class('0),
    .mesh_rx_op('0),
    .mesh_rx_txn('0),
    .mesh_rx_addr('0),
    .mesh_rx_data('0),
    .mesh_rx_tag('0),
    .mesh_rx_poison(1'b0),
    .mesh_rx_last(1'b0),
    .mesh_rx_credit(mesh_rx_credit),
    .mesh_rx_active(mesh_rx_active)
  );

  // Name the checked outputs
  string names [SIGNALS] = '{"core_req_ready", "core_rsp_valid", "core_rsp_last", "core_inv_valid",
    "mesh_tx_valid", "mesh_tx_last", "mesh_tx_active", "mesh_rx_credit[0]", "mesh_rx_credit[1]",
    "mesh_rx_credit[2]", "mesh_rx_credit[3]"};
  logic [SIGNALS-1:0] outputs;
  assign outputs = {mesh_rx_credit[3], mesh_rx_credit[2], mesh_rx_credit[1], mesh_rx_credit[0],
    mesh_tx_active, mesh_tx_last, mesh_tx_valid, core_inv_valid, core_rsp_last, core_rsp_valid, core_req_ready};

  int edges;
  int unknown [SIGNALS];
  int first_unknown [SIGNALS];
  int link_edge;
  int ready_edge;
  int credits_seen;
  bit checking;

  // Count edges from the first one in reset. The port registers take the reset
  // SYNC_EDGES later, once the synchronizer has passed it on.
  always @(posedge clk) begin
    if (checking) begin
      edges <= edges + 1;
    end
  end

  // Check every output between edges, from the port registers' first reset edge on
  always @(negedge clk) begin
    if (checking && edges > SYNC_EDGES) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(outputs[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = edges;
            $display("unknown %s after edge %0d", names[index], edges);
          end
        end
      end
      if (!$isunknown(mesh_rx_credit)) begin
        credits_seen += $countones(mesh_rx_credit);
      end
    end
  end

  // Note when the core port opens
  always @(negedge clk) begin
    if (checking && ready_edge < 0 && core_req_ready === 1'b1 && rst_n === 1'b1) begin
      ready_edge = edges;
      $display("xcheck: core_req_ready high after edge %0d", edges);
    end
  end

  // Reset, bring the link up, grant the mesh credits and idle
  initial begin
    rst_n = 1'b0;
    mesh_tx_credit = '0;
    mesh_rx_active = 1'b0;
    edges = 0;
    link_edge = -1;
    ready_edge = -1;
    credits_seen = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    checking = 1'b1;
    $display("xcheck: reset low for %0d edges, then %0d edges", RESET_EDGES, RUN_EDGES);

    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: reset released after edge %0d", edges);

    // Raise rx_active once tx_active has risen, as the mesh stop does
    while (mesh_tx_active !== 1'b1 && edges < RESET_EDGES + LINK_TIMEOUT) begin
      @(negedge clk);
    end
    if (mesh_tx_active === 1'b1) begin
      link_edge = edges;
      $display("xcheck: mesh_tx_active high after edge %0d", edges);
      @(negedge clk);
      mesh_rx_active = 1'b1;
      $display("xcheck: mesh_rx_active raised after edge %0d", edges);

      // Grant two credits in every outbound class, one pulse an edge
      for (int grant = 0; grant < 2; grant++) begin
        for (int class_index = 0; class_index < 5; class_index++) begin
          @(negedge clk);
          mesh_tx_credit = 5'b1 << class_index;
        end
      end
      @(negedge clk);
      mesh_tx_credit = '0;

      // Let the mesh stop drive an unknown rx_active, for the check's failing case
      if ($test$plusargs("unknown_rx_active")) begin
        mesh_rx_active = 1'bx;
        $display("xcheck: mesh_rx_active unknown after edge %0d", edges);
      end
    end

    while (edges < RESET_EDGES + RUN_EDGES) begin
      @(negedge clk);
    end
    report();
    $finish;
  end

  // Report each output and whether the link came up
  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS  %s known in all %0d cycles", names[index], edges);
      end else begin
        failed++;
        $display("FAIL  %s unknown in %0d of %0d cycles, first after edge %0d", names[index],
          unknown[index], edges, first_unknown[index]);
      end
    end
    $display("xcheck: %0d inbound credits granted by the L2", credits_seen);
    if (link_edge < 0) begin
      failed++;
      $display("FAIL  mesh_tx_active never rose");
    end
    if (ready_edge < 0) begin
      failed++;
      $display("FAIL  core_req_ready never rose");
    end
    if (failed > 0) begin
      $error("xcheck: %0d failures", failed);
    end else begin
      $display("xcheck: every control output known after reset");
    end
  endtask

endmodule
