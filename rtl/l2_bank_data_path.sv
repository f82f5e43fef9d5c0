// Bank data path: lane decode, byte merge and encode

module l2_bank_data_path (
  input logic clk,
  input logic scan_en,

  input logic [1023:0] data_rdata,
  input logic [127:0] check_rdata,
  input logic [1:0] capture_pair,
  output logic [255:0] decoded_data,
  output logic [3:0] lane_single,
  output logic [3:0] lane_double,

  input logic [2:0] write_select,
  input logic [255:0] queue_wdata,
  input logic [255:0] buffer_data,
  input logic [3:0] buffer_poison,
  output logic [255:0] write_data,
  output logic [31:0] write_check,

  input logic merge_load,
  input logic merge_from_buffer,
  input logic [31:0] queue_be,
  input logic [31:0] buffer_be,
  input logic merge_update,

  input logic inject,
  input logic [1:0] inject_lane,
  input logic [71:0] inject_mask
);

  logic [255:0] raw_data;
  logic [31:0] raw_check;
  logic [255:0] merge_data;
  logic [31:0] merge_be;
  logic [3:0] merge_poison;
  logic merge_clk;
  logic [255:0] source_data;
  logic [3:0] source_poison;
  logic [31:0] encoded_check;

  // Capture the raw beat of the pair that was read
  always_ff @(posedge clk) begin
    raw_data <= {data_rdata[256 * capture_pair + 128 +: 128], data_rdata[256 * capture_pair +: 128]};
    raw_check <= check_rdata[32 * capture_pair +: 32];
  end

  // Correct each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    l2_ecc_data_dec u_decoder (
      .data(raw_data[64 * lane +: 64]),
      .check(raw_check[8 * lane +: 8]),
      .corrected(decoded_data[64 * lane +: 64]),
      .single_error(lane_single[lane]),
      .double_error(lane_double[lane])
    );
  end

  // Merge a partial store into the corrected beat. A lane stays poisoned
  // unless the store covers all of its bytes.
  l2_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load || merge_update),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (merge_load) begin
      merge_data <= merge_from_buffer ? buffer_data : queue_wdata;
      merge_be <= merge_from_buffer ? buffer_be : queue_be;
      merge_poison <= '0;
    end else begin
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if (!merge_be[byte_index]) begin
          merge_data[8 * byte_index +: 8] <= decoded_data[8 * byte_index +: 8];
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        merge_poison[lane] <= lane_double[lane] && !(&merge_be[8 * lane +: 8]);
      end
    end
  end

  // Select the beat to write
  always_comb begin
    source_data = '0;
    source_poison = '0;
    if (write_select[0]) begin
      source_data = queue_wdata;
    end
    if (write_select[1]) begin
      source_data = buffer_data;
      source_poison = buffer_poison;
    end
    if (write_select[2]) begin
      source_data = merge_data;
      source_poison = merge_poison;
    end
  end

  // Encode each lane; a poisoned lane is stored with its check bits inverted
  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    logic [7:0] check;
    logic [71:0] codeword;

    l2_ecc_data_enc u_encoder (
      .data(source_data[64 * lane +: 64]),
      .check(check)
    );

    assign encoded_check[8 * lane +: 8] = source_poison[lane] ? ~check : check;

    // Flip the armed bits of the injected lane
    always_comb begin
      codeword = {encoded_check[8 * lane +: 8], source_data[64 * lane +: 64]};
      if (inject && inject_lane == 2'(lane)) begin
        codeword = codeword ^ inject_mask;
      end
    end

    assign write_data[64 * lane +: 64] = codeword[63:0];
    assign write_check[8 * lane +: 8] = codeword[71:64];
  end

endmodule
