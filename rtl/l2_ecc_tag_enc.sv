// Way entry SEC-DED encoder

module l2_ecc_tag_enc (
  input logic [38:0] data,
  output logic [6:0] check
);

  // Hsiao (46,39) rows. Column j of the matrix is {ROW[6][j], ..., ROW[0][j]}.
  // Columns 0 to 34 are the weight-3 values in ascending order, and columns
  // 35 to 38 are 7'h1F rotated left by 0, 2, 4 and 6, so a row covers 17 or 18 bits.
  localparam logic [6:0][38:0] ROW = {
    39'h77_FFF0_0000,
    39'h37_C00F_FC00,
    39'h3C_3C0F_03F0,
    39'h5A_2388_E38E,
    39'h59_1264_9A6D,
    39'h68_8952_555B,
    39'h68_44B1_2CB7
  };

  // Form each check bit
  for (genvar row = 0; row < 7; row++) begin : g_check
    assign check[row] = ^(data & ROW[row]);
  end

endmodule
