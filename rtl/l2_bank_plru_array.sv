// Bank pseudo-LRU state

module l2_bank_plru_array (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic [5:0] read_set,
  output logic [6:0] read_bits,

  input logic write,
  input logic [5:0] write_set,
  input logic [6:0] write_bits
);

  logic [6:0] bits [64];

  // Update one group of eight sets per clock gate
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic group_clk;

    l2_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write && write_set[5:3] == 3'(group))),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar member = 0; member < 8; member++) begin : g_set
      logic [6:0] stored;

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          stored <= '0;
        end else if (write_set[2:0] == 3'(member)) begin
          stored <= write_bits;
        end
      end

      assign bits[8 * group + member] = stored;
    end
  end

  assign read_bits = bits[read_set];

endmodule
