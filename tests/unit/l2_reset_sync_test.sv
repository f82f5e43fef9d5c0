// Reset synchronizer test

module l2_reset_sync_test;

  logic clk;
  logic async_rst_n;
  logic test_mode;
  logic sync_rst_n;
  int checked = 0;

  l2_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(async_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sync_rst_n)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic expect_reset(logic level, string what);
    checked++;
    if (sync_rst_n !== level) begin
      $error("mismatch: %s: sync_rst_n %b, expected %b", what, sync_rst_n, level);
    end
  endtask

  initial begin
    test_mode = 1'b0;
    async_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2;

    // Assert between edges and see it two edges later, at an edge
    $display("asserting reset between edges");
    async_rst_n = 1'b0;
    #1;
    expect_reset(1'b1, "assertion between edges, before an edge");
    @(posedge clk);
    #1;
    expect_reset(1'b1, "assertion, after one edge");
    @(posedge clk);
    #1;
    expect_reset(1'b0, "assertion, after two edges");
    repeat (3) @(posedge clk);
    #1;
    expect_reset(1'b0, "held in reset");

    // Release and count the edges
    $display("releasing reset");
    #2;
    async_rst_n = 1'b1;
    #1;
    expect_reset(1'b0, "release, before an edge");
    @(posedge clk);
    #1;
    expect_reset(1'b0, "release, after one edge");
    @(posedge clk);
    #1;
    expect_reset(1'b1, "release, after two edges");
    repeat (3) @(posedge clk);
    #1;
    expect_reset(1'b1, "running");

    // A pulse that spans no rising edge is not taken
    $display("pulsing reset between edges");
    async_rst_n = 1'b0;
    #2;
    async_rst_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
      #1;
      expect_reset(1'b1, "after a pulse between edges");
    end

    // A pulse that spans one edge gives one cycle of reset, two edges later
    $display("pulsing reset across one edge");
    #2;
    async_rst_n = 1'b0;
    @(posedge clk);
    #1;
    async_rst_n = 1'b1;
    expect_reset(1'b1, "one-edge pulse, after its edge");
    @(posedge clk);
    #1;
    expect_reset(1'b0, "one-edge pulse, after the next edge");
    @(posedge clk);
    #1;
    expect_reset(1'b1, "one-edge pulse, two edges on");

    // Bypass the flops in test mode
    $display("bypassing in test mode");
    test_mode = 1'b1;
    @(posedge clk);
    #1;
    async_rst_n = 1'b0;
    #1;
    expect_reset(1'b0, "test mode, asserted");
    async_rst_n = 1'b1;
    #1;
    expect_reset(1'b1, "test mode, released without an edge");
    @(posedge clk);
    #1;
    expect_reset(1'b1, "test mode, after an edge");

    // Leave test mode while the flops still hold a reset taken in test mode
    async_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    async_rst_n = 1'b1;
    test_mode = 1'b0;
    #1;
    expect_reset(1'b0, "functional mode after a reset in test mode");
    repeat (2) @(posedge clk);
    #1;
    expect_reset(1'b1, "functional mode, two edges after the release");

    $display("%0d checks", checked);
    $display("TEST PASS");
    $finish;
  end

endmodule
