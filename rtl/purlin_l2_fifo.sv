// Credit-sized queue

module purlin_l2_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0
) (
  input logic clk,
  input logic rst_n,
  // Reset pin for the assertions alone. The reset register behind rst_n
  // is unknown until the first edge of reset, and so is what it resets.
  input logic pin_rst_n,
  // Only the gated entries use the scan enable
  /* verilator lint_off UNUSEDSIGNAL */
  input logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Write entries straight from the input bus
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_entry;
    logic [WIDTH-1:0] stored;

    assign write_entry = push & (write_pointer == POINTER_BITS'(i));

    if (GATED) begin : g_gated
      logic entry_clk;

      l2_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_entry) begin
          stored <= push_data;
        end
      end
    end

    assign entry[i] = stored;
  end

  assign head_valid = (count != '0);

  // Check that the credits keep the queue from overflowing or running dry
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(pop && count == '0));
  // Read the head as an and-or over the entries, so that no pointer value
  // beyond the last entry is ever decoded
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_pointer == POINTER_BITS'(i)}});
    end
  end

endmodule
