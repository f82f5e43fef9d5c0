// L2 bank partition

module l2_bank #(
  parameter int LINE_BUFFERS = purlin_pkg::LINE_BUFFERS
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  // Test inputs are connected when the scan chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input logic test_mode,
  input logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  output logic ready,

  input logic req_valid,
  input logic [1:0] req_op,
  input logic [7:0] req_id,
  input logic [32:0] req_tag,
  input logic [5:0] req_set,
  input logic req_beat,
  input logic [255:0] req_wdata,
  input logic [31:0] req_be,
  input logic [1:0] req_wtag,
  output logic req_credit,

  input logic fill_valid,
  input logic [1:0] fill_op,
  input logic [1:0] fill_slot,
  input logic [255:0] fill_data,
  input logic [1:0] fill_tag,
  input logic fill_poison,
  input logic fill_last,
  output logic fill_credit,

  input logic snp_valid,
  input logic snp_op,
  input logic [7:0] snp_txn,
  input logic [32:0] snp_tag,
  input logic [5:0] snp_set,
  output logic snp_credit,

  output logic rsp_valid,
  output logic [1:0] rsp_op,
  output logic [7:0] rsp_id,
  output logic [255:0] rsp_data,
  output logic [1:0] rsp_tag,
  output logic rsp_last,
  output logic rsp_err,
  input logic rsp_credit,

  output logic inv_valid,
  output logic [38:0] inv_line,
  input logic inv_credit,

  output logic [3:0] tx_req,
  input logic [3:0] tx_gnt,
  output logic tx_valid,
  output logic [2:0] tx_class,
  output logic [3:0] tx_op,
  output logic [7:0] tx_txn,
  output logic [41:0] tx_addr,
  output logic [255:0] tx_data,
  output logic [1:0] tx_tag,
  output logic tx_poison,
  output logic tx_last,

  output logic probe_valid,
  output logic [7:0] probe_resident,
  output logic [7:0] probe_tagged,

  input logic cfg_inj_arm,
  input logic cfg_inj_kind,
  input logic cfg_inj_double,
  input logic [1:0] cfg_inj_lane,
  input logic [6:0] cfg_inj_pos0,
  input logic [6:0] cfg_inj_pos1,
  output logic err_valid,
  output logic [1:0] err_kind,
  output logic [5:0] err_set,
  output logic [2:0] err_way,
  output logic err_inj_done
);

  localparam int QUEUE_INDEX_BITS = $clog2(purlin_pkg::REQ_CREDITS);

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // Register the reset like every other input, so that its tree has a whole cycle
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input registers for fills, snoops and configuration

  logic snp_valid_q;
  logic snp_op_q;
  logic [7:0] snp_txn_q;
  logic [32:0] snp_tag_q;
  logic [5:0] snp_set_q;
  logic fill_valid_q;
  logic [1:0] fill_op_q;
  logic [1:0] fill_slot_q;
  logic [255:0] fill_data_q;
  logic [1:0] fill_tag_q;
  logic fill_poison_q;
  logic fill_last_q;
  logic fill_clk;
  logic inj_arm_q;
  logic inj_kind_q;
  logic inj_double_q;
  logic [1:0] inj_lane_q;
  logic [6:0] inj_pos0_q;
  logic [6:0] inj_pos1_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
      snp_valid_q <= 1'b0;
      inj_arm_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      snp_valid_q <= snp_valid;
      inj_arm_q <= cfg_inj_arm;
    end
    if (snp_valid) begin
      snp_op_q <= snp_op;
      snp_txn_q <= snp_txn;
      snp_tag_q <= snp_tag;
      snp_set_q <= snp_set;
    end
    inj_kind_q <= cfg_inj_kind;
    inj_double_q <= cfg_inj_double;
    inj_lane_q <= cfg_inj_lane;
    inj_pos0_q <= cfg_inj_pos0;
    inj_pos1_q <= cfg_inj_pos1;
  end

  l2_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_op_q <= fill_op;
    fill_slot_q <= fill_slot;
    fill_data_q <= fill_data;
    fill_tag_q <= fill_tag;
    fill_poison_q <= fill_poison;
    fill_last_q <= fill_last;
  end

  // ---------------------------------------------------------------------------
  // Core request queue

  logic head_valid;
  logic [QUEUE_INDEX_BITS-1:0] head_index;
  logic [1:0] head_op;
  logic [7:0] head_id;
  logic [32:0] head_tag;
  logic [5:0] head_set;
  logic head_beat;
  logic [1:0] head_wtag;
  logic [1:0] head_word_full;
  logic [1:0] head_word_any;
  logic next_valid;
  logic [1:0] next_op;
  logic [7:0] next_id;
  logic [32:0] next_tag;
  logic [5:0] next_set;
  logic next_beat;
  logic [1:0] next_wtag;
  logic [1:0] next_word_full;
  logic [QUEUE_INDEX_BITS-1:0] next_index;
  logic [1:0] queue_take;
  logic queue_rewind;
  logic [1:0] queue_release;
  logic [QUEUE_INDEX_BITS-1:0] queue_read_index_next;
  logic [255:0] queue_wdata;
  logic [31:0] queue_be;

  l2_bank_request_queue #(
    .DEPTH(purlin_pkg::REQ_CREDITS)
  ) u_request_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push_valid(req_valid),
    .push_op(req_op),
    .push_id(req_id),
    .push_tag(req_tag),
    .push_set(req_set),
    .push_beat(req_beat),
    .push_wdata(req_wdata),
    .push_be(req_be),
    .push_wtag(req_wtag),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_op(head_op),
    .head_id(head_id),
    .head_tag(head_tag),
    .head_set(head_set),
    .head_beat(head_beat),
    .head_wtag(head_wtag),
    .head_word_full(head_word_full),
    .head_word_any(head_word_any),
    .next_valid(next_valid),
    .next_index(next_index),
    .next_op(next_op),
    .next_id(next_id),
    .next_tag(next_tag),
    .next_set(next_set),
    .next_beat(next_beat),
    .next_wtag(next_wtag),
    .next_word_full(next_word_full),
    .take(queue_take),
    .rewind(queue_rewind),
    .release_count(queue_release),
    .read_index_next(queue_read_index_next),
    .read_wdata(queue_wdata),
    .read_be(queue_be),
    .credit(req_credit)
  );

  // ---------------------------------------------------------------------------
  // Tag, data and check macros

  logic [1:0] tag_ce;
  logic [1:0] tag_we;
  logic [5:0] tag_addr;
  logic [255:0] tag_wdata0;
  logic [255:0] tag_wdata1;
  logic [255:0] tag_rdata0;
  logic [255:0] tag_rdata1;
  logic [3:0] data_ce;
  logic data_we;
  logic [7:0] data_addr;
  logic [255:0] write_data;
  logic [31:0] write_check;
  logic [1023:0] data_rdata;
  logic [127:0] check_rdata;

  l2_tag_ram u_tag_ram0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(tag_addr),
    .wdata(tag_wdata0),
    .rdata(tag_rdata0)
  );

  l2_tag_ram u_tag_ram1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(tag_addr),
    .wdata(tag_wdata1),
    .rdata(tag_rdata1)
  );

  l2_data_ram u_data_ram0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(data_rdata[127:0])
  );

  l2_data_ram u_data_ram1 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(data_rdata[255:128])
  );

  l2_data_ram u_data_ram2 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(data_rdata[383:256])
  );

  l2_data_ram u_data_ram3 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(data_rdata[511:384])
  );

  l2_data_ram u_data_ram4 (
    .clk(clk),
    .ce(data_ce[2]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(data_rdata[639:512])
  );

  l2_data_ram u_data_ram5 (
    .clk(clk),
    .ce(data_ce[2]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(data_rdata[767:640])
  );

  l2_data_ram u_data_ram6 (
    .clk(clk),
    .ce(data_ce[3]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[127:0]),
    .rdata(data_rdata[895:768])
  );

  l2_data_ram u_data_ram7 (
    .clk(clk),
    .ce(data_ce[3]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[255:128]),
    .rdata(data_rdata[1023:896])
  );

  l2_check_ram u_check_ram0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_check),
    .rdata(check_rdata[31:0])
  );

  l2_check_ram u_check_ram1 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_check),
    .rdata(check_rdata[63:32])
  );

  l2_check_ram u_check_ram2 (
    .clk(clk),
    .ce(data_ce[2]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_check),
    .rdata(check_rdata[95:64])
  );

  l2_check_ram u_check_ram3 (
    .clk(clk),
    .ce(data_ce[3]),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_check),
    .rdata(check_rdata[127:96])
  );

  // ---------------------------------------------------------------------------
  // Data path

  logic [1:0] capture_pair;
  logic [255:0] decoded_data;
  logic [3:0] lane_single;
  logic [3:0] lane_double;
  logic [2:0] write_select;
  logic inject_data;
  logic [1:0] inject_lane;
  logic [71:0] inject_mask;
  logic merge_load;
  logic merge_from_buffer;
  logic merge_update;
  logic [31:0] buffer_be;
  logic [255:0] install_data;
  logic [3:0] install_poison;

  l2_bank_data_path u_data_path (
    .clk(clk),
    .scan_en(scan_en),
    .data_rdata(data_rdata),
    .check_rdata(check_rdata),
    .capture_pair(capture_pair),
    .decoded_data(decoded_data),
    .lane_single(lane_single),
    .lane_double(lane_double),
    .write_select(write_select),
    .queue_wdata(queue_wdata),
    .buffer_data(install_data),
    .buffer_poison(install_poison),
    .write_data(write_data),
    .write_check(write_check),
    .merge_load(merge_load),
    .merge_from_buffer(merge_from_buffer),
    .queue_be(queue_be),
    .buffer_be(buffer_be),
    .merge_update(merge_update),
    .inject(inject_data),
    .inject_lane(inject_lane),
    .inject_mask(inject_mask)
  );

  // ---------------------------------------------------------------------------
  // Line buffers and snoop buffer

  logic victim_write;
  logic [1:0] victim_buffer;
  logic victim_beat;
  logic request_write;
  logic [1:0] request_buffer;
  logic [1:0] install_buffer;
  logic install_beat;
  logic install_request;
  logic [1:0] request_read_buffer;
  logic [1:0] send_buffer;
  logic send_beat;
  logic [255:0] send_data;
  logic [3:0] send_poison;
  logic fill_write;
  logic [1:0] fill_buffer;
  logic fill_beat;
  logic snoop_write;
  logic snoop_write_beat;
  logic snoop_read_beat;
  logic [255:0] snoop_data;
  logic [3:0] snoop_poison;

  l2_bank_line_buffers #(
    .LINE_BUFFERS(LINE_BUFFERS)
  ) u_line_buffers (
    .clk(clk),
    .scan_en(scan_en),
    .victim_write(victim_write),
    .victim_buffer(victim_buffer),
    .victim_beat(victim_beat),
    .victim_data(decoded_data),
    .victim_poison(lane_double),
    .fill_write(fill_write),
    .fill_buffer(fill_buffer),
    .fill_beat(fill_beat),
    .fill_data(fill_data_q),
    .fill_poison(fill_poison_q),
    .request_write(request_write),
    .request_buffer(request_buffer),
    .request_wdata(queue_wdata),
    .request_be(queue_be),
    .install_buffer(install_buffer),
    .install_beat(install_beat),
    .install_request(install_request),
    .install_data(install_data),
    .install_poison(install_poison),
    .send_buffer(send_buffer),
    .send_beat(send_beat),
    .send_data(send_data),
    .send_poison(send_poison),
    .request_read_buffer(request_read_buffer),
    .request_read_be(buffer_be)
  );

  l2_bank_snoop_buffer u_snoop_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .write(snoop_write),
    .write_beat(snoop_write_beat),
    .write_data(decoded_data),
    .write_poison(lane_double),
    .read_beat(snoop_read_beat),
    .read_data(snoop_data),
    .read_poison(snoop_poison)
  );

  // ---------------------------------------------------------------------------
  // Pseudo-LRU state

  logic [5:0] plru_read_set;
  logic [6:0] plru_read_bits;
  logic plru_write;
  logic [5:0] plru_write_set;
  logic [6:0] plru_write_bits;

  l2_bank_plru_array u_plru (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .read_set(plru_read_set),
    .read_bits(plru_read_bits),
    .write(plru_write),
    .write_set(plru_write_set),
    .write_bits(plru_write_bits)
  );

  // ---------------------------------------------------------------------------
  // Return queue toward the core port

  logic [1:0] return_reserve;
  logic [2:0] return_free;
  logic item_valid;
  logic [1:0] item_op;
  logic [7:0] item_id;
  logic [1:0] item_tag;
  logic item_last;
  logic item_err;
  logic item_zero;

  l2_bank_return_queue u_return_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .reserve(return_reserve),
    .free(return_free),
    .item_valid(item_valid),
    .item_op(item_op),
    .item_id(item_id),
    .item_data(item_zero ? 256'd0 : decoded_data),
    .item_tag(item_tag),
    .item_last(item_last),
    .item_err(item_err),
    .rsp_credit(rsp_credit),
    .rsp_valid(rsp_valid),
    .rsp_op(rsp_op),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .rsp_last(rsp_last),
    .rsp_err(rsp_err)
  );

  // ---------------------------------------------------------------------------
  // Flit register toward the mesh port

  logic tx_load;
  logic [2:0] tx_load_class;
  logic [3:0] tx_load_op;
  logic [7:0] tx_load_txn;
  logic [41:0] tx_load_addr;
  logic [1:0] tx_load_tag;
  logic tx_load_last;
  logic tx_load_from_buffer;
  logic tx_load_from_snoop;

  l2_bank_mesh_out u_mesh_out (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load(tx_load),
    .load_class(tx_load_class),
    .load_op(tx_load_op),
    .load_txn(tx_load_txn),
    .load_addr(tx_load_addr),
    .load_tag(tx_load_tag),
    .load_last(tx_load_last),
    .load_from_buffer(tx_load_from_buffer),
    .load_from_snoop(tx_load_from_snoop),
    .buffer_data(send_data),
    .buffer_poison(send_poison),
    .snoop_data(snoop_data),
    .snoop_poison(snoop_poison),
    .tx_valid(tx_valid),
    .tx_class(tx_class),
    .tx_op(tx_op),
    .tx_txn(tx_txn),
    .tx_addr(tx_addr),
    .tx_data(tx_data),
    .tx_tag(tx_tag),
    .tx_poison(tx_poison),
    .tx_last(tx_last)
  );

  // ---------------------------------------------------------------------------
  // Pipeline control

  l2_bank_control #(
    .LINE_BUFFERS(LINE_BUFFERS),
    .QUEUE_INDEX_BITS(QUEUE_INDEX_BITS)
  ) u_control (
    .clk(clk),
    .rst_n(reset_n),
    .ready(ready),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_op(head_op),
    .head_id(head_id),
    .head_tag(head_tag),
    .head_set(head_set),
    .head_beat(head_beat),
    .head_wtag(head_wtag),
    .head_word_full(head_word_full),
    .head_word_any(head_word_any),
    .next_valid(next_valid),
    .next_index(next_index),
    .next_op(next_op),
    .next_id(next_id),
    .next_tag(next_tag),
    .next_set(next_set),
    .next_beat(next_beat),
    .next_wtag(next_wtag),
    .next_word_full(next_word_full),
    .queue_take(queue_take),
    .queue_rewind(queue_rewind),
    .queue_release(queue_release),
    .queue_read_index_next(queue_read_index_next),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata0(tag_wdata0),
    .tag_wdata1(tag_wdata1),
    .tag_rdata0(tag_rdata0),
    .tag_rdata1(tag_rdata1),
    .data_ce(data_ce),
    .data_we(data_we),
    .data_addr(data_addr),
    .capture_pair(capture_pair),
    .lane_single(lane_single),
    .lane_double(lane_double),
    .write_select(write_select),
    .inject_data(inject_data),
    .inject_lane(inject_lane),
    .inject_mask(inject_mask),
    .merge_load(merge_load),
    .merge_from_buffer(merge_from_buffer),
    .merge_update(merge_update),
    .victim_write(victim_write),
    .victim_buffer(victim_buffer),
    .victim_beat(victim_beat),
    .request_write(request_write),
    .request_buffer(request_buffer),
    .install_buffer(install_buffer),
    .install_beat(install_beat),
    .install_request(install_request),
    .request_read_buffer(request_read_buffer),
    .send_buffer(send_buffer),
    .send_beat(send_beat),
    .fill_write(fill_write),
    .fill_buffer(fill_buffer),
    .fill_beat(fill_beat),
    .fill_valid(fill_valid_q),
    .fill_op(fill_op_q),
    .fill_slot(fill_slot_q),
    .fill_tag(fill_tag_q),
    .fill_last(fill_last_q),
    .fill_credit(fill_credit),
    .snp_valid(snp_valid_q),
    .snp_op(snp_op_q),
    .snp_txn(snp_txn_q),
    .snp_tag(snp_tag_q),
    .snp_set(snp_set_q),
    .snp_credit(snp_credit),
    .snoop_write(snoop_write),
    .snoop_write_beat(snoop_write_beat),
    .snoop_read_beat(snoop_read_beat),
    .return_reserve(return_reserve),
    .return_free(return_free),
    .item_valid(item_valid),
    .item_op(item_op),
    .item_id(item_id),
    .item_tag(item_tag),
    .item_last(item_last),
    .item_err(item_err),
    .item_zero(item_zero),
    .inv_valid(inv_valid),
    .inv_line(inv_line),
    .inv_credit(inv_credit),
    .tx_req(tx_req),
    .tx_gnt(tx_gnt),
    .tx_load(tx_load),
    .tx_load_class(tx_load_class),
    .tx_load_op(tx_load_op),
    .tx_load_txn(tx_load_txn),
    .tx_load_addr(tx_load_addr),
    .tx_load_tag(tx_load_tag),
    .tx_load_last(tx_load_last),
    .tx_load_from_buffer(tx_load_from_buffer),
    .tx_load_from_snoop(tx_load_from_snoop),
    .plru_read_set(plru_read_set),
    .plru_read_bits(plru_read_bits),
    .plru_write(plru_write),
    .plru_write_set(plru_write_set),
    .plru_write_bits(plru_write_bits),
    .probe_valid(probe_valid),
    .probe_resident(probe_resident),
    .probe_tagged(probe_tagged),
    .cfg_inj_arm(inj_arm_q),
    .cfg_inj_kind(inj_kind_q),
    .cfg_inj_double(inj_double_q),
    .cfg_inj_lane(inj_lane_q),
    .cfg_inj_pos0(inj_pos0_q),
    .cfg_inj_pos1(inj_pos1_q),
    .err_valid(err_valid),
    .err_kind(err_kind),
    .err_set(err_set),
    .err_way(err_way),
    .err_inj_done(err_inj_done)
  );

endmodule
