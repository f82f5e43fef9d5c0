// Miss queue and write-back table

module purlin_l2_miss_queue
  import purlin_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // Flits leaving on the mesh
  input logic sent_valid,
  input logic [2:0] sent_class,
  input logic [7:0] sent_txn,
  input logic sent_last,

  // Fill steering
  input logic [7:0] fill_txn,
  output logic fill_match,
  input logic fill_retire,

  // Write-back acknowledgement steering
  input logic [7:0] wback_txn,
  output logic wback_match,
  input logic wback_retire
);

  localparam int ENTRIES = BANKS * LINE_BUFFERS;

  logic [ENTRIES-1:0] read_pending;
  logic [ENTRIES-1:0] write_back_pending;
  logic [ENTRIES-1:0] read_start;
  logic [ENTRIES-1:0] write_back_start;
  logic [ENTRIES-1:0] fill_select;
  logic [ENTRIES-1:0] wback_select;

  // Decode a transaction number {000, bank, slot} to its entry
  function automatic logic [ENTRIES-1:0] entry_of(input logic [7:0] txn);
    logic [ENTRIES-1:0] onehot;
    onehot = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < LINE_BUFFERS; s++) begin
        if (txn == {3'b000, 3'(b), 2'(s)}) begin
          onehot[b * LINE_BUFFERS + s] = 1'b1;
        end
      end
    end
    return onehot;
  endfunction

  assign read_start = (sent_valid && sent_class == TX_REQ) ? entry_of(sent_txn) : '0;
  assign write_back_start = (sent_valid && sent_class == TX_WB && sent_last) ? entry_of(sent_txn) : '0;
  assign fill_select = entry_of(fill_txn);
  assign wback_select = entry_of(wback_txn);

  assign fill_match = |(fill_select & read_pending);
  assign wback_match = |(wback_select & write_back_pending);

  // Open an entry when the request leaves, close it on the last fill flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      write_back_pending <= '0;
    end else begin
      read_pending <= (read_pending & ~(fill_retire ? fill_select : '0)) | read_start;
      write_back_pending <= (write_back_pending & ~(wback_retire ? wback_select : '0)) | write_back_start;
    end
  end

endmodule
