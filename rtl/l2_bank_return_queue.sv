// Bank return queue toward the core port

module l2_bank_return_queue
  import purlin_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic [1:0] reserve,
  output logic [2:0] free,

  input logic item_valid,
  input logic [1:0] item_op,
  input logic [7:0] item_id,
  input logic [255:0] item_data,
  input logic [1:0] item_tag,
  input logic item_last,
  input logic item_err,

  input logic rsp_credit,
  output logic rsp_valid,
  output logic [1:0] rsp_op,
  output logic [7:0] rsp_id,
  output logic [255:0] rsp_data,
  output logic [1:0] rsp_tag,
  output logic rsp_last,
  output logic rsp_err
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ITEM_BITS = 2 + 8 + 256 + 2 + 1 + 1;

  logic [ITEM_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] committed;
  logic [2:0] credits;
  logic credit_returned;
  logic credit_available;
  logic send_queued;
  logic bypass;
  logic push;
  logic send;
  logic [ITEM_BITS-1:0] item;
  logic [ITEM_BITS-1:0] outgoing;
  logic output_clk;

  assign item = {item_op, item_id, item_data, item_tag, item_last, item_err};

  // Send the oldest item, or the arriving one when none waits. A credit
  // counts from the edge that registers its pulse.
  assign credit_available = credits != '0 || credit_returned;
  assign send_queued = count != '0 && credit_available;
  assign bypass = item_valid && count == '0 && credit_available;
  assign push = item_valid && !bypass;
  assign send = send_queued || bypass;
  always_comb begin
    outgoing = item;
    for (int index = 0; index < DEPTH; index++) begin
      if (send_queued && read_pointer == INDEX_BITS'(index)) begin
        outgoing = entry[index];
      end
    end
  end

  // Store items that wait for a credit
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [ITEM_BITS-1:0] stored;

    l2_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == INDEX_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= item;
    end

    assign entry[index] = stored;
  end

  // Count items, reservations and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      committed <= '0;
      credits <= 3'(RSP_CREDITS);
      credit_returned <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == INDEX_BITS'(DEPTH - 1) ? '0 : write_pointer + INDEX_BITS'(1);
      end
      if (send_queued) begin
        read_pointer <= read_pointer == INDEX_BITS'(DEPTH - 1) ? '0 : read_pointer + INDEX_BITS'(1);
      end
      count <= count + 3'(push) - 3'(send_queued);
      committed <= committed + 3'(reserve) - 3'(send);
      credits <= credits - 3'(send) + 3'(credit_returned);
      credit_returned <= rsp_credit;
      rsp_valid <= send;
    end
  end

  // An item sent in this cycle frees its place for a reservation made in this cycle
  assign free = 3'(DEPTH) - committed + 3'(send);

  // Output register
  l2_clock_gate u_output_gate (
    .clk(clk),
    .enable(send || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // Clear the response fields in reset, so none is unknown; the data is not cleared
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      {rsp_op, rsp_id, rsp_tag, rsp_last, rsp_err} <= '0;
    end else begin
      {rsp_op, rsp_id, rsp_tag, rsp_last, rsp_err} <= {outgoing[ITEM_BITS-1:ITEM_BITS-10], outgoing[3:0]};
    end
    rsp_data <= outgoing[259:4];
  end

endmodule
