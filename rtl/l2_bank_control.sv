// Bank pipeline control

module l2_bank_control #(
  parameter int LINE_BUFFERS = purlin_pkg::LINE_BUFFERS,
  parameter int QUEUE_INDEX_BITS = 2,
  parameter int INV_DEPTH = 2
) (
  input logic clk,
  input logic rst_n,
  output logic ready,

  // Request queue
  input logic head_valid,
  input logic [QUEUE_INDEX_BITS-1:0] head_index,
  input logic [1:0] head_op,
  input logic [7:0] head_id,
  input logic [32:0] head_tag,
  input logic [5:0] head_set,
  input logic head_beat,
  input logic [1:0] head_wtag,
  input logic [1:0] head_word_full,
  input logic [1:0] head_word_any,
  input logic next_valid,
  input logic [QUEUE_INDEX_BITS-1:0] next_index,
  input logic [1:0] next_op,
  input logic [7:0] next_id,
  input logic [32:0] next_tag,
  input logic [5:0] next_set,
  input logic next_beat,
  input logic [1:0] next_wtag,
  input logic [1:0] next_word_full,
  output logic [1:0] queue_take,
  output logic queue_rewind,
  output logic [1:0] queue_release,
  output logic [QUEUE_INDEX_BITS-1:0] queue_read_index_next,

  // Tag macros
  output logic [1:0] tag_ce,
  output logic [1:0] tag_we,
  output logic [5:0] tag_addr,
  output logic [255:0] tag_wdata0,
  output logic [255:0] tag_wdata1,
  // Row bits above 183 are written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [255:0] tag_rdata0,
  input logic [255:0] tag_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */

  // Data macros and data path
  output logic [3:0] data_ce,
  output logic data_we,
  output logic [7:0] data_addr,
  output logic [1:0] capture_pair,
  input logic [3:0] lane_single,
  input logic [3:0] lane_double,
  output logic [2:0] write_select,
  output logic inject_data,
  output logic [1:0] inject_lane,
  output logic [71:0] inject_mask,
  output logic merge_load,
  output logic merge_from_buffer,
  output logic merge_update,

  // Line buffer storage
  output logic victim_write,
  output logic [1:0] victim_buffer,
  output logic victim_beat,
  output logic request_write,
  output logic [1:0] request_buffer,
  output logic [1:0] install_buffer,
  output logic install_beat,
  output logic install_request,
  output logic [1:0] request_read_buffer,
  output logic [1:0] send_buffer,
  output logic send_beat,
  output logic fill_write,
  output logic [1:0] fill_buffer,
  output logic fill_beat,

  // Fill flits and write-back acknowledgements, from the input register
  input logic fill_valid,
  input logic [1:0] fill_op,
  input logic [1:0] fill_slot,
  input logic [1:0] fill_tag,
  input logic fill_last,
  output logic fill_credit,

  // Snoops; the input register holds a snoop until it is answered, as there is one
  // snoop credit
  input logic snp_valid,
  input logic snp_op,
  input logic [7:0] snp_txn,
  input logic [32:0] snp_tag,
  input logic [5:0] snp_set,
  output logic snp_credit,
  output logic snoop_write,
  output logic snoop_write_beat,
  output logic snoop_read_beat,

  // Return queue
  output logic [1:0] return_reserve,
  input logic [2:0] return_free,
  output logic item_valid,
  output logic [1:0] item_op,
  output logic [7:0] item_id,
  output logic [1:0] item_tag,
  output logic item_last,
  output logic item_err,
  output logic item_zero,

  // Invalidations
  output logic inv_valid,
  output logic [38:0] inv_line,
  input logic inv_credit,

  // Messages toward the mesh
  output logic [3:0] tx_req,
  input logic [3:0] tx_gnt,
  output logic tx_load,
  output logic [2:0] tx_load_class,
  output logic [3:0] tx_load_op,
  output logic [7:0] tx_load_txn,
  output logic [41:0] tx_load_addr,
  output logic [1:0] tx_load_tag,
  output logic tx_load_last,
  output logic tx_load_from_buffer,
  output logic tx_load_from_snoop,

  // Pseudo-LRU state
  output logic [5:0] plru_read_set,
  input logic [6:0] plru_read_bits,
  output logic plru_write,
  output logic [5:0] plru_write_set,
  output logic [6:0] plru_write_bits,

  // Probe results
  output logic probe_valid,
  output logic [7:0] probe_resident,
  output logic [7:0] probe_tagged,

  // Error injection and events
  input logic cfg_inj_arm,
  input logic cfg_inj_kind,
  input logic cfg_inj_double,
  input logic [1:0] cfg_inj_lane,
  input logic [6:0] cfg_inj_pos0,
  input logic [6:0] cfg_inj_pos1,
  output logic err_valid,
  output logic [1:0] err_kind,
  output logic [5:0] err_set,
  output logic [2:0] err_way,
  output logic err_inj_done
);

  // Operation sources
  localparam logic [4:0] SOURCE_REQUEST = 5'b00001;
  localparam logic [4:0] SOURCE_PROBE = 5'b00010;
  localparam logic [4:0] SOURCE_REPLAY = 5'b00100;
  localparam logic [4:0] SOURCE_FILL = 5'b01000;
  localparam logic [4:0] SOURCE_SNOOP = 5'b10000;

  // Line buffer states
  localparam logic [2:0] BUFFER_FREE = 3'd0;
  localparam logic [2:0] BUFFER_VICTIM = 3'd1;
  localparam logic [2:0] BUFFER_WRITE_BACK = 3'd2;
  localparam logic [2:0] BUFFER_WRITE_BACK_LAST = 3'd3;
  localparam logic [2:0] BUFFER_READ = 3'd4;
  localparam logic [2:0] BUFFER_FILL = 3'd5;
  localparam logic [2:0] BUFFER_INSTALL = 3'd6;
  localparam logic [2:0] BUFFER_DONE = 3'd7;

  // Snoop states
  localparam logic [2:0] SNOOP_IDLE = 3'd0;
  localparam logic [2:0] SNOOP_LOOKUP = 3'd1;
  localparam logic [2:0] SNOOP_DATA = 3'd2;
  localparam logic [2:0] SNOOP_RESPOND = 3'd3;
  localparam logic [2:0] SNOOP_SEND = 3'd4;

  // Data slot results
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_BEAT = 3'd1;
  localparam logic [2:0] KIND_ACK = 3'd2;
  localparam logic [2:0] KIND_MERGE = 3'd3;
  localparam logic [2:0] KIND_VICTIM = 3'd4;
  localparam logic [2:0] KIND_SNOOP = 3'd5;

  // Write data sources
  localparam logic [2:0] SELECT_QUEUE = 3'b001;
  localparam logic [2:0] SELECT_BUFFER = 3'b010;
  localparam logic [2:0] SELECT_MERGE = 3'b100;

  typedef struct packed {
    logic [4:0] source;
    logic [1:0] buffer;
    logic [QUEUE_INDEX_BITS-1:0] entry;
    logic [QUEUE_INDEX_BITS-1:0] second_entry;
    logic pair;
    logic write;
    logic partial;
    logic zero;
    logic [32:0] tag;
    logic [5:0] set;
    logic beat;
    logic [7:0] id;
    logic [1:0] wtag;
    logic [1:0] word_full;
    logic [1:0] word_any;
    logic [7:0] second_id;
    logic second_beat;
    logic [1:0] second_wtag;
    logic [2:0] step;
    logic snoop_invalid;
  } operation_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [7:0] id;
    logic last;
    logic [1:0] ctag;
    logic forced_error;
    logic [1:0] buffer;
    logic beat;
    logic [5:0] set;
    logic [2:0] way;
  } descriptor_t;

  typedef struct packed {
    logic valid;
    logic sram;
    logic write;
    logic [2:0] way;
    logic [5:0] set;
    logic beat;
    logic [2:0] select;
    logic [1:0] buffer;
    logic [QUEUE_INDEX_BITS-1:0] entry;
    descriptor_t descriptor;
  } access_t;


  // ---------------------------------------------------------------------------
  // State

  logic init_active;
  logic [5:0] init_count;

  // The port has a register of its own; logic inside reads the copy
  logic initialized;

  logic [1:0] pending_write;
  logic [1:0] row_write;
  logic repair_patch;
  logic hit_exclusive;
  logic [5:0] pending_set;
  logic [1:0][183:0] pending_row;
  // One copy of the forwarding select per way, for its fan-out
  logic [7:0] forward;
  logic [7:0] pending_single;
  logic [7:0] pending_double;
  logic repair_active;
  logic repair_single;
  logic [2:0] repair_way;
  logic [45:0] repair_entry;
  logic [1:0] repair_macros;

  logic p_valid;
  operation_t p_operation;
  logic l_valid;
  operation_t l_operation;
  logic [1:0][183:0] l_row;
  logic [7:0] l_tag_equal;
  logic [7:0] l_single;
  logic [7:0] l_double;
  logic [6:0] l_plru;
  logic [7:0] l_excluded;
  logic l_conflict;
  logic l_write_back_conflict;
  logic l_page_conflict;
  logic [2:0] l_plru_way;
  logic [2:0] l_fill_way;
  logic l_free_buffer_valid;
  logic [1:0] l_free_buffer;

  logic [6:3] busy;
  access_t second_access;
  logic partial_valid;
  logic [1:0] partial_count;
  logic [2:0] partial_way;
  logic [5:0] partial_set;
  logic partial_beat;
  descriptor_t slot_descriptor;
  logic [1:0] slot_pair;
  descriptor_t read_descriptor;

  logic head_wait_buffer;

  logic probe_active;
  logic [2:0] probe_step;
  logic [QUEUE_INDEX_BITS-1:0] probe_entry;
  logic [32:0] probe_tag;
  logic [2:0] probe_set_high;
  logic [7:0] probe_found;
  logic [7:0] probe_found_tagged;

  logic [2:0] buffer_state [LINE_BUFFERS];
  logic [32:0] buffer_tag [LINE_BUFFERS];
  logic [5:0] buffer_set [LINE_BUFFERS];
  logic [2:0] buffer_way [LINE_BUFFERS];
  logic [3:0] buffer_ctag [LINE_BUFFERS];
  logic buffer_unique [LINE_BUFFERS];
  logic buffer_exclusive [LINE_BUFFERS];
  logic buffer_ack [LINE_BUFFERS];
  logic buffer_replay [LINE_BUFFERS];
  logic buffer_wb_ready [LINE_BUFFERS];
  logic buffer_write [LINE_BUFFERS];
  logic buffer_partial [LINE_BUFFERS];
  logic buffer_zero [LINE_BUFFERS];
  logic [7:0] buffer_id [LINE_BUFFERS];
  logic buffer_beat [LINE_BUFFERS];
  logic [1:0] buffer_wtag [LINE_BUFFERS];
  logic [1:0] buffer_word_full [LINE_BUFFERS];
  logic [1:0] buffer_word_any [LINE_BUFFERS];
  logic wb_valid [LINE_BUFFERS];
  logic [32:0] wb_tag [LINE_BUFFERS];
  logic [5:0] wb_set [LINE_BUFFERS];

  logic [2:0] snoop_state;
  logic [3:0] snoop_response;
  logic snoop_has_data;
  logic [3:0] snoop_ctag;
  logic snoop_ready;

  logic [3:0] grant;
  logic [1:0] send_slot;
  logic second_flit;
  logic second_from_snoop;
  logic [1:0] second_buffer;
  logic [1:0] second_tag;

  logic [38:0] inv_entry [INV_DEPTH];
  localparam int INV_INDEX_BITS = $clog2(INV_DEPTH);
  localparam int INV_COUNT_BITS = $clog2(INV_DEPTH + 1);
  localparam logic [INV_COUNT_BITS-1:0] INV_FULL = INV_COUNT_BITS'(INV_DEPTH);

  logic [INV_INDEX_BITS-1:0] inv_write_pointer;
  logic [INV_INDEX_BITS-1:0] inv_read_pointer;
  logic [INV_COUNT_BITS-1:0] inv_count;
  logic [1:0] inv_credits;
  logic inv_credit_returned;

  logic inject_armed;
  logic inject_fired;
  logic inject_kind;
  logic inject_double;
  logic [1:0] inject_lane_armed;
  logic [6:0] inject_pos0;
  logic [6:0] inject_pos1;

  logic event_held;
  logic [1:0] event_held_kind;
  logic [5:0] event_held_set;
  logic [2:0] event_held_way;

  // ---------------------------------------------------------------------------
  // Tag initialization after reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_count <= '0;
      initialized <= 1'b0;
      ready <= 1'b0;
    end else if (init_active) begin
      init_count <= init_count + 6'd1;
      if (init_count == 6'd63) begin
        init_active <= 1'b0;
        initialized <= 1'b1;
        ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffer and write-back table views

  logic [LINE_BUFFERS-1:0] buffer_active;
  logic [LINE_BUFFERS-1:0] buffer_available;
  logic free_buffer_valid;
  logic [1:0] free_buffer;

  always_comb begin
    free_buffer_valid = 1'b0;
    free_buffer = '0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      buffer_active[buffer] = buffer_state[buffer] != BUFFER_FREE;
      buffer_available[buffer] = !buffer_active[buffer] && !wb_valid[buffer];
    end
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (buffer_available[buffer]) begin
        free_buffer_valid = 1'b1;
        free_buffer = 2'(buffer);
      end
    end
  end

  // Select line buffer fields by buffer number: the operation's own buffer, the one whose
  // message is sent, and the one whose second write-back flit follows
  logic [2:0] pick_buffer_way;
  logic own_ack;
  logic own_wb_valid;
  logic [3:0] own_ctag;
  logic own_exclusive;
  logic [32:0] own_tag;
  logic [32:0] sent_tag;
  logic [5:0] sent_set;
  logic sent_unique;
  logic [3:0] sent_ctag;
  logic [32:0] sent_wb_tag;
  logic [5:0] sent_wb_set;
  logic [32:0] second_wb_tag;
  logic [5:0] second_wb_set;

  always_comb begin
    pick_buffer_way = '0;
    own_ack = 1'b0;
    own_wb_valid = 1'b0;
    own_ctag = '0;
    own_exclusive = 1'b0;
    own_tag = '0;
    sent_tag = '0;
    sent_set = '0;
    sent_unique = 1'b0;
    sent_ctag = '0;
    sent_wb_tag = '0;
    sent_wb_set = '0;
    second_wb_tag = '0;
    second_wb_set = '0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (p_operation.buffer == 2'(buffer)) begin
        pick_buffer_way = buffer_way[buffer];
      end
      if (l_operation.buffer == 2'(buffer)) begin
        own_ack = buffer_ack[buffer];
        own_wb_valid = wb_valid[buffer];
        own_ctag = buffer_ctag[buffer];
        own_exclusive = buffer_exclusive[buffer];
        own_tag = buffer_tag[buffer];
      end
      if (send_slot == 2'(buffer)) begin
        sent_tag = buffer_tag[buffer];
        sent_set = buffer_set[buffer];
        sent_unique = buffer_unique[buffer];
        sent_ctag = buffer_ctag[buffer];
        sent_wb_tag = wb_tag[buffer];
        sent_wb_set = wb_set[buffer];
      end
      if (second_buffer == 2'(buffer)) begin
        second_wb_tag = wb_tag[buffer];
        second_wb_set = wb_set[buffer];
      end
    end
  end

  // Check the queue head against the buffers and the write-back table one edge ahead. The
  // result holds only for the same head; the decision checks again.
  logic head_busy;
  logic [QUEUE_INDEX_BITS-1:0] head_busy_index;

  always_ff @(posedge clk) begin
    logic busy_now;
    busy_now = 1'b0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (buffer_active[buffer] && buffer_tag[buffer] == head_tag
          && (head_op == purlin_pkg::OP_PROBE ? buffer_set[buffer][5:3] == head_set[5:3] : buffer_set[buffer] == head_set)) begin
        busy_now = 1'b1;
      end
      if (head_op != purlin_pkg::OP_PROBE && wb_valid[buffer] && wb_tag[buffer] == head_tag && wb_set[buffer] == head_set) begin
        busy_now = 1'b1;
      end
    end
    head_busy <= head_valid && busy_now;
    head_busy_index <= head_index;
  end

  // ---------------------------------------------------------------------------
  // Arbiter

  logic tag_port_free;
  logic slots_free;
  logic partial_slot_free;
  logic d_kill;
  logic pick_valid;
  operation_t pick_operation;
  logic pick_request;
  logic pick_probe_start;
  logic pick_uses_data;
  logic head_partial;
  logic head_zero;
  logic head_pair;

  // Hold a lookup one edge behind another of the same set, and every lookup of a set under
  // repair until its corrected row can be forwarded
  function automatic logic set_held(input logic [5:0] set);
    return (p_valid && p_operation.set == set) || (repair_active && pending_set == set);
  endfunction

  // Keep an operation of a line buffer or of the snoop from being picked again before it resolves
  function automatic logic in_flight(input logic [4:0] source, input logic [1:0] buffer);
    return (p_valid && p_operation.source == source && p_operation.buffer == buffer)
           || (l_valid && l_operation.source == source && l_operation.buffer == buffer);
  endfunction

  assign tag_port_free = initialized && pending_write == 2'b00;
  assign slots_free = !busy[3] && !busy[4];
  assign partial_slot_free = !busy[6];

  assign head_partial = head_op == purlin_pkg::OP_WRITE && head_word_full != 2'b11 && head_word_any != 2'b00;
  assign head_zero = head_op == purlin_pkg::OP_WRITE && head_word_any == 2'b00;
  assign head_pair = head_op == purlin_pkg::OP_WRITE && head_word_full == 2'b11 && next_valid && next_op == purlin_pkg::OP_WRITE
                     && next_word_full == 2'b11 && next_tag == head_tag && next_set == head_set;

  always_comb begin
    logic found;
    pick_valid = 1'b0;
    pick_request = 1'b0;
    pick_probe_start = 1'b0;
    pick_uses_data = 1'b0;
    pick_operation = '0;
    found = 1'b0;

    if (tag_port_free) begin
      // Continue a probe
      if (probe_active) begin
        if (!set_held({probe_set_high, probe_step})) begin
          pick_valid = 1'b1;
          pick_operation.source = SOURCE_PROBE;
          pick_operation.entry = probe_entry;
          pick_operation.tag = probe_tag;
          pick_operation.set = {probe_set_high, probe_step};
          pick_operation.step = probe_step;
        end
        found = 1'b1;
      end

      // Install a complete fill
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        if (!found && slots_free && buffer_state[buffer] == BUFFER_INSTALL && !set_held(buffer_set[buffer])
            && !in_flight(SOURCE_FILL, 2'(buffer))) begin
          found = 1'b1;
          pick_valid = 1'b1;
          pick_uses_data = 1'b1;
          pick_operation.source = SOURCE_FILL;
          pick_operation.buffer = 2'(buffer);
          pick_operation.tag = buffer_tag[buffer];
          pick_operation.set = buffer_set[buffer];
        end
      end

      // Look up a snoop
      if (!found && slots_free && snoop_state == SNOOP_LOOKUP && !set_held(snp_set) && !in_flight(SOURCE_SNOOP, 2'd0)) begin
        found = 1'b1;
        pick_valid = 1'b1;
        pick_uses_data = 1'b1;
        pick_operation.source = SOURCE_SNOOP;
        pick_operation.tag = snp_tag;
        pick_operation.set = snp_set;
        pick_operation.snoop_invalid = snp_op;
      end

      // Replay a request after its fill
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        if (!found && slots_free && return_free >= 3'd2 && inv_count != INV_FULL
            && buffer_state[buffer] == BUFFER_DONE && buffer_replay[buffer]
            && (!buffer_partial[buffer] || partial_slot_free) && !set_held(buffer_set[buffer])
            && !in_flight(SOURCE_REPLAY, 2'(buffer))) begin
          found = 1'b1;
          pick_valid = 1'b1;
          pick_uses_data = 1'b1;
          pick_operation.source = SOURCE_REPLAY;
          pick_operation.buffer = 2'(buffer);
          pick_operation.tag = buffer_tag[buffer];
          pick_operation.set = buffer_set[buffer];
          pick_operation.write = buffer_write[buffer];
          pick_operation.partial = buffer_partial[buffer];
          pick_operation.zero = buffer_zero[buffer];
          pick_operation.beat = buffer_beat[buffer];
          pick_operation.id = buffer_id[buffer];
          pick_operation.wtag = buffer_wtag[buffer];
          pick_operation.word_full = buffer_word_full[buffer];
          pick_operation.word_any = buffer_word_any[buffer];
        end
      end

      // Take the head of the request queue
      if (!found && head_valid && !head_wait_buffer && !(head_busy && head_busy_index == head_index)) begin
        if (head_op == purlin_pkg::OP_PROBE) begin
          // Start a probe only on a check of this very head, so that a probe sent back by
          // a busy page waits for the page instead of blocking the install it waits for
          if (head_busy_index == head_index && !set_held({head_set[5:3], 3'd0})) begin
            found = 1'b1;
            pick_valid = 1'b1;
            pick_probe_start = 1'b1;
            pick_operation.source = SOURCE_PROBE;
            pick_operation.entry = head_index;
            pick_operation.tag = head_tag;
            pick_operation.set = {head_set[5:3], 3'd0};
            pick_operation.step = 3'd0;
          end
        end else if (slots_free && (!head_partial || partial_slot_free) && return_free >= 3'd2
                     && inv_count != INV_FULL && !set_held(head_set)) begin
          found = 1'b1;
          pick_valid = 1'b1;
          pick_request = 1'b1;
          pick_uses_data = 1'b1;
          pick_operation.source = SOURCE_REQUEST;
          pick_operation.entry = head_index;
          pick_operation.second_entry = next_index;
          pick_operation.pair = head_pair;
          pick_operation.write = head_op == purlin_pkg::OP_WRITE;
          pick_operation.partial = head_partial;
          pick_operation.zero = head_zero;
          pick_operation.tag = head_tag;
          pick_operation.set = head_set;
          pick_operation.beat = head_beat;
          pick_operation.id = head_id;
          pick_operation.wtag = head_wtag;
          pick_operation.word_full = head_word_full;
          pick_operation.word_any = head_word_any;
          pick_operation.second_id = next_id;
          pick_operation.second_beat = next_beat;
          pick_operation.second_wtag = next_wtag;
        end
      end
    end
  end

  // Join a full-beat store that arrives one edge behind a lone full-beat store to the same
  // line: the pair shares the lookup already made and the data slot it reserved, so a
  // store stream that starts on an odd edge still runs at one beat per edge
  logic join_store;
  operation_t joined_operation;

  assign join_store = p_valid && |(p_operation.source & SOURCE_REQUEST) && p_operation.write && !p_operation.pair
                      && p_operation.word_full == 2'b11 && head_valid && !head_wait_buffer && head_op == purlin_pkg::OP_WRITE
                      && head_word_full == 2'b11 && head_tag == p_operation.tag && head_set == p_operation.set
                      && !pick_request && !pick_probe_start;

  always_comb begin
    joined_operation = p_operation;
    if (join_store) begin
      joined_operation.pair = 1'b1;
      joined_operation.second_entry = head_index;
      joined_operation.second_id = head_id;
      joined_operation.second_beat = head_beat;
      joined_operation.second_wtag = head_wtag;
    end
  end

  assign queue_take = pick_probe_start ? 2'd1 : pick_request ? (pick_operation.pair ? 2'd2 : 2'd1) : join_store ? 2'd1 : 2'd0;

  // ---------------------------------------------------------------------------
  // Tag macro port: initialization, row writes, then lookups

  always_comb begin
    if (init_active) begin
      tag_ce = 2'b11;
      tag_we = 2'b11;
      tag_addr = init_count;
    end else if (pending_write != 2'b00) begin
      tag_ce = pending_write;
      tag_we = pending_write;
      tag_addr = pending_set;
    end else begin
      tag_ce = {2{pick_valid}};
      tag_we = 2'b00;
      tag_addr = pick_operation.set;
    end
  end

  // The initial row is all zero: every way invalid, and zero check bits are the code of zero
  assign tag_wdata0 = init_active ? '0 : {72'd0, pending_row[0]};
  assign tag_wdata1 = init_active ? '0 : {72'd0, pending_row[1]};

  // ---------------------------------------------------------------------------
  // Lookup stage: raw compares and syndromes only

  logic [1:0][183:0] lookup_row;
  logic [7:0] lookup_tag_equal;
  logic [7:0] lookup_single;
  logic [7:0] lookup_double;

  // Take the pending row for a set decided at the edge of the pick, whose write lands one
  // edge later; the select is registered with the pick. The macro output is compared and
  // checked on its own, so that only a one-bit select follows it; a forwarded row's flags
  // are known from its forming.
  for (genvar way = 0; way < 8; way++) begin : g_lookup
    logic [45:0] macro_entry;
    logic [45:0] pending_entry;
    logic [38:0] unused_corrected;
    logic macro_single;
    logic macro_double;

    assign macro_entry = way < 4 ? tag_rdata0[46 * (way % 4) +: 46] : tag_rdata1[46 * (way % 4) +: 46];
    assign pending_entry = pending_row[way / 4][46 * (way % 4) +: 46];
    assign lookup_row[way / 4][46 * (way % 4) +: 46] = forward[way] ? pending_entry : macro_entry;

    l2_ecc_tag_dec u_syndrome (
      .data(macro_entry[38:0]),
      .check(macro_entry[45:39]),
      .corrected(unused_corrected),
      .single_error(macro_single),
      .double_error(macro_double)
    );

    assign lookup_tag_equal[way] = forward[way] ? pending_entry[32:0] == p_operation.tag : macro_entry[32:0] == p_operation.tag;
    assign lookup_single[way] = forward[way] ? pending_single[way] : macro_single;
    assign lookup_double[way] = forward[way] ? pending_double[way] : macro_double;
  end

  assign plru_read_set = p_operation.set;

  // Check the line against the line buffers and the write-back table while the tag
  // macros are read. An operation that changes these for the same set resolves at least
  // two edges ahead, so the result is current; one that frees a buffer only makes it
  // conservative.
  logic [7:0] lookup_excluded;
  logic lookup_conflict;
  logic lookup_write_back_conflict;
  logic lookup_page_conflict;
  logic [2:0] lookup_plru_way;
  logic lookup_plru_none;

  always_comb begin
    lookup_excluded = '0;
    lookup_conflict = 1'b0;
    lookup_write_back_conflict = 1'b0;
    lookup_page_conflict = 1'b0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (buffer_active[buffer] && !(|(p_operation.source & SOURCE_REPLAY) && p_operation.buffer == 2'(buffer))) begin
        if (buffer_set[buffer] == p_operation.set) begin
          lookup_excluded[buffer_way[buffer]] = 1'b1;
        end
        if (buffer_tag[buffer] == p_operation.tag && buffer_set[buffer] == p_operation.set) begin
          lookup_conflict = 1'b1;
        end
      end
      if (wb_valid[buffer] && wb_tag[buffer] == p_operation.tag && wb_set[buffer] == p_operation.set) begin
        lookup_conflict = 1'b1;
        lookup_write_back_conflict = 1'b1;
      end
      if (buffer_active[buffer] && buffer_tag[buffer] == p_operation.tag && buffer_set[buffer][5:3] == p_operation.set[5:3]) begin
        lookup_page_conflict = 1'b1;
      end
    end
  end

  // Walk the pseudo-LRU tree now; at most three ways are excluded, so a victim always exists
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_plru_none;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_plru_none = lookup_plru_none;

  l2_plru_victim u_victim (
    .bits(plru_read_bits),
    .excluded(lookup_excluded),
    .way(lookup_plru_way),
    .none(lookup_plru_none)
  );

  always_ff @(posedge clk) begin
    l_operation <= joined_operation;
    l_row <= lookup_row;
    l_tag_equal <= lookup_tag_equal;
    l_single <= lookup_single;
    l_double <= lookup_double;
    l_plru <= plru_read_bits;
    l_excluded <= lookup_excluded;
    l_conflict <= lookup_conflict;
    l_write_back_conflict <= lookup_write_back_conflict;
    l_page_conflict <= lookup_page_conflict;
    l_plru_way <= lookup_plru_way;
    l_fill_way <= pick_buffer_way;
    l_free_buffer_valid <= free_buffer_valid;
    l_free_buffer <= free_buffer;
    p_operation <= pick_operation;
  end

  always_ff @(posedge clk) begin
    forward <= {8{(row_write != 2'b00 && pick_operation.set == l_operation.set) || (repair_patch && pick_operation.set == pending_set)}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      l_valid <= 1'b0;
    end else begin
      p_valid <= pick_valid && !d_kill;
      l_valid <= p_valid && !d_kill;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage

  logic [45:0] way_entry [8];
  logic [1:0] way_state [8];
  logic [3:0] way_ctag [8];
  logic [7:0] way_valid;
  logic [7:0] match;
  logic hit;
  logic [2:0] hit_way;
  logic [1:0] hit_state;
  logic [3:0] hit_ctag;
  logic row_error;
  logic any_double;
  logic any_single;
  logic [2:0] single_way;
  logic [2:0] double_way;
  logic [7:0] invalid_free;
  logic any_invalid_free;
  logic [2:0] invalid_way;
  logic [2:0] victim_way;
  logic victim_valid;
  logic victim_dirty;
  logic [32:0] victim_tag;
  logic [3:0] victim_ctag;
  logic own_buffer_valid;
  logic [1:0] target_buffer;
  logic target_available;

  for (genvar way = 0; way < 8; way++) begin : g_way
    assign way_entry[way] = l_row[way / 4][46 * (way % 4) +: 46];
    assign way_state[way] = way_entry[way][34:33];
    assign way_ctag[way] = way_entry[way][38:35];
    assign way_valid[way] = way_state[way] != purlin_pkg::STATE_I;
    assign match[way] = l_tag_equal[way] && way_valid[way];
  end

  always_comb begin
    hit_way = '0;
    single_way = '0;
    double_way = '0;
    invalid_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (match[way]) begin
        hit_way = 3'(way);
      end
      if (l_single[way]) begin
        single_way = 3'(way);
      end
      if (l_double[way]) begin
        double_way = 3'(way);
      end
      if (invalid_free[way]) begin
        invalid_way = 3'(way);
      end
    end
  end

  assign hit = |match;
  assign hit_state = way_state[hit_way];
  assign hit_ctag = way_ctag[hit_way];
  assign any_single = |l_single;
  assign any_double = |l_double;
  assign row_error = any_single || any_double;


  // Choose the victim: the lowest invalid way that no other line buffer holds, else the
  // pseudo-LRU way chosen at lookup; a way chosen by pseudo-LRU is always valid
  assign invalid_free = ~way_valid & ~l_excluded;
  assign any_invalid_free = |invalid_free;
  assign victim_way = any_invalid_free ? invalid_way : l_plru_way;
  assign victim_valid = !any_invalid_free;
  assign victim_dirty = !any_invalid_free && way_state[l_plru_way] == purlin_pkg::STATE_M;
  assign victim_tag = way_entry[l_plru_way][32:0];
  assign victim_ctag = way_ctag[l_plru_way];

  // A replay reuses its own buffer; a new miss takes a free one
  assign own_buffer_valid = |(l_operation.source & SOURCE_REPLAY);
  assign target_buffer = own_buffer_valid ? l_operation.buffer : l_free_buffer;
  assign target_available = own_buffer_valid
                            ? (!own_ack && !(!hit && victim_dirty && own_wb_valid))
                            : l_free_buffer_valid;

  // Apply a store's capability tag rule to the line's four tags
  function automatic logic [3:0] store_ctags(input logic [3:0] ctag, input logic beat, input logic [1:0] word_full,
                                            input logic [1:0] word_any, input logic [1:0] wtag);
    logic [3:0] result;
    result = ctag;
    for (int word = 0; word < 2; word++) begin
      if (word_full[word]) begin
        result[2 * beat + word] = wtag[word];
      end else if (word_any[word]) begin
        result[2 * beat + word] = 1'b0;
      end
    end
    return result;
  endfunction

  logic d_retry;
  logic d_repair;
  logic [1:0] d_release;
  logic d_wait_buffer;
  logic d_row_commit;
  logic [7:0] d_replace;
  logic [38:0] d_new_data;
  logic [7:0] d_clear;
  access_t d_first;
  access_t d_second;
  logic d_partial;
  logic d_merge_load;
  logic d_merge_from_buffer;
  logic d_allocate;
  logic d_allocate_dirty;
  logic [2:0] d_allocate_way;
  logic d_install;
  logic d_replay_done;
  logic d_snoop_done;
  logic [3:0] d_snoop_response;
  logic d_snoop_data;
  logic d_inv;
  logic [38:0] d_inv_line;
  logic [1:0] d_reserve;
  logic d_plru;
  logic [2:0] d_plru_way;
  logic d_event;
  logic [1:0] d_event_kind;
  logic [2:0] d_event_way;
  logic d_probe_step;
  logic d_probe_done;
  logic [3:0] new_ctag;
  logic is_request;
  logic is_replay;
  logic is_probe;
  logic is_fill;
  logic is_snoop;
  logic [1:0] error_need;
  logic [1:0] write_need;

  assign is_request = |(l_operation.source & SOURCE_REQUEST);
  assign is_replay = |(l_operation.source & SOURCE_REPLAY);
  assign is_probe = |(l_operation.source & SOURCE_PROBE);
  assign is_fill = |(l_operation.source & SOURCE_FILL);
  assign is_snoop = |(l_operation.source & SOURCE_SNOOP);
  assign error_need = (l_operation.write && !l_operation.pair) ? 2'd1 : 2'd2;
  assign write_need = l_operation.pair ? 2'd2 : 2'd1;

  always_comb begin
    new_ctag = store_ctags(hit_ctag, l_operation.beat, l_operation.word_full, l_operation.word_any, l_operation.wtag);
    if (l_operation.pair) begin
      new_ctag = store_ctags(new_ctag, l_operation.second_beat, 2'b11, 2'b11, l_operation.second_wtag);
    end
  end

  // Build a data slot
  function automatic access_t make_access(input logic sram, input logic write, input logic [2:0] way, input logic [5:0] set,
                                          input logic beat, input logic [2:0] select, input logic [1:0] buffer,
                                          input logic [QUEUE_INDEX_BITS-1:0] entry, input logic [2:0] kind,
                                          input logic [7:0] id, input logic last, input logic [1:0] ctag,
                                          input logic forced_error);
    access_t result;
    result.valid = 1'b1;
    result.sram = sram;
    result.write = write;
    result.way = way;
    result.set = set;
    result.beat = beat;
    result.select = select;
    result.buffer = buffer;
    result.entry = entry;
    result.descriptor.kind = kind;
    result.descriptor.id = id;
    result.descriptor.last = last;
    result.descriptor.ctag = ctag;
    result.descriptor.forced_error = forced_error;
    result.descriptor.buffer = buffer;
    result.descriptor.beat = beat;
    result.descriptor.set = set;
    result.descriptor.way = way;
    return result;
  endfunction

  always_comb begin
    d_retry = 1'b0;
    d_repair = 1'b0;
    d_release = 2'd0;
    d_wait_buffer = 1'b0;
    d_row_commit = 1'b0;
    d_first = '0;
    d_second = '0;
    d_partial = 1'b0;
    d_merge_load = 1'b0;
    d_merge_from_buffer = is_replay;
    d_allocate = 1'b0;
    d_allocate_dirty = 1'b0;
    d_allocate_way = victim_way;
    d_install = 1'b0;
    d_replay_done = 1'b0;
    d_snoop_done = 1'b0;
    d_snoop_response = purlin_pkg::MSG_SNP_RESP_I;
    d_snoop_data = 1'b0;
    d_inv = 1'b0;
    d_inv_line = {victim_tag, l_operation.set};
    d_reserve = 2'd0;
    d_plru = 1'b0;
    d_plru_way = hit_way;
    d_event = 1'b0;
    d_event_kind = purlin_pkg::ERR_TAG_CORRECTED;
    d_event_way = single_way;
    d_probe_step = 1'b0;
    d_probe_done = 1'b0;

    if (l_valid) begin
      if (|(l_operation.source & SOURCE_SNOOP) && l_write_back_conflict) begin
        // A snoop of a line whose write-back is in flight
        d_snoop_done = 1'b1;
        d_snoop_response = purlin_pkg::MSG_SNP_RESP_WB;
      end else if ((is_request || is_replay) && l_conflict) begin
        // Wait for the line's buffer or write-back
        d_retry = 1'b1;
      end else if (row_error) begin
        d_event = 1'b1;
        d_event_kind = any_double ? purlin_pkg::ERR_TAG_UNCORRECTABLE : purlin_pkg::ERR_TAG_CORRECTED;
        d_event_way = any_double ? double_way : single_way;
        if (any_double && (is_request || is_replay)) begin
          // Answer an uncorrectable tag error; no replay
          if (return_free >= 3'(error_need)) begin
            d_repair = 1'b1;
            d_reserve = error_need;
            d_release = is_request ? (l_operation.pair ? 2'd2 : 2'd1) : 2'd0;
            d_replay_done = is_replay;
            if (l_operation.write) begin
              d_first = make_access(1'b0, 1'b0, '0, l_operation.set, l_operation.beat, '0, l_operation.buffer,
                                    l_operation.entry, KIND_ACK, l_operation.id, 1'b1, 2'b00, 1'b1);
              if (l_operation.pair) begin
                d_second = make_access(1'b0, 1'b0, '0, l_operation.set, l_operation.second_beat, '0, l_operation.buffer,
                                       l_operation.entry, KIND_ACK, l_operation.second_id, 1'b1, 2'b00, 1'b1);
              end
            end else begin
              d_first = make_access(1'b0, 1'b0, '0, l_operation.set, l_operation.beat, '0, l_operation.buffer,
                                    l_operation.entry, KIND_BEAT, l_operation.id, 1'b0, 2'b00, 1'b1);
              d_second = make_access(1'b0, 1'b0, '0, l_operation.set, !l_operation.beat, '0, l_operation.buffer,
                                     l_operation.entry, KIND_BEAT, l_operation.id, 1'b1, 2'b00, 1'b1);
            end
          end else begin
            d_event = 1'b0;
            d_retry = 1'b1;
          end
        end else begin
          // Correct the row and replay the operation
          d_repair = 1'b1;
          d_retry = 1'b1;
        end
      end else begin
        if (is_probe) begin
          if (l_operation.step == 3'd7 && l_page_conflict) begin
            d_retry = 1'b1;
          end else begin
            d_probe_step = 1'b1;
            d_probe_done = l_operation.step == 3'd7;
            d_release = {1'b0, l_operation.step == 3'd7};
          end
        end else if (is_fill) begin
          // Install the line in its reserved way, from the row just read
          d_install = 1'b1;
          d_row_commit = 1'b1;
          d_plru = 1'b1;
          d_plru_way = l_fill_way;
          d_first = make_access(1'b1, 1'b1, l_fill_way, l_operation.set, 1'b0, SELECT_BUFFER,
                                l_operation.buffer, l_operation.entry, KIND_NONE, '0, 1'b0, 2'b00, 1'b0);
          d_second = make_access(1'b1, 1'b1, l_fill_way, l_operation.set, 1'b1, SELECT_BUFFER,
                                 l_operation.buffer, l_operation.entry, KIND_NONE, '0, 1'b0, 2'b00, 1'b0);
        end else if (is_snoop) begin
          if (hit && l_operation.snoop_invalid && inv_count == INV_FULL) begin
            d_retry = 1'b1;
          end else begin
            d_snoop_done = 1'b1;
            if (hit) begin
              if (hit_state == purlin_pkg::STATE_M) begin
                d_snoop_data = 1'b1;
                d_snoop_response = l_operation.snoop_invalid ? purlin_pkg::MSG_SNP_RESP_DATA_I : purlin_pkg::MSG_SNP_RESP_DATA_S;
                d_first = make_access(1'b1, 1'b0, hit_way, l_operation.set, 1'b0, '0, l_operation.buffer,
                                      l_operation.entry, KIND_SNOOP, '0, 1'b0, 2'b00, 1'b0);
                d_second = make_access(1'b1, 1'b0, hit_way, l_operation.set, 1'b1, '0, l_operation.buffer,
                                       l_operation.entry, KIND_SNOOP, '0, 1'b0, 2'b00, 1'b0);
              end else begin
                d_snoop_response = l_operation.snoop_invalid ? purlin_pkg::MSG_SNP_RESP_I : purlin_pkg::MSG_SNP_RESP_S;
              end
              if (l_operation.snoop_invalid) begin
                d_inv = 1'b1;
                d_inv_line = {l_operation.tag, l_operation.set};
              end
              d_row_commit = 1'b1;
            end
          end
        end else begin
          if (hit && (!l_operation.write || hit_state == purlin_pkg::STATE_E || hit_state == purlin_pkg::STATE_M)) begin
            if (return_free < 3'(l_operation.write ? write_need : 2'd2)) begin
              d_retry = 1'b1;
            end else if (!l_operation.write) begin
              // Read hit: the addressed beat first
              d_reserve = 2'd2;
              d_plru = 1'b1;
              d_release = {1'b0, is_request};
              d_replay_done = is_replay;
              d_first = make_access(1'b1, 1'b0, hit_way, l_operation.set, l_operation.beat, '0, l_operation.buffer,
                                    l_operation.entry, KIND_BEAT, l_operation.id, 1'b0,
                                    l_operation.beat ? hit_ctag[3:2] : hit_ctag[1:0], 1'b0);
              d_second = make_access(1'b1, 1'b0, hit_way, l_operation.set, !l_operation.beat, '0, l_operation.buffer,
                                     l_operation.entry, KIND_BEAT, l_operation.id, 1'b1,
                                     l_operation.beat ? hit_ctag[1:0] : hit_ctag[3:2], 1'b0);
            end else begin
              // Store hit in E or M
              d_reserve = write_need;
              d_plru = 1'b1;
              d_release = is_request ? write_need : 2'd0;
              d_replay_done = is_replay;
              d_row_commit = 1'b1;
              if (l_operation.partial) begin
                d_partial = 1'b1;
                d_merge_load = 1'b1;
                d_first = make_access(1'b1, 1'b0, hit_way, l_operation.set, l_operation.beat, '0, l_operation.buffer,
                                      l_operation.entry, KIND_MERGE, l_operation.id, 1'b1, 2'b00, 1'b0);
              end else begin
                d_first = make_access(!l_operation.zero, !l_operation.zero, hit_way, l_operation.set, l_operation.beat,
                                      is_replay ? SELECT_BUFFER : SELECT_QUEUE, l_operation.buffer,
                                      l_operation.entry, KIND_ACK, l_operation.id, 1'b1, 2'b00, 1'b0);
              end
              if (l_operation.pair) begin
                d_second = make_access(1'b1, 1'b1, hit_way, l_operation.set, l_operation.second_beat, SELECT_QUEUE,
                                       l_operation.buffer, l_operation.second_entry, KIND_ACK, l_operation.second_id,
                                       1'b1, 2'b00, 1'b0);
              end
            end
          end else begin
            // Miss, or a store to a line held in S
            if (!target_available) begin
              d_retry = 1'b1;
              d_wait_buffer = is_request;
            end else if (!hit && victim_valid && inv_count == INV_FULL) begin
              d_retry = 1'b1;
            end else begin
              d_allocate = 1'b1;
              d_release = {1'b0, is_request};
              if (hit) begin
                d_allocate_way = hit_way;
              end else begin
                d_allocate_way = victim_way;
                d_allocate_dirty = victim_valid && victim_dirty;
                if (victim_valid) begin
                  d_row_commit = 1'b1;
                  d_inv = 1'b1;
                end
                if (victim_valid && victim_dirty) begin
                  d_first = make_access(1'b1, 1'b0, victim_way, l_operation.set, 1'b0, '0, target_buffer,
                                        l_operation.entry, KIND_VICTIM, '0, 1'b0, 2'b00, 1'b0);
                  d_second = make_access(1'b1, 1'b0, victim_way, l_operation.set, 1'b1, '0, target_buffer,
                                         l_operation.entry, KIND_VICTIM, '0, 1'b0, 2'b00, 1'b0);
                end
              end
            end
          end
        end
      end
    end
  end

  // Cancel every younger request when a request is not resolved in order
  assign d_kill = l_valid && (d_repair || ((is_request || is_probe) && (d_retry || (l_operation.pair && d_release == 2'd1))));
  assign queue_rewind = d_kill;
  assign queue_release = d_release;
  assign return_reserve = d_reserve;
  assign request_read_buffer = l_operation.buffer;
  assign request_write = d_allocate && is_request;
  assign request_buffer = target_buffer;
  assign merge_load = d_merge_load;
  assign merge_from_buffer = d_merge_from_buffer;

  // ---------------------------------------------------------------------------
  // Row update

  // Form the row the operation would write from the lookup alone; the decision only says
  // whether it is written. A retried operation writes nothing and forwards nothing, so its
  // row need not be exact.
  always_comb begin
    d_replace = '0;
    d_clear = '0;
    d_new_data = {new_ctag, purlin_pkg::STATE_M, l_operation.tag};
    if (row_error) begin
      d_clear = l_double;
    end else if (is_fill) begin
      d_replace = 8'd1 << l_fill_way;
      d_new_data = {own_ctag, own_exclusive ? purlin_pkg::STATE_E : purlin_pkg::STATE_S, own_tag};
    end else if (is_snoop) begin
      d_new_data = {hit_ctag, purlin_pkg::STATE_S, l_operation.tag};
      if (hit && l_operation.snoop_invalid) begin
        d_clear = match;
      end else if (hit && hit_state != purlin_pkg::STATE_S) begin
        d_replace = match;
      end
    end else if (is_request || is_replay) begin
      // Skip the row write when the way stays M with the same capability tags
      if (hit && l_operation.write && hit_exclusive && (hit_state != purlin_pkg::STATE_M || new_ctag != hit_ctag)) begin
        d_replace = match;
      end else if (!hit && victim_valid) begin
        d_clear = 8'd1 << victim_way;
      end
    end
  end

  logic [6:0] new_check;
  logic [6:0] invalid_check;
  logic [45:0] replace_entry;
  logic [45:0] invalid_entry;
  logic [45:0] new_entry [8];
  logic [7:0] changed;
  logic inject_tag;
  logic [45:0] tag_inject_mask;

  l2_ecc_tag_enc u_entry_encoder (
    .data(d_new_data),
    .check(new_check)
  );

  l2_ecc_tag_enc u_invalid_encoder (
    .data(39'd0),
    .check(invalid_check)
  );

  assign replace_entry = {new_check, d_new_data};
  assign invalid_entry = {invalid_check, 39'd0};
  assign tag_inject_mask = (46'd1 << inject_pos0) | (inject_double ? (46'd1 << inject_pos1) : 46'd0);

  // Every way named changes; an ordinary operation names at most one
  assign changed = d_clear | d_replace;
  assign inject_tag = inject_armed && inject_kind && !inject_fired && !row_error && |changed;

  for (genvar way = 0; way < 8; way++) begin : g_row
    always_comb begin
      if (d_clear[way]) begin
        new_entry[way] = invalid_entry;
      end else if (d_replace[way]) begin
        new_entry[way] = replace_entry;
      end else begin
        new_entry[way] = way_entry[way];
      end
      if (inject_tag && changed[way]) begin
        new_entry[way] = new_entry[way] ^ tag_inject_mask;
      end
    end
  end

  assign row_write[0] = l_valid && d_row_commit && !d_repair && |changed[3:0];
  assign row_write[1] = l_valid && d_row_commit && !d_repair && |changed[7:4];

  // Load the row at every decision, so that a lookup picked at that edge can take it; write
  // it one edge later if the decision commits a change. A repair writes two edges later
  // still: the corrected way is decoded from a register, then encoded, and the operations
  // behind the repaired one are cancelled.
  logic [38:0] repair_decoded;
  logic [38:0] repair_data;
  logic [6:0] repair_check;
  logic [7:0] repair_other_single;

  // The decoder's flags repeat the lookup's and are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic repair_decoder_single;
  logic repair_decoder_double;
  /* verilator lint_on UNUSEDSIGNAL */

  l2_ecc_tag_dec u_corrector (
    .data(repair_entry[38:0]),
    .check(repair_entry[45:39]),
    .corrected(repair_decoded),
    .single_error(repair_decoder_single),
    .double_error(repair_decoder_double)
  );

  l2_ecc_tag_enc u_corrected_encoder (
    .data(repair_data),
    .check(repair_check)
  );

  // Count the injected flips of the way that takes them, for a lookup that forwards the row
  logic [1:0] inject_flips;

  assign inject_flips = 2'($countones(tag_inject_mask));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 2'b00;
      repair_active <= 1'b0;
      repair_patch <= 1'b0;
    end else begin
      pending_write <= repair_patch ? repair_macros : row_write;
      repair_active <= l_valid && d_repair;
      repair_patch <= repair_active;
    end
    if (l_valid) begin
      pending_set <= l_operation.set;
      pending_row[0] <= {new_entry[3], new_entry[2], new_entry[1], new_entry[0]};
      pending_row[1] <= {new_entry[7], new_entry[6], new_entry[5], new_entry[4]};
      pending_single <= d_repair ? repair_other_single : (inject_tag && inject_flips == 2'd1 ? changed : 8'd0);
      pending_double <= (!d_repair && inject_tag && inject_flips == 2'd2) ? changed : 8'd0;
    end
    if (repair_active) begin
      repair_data <= repair_decoded;
    end
    if (repair_patch && repair_single) begin
      for (int way = 0; way < 8; way++) begin
        if (repair_way == 3'(way)) begin
          pending_row[way / 4][46 * (way % 4) +: 46] <= {repair_check, repair_data};
        end
      end
    end
    if (l_valid && d_repair) begin
      repair_single <= any_single;
      repair_way <= single_way;
      repair_entry <= way_entry[single_way];
      repair_macros <= {|l_double[7:4] || (any_single && single_way[2]), |l_double[3:0] || (any_single && !single_way[2])};
    end
  end

  // Ways with a single-bit error that this repair leaves for the next one
  assign repair_other_single = l_single & ~(8'd1 << single_way);

  // ---------------------------------------------------------------------------
  // Pseudo-LRU update

  l2_plru_update u_plru_update (
    .bits(l_plru),
    .way(d_plru_way),
    .next_bits(plru_write_bits)
  );

  assign plru_write = d_plru;
  assign plru_write_set = l_operation.set;

  // ---------------------------------------------------------------------------
  // Data slots

  // Write source, buffer and queue entry of the slot are taken from registered state instead
  /* verilator lint_off UNUSEDSIGNAL */
  access_t access_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic partial_due;
  logic first_write;
  logic first_slot;
  logic [2:0] first_way;
  logic first_beat;
  logic slot_sram;
  logic [2:0] slot_way;

  assign partial_due = partial_valid && partial_count == 2'd0;

  // Write at the decision's slot only for a store hit in E or M or an install; the same
  // conditions as the decision, kept flat for timing
  assign hit_exclusive = |(match & {way_state[7][1], way_state[6][1], way_state[5][1], way_state[4][1],
                                    way_state[3][1], way_state[2][1], way_state[1][1], way_state[0][1]});
  assign first_write = l_valid && !row_error
                       && (is_fill || ((is_request || is_replay) && l_operation.write && !l_operation.partial
                                       && !l_operation.zero && !l_conflict && hit_exclusive
                                       && return_free >= 3'(write_need)));

  // The slot two edges after a pick belongs to that operation. Its macros are read at once
  // from the hit or victim way, before the decision is complete; only a write waits for it.
  assign first_slot = l_valid && l_operation.source != SOURCE_PROBE;
  assign first_way = |(l_operation.source & SOURCE_FILL) ? l_fill_way : hit ? hit_way : victim_way;
  assign first_beat = |(l_operation.source & SOURCE_FILL) || |(l_operation.source & SOURCE_SNOOP) || !hit ? 1'b0 : l_operation.beat;

  always_comb begin
    if (first_slot) begin
      access_now = d_first;
    end else if (second_access.valid) begin
      access_now = second_access;
    end else if (partial_due) begin
      access_now = make_access(1'b1, 1'b1, partial_way, partial_set, partial_beat, SELECT_MERGE, '0, '0,
                               KIND_NONE, '0, 1'b0, 2'b00, 1'b0);
    end else begin
      access_now = '0;
    end
  end

  assign slot_sram = first_slot || (access_now.valid && access_now.sram);
  assign slot_way = first_slot ? first_way : access_now.way;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      data_ce[pair] = slot_sram && slot_way[1:0] == 2'(pair);
    end
  end

  assign data_we = first_slot ? first_write : access_now.valid && access_now.sram && access_now.write;
  assign data_addr = {slot_way[2], first_slot ? l_operation.set : access_now.set, first_slot ? first_beat : access_now.beat};

  // Select the write data from registered state only, so the source is ready before the decision
  always_comb begin
    if (second_access.valid) begin
      write_select = second_access.select;
    end else if (partial_due) begin
      write_select = SELECT_MERGE;
    end else if (is_fill || is_replay) begin
      write_select = SELECT_BUFFER;
    end else begin
      write_select = SELECT_QUEUE;
    end
  end

  // The queue has one read port: the decision reads the entry it resolves, and the
  // second store of a pair is read one edge later, when no decision needs the port.
  // The queue registers the index with the operations it serves.
  assign queue_read_index_next = d_second.valid ? d_second.entry : p_operation.entry;
  assign install_buffer = second_access.valid ? second_access.buffer : l_operation.buffer;
  assign install_beat = second_access.valid && second_access.beat;
  assign install_request = !second_access.valid && is_replay;

  // Flip the armed data bits in the next beat written
  assign inject_data = inject_armed && !inject_kind && !inject_fired;
  assign inject_lane = inject_lane_armed;
  assign inject_mask = (72'd1 << inject_pos0) | (inject_double ? (72'd1 << inject_pos1) : 72'd0);

  // Reserve data slots two and three edges after a pick, and five for a partial store.
  // Bit k stands for the k-th edge from the last one. The slot two edges ahead matters
  // only to the pick at the next edge, so it is not kept. These reservations are also the
  // same-line interlock: from a partial store's pick until its merged write at pick+5, no
  // operation that reads or writes the data macros can be picked, so none sees the line
  // between the partial store's read and its write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      second_access <= '0;
      partial_valid <= 1'b0;
      partial_count <= '0;
      slot_descriptor <= '0;
      read_descriptor <= '0;
    end else begin
      busy <= {1'b0, busy[6:4]};
      // A cancelled pick keeps no slot
      if (pick_valid && pick_uses_data && !d_kill) begin
        busy[3] <= 1'b1;
        if (pick_operation.partial) begin
          busy[5] <= 1'b1;
        end
      end
      second_access <= d_second;
      if (d_partial) begin
        partial_valid <= 1'b1;
        partial_count <= 2'd2;
      end else if (partial_due) begin
        partial_valid <= 1'b0;
      end else if (partial_valid) begin
        partial_count <= partial_count - 2'd1;
      end
      slot_descriptor <= access_now.valid ? access_now.descriptor : '0;
      read_descriptor <= slot_descriptor;
    end
    if (d_partial) begin
      partial_way <= hit_way;
      partial_set <= l_operation.set;
      partial_beat <= l_operation.beat;
    end
    slot_pair <= slot_way[1:0];
  end

  assign capture_pair = slot_pair;

  // ---------------------------------------------------------------------------
  // Results two edges after each data slot

  logic data_read;
  logic data_event;

  assign item_valid = read_descriptor.kind == KIND_BEAT || read_descriptor.kind == KIND_ACK || read_descriptor.kind == KIND_MERGE;
  assign item_op = read_descriptor.kind == KIND_BEAT ? purlin_pkg::OP_READ : purlin_pkg::OP_WRITE;
  assign item_id = read_descriptor.id;
  assign item_tag = read_descriptor.kind == KIND_BEAT ? read_descriptor.ctag : 2'b00;
  assign item_last = read_descriptor.last;
  assign item_err = read_descriptor.forced_error || (read_descriptor.kind == KIND_BEAT && |lane_double);
  assign item_zero = read_descriptor.kind != KIND_BEAT || read_descriptor.forced_error;

  assign victim_write = read_descriptor.kind == KIND_VICTIM;
  assign victim_buffer = read_descriptor.buffer;
  assign victim_beat = read_descriptor.beat;
  assign snoop_write = read_descriptor.kind == KIND_SNOOP;
  assign snoop_write_beat = read_descriptor.beat;
  assign merge_update = read_descriptor.kind == KIND_MERGE;

  assign data_read = (read_descriptor.kind == KIND_BEAT && !read_descriptor.forced_error) || read_descriptor.kind == KIND_MERGE
                     || read_descriptor.kind == KIND_VICTIM || read_descriptor.kind == KIND_SNOOP;

  // Register the lane flags before the event is formed
  logic data_single_q;
  logic data_double_q;
  logic [5:0] data_set_q;
  logic [2:0] data_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_single_q <= 1'b0;
      data_double_q <= 1'b0;
    end else begin
      data_single_q <= data_read && |lane_single;
      data_double_q <= data_read && |lane_double;
    end
    data_set_q <= read_descriptor.set;
    data_way_q <= read_descriptor.way;
  end

  assign data_event = data_single_q || data_double_q;

  // ---------------------------------------------------------------------------
  // Request queue wait for a line buffer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wait_buffer <= 1'b0;
    end else if (d_wait_buffer) begin
      head_wait_buffer <= 1'b1;
    end else if (free_buffer_valid) begin
      head_wait_buffer <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Probe sequencer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_active <= 1'b0;
      probe_step <= '0;
      probe_valid <= 1'b0;
      probe_found <= '0;
      probe_found_tagged <= '0;
    end else begin
      probe_valid <= d_probe_done;
      if (d_kill) begin
        probe_active <= 1'b0;
      end else if (pick_valid && |(pick_operation.source & SOURCE_PROBE)) begin
        probe_active <= pick_operation.step != 3'd7;
        probe_step <= pick_operation.step + 3'd1;
      end
      if (d_probe_step) begin
        probe_found[l_operation.step] <= hit;
        probe_found_tagged[l_operation.step] <= |(match & {way_ctag[7] != 4'd0, way_ctag[6] != 4'd0, way_ctag[5] != 4'd0,
                                                           way_ctag[4] != 4'd0, way_ctag[3] != 4'd0, way_ctag[2] != 4'd0,
                                                           way_ctag[1] != 4'd0, way_ctag[0] != 4'd0});
      end
    end
    if (pick_probe_start) begin
      probe_entry <= head_index;
      probe_tag <= head_tag;
      probe_set_high <= head_set[5:3];
    end
  end

  assign probe_resident = probe_found;
  assign probe_tagged = probe_found_tagged;

  // ---------------------------------------------------------------------------
  // Messages toward the mesh

  logic [LINE_BUFFERS-1:0] want_read;
  logic [LINE_BUFFERS-1:0] want_ack;
  logic [LINE_BUFFERS-1:0] want_write_back;
  logic want_snoop;
  logic [1:0] waiting [4];
  logic [1:0] chosen [3];
  logic send_start;
  logic [1:0] send_class;

  always_comb begin
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      want_read[buffer] = buffer_state[buffer] == BUFFER_READ;
      want_ack[buffer] = buffer_ack[buffer];
      want_write_back[buffer] = buffer_state[buffer] == BUFFER_WRITE_BACK && buffer_wb_ready[buffer];
    end
    want_snoop = snoop_state == SNOOP_RESPOND && snoop_ready;
    waiting[0] = 2'($countones(want_read));
    waiting[1] = 2'($countones(want_ack));
    waiting[2] = 2'($countones(want_write_back));
    waiting[3] = 2'(want_snoop);
    for (int class_index = 0; class_index < 3; class_index++) begin
      chosen[class_index] = '0;
    end
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (want_read[buffer]) begin
        chosen[0] = 2'(buffer);
      end
      if (want_ack[buffer]) begin
        chosen[1] = 2'(buffer);
      end
      if (want_write_back[buffer]) begin
        chosen[2] = 2'(buffer);
      end
    end
  end

  // Lower a request at the edge after its grant unless another message of the class
  // waits. The grant pin enters this register through one compare, because the request
  // must fall at that edge; everything else uses the registered grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_req <= '0;
      grant <= '0;
    end else begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        tx_req[class_index] <= {1'b0, waiting[class_index]} > ({2'b00, grant[class_index]} + {2'b00, tx_gnt[class_index]});
      end
      grant <= tx_gnt & {4{initialized}};
    end
  end

  // Start the granted message at the edge after the grant was registered
  always_comb begin
    send_start = 1'b0;
    send_class = '0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      if (grant[class_index] && waiting[class_index] != 2'd0) begin
        send_start = 1'b1;
        send_class = 2'(class_index);
      end
    end
    unique case (send_class)
      2'd0: send_slot = chosen[0];
      2'd1: send_slot = chosen[1];
      2'd2: send_slot = chosen[2];
      default: send_slot = 2'd0;
    endcase
  end

  always_comb begin
    tx_load = send_start || second_flit;
    tx_load_class = {1'b0, send_class};
    tx_load_op = '0;
    tx_load_txn = {6'd0, send_slot};
    tx_load_addr = {sent_tag, sent_set, 3'b000};
    tx_load_tag = '0;
    tx_load_last = 1'b1;
    tx_load_from_buffer = 1'b0;
    tx_load_from_snoop = 1'b0;
    send_buffer = send_slot;
    send_beat = 1'b0;
    snoop_read_beat = second_flit;
    if (second_flit) begin
      tx_load_class = second_from_snoop ? purlin_pkg::TX_SRSP : purlin_pkg::TX_WB;
      tx_load_op = second_from_snoop ? snoop_response : purlin_pkg::MSG_WRITE_BACK;
      tx_load_txn = second_from_snoop ? snp_txn : {6'd0, second_buffer};
      tx_load_addr = second_from_snoop ? {snp_tag, snp_set, 3'b000} : {second_wb_tag, second_wb_set, 3'b000};
      tx_load_tag = second_tag;
      tx_load_from_buffer = !second_from_snoop;
      tx_load_from_snoop = second_from_snoop;
      send_buffer = second_buffer;
      send_beat = 1'b1;
    end else begin
      unique case (send_class)
        2'd0: begin
          tx_load_op = sent_unique ? purlin_pkg::MSG_READ_UNIQUE : purlin_pkg::MSG_READ_SHARED;
        end
        2'd1: begin
          tx_load_op = purlin_pkg::MSG_COMP_ACK;
        end
        2'd2: begin
          tx_load_op = purlin_pkg::MSG_WRITE_BACK;
          tx_load_addr = {sent_wb_tag, sent_wb_set, 3'b000};
          tx_load_tag = sent_ctag[1:0];
          tx_load_last = 1'b0;
          tx_load_from_buffer = 1'b1;
        end
        default: begin
          tx_load_op = snoop_response;
          tx_load_txn = snp_txn;
          tx_load_addr = {snp_tag, snp_set, 3'b000};
          tx_load_tag = snoop_has_data ? snoop_ctag[1:0] : 2'b00;
          tx_load_last = !snoop_has_data;
          tx_load_from_snoop = snoop_has_data;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_flit <= 1'b0;
    end else begin
      second_flit <= send_start && (send_class == 2'd2 || (send_class == 2'd3 && snoop_has_data));
    end
    if (send_start) begin
      second_from_snoop <= send_class == 2'd3;
      second_buffer <= send_slot;
      second_tag <= send_class == 2'd3 ? snoop_ctag[3:2] : sent_ctag[3:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffer control

  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_buffer
    logic allocate_here;
    logic fill_here;
    logic sent_here;
    logic ack_next;
    logic replay_next;
    logic [2:0] stored_state;
    logic stored_ack;
    logic stored_replay;
    logic stored_wb_ready;
    logic [32:0] stored_tag;
    logic [5:0] stored_set;
    logic [2:0] stored_way;
    logic stored_unique;
    logic [3:0] stored_ctag;
    logic stored_write;
    logic stored_partial;
    logic stored_zero;
    logic [7:0] stored_id;
    logic stored_beat;
    logic [1:0] stored_wtag;
    logic [1:0] stored_word_full;
    logic [1:0] stored_word_any;
    logic stored_exclusive;
    logic stored_wb_valid;
    logic [32:0] stored_wb_tag;
    logic [5:0] stored_wb_set;

    assign allocate_here = d_allocate && target_buffer == 2'(buffer);
    assign fill_here = fill_valid && fill_slot == 2'(buffer) && fill_op != purlin_pkg::FILL_OP_WB_ACK && stored_state == BUFFER_FILL;
    assign sent_here = send_start && send_slot == 2'(buffer) && send_class != 2'd3;

    always_comb begin
      ack_next = stored_ack;
      replay_next = stored_replay;
      if (sent_here && send_class == 2'd1) begin
        ack_next = 1'b0;
      end
      if (d_replay_done && l_operation.buffer == 2'(buffer)) begin
        replay_next = 1'b0;
      end
      if (d_install && l_operation.buffer == 2'(buffer)) begin
        ack_next = 1'b1;
        replay_next = 1'b1;
      end
      if (allocate_here) begin
        replay_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_state <= BUFFER_FREE;
        stored_ack <= 1'b0;
        stored_replay <= 1'b0;
        stored_wb_ready <= 1'b0;
        stored_wb_valid <= 1'b0;
      end else begin
        stored_ack <= ack_next;
        stored_replay <= replay_next;

        // Take a miss
        if (allocate_here) begin
          stored_state <= d_allocate_dirty ? BUFFER_VICTIM : BUFFER_READ;
          stored_wb_ready <= 1'b0;
        end else if (victim_write && victim_buffer == 2'(buffer) && victim_beat) begin
          stored_state <= BUFFER_WRITE_BACK;
        end else if (sent_here && send_class == 2'd2) begin
          stored_state <= BUFFER_WRITE_BACK_LAST;
        end else if (second_flit && !second_from_snoop && second_buffer == 2'(buffer)) begin
          stored_state <= BUFFER_READ;
        end else if (sent_here && send_class == 2'd0) begin
          stored_state <= BUFFER_FILL;
        end else if (fill_here && fill_last) begin
          stored_state <= BUFFER_INSTALL;
        end else if (d_install && l_operation.buffer == 2'(buffer)) begin
          stored_state <= BUFFER_DONE;
        end else if (stored_state == BUFFER_DONE && !ack_next && !replay_next) begin
          stored_state <= BUFFER_FREE;
        end

        // Send a write-back only after its invalidation has left
        if (stored_state == BUFFER_WRITE_BACK && inv_count == '0) begin
          stored_wb_ready <= 1'b1;
        end

        // Write-back table entry, kept until its acknowledgement
        if (allocate_here && d_allocate_dirty) begin
          stored_wb_valid <= 1'b1;
        end else if (fill_valid && fill_op == purlin_pkg::FILL_OP_WB_ACK && fill_slot == 2'(buffer)) begin
          stored_wb_valid <= 1'b0;
        end
      end

      if (allocate_here) begin
        stored_tag <= l_operation.tag;
        stored_set <= l_operation.set;
        stored_way <= d_allocate_way;
        stored_unique <= l_operation.write;
        stored_ctag <= victim_ctag;
        if (is_request) begin
          stored_write <= l_operation.write;
          stored_partial <= l_operation.partial;
          stored_zero <= l_operation.zero;
          stored_id <= l_operation.id;
          stored_beat <= l_operation.beat;
          stored_wtag <= l_operation.wtag;
          stored_word_full <= l_operation.word_full;
          stored_word_any <= l_operation.word_any;
        end
      end
      if (allocate_here && d_allocate_dirty) begin
        stored_wb_tag <= victim_tag;
        stored_wb_set <= l_operation.set;
      end
      if (fill_here) begin
        stored_ctag <= fill_last ? {fill_tag, stored_ctag[1:0]} : {stored_ctag[3:2], fill_tag};
        stored_exclusive <= fill_op == purlin_pkg::FILL_OP_E;
      end
    end

    // Each buffer keeps its fields in registers of its own
    assign buffer_state[buffer] = stored_state;
    assign buffer_ack[buffer] = stored_ack;
    assign buffer_replay[buffer] = stored_replay;
    assign buffer_wb_ready[buffer] = stored_wb_ready;
    assign buffer_tag[buffer] = stored_tag;
    assign buffer_set[buffer] = stored_set;
    assign buffer_way[buffer] = stored_way;
    assign buffer_unique[buffer] = stored_unique;
    assign buffer_ctag[buffer] = stored_ctag;
    assign buffer_write[buffer] = stored_write;
    assign buffer_partial[buffer] = stored_partial;
    assign buffer_zero[buffer] = stored_zero;
    assign buffer_id[buffer] = stored_id;
    assign buffer_beat[buffer] = stored_beat;
    assign buffer_wtag[buffer] = stored_wtag;
    assign buffer_word_full[buffer] = stored_word_full;
    assign buffer_word_any[buffer] = stored_word_any;
    assign buffer_exclusive[buffer] = stored_exclusive;
    assign wb_valid[buffer] = stored_wb_valid;
    assign wb_tag[buffer] = stored_wb_tag;
    assign wb_set[buffer] = stored_wb_set;
  end

  always_comb begin
    fill_write = 1'b0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (fill_valid && fill_slot == 2'(buffer) && fill_op != purlin_pkg::FILL_OP_WB_ACK && buffer_state[buffer] == BUFFER_FILL) begin
        fill_write = 1'b1;
      end
    end
  end

  assign fill_buffer = fill_slot;
  assign fill_beat = fill_last;

  // Return a fill credit as each flit leaves the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= fill_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Snoop control

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_state <= SNOOP_IDLE;
      snoop_ready <= 1'b0;
      snp_credit <= 1'b0;
    end else begin
      snp_credit <= 1'b0;
      unique case (snoop_state)
        SNOOP_IDLE: begin
          snoop_ready <= 1'b0;
          if (snp_valid) begin
            snoop_state <= SNOOP_LOOKUP;
          end
        end
        SNOOP_LOOKUP: begin
          if (d_snoop_done) begin
            snoop_state <= d_snoop_data ? SNOOP_DATA : SNOOP_RESPOND;
          end
        end
        SNOOP_DATA: begin
          if (snoop_write && snoop_write_beat) begin
            snoop_state <= SNOOP_RESPOND;
          end
        end
        SNOOP_RESPOND: begin
          if (inv_count == '0) begin
            snoop_ready <= 1'b1;
          end
          if (send_start && send_class == 2'd3) begin
            snoop_state <= snoop_has_data ? SNOOP_SEND : SNOOP_IDLE;
            snp_credit <= !snoop_has_data;
          end
        end
        default: begin
          if (second_flit) begin
            snoop_state <= SNOOP_IDLE;
            snp_credit <= 1'b1;
          end
        end
      endcase
    end
    if (d_snoop_done) begin
      snoop_response <= d_snoop_response;
      snoop_has_data <= d_snoop_data;
      snoop_ctag <= hit_ctag;
    end
  end

  // ---------------------------------------------------------------------------
  // Invalidations toward the core, sent against invalidate credits

  logic inv_send;

  assign inv_send = inv_count != '0 && (inv_credits != 2'd0 || inv_credit_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_write_pointer <= '0;
      inv_read_pointer <= '0;
      inv_count <= '0;
      inv_credits <= 2'(purlin_pkg::INV_CREDITS);
      inv_credit_returned <= 1'b0;
      inv_valid <= 1'b0;
      inv_line <= '0;
    end else begin
      inv_credit_returned <= inv_credit;
      if (d_inv) begin
        inv_write_pointer <= inv_write_pointer + INV_INDEX_BITS'(1);
      end
      if (inv_send) begin
        inv_read_pointer <= inv_read_pointer + INV_INDEX_BITS'(1);
        inv_line <= inv_entry[inv_read_pointer];
      end
      inv_valid <= inv_send;
      inv_count <= inv_count + INV_COUNT_BITS'(d_inv) - INV_COUNT_BITS'(inv_send);
      inv_credits <= inv_credits - 2'(inv_send) + 2'(inv_credit_returned);
    end
    if (d_inv) begin
      inv_entry[inv_write_pointer] <= d_inv_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_fired <= 1'b0;
      err_inj_done <= 1'b0;
    end else begin
      err_inj_done <= 1'b0;
      if (cfg_inj_arm) begin
        inject_armed <= 1'b1;
      end else if (inject_fired) begin
        inject_armed <= 1'b0;
        err_inj_done <= 1'b1;
      end
      inject_fired <= !cfg_inj_arm && ((inject_data && data_we) || (inject_tag && row_write != 2'b00));
    end
    if (cfg_inj_arm) begin
      inject_kind <= cfg_inj_kind;
      inject_double <= cfg_inj_double;
      inject_lane_armed <= cfg_inj_lane;
      inject_pos0 <= cfg_inj_pos0;
      inject_pos1 <= cfg_inj_pos1;
    end
  end

  // ---------------------------------------------------------------------------
  // Error events, one per cycle. A tag event that meets a data event waits one edge.

  logic tag_event;

  assign tag_event = l_valid && d_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_kind <= '0;
      err_set <= '0;
      err_way <= '0;
      event_held <= 1'b0;
    end else begin
      err_valid <= data_event || event_held || tag_event;
      if (data_event) begin
        err_kind <= data_double_q ? purlin_pkg::ERR_DATA_UNCORRECTABLE : purlin_pkg::ERR_DATA_CORRECTED;
        err_set <= data_set_q;
        err_way <= data_way_q;
      end else if (event_held) begin
        err_kind <= event_held_kind;
        err_set <= event_held_set;
        err_way <= event_held_way;
      end else if (tag_event) begin
        err_kind <= d_event_kind;
        err_set <= l_operation.set;
        err_way <= d_event_way;
      end
      if (tag_event && (data_event || event_held)) begin
        event_held <= 1'b1;
        event_held_kind <= d_event_kind;
        event_held_set <= l_operation.set;
        event_held_way <= d_event_way;
      end else if (!data_event) begin
        event_held <= 1'b0;
      end
    end
  end

endmodule
