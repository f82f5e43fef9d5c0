// Half station of the return path

module purlin_l2_half
  import purlin_pkg::*;
#(
  parameter int BEAT_WIDTH = 270
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // Beats from the four banks of this half
  input logic [3:0] rsp_valid,
  input logic [3:0][BEAT_WIDTH-1:0] rsp_beat,
  output logic [3:0] rsp_credit,

  // Arbitration register toward the core port
  output logic beat_valid,
  output logic [BEAT_WIDTH-1:0] beat,
  input logic take
);

  // Beat layout: {op, id, err, last, tag, data}
  localparam int LAST_BIT = 258;
  localparam int OP_LSB = 268;

  logic [3:0] queue_valid;
  logic [3:0][BEAT_WIDTH-1:0] queue_head;
  logic [3:0] pop;

  logic locked;
  logic [3:0] lock_bank;
  logic [3:0] request;
  logic [3:0] choice;
  logic load;
  logic beat_clk;
  logic [BEAT_WIDTH-1:0] chosen;
  logic chosen_opens_read;

  // Queue each bank's beats without a mux at the write side
  for (genvar b = 0; b < 4; b++) begin : g_queue
    purlin_l2_fifo #(
      .WIDTH(BEAT_WIDTH),
      .DEPTH(RSP_CREDITS),
      .GATED(1'b1)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(rsp_valid[b]),
      .push_data(rsp_beat[b]),
      .pop(pop[b]),
      .head_valid(queue_valid[b]),
      .head_data(queue_head[b])
    );
  end

  // Pick round robin, but stay on a bank between the two beats of a read
  assign request = locked ? (queue_valid & lock_bank) : queue_valid;
  assign load = (!beat_valid | take) & (|request);
  assign pop = choice & {4{!beat_valid | take}};

  purlin_l2_arbiter #(
    .N(4)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(load),
    .grant(choice)
  );

  always_comb begin
    chosen = '0;
    for (int b = 0; b < 4; b++) begin
      chosen = chosen | (queue_head[b] & {BEAT_WIDTH{choice[b]}});
    end
  end

  assign chosen_opens_read = (chosen[OP_LSB +: 2] == OP_READ) & !chosen[LAST_BIT];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      locked <= 1'b0;
      lock_bank <= 4'b0000;
    end else begin
      if (load) begin
        beat_valid <= 1'b1;
        locked <= chosen_opens_read;
        lock_bank <= choice;
      end else if (take) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Return one credit for each freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 4'b0000;
    end else begin
      rsp_credit <= pop;
    end
  end

endmodule
