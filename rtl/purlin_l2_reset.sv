// Reset distribution

module purlin_l2_reset (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  output logic top_rst_n,
  output logic port_rst_n,
  output logic [7:0] bank_rst_n
);

  logic sync_rst_n;

  l2_reset_sync u_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sync_rst_n)
  );

  // Quiet the port registers one edge ahead of the logic behind them, so
  // that no port takes a transfer while that logic is in reset
  assign port_rst_n = sync_rst_n;

  // Retime the synchronized reset once for the spine and once per bank
  always_ff @(posedge clk) begin
    top_rst_n <= sync_rst_n;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= sync_rst_n;
    end
  end

endmodule
