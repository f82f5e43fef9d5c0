// Core request port and request bus

module purlin_l2_core_in
  import purlin_pkg::*;
(
  input logic clk,
  input logic rst_n,
  // Reset pin for the assertions alone. The reset register behind rst_n
  // is unknown until the first edge of reset, and so is what it resets.
  input logic pin_rst_n,
  input logic port_rst_n,
  input logic scan_en,
  input logic system_up,

  // Core port
  input logic core_req_valid,
  output logic core_req_ready,
  input logic [1:0] core_req_op,
  input logic [7:0] core_req_id,
  input logic [47:5] core_req_addr,
  input logic [255:0] core_req_wdata,
  input logic [31:0] core_req_be,
  input logic [1:0] core_req_wtag,

  // Request bus to the banks, one copy for the west banks (0, 1, 4, 5) and
  // one for the east banks (2, 3, 6, 7)
  output logic [7:0] req_valid,
  output logic [1:0][1:0] req_op,
  output logic [1:0][7:0] req_id,
  output logic [1:0][32:0] req_tag,
  output logic [1:0][5:0] req_set,
  output logic [1:0] req_beat,
  output logic [1:0][255:0] req_wdata,
  output logic [1:0][31:0] req_be,
  output logic [1:0][1:0] req_wtag,
  input logic [7:0] req_credit,

  // Probe sequencer
  input logic probe_busy,
  output logic probe_issue
);

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] id;
    logic [47:5] addr;
    logic [255:0] wdata;
    logic [31:0] be;
    logic [1:0] wtag;
  } request_t;

  localparam int REQUEST_BITS = $bits(request_t);
  localparam int SLICES = 4;
  localparam int SLICE = (REQUEST_BITS + SLICES - 1) / SLICES;

  request_t incoming;
  logic arriving;

  request_t skid_first;
  request_t skid_second;
  logic [1:0] skid_valid;
  logic skid_first_next;
  logic skid_second_next;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_load;
  logic [1:0] skid_clk;
  logic [1:0][SLICES-1:0] from_skid;

  logic skid_probe;
  logic skid_can_go;
  logic incoming_probe;
  logic port_can_go;
  logic all_usable;
  logic candidate_probe;
  logic forward;
  logic [7:0] skid_send;
  logic [7:0] port_send;
  logic [7:0] send;

  logic [7:0][2:0] credit_count;
  logic [7:0][2:0] credit_kept;
  logic [7:0][2:0] credit_spent;
  logic [7:0] credit_ok;
  logic [7:0] credit_usable;

  logic [1:0][REQUEST_BITS-1:0] bus;

  // Take the port as it stands; a transfer happens where valid and ready meet
  assign incoming.op = core_req_op;
  assign incoming.id = core_req_id;
  assign incoming.addr = core_req_addr;
  assign incoming.wdata = core_req_wdata;
  assign incoming.be = core_req_be;
  assign incoming.wtag = core_req_wtag;
  assign arriving = core_req_valid & core_req_ready;

  // Send the oldest request: a parked one, else the one arriving. It goes
  // only holding a credit of its bank, or of every bank for a probe, and one
  // probe at a time. A credit pulse counts in the cycle it arrives, since the
  // decision is registered with the bus: this keeps the credit loop at five
  // edges. The port's pins pass a decode and a few gates at most, so each
  // case is worked out on its own.
  assign credit_usable = credit_ok | req_credit;
  assign all_usable = (&credit_usable) & !probe_busy & !probe_issue;

  assign skid_probe = (skid_first.op == OP_PROBE);
  assign skid_can_go = skid_probe ? all_usable : credit_usable[skid_first.addr[8:6]];
  assign incoming_probe = (incoming.op == OP_PROBE);

  for (genvar b = 0; b < 8; b++) begin : g_send
    assign skid_send[b] = skid_can_go & (skid_probe | (skid_first.addr[8:6] == 3'(b)));
    assign port_send[b] = incoming_probe ? all_usable : ((incoming.addr[8:6] == 3'(b)) & credit_usable[b]);
    assign send[b] = skid_valid[0] ? skid_send[b] : (arriving & port_send[b]);
  end

  assign port_can_go = |port_send;
  assign forward = skid_valid[0] ? skid_can_go : (arriving & port_can_go);
  assign candidate_probe = skid_valid[0] ? skid_probe : incoming_probe;

  // Load the bus registers, which are the core port's input registers. Each
  // slice of each copy has its own select register, so that the select does
  // not fan out along the spine.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      localparam int LOW = k * SLICE;
      localparam int HIGH = ((k + 1) * SLICE < REQUEST_BITS) ? (k + 1) * SLICE - 1 : REQUEST_BITS - 1;

      always_ff @(posedge clk) begin
        bus[h][HIGH:LOW] <= from_skid[h][k] ? skid_first[HIGH:LOW] : incoming[HIGH:LOW];
      end
    end

    request_t copy;

    assign copy = bus[h];
    assign req_op[h] = copy.op;
    assign req_id[h] = copy.id;
    assign req_tag[h] = copy.addr[47:15];
    assign req_set[h] = copy.addr[14:9];
    assign req_beat[h] = copy.addr[5];
    assign req_wdata[h] = copy.wdata;
    assign req_be[h] = copy.be;
    assign req_wtag[h] = copy.wtag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'd0;
      probe_issue <= 1'b0;
    end else begin
      req_valid <= send;
      probe_issue <= forward & candidate_probe;
    end
  end

  // Count request credits per bank, with the nonzero flag as a register; both
  // outcomes are summed ahead, so that the send only selects one
  for (genvar b = 0; b < 8; b++) begin : g_credit
    assign credit_kept[b] = credit_count[b] + 3'(req_credit[b]);
    assign credit_spent[b] = credit_kept[b] - 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[b] <= 3'(REQ_CREDITS);
        credit_ok[b] <= 1'b1;
      end else if (send[b]) begin
        credit_count[b] <= credit_spent[b];
        credit_ok[b] <= (credit_spent[b] != 3'd0);
      end else begin
        credit_count[b] <= credit_kept[b];
        credit_ok[b] <= (credit_kept[b] != 3'd0);
      end
    end
  end

  // Check that a bank gets a request only when one was taken or parked, and
  // that no bank returns more request credits than it has
  send_has_request: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(|send) || skid_valid[0] || arriving);

  for (genvar b = 0; b < 8; b++) begin : g_credit_check
    credit_in_range: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) credit_count[b] <= 3'(REQ_CREDITS));
  end

  // Park a request that cannot leave at once. The two entries' flags are
  // updated straight from the arrival and the send, without a count.
  assign skid_pop = skid_valid[0] & skid_can_go;
  assign skid_push = arriving & (skid_valid[0] | !port_can_go);
  assign skid_first_next = skid_valid[1] | (skid_valid[0] & !skid_pop) | skid_push;
  assign skid_second_next = skid_valid[0] & !skid_pop & (skid_valid[1] | skid_push);

  // Clock each skid entry only when it may take a request
  assign skid_load[0] = skid_pop | !skid_valid[0];
  assign skid_load[1] = skid_pop | !skid_valid[1];

  for (genvar i = 0; i < 2; i++) begin : g_skid_gate
    l2_clock_gate u_gate (
      .clk(clk),
      .enable(skid_load[i]),
      .test_enable(scan_en),
      .gated_clk(skid_clk[i])
    );
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_first <= (skid_pop & skid_valid[1]) ? skid_second : incoming;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_second <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      from_skid <= '0;
    end else begin
      skid_valid <= {skid_second_next, skid_first_next};
      from_skid <= {(2 * SLICES){skid_first_next}};
    end
  end

  // Open the port while one skid entry is free, so that a request taken at
  // the next edge always finds a place
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_req_ready <= 1'b0;
    end else begin
      core_req_ready <= system_up & !skid_second_next;
    end
  end

endmodule
