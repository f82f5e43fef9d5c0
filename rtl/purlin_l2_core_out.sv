// Core response port

module purlin_l2_core_out
  import purlin_pkg::*;
#(
  parameter int BEAT_WIDTH = 270
) (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic scan_en,

  // Half stations and probe result
  input logic south_valid,
  input logic [BEAT_WIDTH-1:0] south_beat,
  output logic south_take,
  input logic north_valid,
  input logic [BEAT_WIDTH-1:0] north_beat,
  output logic north_take,
  input logic probe_valid,
  input logic [7:0] probe_id,
  input logic [63:0] probe_resident,
  input logic [63:0] probe_tagged,
  output logic probe_take,

  // Core port
  output logic core_rsp_valid,
  input logic core_rsp_ready,
  output logic [1:0] core_rsp_op,
  output logic [7:0] core_rsp_id,
  output logic [255:0] core_rsp_data,
  output logic [1:0] core_rsp_tag,
  output logic core_rsp_last,
  output logic core_rsp_err
);

  // Beat layout: {op, id, err, last, tag, data}
  localparam int LAST_BIT = 258;
  localparam int OP_LSB = 268;

  logic [BEAT_WIDTH-1:0] probe_beat;
  logic [BEAT_WIDTH-1:0] incoming;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic [BEAT_WIDTH-1:256] out_control;
  logic [255:0] out_data;
  logic skid_valid;
  logic out_load;
  logic skid_load;
  logic data_load;
  logic skid_clk;
  logic data_clk;
  logic push;
  logic pick_north;
  logic pointer_north;
  logic locked;
  logic lock_north;
  logic incoming_opens_read;

  assign probe_beat = {OP_PROBE, probe_id, 1'b0, 1'b1, 2'b00, 128'd0, probe_tagged, probe_resident};

  // Choose a source: the open read's half first, then the probe, then round robin
  always_comb begin
    south_take = 1'b0;
    north_take = 1'b0;
    probe_take = 1'b0;
    pick_north = 1'b0;
    if (!skid_valid) begin
      if (locked) begin
        north_take = lock_north & north_valid;
        south_take = !lock_north & south_valid;
        pick_north = lock_north;
      end else if (probe_valid) begin
        probe_take = 1'b1;
      end else if (south_valid && north_valid) begin
        north_take = pointer_north;
        south_take = !pointer_north;
        pick_north = pointer_north;
      end else begin
        north_take = north_valid;
        south_take = south_valid;
        pick_north = north_valid;
      end
    end
  end

  assign push = south_take | north_take | probe_take;
  assign incoming = probe_take ? probe_beat : (pick_north ? north_beat : south_beat);
  assign incoming_opens_read = (incoming[OP_LSB +: 2] == OP_READ) & !incoming[LAST_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_north <= 1'b0;
      pointer_north <= 1'b0;
    end else if (south_take | north_take) begin
      locked <= incoming_opens_read;
      lock_north <= pick_north;
      pointer_north <= !pick_north;
    end
  end

  // Output register and one skid entry. Only the output register's enable
  // sees core_rsp_ready, which is the port's own handshake; the sources see
  // the registered skid state alone.
  assign out_load = !core_rsp_valid | core_rsp_ready;

  // Clock the skid entry and the data of the output register only when they load
  assign skid_load = !skid_valid & push;
  assign data_load = out_load & (skid_valid | push);

  l2_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  l2_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= incoming;
  end

  // Load only real beats, so that the fields stay defined from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_control <= '0;
    end else if (out_load && (skid_valid || push)) begin
      out_control <= skid_valid ? skid_beat[BEAT_WIDTH-1:256] : incoming[BEAT_WIDTH-1:256];
    end
  end

  always_ff @(posedge data_clk) begin
    out_data <= skid_valid ? skid_beat[255:0] : incoming[255:0];
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        core_rsp_valid <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= !core_rsp_ready;
      end else begin
        skid_valid <= push & core_rsp_valid & !core_rsp_ready;
      end
    end
  end

  assign core_rsp_data = out_data;
  assign core_rsp_tag = out_control[257:256];
  assign core_rsp_last = out_control[LAST_BIT];
  assign core_rsp_err = out_control[259];
  assign core_rsp_id = out_control[267:260];
  assign core_rsp_op = out_control[OP_LSB +: 2];

endmodule
