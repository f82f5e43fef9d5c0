// Probe sequencer

module purlin_l2_probe (
  input logic clk,
  input logic rst_n,

  // Issue from the request bus
  input logic issue,
  input logic [7:0] issue_id,
  output logic busy,

  // Bank results
  input logic [7:0] probe_valid,
  input logic [7:0][7:0] probe_resident,
  input logic [7:0][7:0] probe_tagged,

  // Gathered result toward the core port
  output logic result_valid,
  output logic result_valid_next,
  output logic [7:0] result_id,
  output logic [63:0] resident_mask,
  output logic [63:0] tagged_mask,
  input logic take
);

  logic [7:0] answered;

  // Track the one probe in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (issue) begin
      busy <= 1'b1;
    end else if (take) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      result_id <= issue_id;
    end
  end

  // Gather each bank's answer: line {j, b} is bit 8j+b
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n || issue) begin
        answered[b] <= 1'b0;
      end else if (probe_valid[b]) begin
        answered[b] <= 1'b1;
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_line
      always_ff @(posedge clk) begin
        if (probe_valid[b]) begin
          resident_mask[8 * j + b] <= probe_resident[b][j];
          tagged_mask[8 * j + b] <= probe_tagged[b][j];
        end
      end
    end
  end

  // Flag the complete result from the next state, so that the core port
  // sees a plain register
  assign result_valid_next = !issue & !take & busy & (&(answered | probe_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_valid_next;
    end
  end

endmodule
