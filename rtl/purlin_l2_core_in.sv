// Core request port and request bus

module purlin_l2_core_in
  import purlin_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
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

  // Request bus to the banks
  output logic [7:0] req_valid,
  output logic [1:0] req_op,
  output logic [7:0] req_id,
  output logic [32:0] req_tag,
  output logic [5:0] req_set,
  output logic req_beat,
  output logic [255:0] req_wdata,
  output logic [31:0] req_be,
  output logic [1:0] req_wtag,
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

  request_t port_request;
  logic port_valid;
  logic port_open;
  logic accepted;

  request_t skid_request [2];
  logic [1:0] skid_valid;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_push;
  logic skid_pop;

  localparam int REQUEST_BITS = $bits(request_t);
  localparam int COPIES = 8;
  localparam int SLICE = (REQUEST_BITS + COPIES - 1) / COPIES;

  logic [REQUEST_BITS-1:0] port_bits;
  logic [REQUEST_BITS-1:0] skid_bits;
  logic [REQUEST_BITS-1:0] head_bits;
  logic [COPIES-1:0] head_from_skid;
  logic [2:0] credit_next [8];

  request_t head;
  logic head_valid;
  logic head_probe;
  logic [2:0] head_bank;
  logic can_go;
  logic forward;

  logic [2:0] credit_count [8];
  logic [7:0] credit_ok;

  // Capture the port every cycle; the copy of ready tells whether it was a transfer
  always_ff @(posedge clk) begin
    port_valid <= core_req_valid;
    port_request.op <= core_req_op;
    port_request.id <= core_req_id;
    port_request.addr <= core_req_addr;
    port_request.wdata <= core_req_wdata;
    port_request.be <= core_req_be;
    port_request.wtag <= core_req_wtag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= core_req_ready;
    end
  end

  assign accepted = port_valid & port_open;

  // Pick the oldest request. Eight copies of the select register each drive
  // one slice of the bus, to keep the select's fanout off the path to the far
  // banks.
  assign port_bits = port_request;
  assign skid_bits = skid_request[0];

  for (genvar k = 0; k < COPIES; k++) begin : g_slice
    localparam int LOW = k * SLICE;
    localparam int HIGH = ((k + 1) * SLICE < REQUEST_BITS) ? (k + 1) * SLICE - 1 : REQUEST_BITS - 1;

    assign head_bits[HIGH:LOW] = head_from_skid[k] ? skid_bits[HIGH:LOW] : port_bits[HIGH:LOW];
  end

  assign head = head_bits;
  assign head_valid = skid_valid[0] | accepted;
  assign head_probe = (head.op == OP_PROBE);
  assign head_bank = head.addr[8:6];

  // Forward only holding a credit of the bank, or of every bank for a probe

  assign can_go = head_probe ? ((&credit_ok) & !probe_busy) : credit_ok[head_bank];
  assign forward = head_valid & can_go;
  assign probe_issue = forward & head_probe;

  for (genvar b = 0; b < 8; b++) begin : g_req_valid
    assign req_valid[b] = forward & (head_probe | (head_bank == 3'(b)));
  end

  assign req_op = head.op;
  assign req_id = head.id;
  assign req_tag = head.addr[47:15];
  assign req_set = head.addr[14:9];
  assign req_beat = head.addr[5];
  assign req_wdata = head.wdata;
  assign req_be = head.be;
  assign req_wtag = head.wtag;

  // Count request credits per bank, with the nonzero flag as a register
  for (genvar b = 0; b < 8; b++) begin : g_credit
    assign credit_next[b] = credit_count[b] + 3'(req_credit[b]) - 3'(req_valid[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[b] <= 3'(REQ_CREDITS);
        credit_ok[b] <= 1'b1;
      end else begin
        credit_count[b] <= credit_next[b];
        credit_ok[b] <= (credit_next[b] != 3'd0);
      end
    end
  end

  // Park a request that cannot leave at once
  assign skid_pop = forward & skid_valid[0];
  assign skid_push = accepted & !(forward & !skid_valid[0]);
  assign skid_count = 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_request[0] <= skid_valid[1] ? skid_request[1] : port_request;
      skid_request[1] <= port_request;
    end else begin
      if (!skid_valid[0]) begin
        skid_request[0] <= port_request;
      end
      if (!skid_valid[1]) begin
        skid_request[1] <= port_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      head_from_skid <= '0;
    end else begin
      skid_valid[0] <= (skid_count_next != 2'd0);
      skid_valid[1] <= (skid_count_next == 2'd2);
      head_from_skid <= {COPIES{skid_count_next != 2'd0}};
    end
  end

  // Open the port only while the skid is empty, so that the request already
  // taken and the one taken at the next edge both find a place
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_req_ready <= 1'b0;
    end else begin
      core_req_ready <= system_up & (skid_count_next == 2'd0);
    end
  end

endmodule
