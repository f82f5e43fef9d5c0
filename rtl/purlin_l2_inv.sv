// Invalidate collector

module purlin_l2_inv
  import purlin_pkg::*;
(
  input logic clk,
  input logic rst_n,
  // Reset pin for the assertions alone. The reset register behind rst_n
  // is unknown until the first edge of reset, and so is what it resets.
  input logic pin_rst_n,
  input logic port_rst_n,
  input logic scan_en,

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
  logic [38:0] chosen_line;
  logic [2:0] chosen_bank;

  // Queue each bank's lines against its credits
  for (genvar b = 0; b < 8; b++) begin : g_queue
    purlin_l2_fifo #(
      .WIDTH(39),
      .DEPTH(INV_CREDITS),
      .GATED(1'b1)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(pin_rst_n),
      .scan_en(scan_en),
      .push(inv_valid[b]),
      .push_data(inv_line[b]),
      .pop(pop[b]),
      .head_valid(inv_pending[b]),
      .head_data(queue_head[b])
    );
  end

  // Send one line per cycle, round robin
  purlin_l2_arbiter #(
    .N(8)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(inv_pending),
    .advance(1'b1),
    .grant(pop)
  );

  always_comb begin
    chosen_line = '0;
    chosen_bank = 3'd0;
    for (int b = 0; b < 8; b++) begin
      chosen_line = chosen_line | (queue_head[b] & {39{pop[b]}});
      chosen_bank = chosen_bank | (3'(b) & {3{pop[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_credit <= 8'd0;
    end else begin
      inv_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_inv_valid <= 1'b0;
    end else begin
      core_inv_valid <= |inv_pending;
    end
  end

  // Line address {tag, set, bank}
  always_ff @(posedge clk) begin
    core_inv_addr <= {chosen_line, chosen_bank};
  end

endmodule
