// Data lane SEC-DED encoder

module l2_ecc_data_enc (
  input logic [63:0] data,
  output logic [7:0] check
);

  // Hsiao (72,64) rows. Column j of the matrix is {ROW[7][j], ..., ROW[0][j]}.
  // Columns 0 to 55 are the weight-3 bytes in ascending order, and columns
  // 56 to 63 are 8'h1F rotated left by 0 to 7, so every row covers 26 bits.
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

  // Form each check bit
  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check[row] = ^(data & ROW[row]);
  end

endmodule
