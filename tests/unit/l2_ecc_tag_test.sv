// Way entry SEC-DED test

module l2_ecc_tag_test;

  localparam int DATA_BITS = 39;
  localparam int CHECK_BITS = 7;
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;
  localparam int WORDS = 40;

  logic [DATA_BITS-1:0] data;
  logic [CHECK_BITS-1:0] check;
  logic [CODE_BITS-1:0] received;
  logic [DATA_BITS-1:0] corrected;
  logic single_error;
  logic double_error;
  int checked = 0;

  l2_ecc_tag_enc u_enc (
    .data(data),
    .check(check)
  );

  l2_ecc_tag_dec u_dec (
    .data(received[DATA_BITS-1:0]),
    .check(received[CODE_BITS-1:DATA_BITS]),
    .corrected(corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  // Build the expected column of a data bit: the weight-3 values in
  // ascending order, then 7'h1F rotated left by 0, 2, 4 and 6
  function automatic logic [CHECK_BITS-1:0] expected_column(int index);
    int found;
    logic [CHECK_BITS-1:0] value;
    found = 0;
    for (int code = 0; code < 2 ** CHECK_BITS; code++) begin
      value = code[CHECK_BITS-1:0];
      if ($countones(value) == 3) begin
        if (found == index) begin
          return value;
        end
        found++;
      end
    end
    value = 7'h1F;
    return (value << (2 * (index - found))) | (value >> (CHECK_BITS - (2 * (index - found))));
  endfunction

  function automatic logic [DATA_BITS-1:0] random_word();
    return DATA_BITS'({$urandom, $urandom});
  endfunction

  // Stop at the first mismatch
  task automatic fail(string what);
    $error("mismatch: %s (data %h, received %h, corrected %h, single %b, double %b)",
           what, data, received, corrected, single_error, double_error);
  endtask

  // Decode one received word and compare
  task automatic expect_decode(logic [CODE_BITS-1:0] word, logic want_single, logic want_double, string what);
    received = word;
    #1;
    checked++;
    if (single_error !== want_single || double_error !== want_double) begin
      fail({what, ": flags"});
    end else if (!want_double && corrected !== data) begin
      fail({what, ": data"});
    end
  endtask

  initial begin
    logic [CODE_BITS-1:0] codeword;

    // Check the matrix against its rule
    $display("checking the %0d columns against the construction rule", DATA_BITS);
    for (int column = 0; column < DATA_BITS; column++) begin
      data = '0;
      data[column] = 1'b1;
      #1;
      if (check !== expected_column(column)) begin
        fail($sformatf("column %0d is %h, expected %h", column, check, expected_column(column)));
      end
    end

    for (int word = 0; word < WORDS; word++) begin
      if (word == 0) begin
        data = '0;
      end else if (word == 1) begin
        data = '1;
      end else begin
        data = random_word();
      end
      #1;
      codeword = {check, data};
      if (word % 10 == 0) begin
        $display("word %0d of %0d: %h", word, WORDS, data);
      end

      // Decode the clean word
      expect_decode(codeword, 1'b0, 1'b0, "clean");

      // Flip every single bit
      for (int first = 0; first < CODE_BITS; first++) begin
        expect_decode(codeword ^ (CODE_BITS'(1) << first), 1'b1, 1'b0, $sformatf("single flip %0d", first));
      end

      // Flip every pair of bits
      for (int first = 0; first < CODE_BITS; first++) begin
        for (int second = first + 1; second < CODE_BITS; second++) begin
          expect_decode(codeword ^ (CODE_BITS'(1) << first) ^ (CODE_BITS'(1) << second), 1'b0, 1'b1,
                        $sformatf("double flip %0d %0d", first, second));
        end
      end

      // Invert every check bit to poison the word
      expect_decode({~check, data}, 1'b0, 1'b1, "poison");
    end

    $display("%0d decodes checked", checked);
    $display("TEST PASS");
    $finish;
  end

endmodule
