// Configuration decoder

module purlin_l2_config
  import purlin_pkg::*;
#(
  parameter int FLIT_WIDTH = 317
) (
  input logic clk,
  input logic rst_n,

  // Packets from the receive queue
  input logic cfg_valid,
  input logic cfg_op,
  input logic [7:0] cfg_txn,
  input logic [7:0] cfg_index,
  input logic [63:0] cfg_data,
  output logic cfg_pop,

  // Responses toward the mesh
  output logic response_request,
  output logic [FLIT_WIDTH-1:0] response_flit,
  input logic response_grant,
  input logic response_sent,

  // Error injection
  output logic [7:0] cfg_inj_arm,
  output logic cfg_inj_kind,
  output logic cfg_inj_double,
  output logic [1:0] cfg_inj_lane,
  output logic [6:0] cfg_inj_pos0,
  output logic [6:0] cfg_inj_pos1,
  input logic [7:0] err_inj_done,

  // Error events of the banks
  input logic [7:0] err_valid,
  input logic [7:0][1:0] err_kind,
  input logic [7:0][5:0] err_set,
  input logic [7:0][2:0] err_way
);

  logic busy;
  logic execute;
  logic write;
  logic [63:0] read_value;
  logic response_op;
  logic [7:0] response_txn;
  logic [7:0] response_index;
  logic [63:0] response_value;

  logic inject_armed;
  logic inject_kind;
  logic inject_double;
  logic [1:0] inject_lane;
  logic [6:0] inject_pos0;
  logic [6:0] inject_pos1;
  logic [7:0] inject_pulse;
  logic [2:0] inject_bank;
  logic [7:0] done_seen;

  logic [7:0] event_valid;
  logic [7:0][1:0] event_kind;
  logic [7:0][5:0] event_set;
  logic [7:0][2:0] event_way;
  logic [7:0] corrected;
  logic [7:0] uncorrectable;
  logic [3:0] corrected_sum_next;
  logic [3:0] uncorrectable_sum_next;
  logic [3:0] corrected_total;
  logic [3:0] uncorrectable_total;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] corrected_sum;
  logic [15:0] uncorrectable_sum;
  logic [15:0] corrected_next;
  logic [15:0] uncorrectable_next;
  logic corrected_full;
  logic uncorrectable_full;
  logic clear_count;

  logic log_valid;
  logic [1:0] log_kind;
  logic [2:0] log_bank;
  logic [5:0] log_set;
  logic [2:0] log_way;
  logic clear_log;
  logic log_keep;
  logic log_take;
  logic [2:0] pick_bank;

  // Take one packet at a time; the next waits until the answer has left
  assign execute = cfg_valid & !busy;
  assign write = execute & (cfg_op == MSG_CFG_WRITE[0]);
  assign cfg_pop = execute;

  always_comb begin
    case (cfg_index)
      CFG_ID: read_value = {32'd0, CFG_ID_VALUE};
      CFG_ERR_INJECT: read_value = {41'd0, inject_pos1, 1'b0, inject_pos0, inject_lane, inject_bank, inject_double, inject_kind, inject_armed};
      CFG_ERR_COUNT: read_value = {32'd0, uncorrectable_count, corrected_count};
      CFG_ERR_LOG: read_value = {49'd0, log_way, log_set, log_bank, log_kind, log_valid};
      default: read_value = 64'd0;
    endcase
  end

  // Hold the answer until it has gone; a write is answered with its value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      response_request <= 1'b0;
    end else begin
      if (execute) begin
        busy <= 1'b1;
        response_request <= 1'b1;
      end else begin
        if (response_grant) begin
          response_request <= 1'b0;
        end
        if (response_sent) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_op <= cfg_op;
      response_txn <= cfg_txn;
      response_index <= cfg_index;
      response_value <= write ? cfg_data : read_value;
    end
  end

  assign response_flit = {TX_CFG, 3'd0, response_op, response_txn, 34'd0, response_index, 192'd0, response_value, 2'b00, 1'b0, 1'b1};

  // Error injection register; arming pulses the named bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_bank <= 3'd0;
      inject_kind <= 1'b0;
      inject_double <= 1'b0;
      inject_lane <= 2'd0;
      inject_pos0 <= 7'd0;
      inject_pos1 <= 7'd0;
      inject_pulse <= 8'd0;
      done_seen <= 8'd0;
    end else begin
      done_seen <= err_inj_done;
      inject_pulse <= 8'd0;
      if (write && cfg_index == CFG_ERR_INJECT) begin
        inject_armed <= cfg_data[0];
        inject_kind <= cfg_data[1];
        inject_double <= cfg_data[2];
        inject_bank <= cfg_data[5:3];
        inject_lane <= cfg_data[7:6];
        inject_pos0 <= cfg_data[14:8];
        inject_pos1 <= cfg_data[22:16];
        for (int b = 0; b < 8; b++) begin
          inject_pulse[b] <= cfg_data[0] & (cfg_data[5:3] == 3'(b));
        end
      end else if (|done_seen) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // Retime the injection toward the banks once, so that the far banks are
  // reached from a register near them; fields and pulse stay aligned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inj_arm <= 8'd0;
    end else begin
      cfg_inj_arm <= inject_pulse;
    end
  end

  always_ff @(posedge clk) begin
    cfg_inj_kind <= inject_kind;
    cfg_inj_double <= inject_double;
    cfg_inj_lane <= inject_lane;
    cfg_inj_pos0 <= inject_pos0;
    cfg_inj_pos1 <= inject_pos1;
  end

  // Capture the banks' error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 8'd0;
    end else begin
      event_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_kind <= err_kind;
    event_set <= err_set;
    event_way <= err_way;
  end

  for (genvar b = 0; b < 8; b++) begin : g_event
    assign uncorrectable[b] = event_valid[b] & event_kind[b][0];
    assign corrected[b] = event_valid[b] & !event_kind[b][0];
  end

  // Count every event of the cycle, saturating, one edge after capture; a
  // clearing write goes first
  always_comb begin
    corrected_sum_next = 4'd0;
    uncorrectable_sum_next = 4'd0;
    for (int b = 0; b < 8; b++) begin
      corrected_sum_next = corrected_sum_next + 4'(corrected[b]);
      uncorrectable_sum_next = uncorrectable_sum_next + 4'(uncorrectable[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_total <= 4'd0;
      uncorrectable_total <= 4'd0;
    end else begin
      corrected_total <= corrected_sum_next;
      uncorrectable_total <= uncorrectable_sum_next;
    end
  end

  // Add a cycle's events to a count, saturating. The upper twelve bits are
  // incremented ahead and only picked by the carry of the low four; whether
  // they are all ones is kept in a register.
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic upper_full, input logic [3:0] events);
    logic [4:0] low;
    low = {1'b0, count[3:0]} + {1'b0, events};
    if (!low[4]) begin
      return {count[15:4], low[3:0]};
    end else if (upper_full) begin
      return 16'hffff;
    end else begin
      return {count[15:4] + 12'd1, low[3:0]};
    end
  endfunction

  assign clear_count = write & (cfg_index == CFG_ERR_COUNT);
  assign corrected_sum = saturating_add(corrected_count, corrected_full, corrected_total);
  assign uncorrectable_sum = saturating_add(uncorrectable_count, uncorrectable_full, uncorrectable_total);
  assign corrected_next = clear_count ? 16'(corrected_total) : corrected_sum;
  assign uncorrectable_next = clear_count ? 16'(uncorrectable_total) : uncorrectable_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
      corrected_full <= 1'b0;
      uncorrectable_full <= 1'b0;
    end else begin
      corrected_count <= corrected_next;
      uncorrectable_count <= uncorrectable_next;
      corrected_full <= &corrected_next[15:4];
      uncorrectable_full <= &uncorrectable_next[15:4];
    end
  end

  // Log the first uncorrectable error, else the latest corrected one; among
  // events of one cycle the lowest bank wins
  always_comb begin
    pick_bank = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if ((|uncorrectable) ? uncorrectable[b] : corrected[b]) begin
        pick_bank = 3'(b);
      end
    end
  end

  assign clear_log = write & (cfg_index == CFG_ERR_LOG);
  assign log_keep = !clear_log & log_valid & log_kind[0];
  assign log_take = !log_keep & (|event_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_kind <= 2'd0;
      log_bank <= 3'd0;
      log_set <= 6'd0;
      log_way <= 3'd0;
    end else if (log_take) begin
      log_valid <= 1'b1;
      log_kind <= event_kind[pick_bank];
      log_bank <= pick_bank;
      log_set <= event_set[pick_bank];
      log_way <= event_way[pick_bank];
    end else if (clear_log) begin
      log_valid <= 1'b0;
      log_kind <= 2'd0;
      log_bank <= 3'd0;
      log_set <= 6'd0;
      log_way <= 3'd0;
    end
  end

endmodule
