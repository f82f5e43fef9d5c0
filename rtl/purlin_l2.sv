// Purlin-L2 top level

module purlin_l2
  import purlin_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode,
  // The top's own chains [35:32] are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out,

  // Core port
  input logic core_req_valid,
  output logic core_req_ready,
  input logic [1:0] core_req_op,
  input logic [7:0] core_req_id,
  // A request names a beat, so PA[4:0] is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [47:0] core_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [255:0] core_req_wdata,
  input logic [31:0] core_req_be,
  input logic [1:0] core_req_wtag,
  output logic core_rsp_valid,
  input logic core_rsp_ready,
  output logic [1:0] core_rsp_op,
  output logic [7:0] core_rsp_id,
  output logic [255:0] core_rsp_data,
  output logic [1:0] core_rsp_tag,
  output logic core_rsp_last,
  output logic core_rsp_err,
  output logic core_inv_valid,
  output logic [41:0] core_inv_addr,

  // Mesh port
  output logic mesh_tx_valid,
  output logic [2:0] mesh_tx_class,
  output logic [3:0] mesh_tx_op,
  output logic [7:0] mesh_tx_txn,
  output logic [41:0] mesh_tx_addr,
  output logic [255:0] mesh_tx_data,
  output logic [1:0] mesh_tx_tag,
  output logic mesh_tx_poison,
  output logic mesh_tx_last,
  input logic [4:0] mesh_tx_credit,
  output logic mesh_tx_active,
  input logic mesh_rx_valid,
  input logic [2:0] mesh_rx_class,
  // Every opcode from the mesh is 0 or 1
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [3:0] mesh_rx_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [7:0] mesh_rx_txn,
  input logic [41:0] mesh_rx_addr,
  input logic [255:0] mesh_rx_data,
  input logic [1:0] mesh_rx_tag,
  input logic mesh_rx_poison,
  input logic mesh_rx_last,
  output logic [3:0] mesh_rx_credit,
  input logic mesh_rx_active
);

  localparam int BEAT_WIDTH = 270;
  localparam int FLIT_WIDTH = 317;

  // Resets
  logic top_rst_n;
  logic port_rst_n;
  logic [7:0] bank_rst_n;
  logic link_up;
  logic system_up;
  logic [7:0] bank_ready;

  // Request bus, west copy [0] and east copy [1]
  logic [7:0] req_valid;
  logic [1:0][1:0] req_op;
  logic [1:0][7:0] req_id;
  logic [1:0][32:0] req_tag;
  logic [1:0][5:0] req_set;
  logic [1:0] req_beat;
  logic [1:0][255:0] req_wdata;
  logic [1:0][31:0] req_be;
  logic [1:0][1:0] req_wtag;
  logic [7:0] req_credit;

  // Return path
  logic [7:0] rsp_valid;
  logic [7:0][1:0] rsp_op;
  logic [7:0][7:0] rsp_id;
  logic [7:0][255:0] rsp_data;
  logic [7:0][1:0] rsp_tag;
  logic [7:0] rsp_last;
  logic [7:0] rsp_err;
  logic [7:0][BEAT_WIDTH-1:0] rsp_beat;
  logic [7:0] rsp_credit;
  logic south_valid;
  logic south_valid_next;
  logic [BEAT_WIDTH-1:0] south_beat;
  logic south_take;
  logic north_valid;
  logic north_valid_next;
  logic [BEAT_WIDTH-1:0] north_beat;
  logic north_take;

  // Probes
  logic probe_issue;
  logic probe_busy;
  logic [7:0] probe_valid;
  logic [7:0][7:0] probe_resident;
  logic [7:0][7:0] probe_tagged;
  logic probe_result_valid;
  logic probe_result_valid_next;
  logic [7:0] probe_result_id;
  logic [63:0] probe_resident_mask;
  logic [63:0] probe_tagged_mask;
  logic probe_take;

  // Invalidates
  logic [7:0] inv_valid;
  logic [7:0][38:0] inv_line;
  logic [7:0] inv_credit;
  logic [7:0] inv_pending;

  // Fill and snoop buses
  logic [7:0] fill_valid;
  logic [1:0] fill_op;
  logic [1:0] fill_slot;
  logic [255:0] fill_data;
  logic [1:0] fill_tag;
  logic fill_poison;
  logic fill_last;
  logic [7:0] fill_credit;
  logic [7:0] snp_valid;
  logic snp_op;
  logic [7:0] snp_txn;
  logic [32:0] snp_tag;
  logic [5:0] snp_set;
  logic [7:0] snp_credit;

  // Mesh transmit
  logic [7:0][3:0] tx_req;
  logic [7:0][3:0] tx_gnt;
  logic [7:0] tx_valid;
  logic [7:0][2:0] tx_class;
  logic [7:0][3:0] tx_op;
  logic [7:0][7:0] tx_txn;
  logic [7:0][41:0] tx_addr;
  logic [7:0][255:0] tx_data;
  logic [7:0][1:0] tx_tag;
  logic [7:0] tx_poison;
  logic [7:0] tx_last;
  logic [7:0][FLIT_WIDTH-1:0] tx_flit;
  logic [FLIT_WIDTH-1:0] mesh_tx_flit;

  // Miss queue
  logic [7:0] fill_txn;
  logic fill_match;
  logic fill_retire;
  logic [7:0] wback_txn;
  logic wback_match;
  logic wback_retire;

  // Configuration
  logic cfg_valid;
  logic cfg_op;
  logic [7:0] cfg_txn;
  logic [7:0] cfg_index;
  logic [63:0] cfg_data;
  logic cfg_pop;
  logic cfg_request;
  logic [FLIT_WIDTH-1:0] cfg_flit;
  logic cfg_grant;
  logic cfg_sent;
  logic [7:0] cfg_inj_arm;
  logic cfg_inj_kind;
  logic cfg_inj_double;
  logic [1:0] cfg_inj_lane;
  logic [6:0] cfg_inj_pos0;
  logic [6:0] cfg_inj_pos1;
  logic [7:0] err_inj_done;
  logic [7:0] err_valid;
  logic [7:0][1:0] err_kind;
  logic [7:0][5:0] err_set;
  logic [7:0][2:0] err_way;

  // Reset and link
  purlin_l2_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .top_rst_n(top_rst_n),
    .port_rst_n(port_rst_n),
    .bank_rst_n(bank_rst_n)
  );

  purlin_l2_link u_link (
    .clk(clk),
    .rst_n(top_rst_n),
    .port_rst_n(port_rst_n),
    .bank_ready(bank_ready),
    .mesh_rx_active(mesh_rx_active),
    .mesh_tx_active(mesh_tx_active),
    .link_up(link_up),
    .system_up(system_up)
  );

  // Core request port
  purlin_l2_core_in u_core_in (
    .clk(clk),
    .rst_n(top_rst_n),
    .pin_rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .system_up(system_up),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_op(core_req_op),
    .core_req_id(core_req_id),
    .core_req_addr(core_req_addr[47:5]),
    .core_req_wdata(core_req_wdata),
    .core_req_be(core_req_be),
    .core_req_wtag(core_req_wtag),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_id(req_id),
    .req_tag(req_tag),
    .req_set(req_set),
    .req_beat(req_beat),
    .req_wdata(req_wdata),
    .req_be(req_be),
    .req_wtag(req_wtag),
    .req_credit(req_credit),
    .probe_busy(probe_busy),
    .probe_issue(probe_issue)
  );

  // Return path: south half (banks 0-3), north half (banks 4-7), core port
  for (genvar b = 0; b < 8; b++) begin : g_beat
    assign rsp_beat[b] = {rsp_op[b], rsp_id[b], rsp_err[b], rsp_last[b], rsp_tag[b], rsp_data[b]};
  end

  purlin_l2_half #(
    .BEAT_WIDTH(BEAT_WIDTH)
  ) u_south (
    .clk(clk),
    .rst_n(top_rst_n),
    .pin_rst_n(rst_n),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid[3:0]),
    .rsp_beat(rsp_beat[3:0]),
    .rsp_credit(rsp_credit[3:0]),
    .beat_valid(south_valid),
    .beat_valid_next(south_valid_next),
    .beat(south_beat),
    .take(south_take)
  );

  purlin_l2_half #(
    .BEAT_WIDTH(BEAT_WIDTH)
  ) u_north (
    .clk(clk),
    .rst_n(top_rst_n),
    .pin_rst_n(rst_n),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid[7:4]),
    .rsp_beat(rsp_beat[7:4]),
    .rsp_credit(rsp_credit[7:4]),
    .beat_valid(north_valid),
    .beat_valid_next(north_valid_next),
    .beat(north_beat),
    .take(north_take)
  );

  purlin_l2_core_out #(
    .BEAT_WIDTH(BEAT_WIDTH)
  ) u_core_out (
    .clk(clk),
    .rst_n(top_rst_n),
    .pin_rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .south_valid(south_valid),
    .south_valid_next(south_valid_next),
    .south_beat(south_beat),
    .south_take(south_take),
    .north_valid(north_valid),
    .north_valid_next(north_valid_next),
    .north_beat(north_beat),
    .north_take(north_take),
    .probe_valid(probe_result_valid),
    .probe_valid_next(probe_result_valid_next),
    .probe_id(probe_result_id),
    .probe_resident(probe_resident_mask),
    .probe_tagged(probe_tagged_mask),
    .probe_take(probe_take),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(core_rsp_ready),
    .core_rsp_op(core_rsp_op),
    .core_rsp_id(core_rsp_id),
    .core_rsp_data(core_rsp_data),
    .core_rsp_tag(core_rsp_tag),
    .core_rsp_last(core_rsp_last),
    .core_rsp_err(core_rsp_err)
  );

  // Probe sequencer
  purlin_l2_probe u_probe (
    .clk(clk),
    .rst_n(top_rst_n),
    .issue(probe_issue),
    .issue_id(req_id[0]),
    .busy(probe_busy),
    .probe_valid(probe_valid),
    .probe_resident(probe_resident),
    .probe_tagged(probe_tagged),
    .result_valid(probe_result_valid),
    .result_valid_next(probe_result_valid_next),
    .result_id(probe_result_id),
    .resident_mask(probe_resident_mask),
    .tagged_mask(probe_tagged_mask),
    .take(probe_take)
  );

  // Invalidates
  purlin_l2_inv u_inv (
    .clk(clk),
    .rst_n(top_rst_n),
    .pin_rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .inv_valid(inv_valid),
    .inv_line(inv_line),
    .inv_credit(inv_credit),
    .inv_pending(inv_pending),
    .core_inv_valid(core_inv_valid),
    .core_inv_addr(core_inv_addr)
  );

  // Mesh transmit
  for (genvar b = 0; b < 8; b++) begin : g_flit
    assign tx_flit[b] = {tx_class[b], tx_op[b], tx_txn[b], tx_addr[b], tx_data[b], tx_tag[b], tx_poison[b], tx_last[b]};
  end

  purlin_l2_mesh_tx #(
    .FLIT_WIDTH(FLIT_WIDTH)
  ) u_mesh_tx (
    .clk(clk),
    .rst_n(top_rst_n),
    .port_rst_n(port_rst_n),
    .link_up(link_up),
    .tx_req(tx_req),
    .tx_gnt(tx_gnt),
    .tx_valid(tx_valid),
    .tx_flit(tx_flit),
    .inv_pending(inv_pending),
    .cfg_request(cfg_request),
    .cfg_flit(cfg_flit),
    .cfg_grant(cfg_grant),
    .cfg_sent(cfg_sent),
    .mesh_tx_valid(mesh_tx_valid),
    .mesh_tx_flit(mesh_tx_flit),
    .mesh_tx_credit(mesh_tx_credit)
  );

  assign {mesh_tx_class, mesh_tx_op, mesh_tx_txn, mesh_tx_addr, mesh_tx_data, mesh_tx_tag, mesh_tx_poison, mesh_tx_last} = mesh_tx_flit;

  // Miss queue
  purlin_l2_miss_queue u_miss_queue (
    .clk(clk),
    .rst_n(top_rst_n),
    .sent_valid(mesh_tx_valid),
    .sent_class(mesh_tx_class),
    .sent_txn(mesh_tx_txn),
    .sent_last(mesh_tx_last),
    .fill_txn(fill_txn),
    .fill_match(fill_match),
    .fill_retire(fill_retire),
    .wback_txn(wback_txn),
    .wback_match(wback_match),
    .wback_retire(wback_retire)
  );

  // Mesh receive
  purlin_l2_mesh_rx u_mesh_rx (
    .clk(clk),
    .rst_n(top_rst_n),
    .pin_rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .link_up(link_up),
    .mesh_rx_valid(mesh_rx_valid),
    .mesh_rx_class(mesh_rx_class),
    .mesh_rx_op(mesh_rx_op[0]),
    .mesh_rx_txn(mesh_rx_txn),
    .mesh_rx_addr(mesh_rx_addr),
    .mesh_rx_data(mesh_rx_data),
    .mesh_rx_tag(mesh_rx_tag),
    .mesh_rx_poison(mesh_rx_poison),
    .mesh_rx_last(mesh_rx_last),
    .mesh_rx_credit(mesh_rx_credit),
    .fill_valid(fill_valid),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit),
    .snp_valid(snp_valid),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit),
    .fill_txn(fill_txn),
    .fill_match(fill_match),
    .fill_retire(fill_retire),
    .wback_txn(wback_txn),
    .wback_match(wback_match),
    .wback_retire(wback_retire),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_txn(cfg_txn),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_pop(cfg_pop)
  );

  // Configuration decoder
  purlin_l2_config #(
    .FLIT_WIDTH(FLIT_WIDTH)
  ) u_config (
    .clk(clk),
    .rst_n(top_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_txn(cfg_txn),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_pop(cfg_pop),
    .response_request(cfg_request),
    .response_flit(cfg_flit),
    .response_grant(cfg_grant),
    .response_sent(cfg_sent),
    .cfg_inj_arm(cfg_inj_arm),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_inj_done(err_inj_done),
    .err_valid(err_valid),
    .err_kind(err_kind),
    .err_set(err_set),
    .err_way(err_way)
  );

  // Tie the top's own chains low until they are stitched
  assign scan_out[35:32] = 4'b0000;

  // Banks: south row 0 to 3 and north row 4 to 7, west to east

  l2_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ready(bank_ready[0]),
    .req_valid(req_valid[0]),
    .req_op(req_op[0]),
    .req_id(req_id[0]),
    .req_tag(req_tag[0]),
    .req_set(req_set[0]),
    .req_beat(req_beat[0]),
    .req_wdata(req_wdata[0]),
    .req_be(req_be[0]),
    .req_wtag(req_wtag[0]),
    .req_credit(req_credit[0]),
    .fill_valid(fill_valid[0]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[0]),
    .snp_valid(snp_valid[0]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_op(rsp_op[0]),
    .rsp_id(rsp_id[0]),
    .rsp_data(rsp_data[0]),
    .rsp_tag(rsp_tag[0]),
    .rsp_last(rsp_last[0]),
    .rsp_err(rsp_err[0]),
    .rsp_credit(rsp_credit[0]),
    .inv_valid(inv_valid[0]),
    .inv_line(inv_line[0]),
    .inv_credit(inv_credit[0]),
    .tx_req(tx_req[0]),
    .tx_gnt(tx_gnt[0]),
    .tx_valid(tx_valid[0]),
    .tx_class(tx_class[0]),
    .tx_op(tx_op[0]),
    .tx_txn(tx_txn[0]),
    .tx_addr(tx_addr[0]),
    .tx_data(tx_data[0]),
    .tx_tag(tx_tag[0]),
    .tx_poison(tx_poison[0]),
    .tx_last(tx_last[0]),
    .probe_valid(probe_valid[0]),
    .probe_resident(probe_resident[0]),
    .probe_tagged(probe_tagged[0]),
    .cfg_inj_arm(cfg_inj_arm[0]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[0]),
    .err_kind(err_kind[0]),
    .err_set(err_set[0]),
    .err_way(err_way[0]),
    .err_inj_done(err_inj_done[0])
  );

  l2_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .ready(bank_ready[1]),
    .req_valid(req_valid[1]),
    .req_op(req_op[0]),
    .req_id(req_id[0]),
    .req_tag(req_tag[0]),
    .req_set(req_set[0]),
    .req_beat(req_beat[0]),
    .req_wdata(req_wdata[0]),
    .req_be(req_be[0]),
    .req_wtag(req_wtag[0]),
    .req_credit(req_credit[1]),
    .fill_valid(fill_valid[1]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[1]),
    .snp_valid(snp_valid[1]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_op(rsp_op[1]),
    .rsp_id(rsp_id[1]),
    .rsp_data(rsp_data[1]),
    .rsp_tag(rsp_tag[1]),
    .rsp_last(rsp_last[1]),
    .rsp_err(rsp_err[1]),
    .rsp_credit(rsp_credit[1]),
    .inv_valid(inv_valid[1]),
    .inv_line(inv_line[1]),
    .inv_credit(inv_credit[1]),
    .tx_req(tx_req[1]),
    .tx_gnt(tx_gnt[1]),
    .tx_valid(tx_valid[1]),
    .tx_class(tx_class[1]),
    .tx_op(tx_op[1]),
    .tx_txn(tx_txn[1]),
    .tx_addr(tx_addr[1]),
    .tx_data(tx_data[1]),
    .tx_tag(tx_tag[1]),
    .tx_poison(tx_poison[1]),
    .tx_last(tx_last[1]),
    .probe_valid(probe_valid[1]),
    .probe_resident(probe_resident[1]),
    .probe_tagged(probe_tagged[1]),
    .cfg_inj_arm(cfg_inj_arm[1]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[1]),
    .err_kind(err_kind[1]),
    .err_set(err_set[1]),
    .err_way(err_way[1]),
    .err_inj_done(err_inj_done[1])
  );

  l2_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .ready(bank_ready[2]),
    .req_valid(req_valid[2]),
    .req_op(req_op[1]),
    .req_id(req_id[1]),
    .req_tag(req_tag[1]),
    .req_set(req_set[1]),
    .req_beat(req_beat[1]),
    .req_wdata(req_wdata[1]),
    .req_be(req_be[1]),
    .req_wtag(req_wtag[1]),
    .req_credit(req_credit[2]),
    .fill_valid(fill_valid[2]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[2]),
    .snp_valid(snp_valid[2]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_op(rsp_op[2]),
    .rsp_id(rsp_id[2]),
    .rsp_data(rsp_data[2]),
    .rsp_tag(rsp_tag[2]),
    .rsp_last(rsp_last[2]),
    .rsp_err(rsp_err[2]),
    .rsp_credit(rsp_credit[2]),
    .inv_valid(inv_valid[2]),
    .inv_line(inv_line[2]),
    .inv_credit(inv_credit[2]),
    .tx_req(tx_req[2]),
    .tx_gnt(tx_gnt[2]),
    .tx_valid(tx_valid[2]),
    .tx_class(tx_class[2]),
    .tx_op(tx_op[2]),
    .tx_txn(tx_txn[2]),
    .tx_addr(tx_addr[2]),
    .tx_data(tx_data[2]),
    .tx_tag(tx_tag[2]),
    .tx_poison(tx_poison[2]),
    .tx_last(tx_last[2]),
    .probe_valid(probe_valid[2]),
    .probe_resident(probe_resident[2]),
    .probe_tagged(probe_tagged[2]),
    .cfg_inj_arm(cfg_inj_arm[2]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[2]),
    .err_kind(err_kind[2]),
    .err_set(err_set[2]),
    .err_way(err_way[2]),
    .err_inj_done(err_inj_done[2])
  );

  l2_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .ready(bank_ready[3]),
    .req_valid(req_valid[3]),
    .req_op(req_op[1]),
    .req_id(req_id[1]),
    .req_tag(req_tag[1]),
    .req_set(req_set[1]),
    .req_beat(req_beat[1]),
    .req_wdata(req_wdata[1]),
    .req_be(req_be[1]),
    .req_wtag(req_wtag[1]),
    .req_credit(req_credit[3]),
    .fill_valid(fill_valid[3]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[3]),
    .snp_valid(snp_valid[3]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_op(rsp_op[3]),
    .rsp_id(rsp_id[3]),
    .rsp_data(rsp_data[3]),
    .rsp_tag(rsp_tag[3]),
    .rsp_last(rsp_last[3]),
    .rsp_err(rsp_err[3]),
    .rsp_credit(rsp_credit[3]),
    .inv_valid(inv_valid[3]),
    .inv_line(inv_line[3]),
    .inv_credit(inv_credit[3]),
    .tx_req(tx_req[3]),
    .tx_gnt(tx_gnt[3]),
    .tx_valid(tx_valid[3]),
    .tx_class(tx_class[3]),
    .tx_op(tx_op[3]),
    .tx_txn(tx_txn[3]),
    .tx_addr(tx_addr[3]),
    .tx_data(tx_data[3]),
    .tx_tag(tx_tag[3]),
    .tx_poison(tx_poison[3]),
    .tx_last(tx_last[3]),
    .probe_valid(probe_valid[3]),
    .probe_resident(probe_resident[3]),
    .probe_tagged(probe_tagged[3]),
    .cfg_inj_arm(cfg_inj_arm[3]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[3]),
    .err_kind(err_kind[3]),
    .err_set(err_set[3]),
    .err_way(err_way[3]),
    .err_inj_done(err_inj_done[3])
  );

  l2_bank u_bank4 (
    .clk(clk),
    .rst_n(bank_rst_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .ready(bank_ready[4]),
    .req_valid(req_valid[4]),
    .req_op(req_op[0]),
    .req_id(req_id[0]),
    .req_tag(req_tag[0]),
    .req_set(req_set[0]),
    .req_beat(req_beat[0]),
    .req_wdata(req_wdata[0]),
    .req_be(req_be[0]),
    .req_wtag(req_wtag[0]),
    .req_credit(req_credit[4]),
    .fill_valid(fill_valid[4]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[4]),
    .snp_valid(snp_valid[4]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[4]),
    .rsp_valid(rsp_valid[4]),
    .rsp_op(rsp_op[4]),
    .rsp_id(rsp_id[4]),
    .rsp_data(rsp_data[4]),
    .rsp_tag(rsp_tag[4]),
    .rsp_last(rsp_last[4]),
    .rsp_err(rsp_err[4]),
    .rsp_credit(rsp_credit[4]),
    .inv_valid(inv_valid[4]),
    .inv_line(inv_line[4]),
    .inv_credit(inv_credit[4]),
    .tx_req(tx_req[4]),
    .tx_gnt(tx_gnt[4]),
    .tx_valid(tx_valid[4]),
    .tx_class(tx_class[4]),
    .tx_op(tx_op[4]),
    .tx_txn(tx_txn[4]),
    .tx_addr(tx_addr[4]),
    .tx_data(tx_data[4]),
    .tx_tag(tx_tag[4]),
    .tx_poison(tx_poison[4]),
    .tx_last(tx_last[4]),
    .probe_valid(probe_valid[4]),
    .probe_resident(probe_resident[4]),
    .probe_tagged(probe_tagged[4]),
    .cfg_inj_arm(cfg_inj_arm[4]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[4]),
    .err_kind(err_kind[4]),
    .err_set(err_set[4]),
    .err_way(err_way[4]),
    .err_inj_done(err_inj_done[4])
  );

  l2_bank u_bank5 (
    .clk(clk),
    .rst_n(bank_rst_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .ready(bank_ready[5]),
    .req_valid(req_valid[5]),
    .req_op(req_op[0]),
    .req_id(req_id[0]),
    .req_tag(req_tag[0]),
    .req_set(req_set[0]),
    .req_beat(req_beat[0]),
    .req_wdata(req_wdata[0]),
    .req_be(req_be[0]),
    .req_wtag(req_wtag[0]),
    .req_credit(req_credit[5]),
    .fill_valid(fill_valid[5]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[5]),
    .snp_valid(snp_valid[5]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[5]),
    .rsp_valid(rsp_valid[5]),
    .rsp_op(rsp_op[5]),
    .rsp_id(rsp_id[5]),
    .rsp_data(rsp_data[5]),
    .rsp_tag(rsp_tag[5]),
    .rsp_last(rsp_last[5]),
    .rsp_err(rsp_err[5]),
    .rsp_credit(rsp_credit[5]),
    .inv_valid(inv_valid[5]),
    .inv_line(inv_line[5]),
    .inv_credit(inv_credit[5]),
    .tx_req(tx_req[5]),
    .tx_gnt(tx_gnt[5]),
    .tx_valid(tx_valid[5]),
    .tx_class(tx_class[5]),
    .tx_op(tx_op[5]),
    .tx_txn(tx_txn[5]),
    .tx_addr(tx_addr[5]),
    .tx_data(tx_data[5]),
    .tx_tag(tx_tag[5]),
    .tx_poison(tx_poison[5]),
    .tx_last(tx_last[5]),
    .probe_valid(probe_valid[5]),
    .probe_resident(probe_resident[5]),
    .probe_tagged(probe_tagged[5]),
    .cfg_inj_arm(cfg_inj_arm[5]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[5]),
    .err_kind(err_kind[5]),
    .err_set(err_set[5]),
    .err_way(err_way[5]),
    .err_inj_done(err_inj_done[5])
  );

  l2_bank u_bank6 (
    .clk(clk),
    .rst_n(bank_rst_n[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .ready(bank_ready[6]),
    .req_valid(req_valid[6]),
    .req_op(req_op[1]),
    .req_id(req_id[1]),
    .req_tag(req_tag[1]),
    .req_set(req_set[1]),
    .req_beat(req_beat[1]),
    .req_wdata(req_wdata[1]),
    .req_be(req_be[1]),
    .req_wtag(req_wtag[1]),
    .req_credit(req_credit[6]),
    .fill_valid(fill_valid[6]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[6]),
    .snp_valid(snp_valid[6]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[6]),
    .rsp_valid(rsp_valid[6]),
    .rsp_op(rsp_op[6]),
    .rsp_id(rsp_id[6]),
    .rsp_data(rsp_data[6]),
    .rsp_tag(rsp_tag[6]),
    .rsp_last(rsp_last[6]),
    .rsp_err(rsp_err[6]),
    .rsp_credit(rsp_credit[6]),
    .inv_valid(inv_valid[6]),
    .inv_line(inv_line[6]),
    .inv_credit(inv_credit[6]),
    .tx_req(tx_req[6]),
    .tx_gnt(tx_gnt[6]),
    .tx_valid(tx_valid[6]),
    .tx_class(tx_class[6]),
    .tx_op(tx_op[6]),
    .tx_txn(tx_txn[6]),
    .tx_addr(tx_addr[6]),
    .tx_data(tx_data[6]),
    .tx_tag(tx_tag[6]),
    .tx_poison(tx_poison[6]),
    .tx_last(tx_last[6]),
    .probe_valid(probe_valid[6]),
    .probe_resident(probe_resident[6]),
    .probe_tagged(probe_tagged[6]),
    .cfg_inj_arm(cfg_inj_arm[6]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[6]),
    .err_kind(err_kind[6]),
    .err_set(err_set[6]),
    .err_way(err_way[6]),
    .err_inj_done(err_inj_done[6])
  );

  l2_bank u_bank7 (
    .clk(clk),
    .rst_n(bank_rst_n[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .ready(bank_ready[7]),
    .req_valid(req_valid[7]),
    .req_op(req_op[1]),
    .req_id(req_id[1]),
    .req_tag(req_tag[1]),
    .req_set(req_set[1]),
    .req_beat(req_beat[1]),
    .req_wdata(req_wdata[1]),
    .req_be(req_be[1]),
    .req_wtag(req_wtag[1]),
    .req_credit(req_credit[7]),
    .fill_valid(fill_valid[7]),
    .fill_op(fill_op),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_poison(fill_poison),
    .fill_last(fill_last),
    .fill_credit(fill_credit[7]),
    .snp_valid(snp_valid[7]),
    .snp_op(snp_op),
    .snp_txn(snp_txn),
    .snp_tag(snp_tag),
    .snp_set(snp_set),
    .snp_credit(snp_credit[7]),
    .rsp_valid(rsp_valid[7]),
    .rsp_op(rsp_op[7]),
    .rsp_id(rsp_id[7]),
    .rsp_data(rsp_data[7]),
    .rsp_tag(rsp_tag[7]),
    .rsp_last(rsp_last[7]),
    .rsp_err(rsp_err[7]),
    .rsp_credit(rsp_credit[7]),
    .inv_valid(inv_valid[7]),
    .inv_line(inv_line[7]),
    .inv_credit(inv_credit[7]),
    .tx_req(tx_req[7]),
    .tx_gnt(tx_gnt[7]),
    .tx_valid(tx_valid[7]),
    .tx_class(tx_class[7]),
    .tx_op(tx_op[7]),
    .tx_txn(tx_txn[7]),
    .tx_addr(tx_addr[7]),
    .tx_data(tx_data[7]),
    .tx_tag(tx_tag[7]),
    .tx_poison(tx_poison[7]),
    .tx_last(tx_last[7]),
    .probe_valid(probe_valid[7]),
    .probe_resident(probe_resident[7]),
    .probe_tagged(probe_tagged[7]),
    .cfg_inj_arm(cfg_inj_arm[7]),
    .cfg_inj_kind(cfg_inj_kind),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_lane(cfg_inj_lane),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .err_valid(err_valid[7]),
    .err_kind(err_kind[7]),
    .err_set(err_set[7]),
    .err_way(err_way[7]),
    .err_inj_done(err_inj_done[7])
  );

endmodule
