// Bank snoop data buffer

module l2_bank_snoop_buffer (
  input logic clk,
  input logic scan_en,

  input logic write,
  input logic write_beat,
  input logic [255:0] write_data,
  input logic [3:0] write_poison,

  input logic read_beat,
  output logic [255:0] read_data,
  output logic [3:0] read_poison
);

  logic [255:0] beat_data [2];
  logic [3:0] beat_poison [2];

  // Hold the two beats of a modified line
  for (genvar beat = 0; beat < 2; beat++) begin : g_beat
    logic beat_clk;
    logic [255:0] stored_data;
    logic [3:0] stored_poison;

    l2_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_beat == 1'(beat)),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored_data <= write_data;
      stored_poison <= write_poison;
    end

    assign beat_data[beat] = stored_data;
    assign beat_poison[beat] = stored_poison;
  end

  assign read_data = beat_data[read_beat];
  assign read_poison = beat_poison[read_beat];

endmodule
