// Bank line buffer storage

module l2_bank_line_buffers #(
  parameter int LINE_BUFFERS = purlin_pkg::LINE_BUFFERS
) (
  input logic clk,
  input logic scan_en,

  input logic victim_write,
  input logic [1:0] victim_buffer,
  input logic victim_beat,
  input logic [255:0] victim_data,
  input logic [3:0] victim_poison,

  input logic fill_write,
  input logic [1:0] fill_buffer,
  input logic fill_beat,
  input logic [255:0] fill_data,
  input logic fill_poison,

  input logic request_write,
  input logic [1:0] request_buffer,
  input logic [255:0] request_wdata,
  input logic [31:0] request_be,

  input logic [1:0] install_buffer,
  input logic install_beat,
  input logic install_request,
  output logic [255:0] install_data,
  output logic [3:0] install_poison,

  input logic [1:0] send_buffer,
  input logic send_beat,
  output logic [255:0] send_data,
  output logic [3:0] send_poison,

  input logic [1:0] request_read_buffer,
  output logic [31:0] request_read_be
);

  logic [255:0] line_data [LINE_BUFFERS][2];
  logic [3:0] line_poison [LINE_BUFFERS][2];
  logic [255:0] stored_wdata [LINE_BUFFERS];
  logic [31:0] stored_be [LINE_BUFFERS];

  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_buffer
    logic request_clk;

    // Write both beats of the line, from a victim read or a fill
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic victim_hit;
      logic fill_hit;
      logic beat_clk;
      logic [255:0] stored_data;
      logic [3:0] stored_poison;

      assign victim_hit = victim_write && victim_buffer == 2'(buffer) && victim_beat == 1'(beat);
      assign fill_hit = fill_write && fill_buffer == 2'(buffer) && fill_beat == 1'(beat);

      l2_clock_gate u_gate (
        .clk(clk),
        .enable(victim_hit || fill_hit),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        if (victim_hit) begin
          stored_data <= victim_data;
          stored_poison <= victim_poison;
        end else begin
          stored_data <= fill_data;
          stored_poison <= {4{fill_poison}};
        end
      end

      assign line_data[buffer][beat] = stored_data;
      assign line_poison[buffer][beat] = stored_poison;
    end

    // Keep the request that missed
    logic [255:0] request_data;
    logic [31:0] request_enables;

    l2_clock_gate u_request_gate (
      .clk(clk),
      .enable(request_write && request_buffer == 2'(buffer)),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_data <= request_wdata;
      request_enables <= request_be;
    end

    assign stored_wdata[buffer] = request_data;
    assign stored_be[buffer] = request_enables;
  end

  // Read ports. The install port also gives a replayed store its data, so the data path
  // has one line-buffer source.
  always_comb begin
    install_data = '0;
    install_poison = '0;
    send_data = '0;
    send_poison = '0;
    request_read_be = '0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (install_buffer == 2'(buffer)) begin
        install_data = install_request ? stored_wdata[buffer] : line_data[buffer][install_beat];
        install_poison = install_request ? 4'b0000 : line_poison[buffer][install_beat];
      end
      if (send_buffer == 2'(buffer)) begin
        send_data = line_data[buffer][send_beat];
        send_poison = line_poison[buffer][send_beat];
      end
      if (request_read_buffer == 2'(buffer)) begin
        request_read_be = stored_be[buffer];
      end
    end
  end

endmodule
