// Way entry SEC-DED decoder

module l2_ecc_tag_dec (
  input logic [38:0] data,
  input logic [6:0] check,
  output logic [38:0] corrected,
  output logic single_error,
  output logic double_error
);

  // Hsiao (46,39) rows, the same as in the encoder
  localparam logic [6:0][38:0] ROW = {
    39'h77_FFF0_0000,
    39'h37_C00F_FC00,
    39'h3C_3C0F_03F0,
    39'h5A_2388_E38E,
    39'h59_1264_9A6D,
    39'h68_8952_555B,
    39'h68_44B1_2CB7
  };

  logic [6:0] syndrome;
  logic [38:0] data_hit;
  logic [6:0] check_hit;

  // Compute the syndrome
  for (genvar row = 0; row < 7; row++) begin : g_syndrome
    assign syndrome[row] = ^{data & ROW[row], check[row]};
  end

  // Match the syndrome against every column
  for (genvar column = 0; column < 39; column++) begin : g_data_hit
    logic [6:0] pattern;
    for (genvar row = 0; row < 7; row++) begin : g_pattern
      assign pattern[row] = ROW[row][column];
    end
    assign data_hit[column] = syndrome == pattern;
  end

  for (genvar row = 0; row < 7; row++) begin : g_check_hit
    assign check_hit[row] = syndrome == 7'(1 << row);
  end

  // Flip the matching bit
  assign corrected = data ^ data_hit;

  // Classify the error
  assign single_error = |{data_hit, check_hit};
  assign double_error = |syndrome & ~single_error;

endmodule
