// Purlin-L2 testbench agents

package purlin_tb_pkg;

  import purlin_pkg::*;
  import purlin_ref_model::*;

  // Port bundles, sampled or driven once per cycle
  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic [7:0] id;
    logic [47:0] addr;
    logic [255:0] wdata;
    logic [31:0] be;
    logic [1:0] wtag;
  } core_req_t;

  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic [7:0] id;
    logic [255:0] data;
    logic [1:0] tag;
    logic last;
    logic err;
  } core_rsp_t;

  typedef struct packed {
    logic valid;
    logic [2:0] cls;
    logic [3:0] op;
    logic [7:0] txn;
    logic [41:0] addr;
    logic [255:0] data;
    logic [1:0] tag;
    logic poison;
    logic last;
  } flit_t;

  localparam int RX_DEPTH [4] = '{RX_FILL_DEPTH, RX_WBACK_DEPTH, RX_SNP_DEPTH, RX_CFG_DEPTH};

  // Random numbers that repeat for a seed in every simulator
  class bench_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next64());
      void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next64() % 64'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    function bit permille(int chance);
      return range(0, 999) < chance;
    endfunction

    function logic [255:0] beat();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

  // Random line value for another agent's store
  function automatic line_value_t random_value(bench_random rng);
    line_value_t value;
    value.data = {rng.beat(), rng.beat()};
    value.cap = rng.next64();
    value.poison = '0;
    value.unsure = '0;
    return value;
  endfunction

  //--------------------------------------------------------------------
  // Core side

  class core_item;
    logic [1:0] op;
    logic [47:0] addr;
    logic [255:0] wdata;
    logic [31:0] be;
    logic [1:0] wtag;
    logic [7:0] id;
    bit accepted;
    bit done;
    bit discarded;
    bit tag_error;
    longint accept_edge;
    longint first_edge;
    longint done_edge;
    logic err;
    logic [255:0] data [2];
    request_record record;

    function new(logic [1:0] request_op, logic [47:0] request_addr, logic [255:0] request_wdata,
                 logic [31:0] request_be, logic [1:0] request_wtag);
      op = request_op;
      addr = request_addr;
      wdata = request_wdata;
      be = request_be;
      wtag = request_wtag;
      accepted = 0;
      done = 0;
      discarded = 0;
      tag_error = 0;
      err = 0;
    endfunction

    function line_addr_t line();
      return addr[47:6];
    endfunction
  endclass

  class probe_check_item;
    core_item item;
    longint check_edge;
  endclass

  class core_agent;
    purlin_model model;
    bench_random rng;
    core_item queue[$];
    core_item current;
    core_item by_id[logic [7:0]];
    longint quarantine[logic [7:0]];
    bit l1[line_addr_t];
    bit locked[line_addr_t];
    probe_check_item probe_checks[$];
    int ready_percent;
    int gap_percent;
    int max_outstanding;
    logic [7:0] next_id;
    bit enabled;

    // Response channel state from the last edge
    core_item second_due;
    core_req_t last_request;
    core_rsp_t held_rsp;
    bit held;

    // Measurements
    int read_beats;
    int store_acks;
    longint first_read_beat_edge;
    longint last_read_beat_edge;
    longint first_ack_edge;
    longint last_ack_edge;
    bit measuring;
    longint last_activity_edge;
    int completed;
    int stalled_edges;
    int idle_edges;
    int gaps_reported;

    function new(purlin_model reference_model, bench_random random_source);
      model = reference_model;
      rng = random_source;
      ready_percent = 100;
      gap_percent = 0;
      max_outstanding = 48;
      next_id = 0;
      enabled = 0;
      held = 0;
      second_due = null;
      measuring = 0;
      completed = 0;
      last_activity_edge = 0;
    endfunction

    function void push(core_item item);
      queue.push_back(item);
    endfunction

    function int outstanding();
      return by_id.size();
    endfunction

    function bit idle();
      return queue.size() == 0 && current == null && by_id.size() == 0;
    endfunction

    function bit line_busy(line_addr_t line);
      foreach (by_id[id]) begin
        if (by_id[id].op != OP_PROBE && by_id[id].line() == line) return 1;
      end
      if (current != null) begin
        if (current.line() == line) return 1;
      end
      foreach (queue[i]) begin
        if (queue[i].line() == line) return 1;
      end
      return 0;
    endfunction

    function logic [7:0] allocate_id(longint edge_number);
      for (int tries = 0; tries < 256; tries++) begin
        logic [7:0] id;
        id = next_id;
        next_id++;
        if (by_id.exists(id)) continue;
        if (quarantine.exists(id)) begin
          if (quarantine[id] > edge_number) continue;
        end
        return id;
      end
      $display("BENCH FAIL no free request id");
      $finish;
      return 0;
    endfunction

    // Choose the request and response-ready values for the coming edge
    function void drive(longint edge_number, output core_req_t request, output logic rsp_ready);
      // Idle pins carry no meaning: leave the last request on them, or noise, or zeros
      case (rng.range(0, 2))
        0: request = '0;
        1: request = last_request;
        default: request = {1'b0, 2'(rng.range(0, 2)), 8'(rng.range(0, 255)), {rng.next64()}[47:0], rng.beat(),
                            {rng.next64()}[31:0], 2'(rng.range(0, 3))};
      endcase
      request.valid = 1'b0;
      rsp_ready = 1'b0;
      if (!enabled) return;
      if (current == null && queue.size() > 0 && by_id.size() < max_outstanding) begin
        if (!locked.exists(queue[0].line()) && !(gap_percent > 0 && rng.percent(gap_percent))) begin
          current = queue.pop_front();
          current.id = allocate_id(edge_number);
        end
      end
      if (current != null) begin
        request.valid = 1'b1;
        request.op = current.op;
        request.id = current.id;
        request.addr = current.addr;
        request.wdata = current.wdata;
        request.be = current.be;
        request.wtag = current.wtag;
        last_request = request;
      end
      rsp_ready = rng.percent(ready_percent);
    endfunction

    // Lines given up and responses taken at this edge
    function void observe_outputs(longint edge_number, core_rsp_t rsp, logic rsp_ready, logic inv_valid,
                                  line_addr_t inv_addr);
      if (inv_valid) begin
        model.core_inv(inv_addr);
        if (l1.exists(inv_addr)) l1.delete(inv_addr);
        foreach (by_id[id]) begin
          if (by_id[id].op == OP_READ && by_id[id].line() == inv_addr) by_id[id].record.invalidated = 1;
        end
        last_activity_edge = edge_number;
      end

      // Valid must hold, with the same content, until the core takes it
      if (held) begin
        if (!rsp.valid) model.fail("core_rsp_valid dropped before the core accepted the response");
        else if (rsp !== held_rsp) model.fail("core response changed while waiting for core_rsp_ready");
      end
      held = rsp.valid && !rsp_ready;
      held_rsp = rsp;

      if (rsp.valid && rsp_ready) begin
        last_activity_edge = edge_number;
        take_response(edge_number, rsp);
      end
    endfunction

    function void take_response(longint edge_number, core_rsp_t rsp);
      core_item item;
      if (!by_id.exists(rsp.id)) begin
        model.fail($sformatf("response id %02h op %0d matches no outstanding request", rsp.id, rsp.op));
        return;
      end
      item = by_id[rsp.id];
      if (second_due != null && second_due != item) begin
        model.fail($sformatf("response id %02h between the two beats of read id %02h", rsp.id, second_due.id));
        second_due = null;
      end
      if (rsp.op !== item.op) begin
        model.fail($sformatf("response id %02h has op %0d for a request of op %0d", rsp.id, rsp.op, item.op));
      end
      case (item.op)
        OP_READ: begin
          int index;
          index = item.record.beats_seen;
          item.data[index] = rsp.data;
          if (rsp.last !== (index == 1)) model.fail($sformatf("read id %02h beat %0d has last %0b", rsp.id, index, rsp.last));
          model.read_beat(item.record, index, rsp.data, rsp.tag, rsp.err);
          item.err = item.err | rsp.err;
          item.record.beats_seen++;
          read_beats++;
          if (measuring) begin
            if (first_read_beat_edge < 0) first_read_beat_edge = edge_number;
            else if (edge_number - last_read_beat_edge > 1 && gaps_reported < 5) begin
              $display("workload: no read beat on the %0d edges before edge %0d", edge_number - last_read_beat_edge - 1, edge_number);
              gaps_reported++;
            end
            last_read_beat_edge = edge_number;
          end
          if (index == 0) begin
            item.first_edge = edge_number;
            second_due = item;
          end else begin
            second_due = null;
            if (!item.record.invalidated && !item.err) l1[item.line()] = 1;
            finish(item, edge_number);
          end
        end
        OP_WRITE: begin
          if (rsp.last !== 1'b1) model.fail($sformatf("store ack id %02h without last", rsp.id));
          if (rsp.data !== '0 || rsp.tag !== '0) model.fail($sformatf("store ack id %02h with nonzero data or tags", rsp.id));
          item.first_edge = edge_number;
          item.err = rsp.err;
          model.write_ack(item.record, rsp.err);
          store_acks++;
          if (measuring) begin
            if (first_ack_edge < 0) first_ack_edge = edge_number;
            else if (edge_number - last_ack_edge > 1 && gaps_reported < 5) begin
              $display("workload: no store acknowledgement on the %0d edges before edge %0d", edge_number - last_ack_edge - 1, edge_number);
              gaps_reported++;
            end
            last_ack_edge = edge_number;
          end
          finish(item, edge_number);
        end
        OP_PROBE: begin
          probe_check_item check;
          if (rsp.last !== 1'b1) model.fail($sformatf("probe result id %02h without last", rsp.id));
          if (rsp.tag !== '0) model.fail($sformatf("probe result id %02h with nonzero tags", rsp.id));
          item.first_edge = edge_number;
          item.data[0] = rsp.data;
          item.err = rsp.err;
          check = new();
          check.item = item;
          check.check_edge = edge_number + 32;
          probe_checks.push_back(check);
          finish(item, edge_number);
        end
        default: model.fail($sformatf("response id %02h with op 3", rsp.id));
      endcase
    endfunction

    function void finish(core_item item, longint edge_number);
      item.done = 1;
      item.done_edge = edge_number;
      model.request_done(item.record);
      by_id.delete(item.id);
      completed++;
    endfunction

    // Requests accepted at this edge
    function void observe_inputs(longint edge_number, core_req_t request, logic req_ready);
      if (request.valid && !req_ready) stalled_edges++;
      if (!request.valid && measuring) idle_edges++;
      if (request.valid && req_ready) begin
        current.accepted = 1;
        current.accept_edge = edge_number;
        current.record = model.accept(current.op, current.id, current.addr, current.wdata, current.be, current.wtag);
        current.record.tag_error = current.tag_error;
        by_id[current.id] = current;
        current = null;
        last_activity_edge = edge_number;
      end
      while (probe_checks.size() > 0) begin
        probe_check_item check;
        if (probe_checks[0].check_edge > edge_number) break;
        check = probe_checks.pop_front();
        model.probe_check(check.item.record, check.item.data[0], check.item.err, check.item.accept_edge);
      end
    endfunction

    function void dump();
      foreach (by_id[id]) begin
        $display("  core: id %02h op %0d %s accepted at edge %0d, %0d beats seen", id, by_id[id].op,
                 model.hex_line(by_id[id].line()), by_id[id].accept_edge,
                 by_id[id].record == null ? 0 : by_id[id].record.beats_seen);
      end
      if (current != null) $display("  core: driving op %0d %s", current.op, model.hex_line(current.line()));
      $display("  core: %0d queued", queue.size());
    endfunction

    // Reset of the L2: nothing outstanding will be answered
    function void l2_reset(longint edge_number);
      foreach (by_id[id]) begin
        by_id[id].discarded = 1;
        by_id[id].done = 1;
        quarantine[id] = edge_number + 2000;
      end
      by_id.delete();
      if (current != null) begin
        current.discarded = 1;
        current.done = 1;
        current = null;
      end
      foreach (queue[i]) begin
        queue[i].discarded = 1;
        queue[i].done = 1;
      end
      queue.delete();
      l1.delete();
      locked.delete();
      probe_checks.delete();
      second_due = null;
      held = 0;
    endfunction
  endclass

  //--------------------------------------------------------------------
  // Home node and mesh stop

  class mesh_message;
    logic [2:0] cls;
    logic [3:0] op;
    logic [7:0] txn;
    line_addr_t line;
    line_value_t value;
    logic [63:0] data;
    int flits;
    longint deliver_edge;
  endclass

  class home_request;
    logic [3:0] op;
    logic [7:0] txn;
    line_addr_t line;
    longint ready_edge;
  endclass

  // A message toward the L2, one or two flits
  class rx_message;
    flit_t flits [2];
    int count;
    int sent;
    longint ready_edge;
    line_addr_t line;
  endclass

  class snoop_record;
    line_addr_t line;
    logic [3:0] op;
    logic [7:0] txn;
    bit foreign;
    bit delivered;
    longint delivered_edge;
    bit waiting_wb;
    bit resolved;
  endclass

  class cfg_record;
    logic [3:0] op;
    logic [7:0] index;
    logic [63:0] value;
    logic [7:0] txn;
    bit delivered;
    bit answered;
    int order;
    logic [63:0] answer;
  endclass

  class message_fifo;
    mesh_message items[$];
    longint last_edge;

    function bit due(longint edge_number);
      if (items.size() == 0) return 0;
      return items[0].deliver_edge <= edge_number;
    endfunction
  endclass

  class home_agent;
    purlin_model model;
    bench_random rng;
    core_agent core;

    // Link
    logic rx_active;
    logic rx_active_prev;
    int link_state;
    longint link_timer;
    longint grant_edge;
    longint down_edge;
    longint tx_rise_edge;
    bit tx_active_prev;
    bit rx_low_since_reset_end;
    bit reset_active;
    bit drop_until_tx_low;
    longint reset_end_edge;

    // Credits toward the mesh (ours to give) and from the L2 (ours to spend)
    int credit_limit [5];
    int grant_pending [5];
    int absorb [5];
    int tx_avail [5];
    int rx_avail [4];

    // Timing of the mesh and the home
    int latency_min [5];
    int latency_max [5];
    int service_min;
    int service_max;
    int wback_min;
    int wback_max;
    int fill_e_percent;
    int snoop_permille;
    int snoop_invalid_percent;
    int foreign_percent;
    int fill_gap_percent;
    int snoop_on_request_percent;
    int burst_percent;
    int snoop_on_victim_percent;
    int late_percent;
    bit starve_requests;
    bit hold_fills;

    // Queues
    message_fifo mesh [5];
    home_request requests[$];
    rx_message fill_q[$];
    rx_message wback_q[$];
    rx_message snoop_q[$];
    rx_message cfg_q[$];
    rx_message late_q[$];
    rx_message fill_current;
    snoop_record snoops[logic [7:0]];
    cfg_record cfgs[logic [7:0]];
    logic [7:0] next_snoop_txn;
    logic [7:0] next_cfg_txn;
    int cfg_order;
    int busy[line_addr_t];
    logic [7:0] fill_txn[line_addr_t];
    int acks_owed;
    int home_wb_unacked[line_addr_t];
    longint wback_delivered_edge[line_addr_t];
    line_addr_t touched[$];
    bit touched_set[line_addr_t];
    line_addr_t snoop_pool[$];

    // Port assembly of two-flit messages
    bit expecting_second;
    flit_t first_flit;

    longint last_activity_edge;
    int stat_late;
    int stat_stray;

    function new(purlin_model reference_model, bench_random random_source, core_agent core_side);
      model = reference_model;
      rng = random_source;
      core = core_side;
      rx_active = 0;
      rx_active_prev = 0;
      link_state = 0;
      tx_active_prev = 0;
      rx_low_since_reset_end = 0;
      reset_active = 1;
      reset_end_edge = 0;
      drop_until_tx_low = 0;
      for (int c = 0; c < 5; c++) begin
        mesh[c] = new();
        mesh[c].last_edge = 0;
        credit_limit[c] = (c == 2 || c == 3) ? 2 : 1;
        grant_pending[c] = 0;
        absorb[c] = 0;
        tx_avail[c] = 0;
        latency_min[c] = 1;
        latency_max[c] = 6;
      end
      for (int c = 0; c < 4; c++) rx_avail[c] = 0;
      service_min = 1;
      service_max = 8;
      wback_min = 1;
      wback_max = 10;
      fill_e_percent = 50;
      snoop_permille = 0;
      snoop_invalid_percent = 50;
      foreign_percent = 0;
      fill_gap_percent = 10;
      snoop_on_request_percent = 0;
      burst_percent = 20;
      snoop_on_victim_percent = 0;
      late_percent = 0;
      starve_requests = 0;
      hold_fills = 0;
      next_snoop_txn = 8'h40;
      next_cfg_txn = 8'h10;
      cfg_order = 0;
      expecting_second = 0;
      acks_owed = 0;
      fill_current = null;
      last_activity_edge = 0;
      stat_late = 0;
      stat_stray = 0;
    endfunction

    function bit link_up();
      return link_state == 2;
    endfunction

    function void touch(line_addr_t line);
      if (!touched_set.exists(line)) begin
        touched_set[line] = 1;
        touched.push_back(line);
      end
    endfunction

    function bit idle();
      if (requests.size() != 0 || fill_q.size() != 0 || wback_q.size() != 0 || snoop_q.size() != 0) return 0;
      if (cfg_q.size() != 0 || fill_current != null || snoops.size() != 0 || cfgs.size() != 0) return 0;
      if (busy.size() != 0) return 0;
      for (int c = 0; c < 5; c++) begin
        message_fifo fifo;
        fifo = mesh[c];
        if (fifo.items.size() != 0) return 0;
      end
      return 1;
    endfunction

    //------------------------------------------------------------------
    // Work of the home, once per cycle before driving

    function void step(longint edge_number, logic tx_active);
      // Bring the link up and down
      case (link_state)
        0: begin
          rx_active = 0;

          // The L2's outputs mean nothing until the synchronizer has passed reset on
          if (tx_active && !reset_active && edge_number > reset_end_edge + 3) begin
            link_state = 1;
            link_timer = edge_number + rng.range(1, 6);
          end
        end
        1: begin
          if (!tx_active) link_state = 0;
          else if (edge_number >= link_timer) begin
            rx_active = 1;
            link_state = 2;
            grant_edge = edge_number + rng.range(1, 3);
            for (int c = 0; c < 5; c++) begin
              grant_pending[c] = credit_limit[c];
              absorb[c] = 0;
            end
          end
        end
        2: ;
        4: begin
          rx_active = 0;
          if (drop_until_tx_low && !tx_active) begin
            drop_until_tx_low = 0;
            link_state = 0;
          end
        end
        3: begin
          if (edge_number >= link_timer && late_q.size() == 0) begin
            rx_active = 0;
            link_state = 0;
          end
        end
        default: ;
      endcase
      if (!link_up()) return;

      // Deliver what the mesh has carried
      for (int c = 0; c < 5; c++) begin
        message_fifo fifo;
        fifo = mesh[c];
        while (fifo.due(edge_number)) begin
          mesh_message message;
          message = fifo.items.pop_front();
          deliver(message, edge_number);
        end
      end

      // Serve one request whose line is free
      if (!hold_fills) begin
        foreach (requests[i]) begin
          bit earlier;
          earlier = 0;
          for (int j = 0; j < i; j++) begin
            if (requests[j].line == requests[i].line) earlier = 1;
          end
          if (!earlier && requests[i].ready_edge <= edge_number && !busy.exists(requests[i].line)) begin
            serve(requests[i], edge_number);
            requests.delete(i);
            break;
          end
        end
      end

      // Snoops from another agent
      if (snoop_permille > 0 && snoops.size() < 6 && rng.permille(snoop_permille)) begin
        if (rng.percent(burst_percent)) snoop_burst();
        else random_snoop(edge_number);
      end
    endfunction

    function void serve(home_request request, longint edge_number);
      rx_message message;
      line_value_t value;
      logic [3:0] op;
      void'(model.get(request.line));
      value = model.memory[request.line];
      op = (request.op == MSG_READ_UNIQUE || rng.percent(fill_e_percent)) ? MSG_FILL_E : MSG_FILL_S;
      message = new();
      message.count = 2;
      message.sent = 0;
      message.line = request.line;
      for (int beat = 0; beat < 2; beat++) begin
        message.flits[beat] = '0;
        message.flits[beat].valid = 1'b1;
        message.flits[beat].cls = RX_FILL;
        message.flits[beat].op = op;
        message.flits[beat].txn = request.txn;
        message.flits[beat].addr = request.line;
        message.flits[beat].data = value.data[256*beat +: 256];
        message.flits[beat].tag = value.cap[2*beat +: 2];
        message.flits[beat].poison = |value.poison[4*beat +: 4];
        message.flits[beat].last = (beat == 1);
      end
      fill_q.push_back(message);
      busy[request.line] = 1;
      fill_txn[request.line] = request.txn;
      acks_owed++;
    endfunction

    function bit snoop_allowed(line_addr_t line, bit foreign);
      if (busy.exists(line)) return 0;
      if (core.locked.exists(line)) return 0;
      if (foreign && core.line_busy(line)) return 0;
      return 1;
    endfunction

    function bit snoop_now(line_addr_t line, logic [3:0] op, bit foreign);
      rx_message message;
      snoop_record snoop;
      if (!link_up() || !snoop_allowed(line, foreign)) return 0;
      next_snoop_txn = 8'(rng.range(0, 255));
      while (snoops.exists(next_snoop_txn)) next_snoop_txn++;
      snoop = new();
      snoop.line = line;
      snoop.op = op;
      snoop.txn = next_snoop_txn;
      snoop.foreign = foreign && (op == MSG_SNP_INVALID);
      snoop.delivered = 0;
      snoop.waiting_wb = 0;
      snoop.resolved = 0;
      snoops[snoop.txn] = snoop;
      next_snoop_txn++;
      message = new();
      message.count = 1;
      message.sent = 0;
      message.line = line;
      message.flits[0] = '0;
      message.flits[0].valid = 1'b1;
      message.flits[0].cls = RX_SNP;
      message.flits[0].op = op;
      message.flits[0].txn = snoop.txn;
      message.flits[0].addr = line;
      message.flits[0].last = 1'b1;
      snoop_q.push_back(message);
      busy[line] = 2;
      if (snoop.foreign) core.locked[line] = 1;
      return 1;
    endfunction

    // Snoops to several lines of one bank, one after another
    function void snoop_burst();
      int bank;
      int sent;
      int start;
      if (touched.size() == 0) return;
      bank = rng.range(0, 7);
      sent = 0;
      start = rng.range(0, touched.size() - 1);
      for (int i = 0; i < touched.size() && sent < 3; i++) begin
        line_addr_t line;
        line = touched[(start + i) % touched.size()];
        if (bank_of(line) == 3'(bank)) begin
          if (snoop_now(line, rng.percent(snoop_invalid_percent) ? MSG_SNP_INVALID : MSG_SNP_SHARED, 0)) sent++;
        end
      end
    endfunction

    function void random_snoop(longint edge_number);
      line_addr_t line;
      logic [3:0] op;
      bit foreign;
      if (snoop_pool.size() > 0) line = snoop_pool[rng.range(0, snoop_pool.size() - 1)];
      else if (touched.size() > 0) line = touched[rng.range(0, touched.size() - 1)];
      else return;
      op = rng.percent(snoop_invalid_percent) ? MSG_SNP_INVALID : MSG_SNP_SHARED;
      foreign = (op == MSG_SNP_INVALID) && rng.percent(foreign_percent);
      void'(snoop_now(line, op, foreign));
    endfunction

    function bit cfg_send(logic [3:0] op, logic [7:0] index, logic [63:0] value, output cfg_record record);
      rx_message message;
      record = null;
      if (cfgs.size() >= 8) return 0;
      next_cfg_txn = 8'(rng.range(0, 255));
      while (cfgs.exists(next_cfg_txn)) next_cfg_txn++;
      record = new();
      record.op = op;
      record.index = index;
      record.value = value;
      record.txn = next_cfg_txn;
      record.delivered = 0;
      record.answered = 0;
      cfgs[record.txn] = record;
      next_cfg_txn++;
      message = new();
      message.count = 1;
      message.sent = 0;
      message.flits[0] = '0;
      message.flits[0].valid = 1'b1;
      message.flits[0].cls = RX_CFG;
      message.flits[0].op = op;
      message.flits[0].txn = record.txn;
      message.flits[0].addr = {34'b0, index};
      message.flits[0].data = {192'b0, value};
      message.flits[0].last = 1'b1;
      cfg_q.push_back(message);
      return 1;
    endfunction

    // A fill or WbAck that names no transaction of this L2: dropped, its credit returned.
    // A lone fill is its first flit alone, without last.
    function void stray(bit fill, bit named = 0, logic [7:0] txn = 8'h00, bit lone = 0);
      rx_message message;
      message = new();
      message.sent = 0;
      message.ready_edge = 0;
      message.count = (fill && !lone) ? 2 : 1;
      for (int beat = 0; beat < message.count; beat++) begin
        message.flits[beat] = '0;
        message.flits[beat].valid = 1'b1;
        message.flits[beat].cls = fill ? RX_FILL : RX_WBACK;
        message.flits[beat].op = fill ? MSG_FILL_E : MSG_WB_ACK;
        message.flits[beat].txn = named ? txn : {3'b000, 3'(rng.range(0, 7)), 2'b11};
        message.flits[beat].addr = {rng.next64()}[41:0];
        message.flits[beat].data = rng.beat();
        message.flits[beat].last = (beat == message.count - 1) && !(fill && lone);
      end
      if (fill) fill_q.push_back(message);
      else wback_q.push_back(message);
      stat_stray++;
    endfunction

    // Change the credits held by the L2 in a class; fewer are taken back by not returning some
    function void set_credit_limit(int cls, int credits);
      if (link_state == 2) begin
        if (credits > credit_limit[cls]) grant_pending[cls] += credits - credit_limit[cls];
        else absorb[cls] += credit_limit[cls] - credits;
      end
      credit_limit[cls] = credits;
    endfunction

    // A message reaches the home
    function void deliver(mesh_message message, longint edge_number);
      for (int flit = 0; flit < message.flits; flit++) begin
        if (absorb[message.cls] > 0) absorb[message.cls]--;
        else grant_pending[message.cls]++;
      end
      last_activity_edge = edge_number;
      case (message.cls)
        TX_REQ: begin
          home_request request;
          request = new();
          request.op = message.op;
          request.txn = message.txn;
          request.line = message.line;
          request.ready_edge = edge_number + rng.range(service_min, service_max);
          requests.push_back(request);

          // Another agent's snoop that crosses this request
          if (rng.percent(snoop_on_request_percent)) void'(snoop_now(message.line, rng.percent(50) ? MSG_SNP_INVALID : MSG_SNP_SHARED, 0));
        end
        TX_ACK: begin
          if (busy.exists(message.line) && fill_txn.exists(message.line)) begin
            if (busy[message.line] == 1 && fill_txn[message.line] == message.txn) begin
              busy.delete(message.line);
              acks_owed--;
            end
          end
        end
        TX_WB: begin
          rx_message ack;
          model.memory[message.line] = message.value;
          if (!home_wb_unacked.exists(message.line)) home_wb_unacked[message.line] = 0;
          home_wb_unacked[message.line]++;
          ack = new();
          ack.count = 1;
          ack.sent = 0;
          ack.line = message.line;
          ack.ready_edge = edge_number + rng.range(wback_min, wback_max);
          ack.flits[0] = '0;
          ack.flits[0].valid = 1'b1;
          ack.flits[0].cls = RX_WBACK;
          ack.flits[0].op = MSG_WB_ACK;
          ack.flits[0].txn = message.txn;
          ack.flits[0].addr = message.line;
          ack.flits[0].last = 1'b1;
          wback_q.push_back(ack);
          foreach (snoops[txn]) begin
            if (snoops[txn].line == message.line && snoops[txn].waiting_wb) resolve(snoops[txn]);
          end
        end
        TX_SRSP: begin
          snoop_record snoop;
          if (!snoops.exists(message.txn)) return;
          snoop = snoops[message.txn];
          case (message.op)
            MSG_SNP_RESP_DATA_I, MSG_SNP_RESP_DATA_S: begin
              model.memory[message.line] = message.value;
              resolve(snoop);
            end
            MSG_SNP_RESP_WB: begin
              bit have_data;
              have_data = 0;
              if (home_wb_unacked.exists(snoop.line)) have_data = home_wb_unacked[snoop.line] > 0;
              if (wback_delivered_edge.exists(snoop.line)) begin
                if (wback_delivered_edge[snoop.line] >= snoop.delivered_edge - 8) have_data = 1;
              end
              if (have_data) resolve(snoop);
              else snoop.waiting_wb = 1;
            end
            default: resolve(snoop);
          endcase
        end
        default: ;
      endcase
    endfunction

    function void resolve(snoop_record snoop);
      snoop.resolved = 1;
      snoops.delete(snoop.txn);
      if (busy.exists(snoop.line)) begin
        if (busy[snoop.line] == 2) busy.delete(snoop.line);
      end
      if (snoop.foreign) begin
        model.foreign_write(snoop.line, random_value(rng));
        core.locked.delete(snoop.line);
      end
    endfunction

    //------------------------------------------------------------------
    // Inputs of the L2 for the coming edge

    function void drive(longint edge_number, logic tx_active, output flit_t flit, output logic [4:0] credit,
                        output logic active);
      rx_message choice;
      int choices [$];
      flit = '0;
      credit = '0;
      rx_active_prev = rx_active;
      step(edge_number, tx_active);
      active = rx_active;

      // Late flits from before a reset, while the link is down
      if (link_state == 3 && late_q.size() > 0 && rng.percent(30)) begin
        rx_message late;
        late = late_q[0];
        flit = late.flits[late.sent];
        late.sent++;
        if (late.sent == late.count) void'(late_q.pop_front());
        stat_late++;
        return;
      end
      if (!link_up()) return;

      // Credit pulses toward the L2, from a few edges after the link came up
      for (int c = 0; c < 5; c++) begin
        if (edge_number >= grant_edge && grant_pending[c] > 0 && !(c == TX_REQ && starve_requests && acks_owed > 0)) begin
          credit[c] = 1'b1;
          grant_pending[c]--;
        end
      end

      // One flit of a class that holds a credit
      if (fill_current != null && rx_avail[RX_FILL] > 0 && !rng.percent(fill_gap_percent)) choices.push_back(0);
      else begin
        if (rx_avail[RX_FILL] > 0 && (fill_current != null || fill_q.size() > 0)) choices.push_back(0);
        if (rx_avail[RX_WBACK] > 0 && wback_q.size() > 0) begin
          if (wback_q[0].ready_edge <= edge_number) choices.push_back(1);
        end
        if (rx_avail[RX_SNP] > 0 && snoop_q.size() > 0) choices.push_back(2);
        if (rx_avail[RX_CFG] > 0 && cfg_q.size() > 0) choices.push_back(3);
      end
      if (choices.size() == 0) return;
      case (choices[rng.range(0, choices.size() - 1)])
        0: begin
          if (fill_current == null) fill_current = fill_q.pop_front();
          choice = fill_current;
        end
        1: choice = wback_q.pop_front();
        2: choice = snoop_q.pop_front();
        default: choice = cfg_q.pop_front();
      endcase
      flit = choice.flits[choice.sent];
      choice.sent++;
      if (choice == fill_current && choice.sent == choice.count) fill_current = null;
      rx_avail[flit.cls]--;
    endfunction

    // Flits delivered to the L2 and credits given at this edge
    function void observe_inputs(longint edge_number, flit_t flit, logic [4:0] credit);
      for (int c = 0; c < 5; c++) begin
        if (credit[c]) tx_avail[c]++;
      end
      if (!flit.valid || !link_up()) return;
      last_activity_edge = edge_number;
      case (flit.cls)
        RX_FILL: begin
          if (int'(flit.txn[1:0]) >= LINE_BUFFERS || !model.read_by_txn.exists(flit.txn)) return;
          if (flit.last) model.rx_fill(flit.txn, flit.addr, flit.op);
          if (flit.last && flit.poison) begin
            line_state state;
            line_value_t value;
            state = model.get(flit.addr);
            value = state.current();
            value.poison[7:4] = 4'hF;
            state.versions[state.last - state.first] = value;
          end
          if (!flit.last && flit.poison) begin
            line_state state;
            line_value_t value;
            state = model.get(flit.addr);
            value = state.current();
            value.poison[3:0] = 4'hF;
            state.versions[state.last - state.first] = value;
          end
        end
        RX_WBACK: begin
          line_addr_t line;
          if (int'(flit.txn[1:0]) >= LINE_BUFFERS || !model.writeback_by_txn.exists(flit.txn)) return;
          line = flit.addr;
          model.rx_writeback_ack(flit.txn);
          if (home_wb_unacked.exists(line)) home_wb_unacked[line]--;
          wback_delivered_edge[line] = edge_number;
        end
        RX_SNP: begin
          model.rx_snoop(flit.op, flit.txn, flit.addr);
          if (snoops.exists(flit.txn)) begin
            snoops[flit.txn].delivered = 1;
            snoops[flit.txn].delivered_edge = edge_number;
          end
        end
        RX_CFG: begin
          if (cfgs.exists(flit.txn)) begin
            cfgs[flit.txn].delivered = 1;
            cfgs[flit.txn].order = cfg_order++;
            if (flit.op == MSG_CFG_WRITE) model.cfg_write(flit.addr[7:0], flit.data[63:0]);
          end
        end
        default: ;
      endcase
    endfunction

    //------------------------------------------------------------------
    // Outputs of the L2 at this edge

    function void observe_outputs(longint edge_number, flit_t flit, logic [3:0] rx_credit, logic tx_active,
                                  bit checking);
      bit was_up;
      was_up = (link_state == 2) && rx_active_prev;

      // Flits and credits already on their way when the link dropped
      if (link_state == 4 && edge_number <= down_edge + 2) was_up = 1;

      // Link-active rules
      if (checking) begin
        if (tx_active && !tx_active_prev && !rx_low_since_reset_end) begin
          model.fail("mesh_tx_active rose before mesh_rx_active was seen low after reset");
        end
        if (tx_active && !tx_active_prev && edge_number < reset_end_edge + 64) begin
          model.fail("mesh_tx_active rose before the banks could have written their 64 tag rows");
        end
        // A reset shorter than the synchronizer's delay reaches the port registers after rst_n has risen
        if (!tx_active && tx_active_prev && !reset_active && edge_number > reset_end_edge + 3) begin
          model.fail("mesh_tx_active fell without a reset");
        end
      end
      if (tx_active && !tx_active_prev) tx_rise_edge = edge_number;
      tx_active_prev = tx_active;
      if (!reset_active && !rx_active) rx_low_since_reset_end = 1;
      if (!checking) return;

      // Credits returned by the L2
      for (int c = 0; c < 4; c++) begin
        if (rx_credit[c]) begin
          if (!was_up) model.fail($sformatf("mesh_rx_credit[%0d] pulsed while the link is down", c));
          else begin
            rx_avail[c]++;
            if (rx_avail[c] > RX_DEPTH[c]) model.fail($sformatf("mesh_rx_credit[%0d]: %0d credits granted, depth is %0d", c, rx_avail[c], RX_DEPTH[c]));
          end
        end
      end

      // Flits toward the mesh; after a fatal link error a message may stop after its first flit
      if (expecting_second && link_state == 4 && !flit.valid) expecting_second = 0;
      if (expecting_second) begin
        expecting_second = 0;
        if (!flit.valid) model.fail($sformatf("second flit of class %0d txn %02h not on the next edge", first_flit.cls, first_flit.txn));
        else if (flit.cls !== first_flit.cls || flit.op !== first_flit.op || flit.txn !== first_flit.txn || flit.addr !== first_flit.addr) begin
          model.fail($sformatf("second flit (class %0d op %0d txn %02h) does not continue class %0d op %0d txn %02h",
                               flit.cls, flit.op, flit.txn, first_flit.cls, first_flit.op, first_flit.txn));
        end else begin
          if (flit.last !== 1'b1) model.fail("second flit without last");
          tx_avail[flit.cls]--;
          message_done(edge_number, first_flit, flit);
          return;
        end
      end
      if (!flit.valid) return;
      last_activity_edge = edge_number;
      if (!was_up || !tx_active) begin
        model.fail($sformatf("flit of class %0d sent while the link is down", flit.cls));
        return;
      end
      if (flit.cls > TX_CFG) begin
        model.fail($sformatf("flit of class %0d", flit.cls));
        return;
      end
      if (flit.cls == TX_WB || (flit.cls == TX_SRSP && (flit.op == MSG_SNP_RESP_DATA_I || flit.op == MSG_SNP_RESP_DATA_S))) begin
        if (tx_avail[flit.cls] < 2) model.fail($sformatf("two-flit message of class %0d started with %0d credits", flit.cls, tx_avail[flit.cls]));
        if (flit.last !== 1'b0) model.fail($sformatf("first flit of class %0d has last set", flit.cls));
        tx_avail[flit.cls]--;
        expecting_second = 1;
        first_flit = flit;
        return;
      end
      if (tx_avail[flit.cls] < 1) model.fail($sformatf("flit of class %0d sent without a credit", flit.cls));
      if (flit.last !== 1'b1) model.fail($sformatf("single flit of class %0d without last", flit.cls));
      tx_avail[flit.cls]--;
      message_done(edge_number, flit, flit);
    endfunction

    // A whole message left the L2: check it, then put it into the mesh
    function void message_done(longint edge_number, flit_t first, flit_t second);
      mesh_message message;
      message_fifo fifo;
      message = new();
      message.cls = first.cls;
      message.op = first.op;
      message.txn = first.txn;
      message.line = first.addr;
      message.flits = (first === second) ? 1 : 2;
      message.data = first.data[63:0];
      message.value.data = {second.data, first.data};
      message.value.cap = {second.tag, first.tag};
      message.value.poison = {{4{second.poison}}, {4{first.poison}}};
      message.value.unsure = '0;
      case (first.cls)
        TX_REQ: begin
          model.tx_request(first.op, first.txn, first.addr);
          touch(first.addr);
        end
        TX_ACK: begin
          if (first.op !== MSG_COMP_ACK) model.fail($sformatf("ACK class opcode %0d", first.op));
          model.tx_comp_ack(first.txn, first.addr);
        end
        TX_WB: begin
          if (first.op !== MSG_WRITE_BACK) model.fail($sformatf("WB class opcode %0d", first.op));
          if (core.l1.exists(first.addr)) model.fail($sformatf("write-back of %s while the core's L1 holds it (no core_inv)", model.hex_line(first.addr)));
          model.tx_writeback(first.txn, first.addr, message.value);
        end
        TX_SRSP: begin
          model.tx_snoop_response(first.op, first.txn, first.addr, message.value, core.l1.exists(first.addr));
        end
        TX_CFG: begin
          cfg_record record;
          record = null;
          if (cfgs.exists(first.txn)) record = cfgs[first.txn];
          if (record == null) model.fail($sformatf("configuration answer txn %02h matches no packet waiting for one (answered twice?)", first.txn));
          else if (!record.delivered) model.fail($sformatf("configuration answer txn %02h before its packet", first.txn));
          else begin
            if (record.op == MSG_CFG_READ && first.op !== MSG_CFG_READ_DATA) model.fail("CfgRead answered without CfgReadData");
            if (record.op == MSG_CFG_WRITE && first.op !== MSG_CFG_WRITE_ACK) model.fail("CfgWrite answered without CfgWriteAck");
            if (record.op == MSG_CFG_READ) model.cfg_read_data(record.index, first.data[63:0]);
            if (record.op == MSG_CFG_WRITE && first.data[63:0] !== record.value) begin
              model.fail($sformatf("CfgWriteAck txn %02h carries %016h, the written value was %016h", first.txn, first.data[63:0], record.value));
            end
            if (first.addr[41:8] !== '0 || first.data[255:64] !== '0 || first.tag !== '0 || first.poison !== 1'b0) begin
              model.fail($sformatf("configuration answer txn %02h has nonzero bits beyond the index and the value", first.txn));
            end
            if (first.addr[7:0] !== record.index) model.fail($sformatf("configuration answer txn %02h names register %02h, the packet named %02h", first.txn, first.addr[7:0], record.index));
            foreach (cfgs[txn]) begin
              if (cfgs[txn].delivered && cfgs[txn].order < record.order) model.fail($sformatf("configuration answer txn %02h overtook txn %02h", first.txn, txn));
            end
            record.answer = first.data[63:0];
            record.answered = 1;
            cfgs.delete(first.txn);
          end
        end
        default: ;
      endcase
      message.deliver_edge = edge_number + rng.range(latency_min[first.cls], latency_max[first.cls]);
      fifo = mesh[first.cls];
      if (message.deliver_edge < fifo.last_edge) message.deliver_edge = fifo.last_edge;
      fifo.last_edge = message.deliver_edge;
      fifo.items.push_back(message);
    endfunction

    //------------------------------------------------------------------
    // Reset of the L2: the mesh stop finishes what it holds and drops the rest

    function void l2_reset(longint edge_number);
      // Take in what already left the L2
      for (int c = 0; c < 5; c++) begin
        message_fifo fifo;
        fifo = mesh[c];
        while (fifo.items.size() > 0) begin
          mesh_message message;
          message = fifo.items.pop_front();
          if (message.cls == TX_WB) model.memory[message.line] = message.value;
          if (message.cls == TX_SRSP && (message.op == MSG_SNP_RESP_DATA_I || message.op == MSG_SNP_RESP_DATA_S)) begin
            model.memory[message.line] = message.value;
          end
        end
        fifo.last_edge = 0;
        grant_pending[c] = 0;
        tx_avail[c] = 0;
      end

      // Keep some old flits to drive while the link is down
      late_q.delete();
      if (late_percent > 0) begin
        if (fill_current != null) late_q.push_back(fill_current);
        foreach (fill_q[i]) if (rng.percent(late_percent)) late_q.push_back(fill_q[i]);
        foreach (wback_q[i]) if (rng.percent(late_percent)) late_q.push_back(wback_q[i]);
        foreach (snoop_q[i]) if (rng.percent(late_percent)) late_q.push_back(snoop_q[i]);
        foreach (late_q[i]) late_q[i].sent = 0;
        foreach (requests[i]) begin
          if (rng.percent(late_percent)) begin
            serve(requests[i], edge_number);
            late_q.push_back(fill_q.pop_back());
          end
        end
        begin
          line_addr_t line;
          if (touched.size() > 0) begin
            line = touched[rng.range(0, touched.size() - 1)];
            if (snoop_now(line, MSG_SNP_INVALID, 0)) late_q.push_back(snoop_q.pop_back());
          end
        end
      end
      requests.delete();
      fill_q.delete();
      fill_current = null;
      wback_q.delete();
      snoop_q.delete();
      cfg_q.delete();
      snoops.delete();
      cfgs.delete();
      busy.delete();
      fill_txn.delete();
      acks_owed = 0;
      home_wb_unacked.delete();
      for (int c = 0; c < 4; c++) rx_avail[c] = 0;
      expecting_second = 0;
      // After a fatal drop, wait for the reset to lower mesh_tx_active, which
      // takes the synchronizer's two edges, before watching for its rise
      if (link_state == 4) drop_until_tx_low = 1;
      else if (link_state != 0) begin
        link_state = 3;
        link_timer = edge_number + rng.range(4, 120);
        rx_active = 1;
      end
      reset_active = 1;
      rx_low_since_reset_end = 0;
    endfunction

    function void dump();
      $display("  home: link state %0d, rx_active %0b", link_state, rx_active);
      $display("  home: credits held by the L2 %0d %0d %0d %0d %0d, pending %0d %0d %0d %0d %0d, acks owed %0d",
               tx_avail[0], tx_avail[1], tx_avail[2], tx_avail[3], tx_avail[4], grant_pending[0], grant_pending[1],
               grant_pending[2], grant_pending[3], grant_pending[4], acks_owed);
      $display("  home: credits from the L2 %0d %0d %0d %0d", rx_avail[0], rx_avail[1], rx_avail[2], rx_avail[3]);
      foreach (requests[i]) $display("  home: request op %0d txn %02h %s ready at %0d", requests[i].op, requests[i].txn,
                                     model.hex_line(requests[i].line), requests[i].ready_edge);
      foreach (busy[line]) $display("  home: %s busy (%0d)", model.hex_line(line), busy[line]);
      foreach (snoops[txn]) $display("  home: snoop txn %02h op %0d %s delivered %0b waiting for write-back %0b", txn,
                                     snoops[txn].op, model.hex_line(snoops[txn].line), snoops[txn].delivered,
                                     snoops[txn].waiting_wb);
      foreach (model.read_by_txn[txn]) $display("  home: read txn %02h %s in flight", txn, model.hex_line(model.read_by_txn[txn]));
      foreach (model.writeback_by_txn[txn]) $display("  home: write-back txn %02h %s waits for WbAck", txn, model.hex_line(model.writeback_by_txn[txn]));
      $display("  home: queues: fill %0d, WbAck %0d, snoop %0d, configuration %0d", fill_q.size(), wback_q.size(),
               snoop_q.size(), cfg_q.size());
    endfunction

    // Fatal link error: the mesh stop lowers mesh_rx_active while the link is up
    function void fatal_drop(longint edge_number);
      link_state = 4;
      rx_active = 0;
      down_edge = edge_number;
    endfunction

    function void reset_released(longint edge_number);
      reset_active = 0;
      reset_end_edge = edge_number;
    endfunction

    function void final_checks();
      if (!link_up()) begin
        model.fail("link is not up at the end");
        return;
      end
      for (int c = 0; c < 4; c++) begin
        if (rx_avail[c] != RX_DEPTH[c]) model.fail($sformatf("at rest the L2 has granted %0d credits of class %0d, its depth is %0d", rx_avail[c], c, RX_DEPTH[c]));
      end
      foreach (snoops[txn]) model.fail($sformatf("snoop txn %02h of %s never answered%s", txn, model.hex_line(snoops[txn].line),
                                                 snoops[txn].waiting_wb ? " (SnpRespWb without a write-back)" : ""));
      foreach (cfgs[txn]) model.fail($sformatf("configuration packet txn %02h never answered", txn));
      if (acks_owed != 0) model.fail($sformatf("%0d fills without CompAck", acks_owed));
    endfunction
  endclass

endpackage
