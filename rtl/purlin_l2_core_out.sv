// Core response port

module purlin_l2_core_out
  import purlin_pkg::*;
#(
  parameter int BEAT_WIDTH = 270
) (
  input logic clk,
  input logic rst_n,
  // Reset pin for the assertions alone. The reset register behind rst_n
  // is unknown until the first edge of reset, and so is what it resets.
  input logic pin_rst_n,
  input logic port_rst_n,
  input logic scan_en,

  // Half stations and probe result
  input logic south_valid,
  input logic south_valid_next,
  input logic [BEAT_WIDTH-1:0] south_beat,
  output logic south_take,
  input logic north_valid,
  input logic north_valid_next,
  input logic [BEAT_WIDTH-1:0] north_beat,
  output logic north_take,
  input logic probe_valid,
  input logic probe_valid_next,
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
  localparam int SLICES = 4;
  localparam int SLICE = (BEAT_WIDTH + SLICES - 1) / SLICES;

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
  logic [2:0] source;
  logic [SLICES-1:0][2:0] slice_source;
  logic [2:0] source_next;
  logic south_opens_read;
  logic north_opens_read;
  logic half_taken;
  logic locked;
  logic lock_north;
  logic pointer_north;
  logic locked_next;
  logic lock_north_next;
  logic pointer_north_next;

  assign probe_beat = {OP_PROBE, probe_id, 1'b0, 1'b1, 2'b00, 128'd0, probe_tagged, probe_resident};

  // Take from the source chosen at the previous edge, with one register copy
  // of the choice per slice
  assign push = !skid_valid & (|source);
  assign south_take = push & source[0];
  assign north_take = push & source[1];
  assign probe_take = push & source[2];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW = k * SLICE;
    localparam int HIGH = ((k + 1) * SLICE < BEAT_WIDTH) ? (k + 1) * SLICE - 1 : BEAT_WIDTH - 1;

    assign incoming[HIGH:LOW] = (south_beat[HIGH:LOW] & {(HIGH - LOW + 1){slice_source[k][0]}}) | (north_beat[HIGH:LOW] & {(HIGH - LOW + 1){slice_source[k][1]}}) | (probe_beat[HIGH:LOW] & {(HIGH - LOW + 1){slice_source[k][2]}});
  end

  assign south_opens_read = (south_beat[OP_LSB +: 2] == OP_READ) & !south_beat[LAST_BIT];
  assign north_opens_read = (north_beat[OP_LSB +: 2] == OP_READ) & !north_beat[LAST_BIT];

  // Choose for the next edge from the sources as they will stand after this
  // one: the open read's half first, then the probe, then the halves in turn.
  // The choice only names a source that holds a beat, and only this port
  // takes them, so it stays good until used.
  assign half_taken = south_take | north_take;
  assign locked_next = half_taken ? ((south_take & south_opens_read) | (north_take & north_opens_read)) : locked;
  assign lock_north_next = half_taken ? north_take : lock_north;
  assign pointer_north_next = half_taken ? !north_take : pointer_north;

  always_comb begin
    source_next = 3'b000;
    if (locked_next) begin
      source_next[0] = !lock_north_next & south_valid_next;
      source_next[1] = lock_north_next & north_valid_next;
    end else if (probe_valid_next) begin
      source_next[2] = 1'b1;
    end else if (south_valid_next && north_valid_next) begin
      source_next[0] = !pointer_north_next;
      source_next[1] = pointer_north_next;
    end else begin
      source_next[0] = south_valid_next;
      source_next[1] = north_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_north <= 1'b0;
      pointer_north <= 1'b0;
      source <= 3'b000;
      slice_source <= '0;
    end else begin
      locked <= locked_next;
      lock_north <= lock_north_next;
      pointer_north <= pointer_north_next;
      source <= source_next;
      slice_source <= {SLICES{source_next}};
    end
  end

  // Check that a choice never names an empty source
  source_holds_beat: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (source & ~{probe_valid, north_valid, south_valid}) == 3'b000);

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
    if (!port_rst_n) begin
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
