// SRAM wrapper and model test

module l2_sram_test;

  logic clk;
  logic ce;
  logic we;
  logic [7:0] addr;
  logic [255:0] wdata;
  logic [255:0] tag_rdata;
  logic [127:0] data_rdata;
  logic [31:0] check_rdata;
  logic [255:0] tag_rows [64];
  logic [127:0] data_rows [256];
  logic [31:0] check_rows [256];
  logic [255:0] known;
  int checked = 0;

  l2_tag_ram u_tag_ram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr[5:0]),
    .wdata(wdata),
    .rdata(tag_rdata)
  );

  l2_data_ram u_data_ram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:0]),
    .rdata(data_rdata)
  );

  l2_check_ram u_check_ram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[31:0]),
    .rdata(check_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [255:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Drive one access, and compare the rows read after an enabled edge with
  // the contents before it
  task automatic access(logic enable, logic write, int row);
    logic [255:0] tag_expected;
    logic [127:0] data_expected;
    logic [31:0] check_expected;
    ce = enable;
    we = write;
    addr = 8'(row);
    wdata = random_row();
    tag_expected = tag_rows[row % 64];
    data_expected = data_rows[row];
    check_expected = check_rows[row];
    if (enable && write) begin
      tag_rows[row % 64] = wdata;
      data_rows[row] = wdata[127:0];
      check_rows[row] = wdata[31:0];
    end
    @(posedge clk);
    #1;
    if (enable && known[row]) begin
      checked++;
      if (tag_rdata !== tag_expected || data_rdata !== data_expected || check_rdata !== check_expected) begin
            $error("mismatch at row %0d: tag %h data %h check %h", row, tag_rdata, data_rdata, check_rdata);
      end
    end
    if (enable && write) begin
      known[row] = 1'b1;
    end
  endtask

  initial begin
    known = '0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    repeat (2) @(posedge clk);

    // Write every row
    $display("writing 256 rows");
    for (int row = 0; row < 256; row++) begin
      access(1'b1, 1'b1, row);
    end

    // Read every row back
    $display("reading 256 rows");
    for (int row = 0; row < 256; row++) begin
      access(1'b1, 1'b0, row);
    end

    // Write with the macros disabled, and see no change
    $display("writing with the macros disabled");
    for (int row = 0; row < 256; row += 3) begin
      access(1'b0, 1'b1, row);
      access(1'b1, 1'b0, row);
    end

    // Overwrite rows, reading the old contents at the same edge
    $display("reading old contents while writing");
    for (int round = 0; round < 2; round++) begin
      for (int row = 0; row < 256; row += 5) begin
        access(1'b1, 1'b1, row);
        access(1'b1, 1'b0, row);
      end
    end

    $display("%0d reads checked", checked);
    $display("TEST PASS");
    $finish;
  end

endmodule
