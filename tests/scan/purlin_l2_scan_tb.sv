// Scan shift bench of the top

`timescale 1ns / 1ps

module purlin_l2_scan_tb;

  logic clk;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Shift at the mode's 10 ns period
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  scan_driver #(.CHAINS(36)) u_driver (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Hold every functional input low
  purlin_l2 u_top (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_req_valid('0),
    .core_req_ready(),
    .core_req_op('0),
    .core_req_id('0),
    .core_req_addr('0),
    .core_req_wdata('0),
    .core_req_be('0),
    .core_req_wtag('0),
    .core_rsp_valid(),
    .core_rsp_ready('0),
    .core_rsp_op(),
    .core_rsp_id(),
    .core_rsp_data(),
    .core_rsp_tag(),
    .core_rsp_last(),
    .core_rsp_err(),
    .core_inv_valid(),
    .core_inv_addr(),
    .mesh_tx_valid(),
    .mesh_tx_class(),
    .mesh_tx_op(),
    .mesh_tx_txn(),
    .mesh_tx_addr(),
    .mesh_tx_data(),
    .mesh_tx_tag(),
    .mesh_tx_poison(),
    .mesh_tx_last(),
    .mesh_tx_credit('0),
    .mesh_tx_active(),
    .mesh_rx_valid('0),
    .mesh_rx_class('0),
    .mesh_rx_op('0),
    .mesh_rx_txn('0),
    .mesh_rx_addr('0),
    .mesh_rx_data('0),
    .mesh_rx_tag('0),
    .mesh_rx_poison('0),
    .mesh_rx_last('0),
    .mesh_rx_credit(),
    .mesh_rx_active('0)
  );

endmodule
