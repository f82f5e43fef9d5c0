// Bank flit register toward the mesh port

module l2_bank_mesh_out (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic load,
  input logic [2:0] load_class,
  input logic [3:0] load_op,
  input logic [7:0] load_txn,
  input logic [41:0] load_addr,
  input logic [1:0] load_tag,
  input logic load_last,
  input logic load_from_buffer,
  input logic load_from_snoop,

  input logic [255:0] buffer_data,
  input logic [3:0] buffer_poison,
  input logic [255:0] snoop_data,
  input logic [3:0] snoop_poison,

  output logic tx_valid,
  output logic [2:0] tx_class,
  output logic [3:0] tx_op,
  output logic [7:0] tx_txn,
  output logic [41:0] tx_addr,
  output logic [255:0] tx_data,
  output logic [1:0] tx_tag,
  output logic tx_poison,
  output logic tx_last
);

  logic flit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= load;
    end
  end

  l2_clock_gate u_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  // Load a flit; data and poison come from a line buffer or the snoop buffer
  always_ff @(posedge flit_clk) begin
    if (!rst_n) begin
      tx_class <= '0;
      tx_op <= '0;
      tx_txn <= '0;
      tx_addr <= '0;
      tx_tag <= '0;
      tx_poison <= 1'b0;
      tx_last <= 1'b0;
    end else begin
      tx_class <= load_class;
      tx_op <= load_op;
      tx_txn <= load_txn;
      tx_addr <= load_addr;
      tx_tag <= load_tag;
      tx_last <= load_last;
      tx_poison <= (load_from_buffer && |buffer_poison) || (load_from_snoop && |snoop_poison);
    end
    if (load_from_buffer) begin
      tx_data <= buffer_data;
    end else if (load_from_snoop) begin
      tx_data <= snoop_data;
    end else begin
      tx_data <= '0;
    end
  end

endmodule
