// Mesh receive side

module purlin_l2_mesh_rx
  import purlin_pkg::*;
(
  input logic clk,
  input logic rst_n,
  // Reset pin for the assertions alone. The reset register behind rst_n
  // is unknown until the first edge of reset, and so is what it resets.
  input logic pin_rst_n,
  input logic port_rst_n,
  input logic scan_en,
  input logic link_up,

  // Mesh port
  input logic mesh_rx_valid,
  input logic [2:0] mesh_rx_class,
  input logic mesh_rx_op,
  input logic [7:0] mesh_rx_txn,
  input logic [41:0] mesh_rx_addr,
  input logic [255:0] mesh_rx_data,
  input logic [1:0] mesh_rx_tag,
  input logic mesh_rx_poison,
  input logic mesh_rx_last,
  output logic [3:0] mesh_rx_credit,

  // Fill bus to the banks
  output logic [7:0] fill_valid,
  output logic [1:0] fill_op,
  output logic [1:0] fill_slot,
  output logic [255:0] fill_data,
  output logic [1:0] fill_tag,
  output logic fill_poison,
  output logic fill_last,
  input logic [7:0] fill_credit,

  // Snoop bus to the banks
  output logic [7:0] snp_valid,
  output logic snp_op,
  output logic [7:0] snp_txn,
  output logic [32:0] snp_tag,
  output logic [5:0] snp_set,
  input logic [7:0] snp_credit,

  // Miss queue
  output logic [7:0] fill_txn,
  input logic fill_match,
  output logic fill_retire,
  output logic [7:0] wback_txn,
  input logic wback_match,
  output logic wback_retire,

  // Configuration decoder
  output logic cfg_valid,
  output logic cfg_op,
  output logic [7:0] cfg_txn,
  output logic [7:0] cfg_index,
  output logic [63:0] cfg_data,
  input logic cfg_pop
);

  localparam int FILL_WIDTH = 269;
  localparam int FILL = int'(RX_FILL);
  localparam int WBACK = int'(RX_WBACK);
  localparam int SNP = int'(RX_SNP);
  localparam int CFG = int'(RX_CFG);
  localparam int SNP_WIDTH = 51;
  localparam int CFG_WIDTH = 81;

  // Flit register
  logic rx_valid;
  logic [2:0] rx_class;
  logic rx_op;
  logic [7:0] rx_txn;
  logic [41:0] rx_addr;
  logic [255:0] rx_data;
  logic [1:0] rx_tag;
  logic rx_poison;
  logic rx_last;
  logic rx_taken;

  // Receive queues
  logic [3:0] push;
  logic [3:0] pop;
  logic fill_head_valid;
  logic [FILL_WIDTH-1:0] fill_head;
  logic wback_head_valid;
  logic [7:0] wback_head;
  logic snp_head_valid;
  logic [SNP_WIDTH-1:0] snp_head;
  logic [CFG_WIDTH-1:0] cfg_head;

  // Credits toward the mesh
  logic [2:0] owed [4];
  logic [3:0] freed;
  logic [3:0] grant;

  // Steering
  logic [7:0][2:0] fill_credit_count;
  logic [7:0] fill_credit_ok;
  logic [7:0][2:0] snp_credit_count;
  logic [7:0] snp_credit_ok;
  logic [2:0] fill_head_bank;
  logic [2:0] wback_head_bank;
  logic [2:0] snp_head_bank;
  logic fill_ready;
  logic wback_ready;
  logic fill_in_progress;
  logic prefer_wback;
  logic take_fill;
  logic take_wback;
  logic send;
  logic fill_bus_clk;
  logic [7:0] send_bank;
  logic snp_send;
  logic [7:0] snp_send_bank;

  // Capture the port every cycle; flits count only while the link is up
  always_ff @(posedge clk) begin
    rx_valid <= mesh_rx_valid;
    rx_class <= mesh_rx_class;
    rx_op <= mesh_rx_op;
    rx_txn <= mesh_rx_txn;
    rx_addr <= mesh_rx_addr;
    rx_data <= mesh_rx_data;
    rx_tag <= mesh_rx_tag;
    rx_poison <= mesh_rx_poison;
    rx_last <= mesh_rx_last;
  end

  assign rx_taken = rx_valid & link_up;

  for (genvar c = 0; c < 4; c++) begin : g_push
    assign push[c] = rx_taken & (rx_class == 3'(c));
  end

  purlin_l2_fifo #(
    .WIDTH(FILL_WIDTH),
    .DEPTH(RX_FILL_DEPTH),
    .GATED(1'b1)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(pin_rst_n),
    .scan_en(scan_en),
    .push(push[FILL]),
    .push_data({rx_op, rx_txn, rx_poison, rx_last, rx_tag, rx_data}),
    .pop(pop[FILL]),
    .head_valid(fill_head_valid),
    .head_data(fill_head)
  );

  purlin_l2_fifo #(
    .WIDTH(8),
    .DEPTH(RX_WBACK_DEPTH),
    .GATED(1'b0)
  ) u_wback_queue (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(pin_rst_n),
    .scan_en(scan_en),
    .push(push[WBACK]),
    .push_data(rx_txn),
    .pop(pop[WBACK]),
    .head_valid(wback_head_valid),
    .head_data(wback_head)
  );

  purlin_l2_fifo #(
    .WIDTH(SNP_WIDTH),
    .DEPTH(RX_SNP_DEPTH),
    .GATED(1'b1)
  ) u_snp_queue (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(pin_rst_n),
    .scan_en(scan_en),
    .push(push[SNP]),
    .push_data({rx_op, rx_txn, rx_addr}),
    .pop(pop[SNP]),
    .head_valid(snp_head_valid),
    .head_data(snp_head)
  );

  purlin_l2_fifo #(
    .WIDTH(CFG_WIDTH),
    .DEPTH(RX_CFG_DEPTH),
    .GATED(1'b1)
  ) u_cfg_queue (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(pin_rst_n),
    .scan_en(scan_en),
    .push(push[CFG]),
    .push_data({rx_op, rx_txn, rx_addr[7:0], rx_data[63:0]}),
    .pop(pop[CFG]),
    .head_valid(cfg_valid),
    .head_data(cfg_head)
  );

  // Grant each queue's depth at link-up, then one credit per freed entry,
  // counted from a register one edge after the entry is freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 4'b0000;
    end else begin
      freed <= pop;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_owed
    localparam int DEPTH = (c == FILL) ? RX_FILL_DEPTH :
                           (c == WBACK) ? RX_WBACK_DEPTH :
                           (c == SNP) ? RX_SNP_DEPTH : RX_CFG_DEPTH;

    assign grant[c] = link_up & (owed[c] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[c] <= 3'(DEPTH);
      end else begin
        owed[c] <= owed[c] + 3'(freed[c]) - 3'(grant[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mesh_rx_credit <= 4'b0000;
    end else begin
      mesh_rx_credit <= grant;
    end
  end

  // Look up fills and acknowledgements in the miss queue
  assign fill_txn = fill_head[267:260];
  assign wback_txn = wback_head;
  assign fill_head_bank = fill_txn[4:2];
  assign wback_head_bank = wback_txn[4:2];

  for (genvar b = 0; b < 8; b++) begin : g_fill_credit
    assign fill_credit_ok[b] = fill_valid[b] ? (fill_credit_count[b] >= 3'd2) : (fill_credit_count[b] != 3'd0);
  end

  // A head waits for a credit of the bank its txn names, and one that matches
  // nothing is then dropped; keeping the match out of this test shortens the
  // steering path
  assign fill_ready = fill_head_valid & fill_credit_ok[fill_head_bank];
  assign wback_ready = wback_head_valid & fill_credit_ok[wback_head_bank];

  // Alternate fills and acknowledgements, keeping the two flits of a fill together
  always_comb begin
    take_fill = 1'b0;
    take_wback = 1'b0;
    if (fill_in_progress) begin
      take_fill = fill_ready;
    end else if (fill_ready && wback_ready) begin
      take_fill = !prefer_wback;
      take_wback = prefer_wback;
    end else begin
      take_fill = fill_ready;
      take_wback = wback_ready;
    end
  end

  assign pop[FILL] = take_fill;
  assign pop[WBACK] = take_wback;
  assign fill_retire = take_fill & fill_match & fill_head[258];
  assign wback_retire = take_wback & wback_match;
  assign send = (take_fill & fill_match) | (take_wback & wback_match);

  for (genvar b = 0; b < 8; b++) begin : g_send_bank
    assign send_bank[b] = send & ((take_fill ? fill_head_bank : wback_head_bank) == 3'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_progress <= 1'b0;
      prefer_wback <= 1'b0;
    end else begin
      if (take_fill & fill_match) begin
        fill_in_progress <= !fill_head[258];
      end
      if (take_fill) begin
        prefer_wback <= 1'b1;
      end else if (take_wback) begin
        prefer_wback <= 1'b0;
      end
    end
  end

  // Fill valids per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 8'd0;
    end else begin
      fill_valid <= send_bank;
    end
  end

  // Fill bus register, clocked only when a flit is sent
  l2_clock_gate u_fill_bus_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(fill_bus_clk)
  );

  always_ff @(posedge fill_bus_clk) begin
    fill_data <= fill_head[255:0];
  end

  // Keep the fill bus's control fields defined from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_op <= 2'd0;
      fill_slot <= 2'd0;
      fill_tag <= 2'd0;
      fill_poison <= 1'b0;
      fill_last <= 1'b0;
    end else if (send) begin
      fill_op <= take_fill ? {1'b0, fill_head[268]} : FILL_OP_WB_ACK;
      fill_slot <= take_fill ? fill_txn[1:0] : wback_txn[1:0];
      fill_tag <= fill_head[257:256] & {2{take_fill}};
      fill_poison <= take_fill & fill_head[259];
      fill_last <= !take_fill | fill_head[258];
    end
  end

  // Spend a bank's fill credit from the bus register one edge after the
  // flit leaves; the credit test above counts the flit on the bus meanwhile
  for (genvar b = 0; b < 8; b++) begin : g_fill_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_credit_count[b] <= 3'(FILL_CREDITS);
      end else begin
        fill_credit_count[b] <= fill_credit_count[b] + 3'(fill_credit[b]) - 3'(fill_valid[b]);
      end
    end
  end

  // Snoop intake to the bank of PA[8:6]
  assign snp_head_bank = snp_head[2:0];
  for (genvar b = 0; b < 8; b++) begin : g_snp_credit_ok
    assign snp_credit_ok[b] = snp_valid[b] ? (snp_credit_count[b] >= 3'd2) : (snp_credit_count[b] != 3'd0);
  end

  assign snp_send = snp_head_valid & snp_credit_ok[snp_head_bank];
  assign pop[SNP] = snp_send;

  for (genvar b = 0; b < 8; b++) begin : g_snp_send_bank
    assign snp_send_bank[b] = snp_send & (snp_head_bank == 3'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 8'd0;
    end else begin
      snp_valid <= snp_send_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_op <= 1'b0;
      snp_txn <= 8'd0;
      snp_tag <= 33'd0;
      snp_set <= 6'd0;
    end else if (snp_send) begin
      snp_op <= snp_head[50];
      snp_txn <= snp_head[49:42];
      snp_tag <= snp_head[41:9];
      snp_set <= snp_head[8:3];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_snp_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snp_credit_count[b] <= 3'(SNP_CREDITS);
      end else begin
        snp_credit_count[b] <= snp_credit_count[b] + 3'(snp_credit[b]) - 3'(snp_valid[b]);
      end
    end
  end

  // Check that no bank returns more fill or snoop credits than it has
  for (genvar b = 0; b < 8; b++) begin : g_credit_check
    fill_credit_in_range: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) fill_credit_count[b] <= 3'(FILL_CREDITS));
    snp_credit_in_range: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) snp_credit_count[b] <= 3'(SNP_CREDITS));
  end

  // Configuration packets
  assign pop[CFG] = cfg_pop;
  assign cfg_op = cfg_head[80];
  assign cfg_txn = cfg_head[79:72];
  assign cfg_index = cfg_head[71:64];
  assign cfg_data = cfg_head[63:0];

endmodule
