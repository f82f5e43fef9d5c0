// Invalidate collector

module purlin_l2_inv
  import purlin_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // Banks
  input logic [7:0] inv_valid,
  input logic [7:0][38:0] inv_line,
  output logic [7:0] inv_credit,
  output logic [7:0] inv_pending,

  // Core port
  output logic core_inv_valid,
  output logic [41:0] core_inv_addr
);

  logic [7:0][38:0] queue_head;
  logic [7:0] pop;
  logic [2:0] pointer;
  logic [2:0] choice_bank;
  logic any;

  // Queue each bank's lines against its credits
  for (genvar b = 0; b < 8; b++) begin : g_queue
    purlin_l2_fifo #(
      .WIDTH(39),
      .DEPTH(INV_CREDITS),
      .GATED(1'b0)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .push(inv_valid[b]),
      .push_data(inv_line[b]),
      .pop(pop[b]),
      .head_valid(inv_pending[b]),
      .head_data(queue_head[b])
    );
  end

  // Send one line per cycle, round robin
  always_comb begin
    any = 1'b0;
    choice_bank = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (inv_pending[3'(pointer + 3'(i))]) begin
        any = 1'b1;
        choice_bank = 3'(pointer + 3'(i));
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_pop
    assign pop[b] = any & (choice_bank == 3'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_inv_valid <= 1'b0;
      pointer <= 3'd0;
      inv_credit <= 8'd0;
    end else begin
      core_inv_valid <= any;
      inv_credit <= pop;
      if (any) begin
        pointer <= choice_bank + 3'd1;
      end
    end
  end

  // Line address {tag, set, bank}
  always_ff @(posedge clk) begin
    core_inv_addr <= {queue_head[choice_bank], choice_bank};
  end

endmodule
