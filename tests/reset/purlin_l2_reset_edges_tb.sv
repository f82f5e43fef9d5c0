// Reset register edges

`timescale 1ns / 1ps

module purlin_l2_reset_edges_tb;

  localparam int BANKS = 8;
  localparam int MIN_ASSERTIONS = 3;

  // Run the top-level testbench's reset test, which lowers rst_n between
  // edges with requests and fills in flight
  purlin_l2_tb bench ();

  logic [BANKS-1:0] bank_reset_q;
  assign bank_reset_q = {bench.dut.u_bank7.reset_n, bench.dut.u_bank6.reset_n, bench.dut.u_bank5.reset_n,
    bench.dut.u_bank4.reset_n, bench.dut.u_bank3.reset_n, bench.dut.u_bank2.reset_n, bench.dut.u_bank1.reset_n,
    bench.dut.u_bank0.reset_n};

  realtime rise_time;
  realtime fall_time;
  int changes;
  int assertions;
  int misses;

  initial begin
    rise_time = -1.0;
    fall_time = -1.0;
    changes = 0;
    assertions = 0;
    misses = 0;
  end

  // Note each rising edge before the registers that it clocks change
  always @(posedge bench.clk) begin
    rise_time = $realtime;
  end

  // Check one reset register change
  task automatic check_change(string name, logic value);
    if (bench.test_mode !== 1'b0) return;
    changes++;
    if ($realtime != rise_time) begin
      misses++;
      if (misses <= 20) begin
        $display("FAIL  %s went to %b at %0.3f ns, %0.3f ns after the last rising edge of clk", name, value,
                 $realtime, $realtime - rise_time);
      end
    end
  endtask

  // Check every register that takes the reset
  always @(negedge bench.dut.port_rst_n) begin
    if (bench.test_mode === 1'b0 && fall_time > 0.0) begin
      assertions++;
      $display("reset edges: rst_n fell at %0.3f ns and port_rst_n at %0.3f ns", fall_time, $realtime);
    end
  end

  always @(bench.dut.port_rst_n) begin
    check_change("port_rst_n", bench.dut.port_rst_n);
  end

  always @(bench.dut.top_rst_n) begin
    check_change("top_rst_n", bench.dut.top_rst_n);
  end

  always @(bench.dut.bank_rst_n) begin
    check_change("bank_rst_n", 1'b0);
  end

  always @(bank_reset_q) begin
    check_change("bank reset_n", 1'b0);
  end

  // Note when the pin falls, for the report
  always @(negedge bench.rst_n) begin
    fall_time = $realtime;
  end

  // Report when the bench ends
  final begin
    $display("reset edges: %0d changes of the reset registers in functional mode, %0d of them off a rising edge",
             changes, misses);
    if (bench.model.errors != 0) begin
      $display("FAIL  the testbench's reset test failed with %0d errors", bench.model.errors);
    end else if (assertions < MIN_ASSERTIONS) begin
      $display("FAIL  only %0d resets asserted in functional mode, fewer than %0d", assertions, MIN_ASSERTIONS);
    end else if (misses == 0) begin
      $display("PASS  every reset register changes only at a rising edge of clk");
    end
  end

endmodule
