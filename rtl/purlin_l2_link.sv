// Mesh link bring-up

module purlin_l2_link (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic [7:0] bank_ready,
  input logic mesh_rx_active,
  output logic mesh_tx_active,
  output logic link_up,
  output logic system_up
);

  logic [7:0] ready_seen;
  logic rx_active;
  logic rx_low_seen;

  // Capture the port and the banks
  always_ff @(posedge clk) begin
    rx_active <= mesh_rx_active;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= bank_ready;
    end
  end

  // Raise the link only after the mesh has dropped it since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_low_seen <= 1'b0;
    end else if (!rx_active) begin
      rx_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mesh_tx_active <= 1'b0;
    end else if ((&ready_seen) && rx_low_seen) begin
      mesh_tx_active <= 1'b1;
    end
  end

  assign link_up = mesh_tx_active & rx_active;
  assign system_up = link_up & (&ready_seen);

endmodule
