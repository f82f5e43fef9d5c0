// Round-robin arbiter

module purlin_l2_arbiter #(
  parameter int N = 8
) (
  input logic clk,
  input logic rst_n,
  input logic [N-1:0] request,
  input logic advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] upper;
  logic [N-1:0] first_upper;
  logic [N-1:0] first_any;

  // Take the first request after the last one served, else the first of all
  assign upper = request & after_last;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      first_upper[i] = upper[i] & !(|(upper & ((N'(1) << i) - N'(1))));
      first_any[i] = request[i] & !(|(request & ((N'(1) << i) - N'(1))));
    end
  end

  assign grant = (|upper) ? first_upper : first_any;

  // Move past the one served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && (|request)) begin
      for (int i = 0; i < N; i++) begin
        after_last[i] <= |(grant & ((N'(1) << i) - N'(1)));
      end
    end
  end

endmodule
