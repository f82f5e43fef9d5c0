// Data lane SEC-DED decoder

module l2_ecc_data_dec (
  input logic [63:0] data,
  input logic [7:0] check,
  output logic [63:0] corrected,
  output logic single_error,
  output logic double_error
);

  // Hsiao (72,64) rows, the same as in the encoder
  localparam logic [7:0][63:0] ROW = {
    64'hF8FF_FFF8_0000_0000,
    64'h7CFC_0007_FFF0_0000,
    64'h3E83_E007_C00F_FC00,
    64'h1F42_1E04_3C0F_03F0,
    64'h8F21_11C2_2388_E38E,
    64'hC710_8931_1264_9A6D,
    64'hE308_44A8_8952_555B,
    64'hF104_2258_44B1_2CB7
  };

  logic [7:0] syndrome;
  logic [63:0] data_hit;
  logic [7:0] check_hit;

  // Compute the syndrome
  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    assign syndrome[row] = ^{data & ROW[row], check[row]};
  end

  // Match the syndrome against every column
  for (genvar column = 0; column < 64; column++) begin : g_data_hit
    logic [7:0] pattern;
    for (genvar row = 0; row < 8; row++) begin : g_pattern
      assign pattern[row] = ROW[row][column];
    end
    assign data_hit[column] = syndrome == pattern;
  end

  for (genvar row = 0; row < 8; row++) begin : g_check_hit
    assign check_hit[row] = syndrome == 8'(1 << row);
  end

  // Flip the matching bit
  assign corrected = data ^ data_hit;

  // Classify the error
  assign single_error = |{data_hit, check_hit};
  assign double_error = |syndrome & ~single_error;

endmodule
