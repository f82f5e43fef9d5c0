// Half station of the return path

module purlin_l2_half
  import purlin_pkg::*;
#(
  parameter int BEAT_WIDTH = 270
) (
  input logic clk,
  input logic rst_n,
  // Reset pin for the assertions alone. The reset register behind rst_n
  // is unknown until the first edge of reset, and so is what it resets.
  input logic pin_rst_n,
  input logic scan_en,

  // Beats from the four banks of this half, west to east
  input logic [3:0] rsp_valid,
  input logic [3:0][BEAT_WIDTH-1:0] rsp_beat,
  output logic [3:0] rsp_credit,

  // Arbitration register toward the core port
  output logic beat_valid,
  output logic beat_valid_next,
  output logic [BEAT_WIDTH-1:0] beat,
  input logic take
);

  // Beat layout: {op, id, err, last, tag, data}
  localparam int LAST_BIT = 258;
  localparam int OP_LSB = 268;
  localparam int SLICES = 4;
  localparam int SLICE = (BEAT_WIDTH + SLICES - 1) / SLICES;

  logic [3:0] queue_valid;
  logic [3:0] queue_valid_next;
  logic [2:0] occupancy [4];
  logic [2:0] occupancy_next [4];
  logic [3:0][BEAT_WIDTH-1:0] queue_head;
  logic [3:0] queue_opens_read;
  logic [3:0] pop;

  logic free;
  logic load;
  logic beat_clk;
  logic [BEAT_WIDTH-1:0] chosen;

  logic [3:0] choice;
  logic [SLICES-1:0][3:0] slice_choice;
  logic locked;
  logic [3:0] lock_bank;
  logic [3:0] after_last;
  logic locked_next;
  logic [3:0] lock_bank_next;
  logic [3:0] after_last_next;
  logic [3:0] request_next;
  logic [3:0] upper;
  logic [3:0] first_upper;
  logic [3:0] first_any;
  logic [3:0] choice_next;

  // Queue each bank's beats without a mux at the write side
  for (genvar b = 0; b < 4; b++) begin : g_queue
    purlin_l2_fifo #(
      .WIDTH(BEAT_WIDTH),
      .DEPTH(RSP_CREDITS),
      .GATED(1'b1)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(pin_rst_n),
      .scan_en(scan_en),
      .push(rsp_valid[b]),
      .push_data(rsp_beat[b]),
      .pop(pop[b]),
      .head_valid(queue_valid[b]),
      .head_data(queue_head[b])
    );

    // Track how the queue will stand after this edge
    assign occupancy_next[b] = occupancy[b] + 3'(rsp_valid[b]) - 3'(pop[b]);
    assign queue_valid_next[b] = (occupancy_next[b] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy[b] <= 3'd0;
      end else begin
        occupancy[b] <= occupancy_next[b];
      end
    end

    assign queue_opens_read[b] = (queue_head[b][OP_LSB +: 2] == OP_READ) & !queue_head[b][LAST_BIT];
  end

  // Load the bank chosen at the previous edge whenever the register is free.
  // The choice only names a bank whose queue holds a beat, and only this
  // station takes beats from the queues, so it stays good until used.
  assign free = !beat_valid | take;
  assign beat_valid_next = load | (beat_valid & !take);
  assign load = free & (|choice);
  assign pop = choice & {4{free}};

  // Select with one register copy of the choice per slice, as an or-tree of
  // the west pair and the east pair
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW = k * SLICE;
    localparam int HIGH = ((k + 1) * SLICE < BEAT_WIDTH) ? (k + 1) * SLICE - 1 : BEAT_WIDTH - 1;

    logic [HIGH:LOW] west;
    logic [HIGH:LOW] east;

    assign west = (queue_head[0][HIGH:LOW] & {(HIGH - LOW + 1){slice_choice[k][0]}}) | (queue_head[1][HIGH:LOW] & {(HIGH - LOW + 1){slice_choice[k][1]}});
    assign east = (queue_head[2][HIGH:LOW] & {(HIGH - LOW + 1){slice_choice[k][2]}}) | (queue_head[3][HIGH:LOW] & {(HIGH - LOW + 1){slice_choice[k][3]}});
    assign chosen[HIGH:LOW] = west | east;
  end

  // Clock the arbitration register only when it loads
  l2_clock_gate u_beat_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= chosen;
  end

  // Choose for the next edge from the queues as they will stand after this
  // one: round robin, but stay on a bank between the two beats of a read
  assign locked_next = load ? (|(queue_opens_read & choice)) : locked;
  assign lock_bank_next = load ? choice : lock_bank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      after_last_next[i] = load ? (|(choice & ((4'd1 << i) - 4'd1))) : after_last[i];
    end
  end

  assign request_next = locked_next ? (queue_valid_next & lock_bank_next) : queue_valid_next;
  assign upper = request_next & after_last_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first_upper[i] = upper[i] & !(|(upper & ((4'd1 << i) - 4'd1)));
      first_any[i] = request_next[i] & !(|(request_next & ((4'd1 << i) - 4'd1)));
    end
  end

  assign choice_next = (|upper) ? first_upper : first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      locked <= 1'b0;
      lock_bank <= 4'b0000;
      after_last <= 4'b0000;
      choice <= 4'b0000;
      slice_choice <= '0;
    end else begin
      beat_valid <= beat_valid_next;
      locked <= locked_next;
      lock_bank <= lock_bank_next;
      after_last <= after_last_next;
      choice <= choice_next;
      slice_choice <= {SLICES{choice_next}};
    end
  end

  // Check that a choice never names an empty queue
  choice_holds_beat: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (choice & ~queue_valid) == 4'b0000);

  // Return one credit for each freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 4'b0000;
    end else begin
      rsp_credit <= pop;
    end
  end

endmodule
