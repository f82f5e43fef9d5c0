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
  logic [6:0] next_bits;

  // Clear every set in reset, through the same port as an update
  assign next_bits = rst_n ? write_bits : 7'd0;

  // Update one set per clock gate, so no set needs a hold multiplexer
  for (genvar set = 0; set < 64; set++) begin : g_set
    logic set_clk;
    logic [6:0] stored;

    l2_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write && write_set == 6'(set))),
      .test_enable(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      stored <= next_bits;
    end

    assign bits[set] = stored;
  end

  assign read_bits = bits[read_set];

endmodule
