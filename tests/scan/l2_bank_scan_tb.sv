// Scan shift bench of the bank

`timescale 1ns / 1ps

module l2_bank_scan_tb;

  logic clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift at the mode's 10 ns period
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  scan_driver #(.CHAINS(4)) u_driver (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Hold every functional input low
  l2_bank u_bank (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(),
    .req_valid('0),
    .req_op('0),
    .req_id('0),
    .req_tag('0),
    .req_set('0),
    .req_beat('0),
    .req_wdata('0),
    .req_be('0),
    .req_wtag('0),
    .req_credit(),
    .fill_valid('0),
    .fill_op('0),
    .fill_slot('0),
    .fill_data('0),
    .fill_tag('0),
    .fill_poison('0),
    .fill_last('0),
    .fill_credit(),
    .snp_valid('0),
    .snp_op('0),
    .snp_txn('0),
    .snp_tag('0),
    .snp_set('0),
    .snp_credit(),
    .rsp_valid(),
    .rsp_op(),
    .rsp_id(),
    .rsp_data(),
    .rsp_tag(),
    .rsp_last(),
    .rsp_err(),
    .rsp_credit('0),
    .inv_valid(),
    .inv_line(),
    .inv_credit('0),
    .tx_req(),
    .tx_gnt('0),
    .tx_valid(),
    .tx_class(),
    .tx_op(),
    .tx_txn(),
    .tx_addr(),
    .tx_data(),
    .tx_tag(),
    .tx_poison(),
    .tx_last(),
    .probe_valid(),
    .probe_resident(),
    .probe_tagged(),
    .cfg_inj_arm('0),
    .cfg_inj_kind('0),
    .cfg_inj_double('0),
    .cfg_inj_lane('0),
    .cfg_inj_pos0('0),
    .cfg_inj_pos1('0),
    .err_valid(),
    .err_kind(),
    .err_set(),
    .err_way(),
    .err_inj_done()
  );

endmodule
