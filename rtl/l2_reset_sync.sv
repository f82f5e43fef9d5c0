// Reset synchronizer

module l2_reset_sync (
  input logic clk,
  input logic async_rst_n,
  input logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Sample rst_n through two flops, both ways. Only the first flop sees the
  // pin change between edges, so every register behind sync_rst_n takes
  // reset at the same edge. Both flops stay out of the scan chains.
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  // Hand reset to the tester in test mode. The bypass is kept as its own AND, so
  // that synthesis adds no term of rst_n and the second flop, through which rst_n
  // would reach every register behind sync_rst_n in functional mode.
  (* keep *) logic bypass;
  assign bypass = test_mode & async_rst_n;
  assign sync_rst_n = bypass | (~test_mode & second_stage);

endmodule
