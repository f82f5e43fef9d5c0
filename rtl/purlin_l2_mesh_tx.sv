// Mesh transmit side

module purlin_l2_mesh_tx
  import purlin_pkg::*;
#(
  parameter int FLIT_WIDTH = 317
) (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic link_up,

  // Bank requests, grants and flits
  input logic [7:0][3:0] tx_req,
  output logic [7:0][3:0] tx_gnt,
  input logic [7:0] tx_valid,
  input logic [7:0][FLIT_WIDTH-1:0] tx_flit,
  input logic [7:0] inv_pending,

  // Configuration responses
  input logic cfg_request,
  input logic [FLIT_WIDTH-1:0] cfg_flit,
  output logic cfg_grant,
  output logic cfg_sent,

  // Mesh port
  output logic mesh_tx_valid,
  output logic [FLIT_WIDTH-1:0] mesh_tx_flit,
  input logic [4:0] mesh_tx_credit
);

  // Flit layout: {class, op, txn, addr, data, tag, poison, last}
  localparam int CLASS_LSB = 314;
  localparam int SLICES = 4;
  localparam int SLICE = (FLIT_WIDTH + SLICES - 1) / SLICES;
  localparam int REQ = int'(TX_REQ);
  localparam int ACK = int'(TX_ACK);
  localparam int WB = int'(TX_WB);
  localparam int SRSP = int'(TX_SRSP);
  localparam int CFG = int'(TX_CFG);

  logic [7:0][3:0] request_seen;
  logic [1:0] recent [8];
  logic [7:0] bank_open;
  logic skip;
  logic [4:0] credit_pulse;
  logic [5:0] available [5];
  logic [4:0] credit_ok;
  logic [4:0] spend;
  logic refund;
  logic second_flit;

  logic [3:0][7:0] eligible;
  logic [3:0] class_any;
  logic [3:0][7:0] class_grant;
  logic grant_open;
  logic cfg_pick;
  logic [3:0] class_pick;
  logic [7:0][3:0] grant;

  logic [7:0] select_next;
  logic [7:0] select;
  logic snoop_granted;
  logic stamp_txn_next;
  logic stamp_txn;
  logic [2:0] select_bank;
  logic [FLIT_WIDTH-1:0] stamp;
  logic cfg_grant_delayed;
  logic [FLIT_WIDTH-1:0] bank_flit;
  logic [FLIT_WIDTH-1:0] next_flit;

  // Capture requests and credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= tx_req;
    end
  end

  always_ff @(posedge clk) begin
    credit_pulse <= mesh_tx_credit;
  end

  // Count mesh credits; they start at zero each time the link comes up
  // Both outcomes of this cycle's grant are summed ahead, so that the grant
  // only selects one; the flag that enables the next grant is a register.
  for (genvar c = 0; c < 5; c++) begin : g_credit
    localparam logic [5:0] NEED = (c == WB || c == SRSP) ? 6'd2 : 6'd1;

    logic [5:0] kept;
    logic [5:0] spent;

    assign kept = available[c] + 6'(credit_pulse[c]) + 6'((c == SRSP) & refund);
    assign spent = kept - NEED;

    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        available[c] <= 6'd0;
        credit_ok[c] <= 1'b0;
      end else if (spend[c]) begin
        available[c] <= spent;
        credit_ok[c] <= (spent >= NEED);
      end else begin
        available[c] <= kept;
        credit_ok[c] <= (kept >= NEED);
      end
    end
  end

  // Give back the second credit of a one-flit snoop response
  assign refund = mesh_tx_valid & (mesh_tx_flit[CLASS_LSB +: 3] == TX_SRSP) & mesh_tx_flit[0] & !second_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_flit <= 1'b0;
    end else if (mesh_tx_valid) begin
      second_flit <= !mesh_tx_flit[0];
    end
  end

  // Find the eligible banks of each class. A bank's read request waits while
  // the same bank asks to send a CompAck, snoop response or write-back, so
  // that it never overtakes them (a new read may reuse the txn of the read
  // being acknowledged); those never wait for a read request.
  for (genvar c = 0; c < 4; c++) begin : g_class
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign eligible[c][b] = request_seen[b][c] & bank_open[b] & credit_ok[c] & (((c != WB) && (c != SRSP)) | !inv_pending[b]) & (c != REQ || !(request_seen[b][ACK] | request_seen[b][WB] | request_seen[b][SRSP]));
    end

    purlin_l2_arbiter #(
      .N(8)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(eligible[c]),
      .advance(class_pick[c]),
      .grant(class_grant[c])
    );

    assign class_any[c] = |eligible[c];
  end

  // Serve classes in order: configuration, CompAck, snoop response, write-back, read
  assign grant_open = link_up & !skip;
  // The decoder drops its request one edge after the grant, so skip that edge
  assign cfg_pick = grant_open & cfg_request & !cfg_grant & credit_ok[CFG];

  always_comb begin
    class_pick = 4'b0000;
    if (grant_open && !cfg_pick) begin
      if (class_any[ACK]) begin
        class_pick[ACK] = 1'b1;
      end else if (class_any[SRSP]) begin
        class_pick[SRSP] = 1'b1;
      end else if (class_any[WB]) begin
        class_pick[WB] = 1'b1;
      end else if (class_any[REQ]) begin
        class_pick[REQ] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_grant
    for (genvar c = 0; c < 4; c++) begin : g_class
      assign grant[b][c] = class_pick[c] & class_grant[c][b];
    end
  end

  assign spend = {cfg_pick, class_pick};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_gnt <= '0;
      cfg_grant <= 1'b0;
      skip <= 1'b0;
    end else begin
      tx_gnt <= grant;
      cfg_grant <= cfg_pick;
      skip <= class_pick[WB] | class_pick[SRSP];
    end
  end

  // Keep a bank off the grant for three edges, until its request is current
  // again; the flag that opens it is a register
  for (genvar b = 0; b < 8; b++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recent[b] <= 2'b00;
        bank_open[b] <= 1'b1;
      end else begin
        recent[b] <= {recent[b][0], |grant[b]};
        bank_open[b] <= !(|grant[b]) & !(|recent[b]);
      end
    end
  end

  // Steer the granted bank's flits, which arrive three edges after the grant
  for (genvar b = 0; b < 8; b++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_next[b] <= 1'b0;
      end else begin
        select_next[b] <= |tx_gnt[b];
      end
    end
  end

  always_comb begin
    snoop_granted = 1'b0;
    for (int b = 0; b < 8; b++) begin
      snoop_granted = snoop_granted | tx_gnt[b][SRSP];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_txn_next <= 1'b0;
    end else if (|tx_gnt) begin
      stamp_txn_next <= !snoop_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 8'd0;
      stamp_txn <= 1'b0;
      cfg_grant_delayed <= 1'b0;
      cfg_sent <= 1'b0;
    end else begin
      if (|select_next) begin
        select <= select_next;
        stamp_txn <= stamp_txn_next;
      end
      cfg_grant_delayed <= cfg_grant;
      cfg_sent <= cfg_grant_delayed;
    end
  end

  // A bank leaves its own number out of its flits: put it into the line
  // address, and into the transaction number except in a snoop response,
  // which echoes the snoop's
  always_comb begin
    select_bank = 3'd0;
    for (int b = 0; b < 8; b++) begin
      select_bank = select_bank | (3'(b) & {3{select[b]}});
    end
  end

  assign stamp = {7'd0, 3'd0, select_bank & {3{stamp_txn}}, 2'd0, 39'd0, select_bank, 256'd0, 4'd0};

  // Select each slice of the flit with its own copy of the select register,
  // to keep the select's fanout off the banks' long flit wires
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW = k * SLICE;
    localparam int HIGH = ((k + 1) * SLICE < FLIT_WIDTH) ? (k + 1) * SLICE - 1 : FLIT_WIDTH - 1;

    logic [7:0] slice_select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_select <= 8'd0;
      end else if (|select_next) begin
        slice_select <= select_next;
      end
    end

    // Combine each south bank with the north bank above it first, then the
    // west and east pairs, following the floorplan
    logic [3:0][HIGH:LOW] column;

    for (genvar c = 0; c < 4; c++) begin : g_column
      assign column[c] = (tx_flit[c][HIGH:LOW] & {(HIGH - LOW + 1){slice_select[c]}}) | (tx_flit[c + 4][HIGH:LOW] & {(HIGH - LOW + 1){slice_select[c + 4]}});
    end

    assign bank_flit[HIGH:LOW] = (column[0] | column[1]) | (column[2] | column[3]);
  end

  // Flit register at the port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mesh_tx_valid <= 1'b0;
    end else begin
      mesh_tx_valid <= link_up & (cfg_sent | (|(select & tx_valid)));
    end
  end

  // Reset the flit's fields at the first edge of reset; only the data and
  // tags need no reset
  assign next_flit = cfg_sent ? cfg_flit : (bank_flit | stamp);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mesh_tx_flit[FLIT_WIDTH-1:260] <= '0;
      mesh_tx_flit[1:0] <= 2'b00;
    end else begin
      mesh_tx_flit[FLIT_WIDTH-1:260] <= next_flit[FLIT_WIDTH-1:260];
      mesh_tx_flit[1:0] <= next_flit[1:0];
    end
  end

  always_ff @(posedge clk) begin
    mesh_tx_flit[259:2] <= next_flit[259:2];
  end

endmodule
