// Purlin-L2 top-level testbench

`timescale 1ns / 1ps

module purlin_l2_tb;

  import purlin_pkg::*;
  import purlin_ref_model::*;
  import purlin_tb_pkg::*;

  // Clock and reset
  logic clk;
  logic rst_n;
  real period_ns;

  // Core port
  logic core_req_valid;
  logic core_req_ready;
  logic [1:0] core_req_op;
  logic [7:0] core_req_id;
  logic [47:0] core_req_addr;
  logic [255:0] core_req_wdata;
  logic [31:0] core_req_be;
  logic [1:0] core_req_wtag;
  logic core_rsp_valid;
  logic core_rsp_ready;
  logic [1:0] core_rsp_op;
  logic [7:0] core_rsp_id;
  logic [255:0] core_rsp_data;
  logic [1:0] core_rsp_tag;
  logic core_rsp_last;
  logic core_rsp_err;
  logic core_inv_valid;
  logic [41:0] core_inv_addr;

  // Mesh port
  logic mesh_tx_valid;
  logic [2:0] mesh_tx_class;
  logic [3:0] mesh_tx_op;
  logic [7:0] mesh_tx_txn;
  logic [41:0] mesh_tx_addr;
  logic [255:0] mesh_tx_data;
  logic [1:0] mesh_tx_tag;
  logic mesh_tx_poison;
  logic mesh_tx_last;
  logic [4:0] mesh_tx_credit;
  logic mesh_tx_active;
  logic mesh_rx_valid;
  logic [2:0] mesh_rx_class;
  logic [3:0] mesh_rx_op;
  logic [7:0] mesh_rx_txn;
  logic [41:0] mesh_rx_addr;
  logic [255:0] mesh_rx_data;
  logic [1:0] mesh_rx_tag;
  logic mesh_rx_poison;
  logic mesh_rx_last;
  logic [3:0] mesh_rx_credit;
  logic mesh_rx_active;

  // Test ports
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  purlin_l2 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_op    (core_req_op),
    .core_req_id    (core_req_id),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_be    (core_req_be),
    .core_req_wtag  (core_req_wtag),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_ready (core_rsp_ready),
    .core_rsp_op    (core_rsp_op),
    .core_rsp_id    (core_rsp_id),
    .core_rsp_data  (core_rsp_data),
    .core_rsp_tag   (core_rsp_tag),
    .core_rsp_last  (core_rsp_last),
    .core_rsp_err   (core_rsp_err),
    .core_inv_valid (core_inv_valid),
    .core_inv_addr  (core_inv_addr),
    .mesh_tx_valid  (mesh_tx_valid),
    .mesh_tx_class  (mesh_tx_class),
    .mesh_tx_op     (mesh_tx_op),
    .mesh_tx_txn    (mesh_tx_txn),
    .mesh_tx_addr   (mesh_tx_addr),
    .mesh_tx_data   (mesh_tx_data),
    .mesh_tx_tag    (mesh_tx_tag),
    .mesh_tx_poison (mesh_tx_poison),
    .mesh_tx_last   (mesh_tx_last),
    .mesh_tx_credit (mesh_tx_credit),
    .mesh_tx_active (mesh_tx_active),
    .mesh_rx_valid  (mesh_rx_valid),
    .mesh_rx_class  (mesh_rx_class),
    .mesh_rx_op     (mesh_rx_op),
    .mesh_rx_txn    (mesh_rx_txn),
    .mesh_rx_addr   (mesh_rx_addr),
    .mesh_rx_data   (mesh_rx_data),
    .mesh_rx_tag    (mesh_rx_tag),
    .mesh_rx_poison (mesh_rx_poison),
    .mesh_rx_last   (mesh_rx_last),
    .mesh_rx_credit (mesh_rx_credit),
    .mesh_rx_active (mesh_rx_active)
  );

  // Bench state
  purlin_model model;
  bench_random rng;
  core_agent core;
  home_agent home;
  string test_name;
  longint seed;
  longint edge_count;
  longint max_edges;
  longint grace_until;
  longint reset_end_edge;
  bit bench_started;
  bit in_reset;
  logic [2:0] rx_active_history;
  logic [32:0] tag_salt;
  int first_victim [8][64];

  //--------------------------------------------------------------------
  // Clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  //--------------------------------------------------------------------
  // One cycle of the core, the home and the checks, between two edges

  always @(negedge clk) begin
    if (bench_started) bench_cycle();
  end

  function automatic void bench_cycle();
    longint edge_number;
    core_req_t request;
    core_rsp_t rsp;
    flit_t tx_flit;
    flit_t rx_flit;
    logic ready;
    logic [4:0] tx_credit;
    logic active;
    bit checking;

    edge_number = edge_count + 1;
    model.tick(edge_number);
    checking = rst_n && !in_reset && edge_number > grace_until;

    // Sample the outputs that the coming edge takes
    rsp.valid = core_rsp_valid;
    rsp.op = core_rsp_op;
    rsp.id = core_rsp_id;
    rsp.data = core_rsp_data;
    rsp.tag = core_rsp_tag;
    rsp.last = core_rsp_last;
    rsp.err = core_rsp_err;
    tx_flit.valid = mesh_tx_valid;
    tx_flit.cls = mesh_tx_class;
    tx_flit.op = mesh_tx_op;
    tx_flit.txn = mesh_tx_txn;
    tx_flit.addr = mesh_tx_addr;
    tx_flit.data = mesh_tx_data;
    tx_flit.tag = mesh_tx_tag;
    tx_flit.poison = mesh_tx_poison;
    tx_flit.last = mesh_tx_last;

    // The core port opens only while the link is up; it may take two edges to close
    rx_active_history = {rx_active_history[1:0], home.rx_active};
    if (checking && core_req_ready === 1'b1 && (mesh_tx_active !== 1'b1 || rx_active_history == 3'b000)) begin
      model.fail("core_req_ready high while the mesh link is not up");
    end

    // Drive the inputs for the coming edge
    core.drive(edge_number, request, ready);
    home.drive(edge_number, mesh_tx_active, rx_flit, tx_credit, active);
    if (!checking) ready = 1'b0;
    core_req_valid = request.valid;
    core_req_op = request.op;
    core_req_id = request.id;
    core_req_addr = request.addr;
    core_req_wdata = request.wdata;
    core_req_be = request.be;
    core_req_wtag = request.wtag;
    core_rsp_ready = ready;
    mesh_rx_valid = rx_flit.valid;
    mesh_rx_class = rx_flit.cls;
    mesh_rx_op = rx_flit.op;
    mesh_rx_txn = rx_flit.txn;
    mesh_rx_addr = rx_flit.addr;
    mesh_rx_data = rx_flit.data;
    mesh_rx_tag = rx_flit.tag;
    mesh_rx_poison = rx_flit.poison;
    mesh_rx_last = rx_flit.last;
    mesh_tx_credit = tx_credit;
    mesh_rx_active = active;

    // Nothing moves while the L2 is in reset
    if (!rst_n && edge_number > grace_until) begin
      if (core_req_ready !== 1'b0) model.fail("core_req_ready high in reset");
      if (core_rsp_valid !== 1'b0) model.fail("core_rsp_valid high in reset");
      if (core_inv_valid !== 1'b0) model.fail("core_inv_valid high in reset");
      if (mesh_tx_valid !== 1'b0) model.fail("mesh_tx_valid high in reset");
      if (mesh_tx_active !== 1'b0) model.fail("mesh_tx_active high in reset");
      if (mesh_rx_credit !== 4'b0) model.fail("mesh_rx_credit pulsed in reset");
    end
    if (checking && edge_number < reset_end_edge + 64 && core_req_ready !== 1'b0) begin
      model.fail("core_req_ready rose before the banks could have written their 64 tag rows");
    end

    // Transfers at the coming edge: outputs first, then inputs
    if (checking) begin
      core.observe_outputs(edge_number, rsp, ready, core_inv_valid, core_inv_addr);
    end
    home.observe_outputs(edge_number, tx_flit, mesh_rx_credit, mesh_tx_active, checking);

    // Another agent's snoop that meets a victim on its way out
    if (checking && core_inv_valid && rng.percent(home.snoop_on_victim_percent)) begin
      void'(home.snoop_now(core_inv_addr, rng.percent(50) ? MSG_SNP_INVALID : MSG_SNP_SHARED, 0));
    end
    home.observe_inputs(edge_number, rx_flit, tx_credit);
    if (checking) core.observe_inputs(edge_number, request, core_req_ready);

    // Watchdogs
    if (edge_number % 256 == 0) model.sweep();
    if (edge_number > max_edges) begin
      model.fail($sformatf("watchdog: run exceeded %0d edges", max_edges));
      $display("BENCH FAIL");
      $finish;
    end
    if (rst_n && !in_reset && (!core.idle() || !home.idle())) begin
      longint last;
      last = core.last_activity_edge;
      if (home.last_activity_edge > last) last = home.last_activity_edge;
      if (reset_end_edge > last) last = reset_end_edge;
      if (edge_number - last > 4000) begin
        model.fail($sformatf("watchdog: no progress for 4000 edges (%0d requests outstanding, %0d queued, home idle %0b)",
                             core.outstanding(), core.queue.size(), home.idle()));
        core.dump();
        home.dump();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endfunction

  //--------------------------------------------------------------------
  // Stimulus functions

  // Spread small tag numbers over all 33 tag bits; multiplying by an odd constant keeps them distinct
  function automatic line_addr_t make_line(int bank, int set, int tag);
    logic [32:0] spread;
    spread = 33'(tag) * 33'h1_9E37_79B1 ^ tag_salt;
    return {spread, 6'(set), 3'(bank)};
  endfunction

  function automatic core_item read_item(line_addr_t line, bit beat);
    core_item item;
    item = new(OP_READ, {line, beat, 5'b0}, '0, '0, '0);
    return item;
  endfunction

  function automatic core_item write_item(line_addr_t line, bit beat, logic [255:0] data, logic [31:0] be,
                                          logic [1:0] wtag);
    core_item item;
    item = new(OP_WRITE, {line, beat, 5'b0}, data, be, wtag);
    return item;
  endfunction

  function automatic core_item full_store(line_addr_t line, bit beat);
    return write_item(line, beat, rng.beat(), '1, 2'(rng.range(0, 3)));
  endfunction

  function automatic logic [31:0] partial_be();
    logic [31:0] be;
    do be = 32'(rng.next64()) & 32'(rng.next64()); while (be == '0 || be == '1);
    return be;
  endfunction

  function automatic core_item probe_item(logic [35:0] page);
    core_item item;
    item = new(OP_PROBE, {page, 12'b0}, '0, '0, '0);
    return item;
  endfunction

  function automatic void issue(core_item item);
    if (item.op != OP_PROBE) home.touch(item.line());
    core.push(item);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(core_item item);
    while (!item.done) @(posedge clk);
  endtask

  task automatic wait_queue_below(int depth);
    while (core.queue.size() >= depth) @(posedge clk);
  endtask

  function automatic bit quiet();
    return core.idle() && home.idle() && model.writeback_by_txn.size() == 0;
  endfunction

  task automatic wait_quiet(int extra);
    while (!quiet()) @(posedge clk);
    wait_edges(extra);
    while (!quiet()) @(posedge clk);
  endtask

  task automatic wait_link();
    while (!(home.link_up() && home.tx_avail[TX_REQ] > 0 && home.tx_avail[TX_SRSP] > 1 && core_req_ready)) @(posedge clk);
  endtask

  task automatic cfg_transaction(logic [3:0] op, logic [7:0] index, logic [63:0] value, output logic [63:0] answer);
    cfg_record record;
    while (!home.cfg_send(op, index, value, record)) @(posedge clk);
    while (!record.answered) @(posedge clk);
    answer = record.answer;
  endtask

  task automatic cfg_write(logic [7:0] index, logic [63:0] value);
    logic [63:0] answer;
    cfg_transaction(MSG_CFG_WRITE, index, value, answer);
  endtask

  task automatic cfg_read(logic [7:0] index, output logic [63:0] value);
    cfg_transaction(MSG_CFG_READ, index, '0, value);
  endtask

  task automatic cfg_check(logic [7:0] index);
    logic [63:0] value;
    cfg_read(index, value);
  endtask

  // Random requests over a pool of lines
  task automatic random_traffic(int count, line_addr_t pool[$], int read_percent, int partial_percent,
                                int probe_percent, int window);
    for (int i = 0; i < count; i++) begin
      line_addr_t line;
      int choice;
      wait_queue_below(window);
      line = pool[rng.range(0, pool.size() - 1)];
      choice = rng.range(0, 99);
      if (choice < probe_percent) issue(probe_item(line[41:6]));
      else if (choice < probe_percent + read_percent) issue(read_item(line, rng.range(0, 1)));
      else if (rng.percent(partial_percent)) begin
        logic [31:0] be;
        be = rng.percent(5) ? 32'b0 : partial_be();
        issue(write_item(line, rng.range(0, 1), rng.beat(), be, 2'(rng.range(0, 3))));
      end else issue(full_store(line, rng.range(0, 1)));
    end
  endtask

  function automatic void build_pool(ref line_addr_t pool[$], input int bank_mask, int first_set, int sets, int tags,
                                     int tag_base);
    for (int bank = 0; bank < 8; bank++) begin
      if (!bank_mask[bank]) continue;
      for (int set = first_set; set < first_set + sets; set++) begin
        for (int tag = 0; tag < tags; tag++) pool.push_back(make_line(bank, set, tag_base + tag));
      end
    end
  endfunction

  // Read back every line the run wrote (a line only read was checked at each read)
  task automatic read_back_all();
    line_addr_t lines[$];
    int count;
    lines = home.touched;
    count = 0;
    foreach (lines[i]) begin
      if (model.get(lines[i]).last == 0) continue;
      wait_queue_below(8);
      issue(read_item(lines[i], rng.range(0, 1)));
      count++;
    end
    wait_quiet(20);
    $display("%s: read back %0d written lines", test_name, count);
  endtask

  //--------------------------------------------------------------------
  // Reset of the L2 alone

  task automatic reset_l2(int low_edges, core_item access, bit at_release);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    in_reset = 1'b1;

    // The synchronizer takes the fall at the next edge and the port registers
    // two edges later, so the outputs are low from the third edge on
    grace_until = edge_count + 3;
    home.l2_reset(edge_count);
    model.l2_reset();
    core.l2_reset(edge_count);
    $display("edge %0d: reset asserted%s", edge_count, test_mode ? " in test mode" : "");
    if (access != null && !at_release) issue(access);
    wait_edges(low_edges);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    if (access != null && at_release) issue(access);
    @(negedge clk);
    in_reset = 1'b0;
    reset_end_edge = edge_count;
    home.reset_released(edge_count);
    $display("edge %0d: reset released", edge_count);
  endtask

  //--------------------------------------------------------------------
  // Runs

  // Sustained hits in one bank: line reads, then full-beat stores to lines in M
  task automatic run_workload();
    line_addr_t lines[$];
    longint cycles;
    int fills_before;
    real reads_rate;
    real stores_rate;
    for (int i = 0; i < 256; i++) lines.push_back(make_line(2, i % 64, 16 + i / 64));

    $display("workload: bringing 256 lines of bank 2 into M");
    foreach (lines[i]) begin
      wait_queue_below(8);
      issue(full_store(lines[i], 0));
    end
    wait_quiet(20);

    $display("workload: 512 line reads that hit in bank 2");
    fills_before = model.stat_fills;
    core.max_outstanding = 64;
    core.measuring = 1;
    core.first_read_beat_edge = -1;
    core.read_beats = 0;
    core.stalled_edges = 0;
    core.gaps_reported = 0;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (lines[i]) begin
        wait_queue_below(16);
        issue(read_item(lines[i], i % 2));
      end
    end
    wait_quiet(10);
    cycles = core.last_read_beat_edge - core.first_read_beat_edge;
    reads_rate = real'(core.read_beats) / real'(cycles);
    if (model.stat_fills != fills_before) model.fail("workload reads missed, so the figure is not one of hits");
    $display("workload: %0d read beats from edge %0d to %0d, requests held by core_req_ready low on %0d edges",
             core.read_beats, core.first_read_beat_edge, core.last_read_beat_edge, core.stalled_edges);
    $display("FIGURE beats_per_cycle %0.3f", reads_rate);

    $display("workload: 512 full-beat stores to lines in M in bank 2");
    fills_before = model.stat_fills;
    core.first_ack_edge = -1;
    core.store_acks = 0;
    core.stalled_edges = 0;
    core.idle_edges = 0;
    core.gaps_reported = 0;
    foreach (lines[i]) begin
      wait_queue_below(16);
      issue(full_store(lines[i], 0));
      issue(full_store(lines[i], 1));
    end
    wait_quiet(10);
    cycles = core.last_ack_edge - core.first_ack_edge;
    stores_rate = real'(core.store_acks) / real'(cycles);
    if (model.stat_fills != fills_before) model.fail("workload stores missed, so the figure is not one of stores to lines in M");
    $display("workload: %0d store acknowledgements from edge %0d to %0d, requests held by core_req_ready low on %0d edges, %0d edges without a request",
             core.store_acks, core.first_ack_edge, core.last_ack_edge, core.stalled_edges, core.idle_edges);
    $display("FIGURE store_beats_per_cycle %0.3f", stores_rate);
    core.measuring = 0;
    if (reads_rate < 1.0) model.fail($sformatf("read hits give %0.3f beats per cycle, the specification asks for 1", reads_rate));
    if (stores_rate < 1.0) model.fail($sformatf("full-beat stores give %0.3f beats per cycle, the specification asks for 1", stores_rate));

    $display("workload: mixed traffic over all banks");
    core.max_outstanding = 48;
    begin
      line_addr_t pool[$];
      build_pool(pool, 8'hFF, 0, 4, 10, 40);
      random_traffic(800, pool, 60, 30, 2, 8);
    end
  endtask

  // Isolated hits and probes
  task automatic run_latency();
    line_addr_t lines[$];
    int hit_latency_max;
    int probe_latency_max;
    int same_set_max;
    for (int bank = 0; bank < 8; bank++) begin
      lines.push_back(make_line(bank, 3 + bank, 200));
      lines.push_back(make_line(bank, 40, 201 + bank));
    end
    home.fill_e_percent = 50;
    foreach (lines[i]) issue(i % 2 ? full_store(lines[i], 0) : read_item(lines[i], 0));
    wait_quiet(20);

    hit_latency_max = 0;
    same_set_max = 0;
    foreach (lines[i]) begin
      for (int beat = 0; beat < 2; beat++) begin
        core_item item;
        int latency;
        item = read_item(lines[i], beat);
        issue(item);
        wait_done(item);
        latency = int'(item.first_edge - item.accept_edge);
        if (latency > hit_latency_max) hit_latency_max = latency;
        wait_quiet(16);
      end
    end
    begin
      core_item item;
      item = full_store(lines[1], 1);
      issue(item);
      wait_done(item);
      $display("latency: isolated store hit acknowledged after %0d edges", item.first_edge - item.accept_edge);
      wait_quiet(16);
    end

    // Requests one edge behind another to the same set are held at most one edge
    for (int bank = 0; bank < 8; bank++) begin
      core_item leader;
      core_item follower;
      for (int kind = 0; kind < 3; kind++) begin
        int latency;
        leader = kind == 2 ? write_item(lines[2 * bank], 0, rng.beat(), '1, 2'b01) : read_item(lines[2 * bank], 0);
        follower = read_item(kind == 1 ? lines[2 * bank] : make_line(bank, 3 + bank, 210), 1);
        if (kind == 0) begin
          issue(follower);
          wait_quiet(16);
          follower = read_item(make_line(bank, 3 + bank, 210), 1);
        end
        issue(leader);
        issue(follower);
        wait_quiet(16);
        latency = int'(follower.first_edge - follower.accept_edge);
        if (follower.accept_edge == leader.accept_edge + 1) begin
          if (latency > same_set_max) same_set_max = latency;
        end
      end
    end
    $display("latency: a read one edge behind a request to its set answered after %0d edges at worst", same_set_max);
    if (same_set_max > 11) model.fail($sformatf("a read one edge behind a request to its set took %0d edges; 10 and the one-edge hold give 11", same_set_max));

    probe_latency_max = 0;
    for (int i = 0; i < 4; i++) begin
      core_item item;
      int latency;
      item = probe_item(lines[i * 3][41:6]);
      issue(item);
      wait_done(item);
      latency = int'(item.first_edge - item.accept_edge);
      if (latency > probe_latency_max) probe_latency_max = latency;
      wait_quiet(40);
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE probe_latency_cycles %0d", probe_latency_max);
    if (hit_latency_max > 10) model.fail($sformatf("hit latency %0d edges, the limit is 10", hit_latency_max));
    if (probe_latency_max > 16) model.fail($sformatf("probe latency %0d edges, the limit is 16", probe_latency_max));
  endtask

  // Victim choice: fill an empty set (lowest invalid way first), use its ways in a known order, then miss
  task automatic plru_cases();
    for (int bank = 0; bank < 8; bank++) begin
      for (int round = 0; round < 2; round++) begin
        line_addr_t ways [8];
        int set;
        int next_tag;
        // Start from the lines that the fill of every set left, whose ways are known
        set = 40 + 3 * round + bank % 3;
        next_tag = 2500 + 16 * bank + 64 * round;
        for (int way = 0; way < 8; way++) begin
          ways[way] = make_line(bank, set, way == first_victim[bank][set] ? 3008 : 3000 + way);
        end
        for (int miss = 0; miss < 4; miss++) begin
          int order [8];
          logic [6:0] bits;
          int victim;
          line_addr_t incoming;

          // Use every way once in a random order; the tree then depends on the order alone
          for (int way = 0; way < 8; way++) order[way] = way;
          for (int i = 7; i > 0; i--) begin
            int j;
            int swap;
            j = rng.range(0, i);
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
          bits = '0;
          for (int i = 0; i < 8; i++) begin
            issue(read_item(ways[order[i]], rng.range(0, 1)));
            wait_quiet(1);
            bits = plru_use(bits, order[i]);
          end
          victim = plru_victim(bits);
          incoming = make_line(bank, set, next_tag);
          next_tag++;
          issue(read_item(incoming, 0));
          wait_quiet(2);
          if (model.get(ways[victim]).resident) begin
            model.fail($sformatf("a miss in bank %0d set %0d kept %s in way %0d, the pseudo-LRU victim", bank, set,
                                 model.hex_line(ways[victim]), victim));
          end
          for (int way = 0; way < 8; way++) begin
            if (way != victim && !model.get(ways[way]).resident) begin
              model.fail($sformatf("a miss in bank %0d set %0d evicted %s from way %0d; the pseudo-LRU victim is way %0d",
                                   bank, set, model.hex_line(ways[way]), way, victim));
            end
          end
          ways[victim] = incoming;
        end
      end
    end
  endtask

  // Victim choice in every set of every bank, from an empty cache
  task automatic plru_every_set();
    int order [8][64][8];
    logic [6:0] bits;
    bit chosen [64];

    for (int set = 0; set < 64; set++) chosen[set] = 1;

    // Answer at once, since this fills the whole cache
    for (int c = 0; c < 5; c++) begin
      home.latency_min[c] = 1;
      home.latency_max[c] = 1;
    end
    home.service_min = 1;
    home.service_max = 1;
    home.fill_gap_percent = 0;
    for (int way = 0; way < 8; way++) begin
      for (int set = 0; set < 64; set++) begin
        if (!chosen[set]) continue;
        for (int bank = 0; bank < 8; bank++) begin
          wait_queue_below(16);
          issue(read_item(make_line(bank, set, 3000 + way), 0));
        end
      end
      wait_quiet(1);
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 8; way++) order[bank][set][way] = way;
        for (int i = 7; i > 0; i--) begin
          int j;
          int swap;
          j = rng.range(0, i);
          swap = order[bank][set][i];
          order[bank][set][i] = order[bank][set][j];
          order[bank][set][j] = swap;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int set = 0; set < 64; set++) begin
        if (!chosen[set]) continue;
        for (int bank = 0; bank < 8; bank++) begin
          wait_queue_below(16);
          issue(read_item(make_line(bank, set, 3000 + order[bank][set][i]), rng.range(0, 1)));
        end
      end
    end
    wait_quiet(1);
    for (int set = 0; set < 64; set++) begin
      if (!chosen[set]) continue;
      for (int bank = 0; bank < 8; bank++) begin
        wait_queue_below(16);
        issue(read_item(make_line(bank, set, 3008), 0));
      end
    end
    wait_quiet(2);
    for (int c = 0; c < 5; c++) home.latency_max[c] = 6;
    home.service_max = 8;
    home.fill_gap_percent = 10;
    for (int bank = 0; bank < 8; bank++) begin
      for (int set = 0; set < 64; set++) begin
        int victim;
        if (!chosen[set]) continue;
        bits = '0;
        for (int i = 0; i < 8; i++) bits = plru_use(bits, order[bank][set][i]);
        victim = plru_victim(bits);
        first_victim[bank][set] = victim;
        for (int way = 0; way < 8; way++) begin
          if (model.get(make_line(bank, set, 3000 + way)).resident == (way == victim)) begin
            model.fail($sformatf("bank %0d set %0d: way %0d %s after the miss; the pseudo-LRU victim is way %0d",
                                 bank, set, way, way == victim ? "kept" : "evicted", victim));
          end
        end
      end
    end
  endtask

  // Reads, stores and misses with evictions, no snoops
  task automatic run_basic();
    line_addr_t pool[$];
    $display("basic: fill the cache, then one miss in every set");
    plru_every_set();
    $display("basic: victims of misses in full sets (edge %0d)", edge_count);
    plru_cases();
    build_pool(pool, 8'hFF, 0, 3, 11, 1);
    core.ready_percent = 90;
    random_traffic(800, pool, 50, 30, 2, 8);
  endtask

  // A partial store followed at once by a request or snoop to the same beat
  task automatic run_partial_stores();
    int back_to_back;
    int snoops_close;
    back_to_back = 0;
    snoops_close = 0;
    home.fill_e_percent = 100;
    for (int round = 0; round < 36; round++) begin
      int bank;
      int set;
      bit beat;
      line_addr_t x;
      line_addr_t y;
      core_item first;
      core_item follower;
      core_item pair [2];
      bank = round % 8;
      set = 8 + round;
      beat = rng.range(0, 1);
      x = make_line(bank, set, 300 + round);
      y = make_line(bank, set, 400 + round);
      issue(full_store(x, 0));
      issue(read_item(y, 0));
      wait_quiet(4);

      // Partial store, then the follower on the next edge
      first = write_item(x, beat, rng.beat(), partial_be(), 2'(rng.range(0, 3)));
      follower = null;
      issue(first);
      case (round % 6)
        0: follower = read_item(x, beat);
        1: follower = write_item(x, beat, rng.beat(), partial_be(), 2'(rng.range(0, 3)));
        2: follower = full_store(x, beat);
        3: follower = read_item(x, !beat);
        default: begin
          // Snoop delivered 0 to 3 edges after the store's acceptance
          int delay;
          longint delivered;
          delay = (round / 6) % 4;
          if (delay > 0) begin
            while (!first.accepted) @(posedge clk);
            wait_edges(delay - 1);
          end
          void'(home.snoop_now(x, round % 2 ? MSG_SNP_INVALID : MSG_SNP_SHARED, 0));
          while (!first.accepted) @(posedge clk);
        end
      endcase
      if (follower != null) issue(follower);
      wait_quiet(4);
      if (follower != null) begin
        if (follower.accept_edge == first.accept_edge + 1) back_to_back++;
      end else if (model.get(x).snoop_edge - first.accept_edge <= 3) snoops_close++;

      // Stores to two lines of one set on consecutive edges, then a read one edge behind a partial store
      pair[0] = full_store(x, beat);
      pair[1] = full_store(y, beat);
      issue(pair[0]);
      issue(pair[1]);
      issue(write_item(y, !beat, rng.beat(), partial_be(), 2'(rng.range(0, 3))));
      issue(read_item(y, !beat));
      issue(read_item(x, beat));
      wait_quiet(4);
      if (pair[1].accept_edge == pair[0].accept_edge + 1) back_to_back++;
      void'(home.snoop_now(x, MSG_SNP_SHARED, 0));
      wait_quiet(2);
      void'(home.snoop_now(y, MSG_SNP_SHARED, 0));
      wait_quiet(2);
    end
    $display("partial_stores: %0d of %0d pairs accepted on consecutive edges, %0d snoops delivered within 3 edges of the partial store",
             back_to_back, 36 + 24, snoops_close);
  endtask

  // Tag-row races: two ways of one set, both beats of one line, a store while a fill installs
  task automatic run_store_races();
    string offsets;
    offsets = "";
    home.fill_e_percent = 100;
    for (int round = 0; round < 16; round++) begin
      int bank;
      int set;
      line_addr_t a;
      line_addr_t b;
      bank = round % 8;
      set = 20 + round;
      a = make_line(bank, set, 500 + round);
      b = make_line(bank, set, 600 + round);
      issue(read_item(a, 0));
      issue(read_item(b, 1));
      wait_quiet(4);

      // Two ways of one set on consecutive edges
      issue(write_item(a, 0, rng.beat(), '1, 2'b11));
      issue(write_item(b, 1, rng.beat(), '1, 2'b10));
      wait_quiet(2);
      issue(probe_item(a[41:6]));
      wait_quiet(2);

      // Both beats of one line on consecutive edges, full and partial
      issue(write_item(a, 0, rng.beat(), '1, 2'b01));
      issue(write_item(a, 1, rng.beat(), round % 2 ? '1 : partial_be(), 2'b11));
      issue(write_item(b, 0, rng.beat(), partial_be(), 2'b11));
      issue(write_item(b, 1, rng.beat(), '1, 2'b11));
      wait_quiet(2);
      issue(probe_item(b[41:6]));
      wait_quiet(2);

      // A store to the set while a fill to it installs
      begin
        line_addr_t c;
        core_item miss;
        core_item racing;
        int offset;
        c = make_line(bank, set, 700 + round);
        offset = round % 16 - 4;
        home.hold_fills = 1;
        miss = read_item(c, 0);
        issue(miss);
        while (home.requests.size() == 0) @(posedge clk);
        wait_edges(2);
        racing = write_item(a, round % 2, rng.beat(), round % 3 == 0 ? partial_be() : '1, 2'(rng.range(0, 3)));

        // Negative offsets store while the fill is still held at the home
        if (offset < 0) begin
          issue(racing);
          issue(write_item(b, 0, rng.beat(), '1, 2'(rng.range(0, 3))));
          wait_edges(-offset);
          home.hold_fills = 0;
        end else begin
          home.hold_fills = 0;
          while (home.fill_q.size() == 0 && home.fill_current == null) @(posedge clk);
          wait_edges(offset);
          issue(racing);
          issue(write_item(b, 0, rng.beat(), '1, 2'(rng.range(0, 3))));
        end
        wait_quiet(4);
        offsets = {offsets, $sformatf(" %0d", racing.accept_edge - model.get(c).resident_edge)};
      end

      // Check ownership and tags through the home
      void'(home.snoop_now(a, MSG_SNP_SHARED, 0));
      wait_quiet(2);
      void'(home.snoop_now(b, MSG_SNP_INVALID, 0));
      wait_quiet(2);
      issue(probe_item(a[41:6]));
      wait_quiet(2);
    end
    $display("store_races: stores accepted at these edges after their set's fill arrived:%s", offsets);
    model_cases();
  endtask

  // Cases from the message and pipeline models' counterexamples
  task automatic model_cases();
    for (int bank = 0; bank < 8; bank++) begin
      line_addr_t a;
      line_addr_t c;
      line_addr_t others[$];
      core_item partial;
      int fills_seen;

      // A partial store to a line that then becomes the victim of a read picked one or two edges later
      $display("store_races: bank %0d, partial store to the victim of the next miss", bank);
      a = make_line(bank, 40 + bank, 2000);
      issue(full_store(a, 0));
      wait_quiet(2);
      for (int tag = 1; tag < 8; tag++) others.push_back(make_line(bank, 40 + bank, 2000 + tag));
      foreach (others[i]) issue(read_item(others[i], 0));
      wait_quiet(2);
      foreach (others[i]) issue(read_item(others[i], 1));
      wait_quiet(2);
      partial = write_item(a, bank % 2, rng.beat(), partial_be(), 2'(rng.range(0, 3)));
      issue(partial);
      if (bank >= 4) begin
        while (!partial.accepted) @(posedge clk);
      end
      for (int tag = 10; tag < 18; tag++) issue(read_item(make_line(bank, 40 + bank, 2000 + tag), 0));
      wait_quiet(4);
      issue(read_item(a, bank % 2));
      wait_quiet(2);

      // A store that misses, then reads of its line on every edge from the fill's arrival
      $display("store_races: bank %0d, reads of a stored line as its fill arrives", bank);
      c = make_line(bank, 48 + bank, 2100);
      home.hold_fills = 1;
      issue(write_item(c, bank % 2, rng.beat(), bank < 4 ? partial_be() : '1, 2'(rng.range(0, 3))));
      while (home.requests.size() == 0) @(posedge clk);
      fills_seen = model.get(c).fills;
      home.hold_fills = 0;
      while (model.get(c).fills == fills_seen) @(posedge clk);
      for (int i = 0; i < 4; i++) issue(read_item(c, i % 2));
      wait_quiet(2);

      // A full store with both tags set, read on the next edge
      issue(write_item(c, 0, rng.beat(), '1, 2'b11));
      issue(read_item(c, 0));
      wait_quiet(2);

      // A probe that waits for a miss of its page, after a probe of another page
      $display("store_races: bank %0d, probe waiting for a miss of its page", bank);
      begin
        line_addr_t page_lines[$];
        core_item waiting;
        for (int j = 0; j < 8; j++) page_lines.push_back(make_line(bank, 16 + j, 2300 + bank));
        for (int j = 0; j < 4; j++) issue(read_item(page_lines[j], 0));
        wait_quiet(2);
        issue(probe_item(make_line(bank, 16, 2400 + bank)[41:6]));
        wait_quiet(40);
        home.hold_fills = 1;
        waiting = read_item(page_lines[5], 0);
        issue(waiting);
        while (home.requests.size() == 0) @(posedge clk);
        issue(probe_item(page_lines[0][41:6]));
        wait_edges(30);
        home.hold_fills = 0;
        wait_quiet(40);
      end

      // A read that misses, and more reads of its line while the fill installs
      $display("store_races: bank %0d, reads of a line while its fill installs", bank);
      c = make_line(bank, 56 + bank, 2200);
      home.hold_fills = 1;
      issue(read_item(c, 0));
      while (home.requests.size() == 0) @(posedge clk);
      fills_seen = model.get(c).fills;
      home.hold_fills = 0;
      while (model.get(c).fills == fills_seen) @(posedge clk);
      wait_edges(bank % 3);
      issue(read_item(c, 1));
      issue(read_item(c, 0));
      wait_quiet(2);
    end
  endtask

  // Hits from every bank on consecutive edges, core_rsp_ready toggling
  task automatic run_return_path();
    line_addr_t pool[$];
    build_pool(pool, 8'hFF, 10, 4, 4, 800);
    foreach (pool[i]) begin
      wait_queue_below(8);
      issue(i % 3 == 0 ? full_store(pool[i], 0) : read_item(pool[i], 0));
    end
    wait_quiet(10);
    core.ready_percent = 50;
    core.max_outstanding = 64;
    random_traffic(900, pool, 80, 20, 1, 16);
    wait_quiet(10);
    core.ready_percent = 85;
    random_traffic(400, pool, 90, 20, 0, 16);
  endtask

  // More misses than line buffers in every bank, every victim dirty
  task automatic run_dirty_misses();
    line_addr_t full_sets[$];
    line_addr_t misses[$];
    home.set_credit_limit(TX_REQ, 1);
    home.set_credit_limit(TX_ACK, 1);
    home.starve_requests = 1;
    home.latency_min[TX_REQ] = 4;
    home.latency_max[TX_REQ] = 20;
    home.service_min = 4;
    home.service_max = 30;
    for (int bank = 0; bank < 8; bank++) begin
      for (int tag = 0; tag < 8; tag++) full_sets.push_back(make_line(bank, 33, 900 + tag));
      for (int tag = 8; tag < 20; tag++) misses.push_back(make_line(bank, 33, 900 + tag));
    end
    $display("dirty_misses: eight dirty lines in one set of every bank");
    foreach (full_sets[i]) begin
      wait_queue_below(8);
      issue(full_store(full_sets[i], rng.range(0, 1)));
    end
    wait_quiet(10);

    $display("dirty_misses: misses to every bank at once, snoops arriving");
    home.snoop_pool = full_sets;
    home.snoop_permille = 60;
    home.snoop_on_request_percent = 20;
    home.snoop_on_victim_percent = 20;
    core.max_outstanding = 64;
    foreach (misses[i]) begin
      wait_queue_below(4);
      issue(rng.percent(50) ? full_store(misses[i], rng.range(0, 1)) : read_item(misses[i], rng.range(0, 1)));
    end
    wait_queue_below(1);
    foreach (full_sets[i]) begin
      wait_queue_below(4);
      issue(rng.percent(60) ? full_store(full_sets[i], rng.range(0, 1)) : read_item(full_sets[i], 0));
    end
    wait_quiet(10);

    $display("dirty_misses: a dozen misses to bank 3");
    begin
      line_addr_t pool[$];
      for (int set = 0; set < 4; set++) begin
        for (int tag = 0; tag < 10; tag++) pool.push_back(make_line(3, 50 + set, 1000 + tag));
      end
      home.snoop_pool = pool;
      foreach (pool[i]) issue(full_store(pool[i], 0));
      wait_quiet(10);
      random_traffic(300, pool, 40, 20, 0, 12);
    end
    home.snoop_pool.delete();
  endtask

  // Snoops against misses and write-backs, lines reread while their write-back is in flight
  task automatic run_snoop_races();
    line_addr_t pool[$];
    home.latency_min[TX_WB] = 30;
    home.latency_max[TX_WB] = 160;
    home.latency_min[TX_REQ] = 1;
    home.latency_max[TX_REQ] = 3;
    home.latency_min[TX_SRSP] = 1;
    home.latency_max[TX_SRSP] = 4;
    home.wback_min = 10;
    home.wback_max = 60;
    home.service_min = 1;
    home.service_max = 3;
    home.foreign_percent = 40;
    home.snoop_invalid_percent = 60;
    home.snoop_on_request_percent = 30;
    home.snoop_on_victim_percent = 40;

    $display("snoop_races: bursts of snoops into each bank");
    for (int bank = 0; bank < 8; bank++) begin
      line_addr_t held[$];
      for (int tag = 0; tag < 4; tag++) held.push_back(make_line(bank, 30 + tag, 1050 + tag));
      foreach (held[i]) issue(i % 2 ? full_store(held[i], 0) : read_item(held[i], 0));
      wait_quiet(4);
      foreach (held[i]) void'(home.snoop_now(held[i], i % 2 ? MSG_SNP_SHARED : MSG_SNP_INVALID, 0));
      wait_quiet(4);
    end

    // Every bank gives up two lines at once: a SnpInvalid and the victim of a miss
    $display("snoop_races: invalidations from every bank at once");
    for (int round = 0; round < 3; round++) begin
      line_addr_t held[$];
      for (int bank = 0; bank < 8; bank++) begin
        for (int tag = 0; tag < 8; tag++) held.push_back(make_line(bank, 24 + round, 1060 + tag));
      end
      foreach (held[i]) begin
        wait_queue_below(8);
        issue(read_item(held[i], 0));
      end
      wait_quiet(4);
      for (int bank = 0; bank < 8; bank++) begin
        issue(read_item(make_line(bank, 24 + round, 1070 + round), 0));
        void'(home.snoop_now(held[8 * bank + 3 + round], MSG_SNP_INVALID, 0));
      end
      wait_quiet(4);
    end

    // Queue two of bank 1's lines in the top behind every other bank's: its SnpInvalid goes
    // first and its miss last. The rounds sweep the snoop's lead, and the lone SnpInvalid
    // at round 6 moves the first line to the other entry of the bank's queue.
    $display("snoop_races: a bank's invalidations queued behind every other bank's");
    for (int tag = 0; tag < 8; tag++) begin
      for (int bank = 0; bank < 8; bank++) begin
        wait_queue_below(8);
        issue(read_item(make_line(bank, 36, 1080 + tag), 0));
        issue(read_item(make_line(bank, 37, 1080 + tag), 0));
      end
    end
    wait_quiet(4);
    for (int round = 0; round < 12; round++) begin
      line_addr_t snooped[$];
      if (round == 6) begin
        void'(home.snoop_now(make_line(1, 36, 1087), MSG_SNP_INVALID, 0));
        wait_quiet(2);
        issue(read_item(make_line(1, 36, 1087), 0));
        wait_quiet(2);
      end
      for (int bank = 0; bank < 8; bank++) snooped.push_back(make_line(bank, 36, 1080 + round % 6));
      void'(home.snoop_now(snooped[1], MSG_SNP_INVALID, 0));
      wait_edges(round % 6);
      for (int bank = 0; bank < 8; bank++) begin
        if (bank != 1) issue(read_item(make_line(bank, 37, 1100 + round), 0));
      end
      issue(read_item(make_line(1, 37, 1100 + round), 0));
      foreach (snooped[i]) begin
        if (i != 1) void'(home.snoop_now(snooped[i], MSG_SNP_INVALID, 0));
      end
      wait_quiet(2);
      foreach (snooped[i]) issue(read_item(snooped[i], 0));
      wait_quiet(2);
    end

    $display("snoop_races: lines evicted dirty and read again at once");
    for (int round = 0; round < 12; round++) begin
      line_addr_t set_lines[$];
      int bank;
      bank = (round * 3) % 8;
      for (int tag = 0; tag < 8; tag++) set_lines.push_back(make_line(bank, 40 + round, 1100 + tag));
      foreach (set_lines[i]) issue(full_store(set_lines[i], 0));
      wait_quiet(4);
      for (int tag = 8; tag < 12; tag++) begin
        issue(read_item(make_line(bank, 40 + round, 1100 + tag), 0));
        issue(read_item(set_lines[tag - 8], 1));
      end
      home.snoop_pool = set_lines;
      home.snoop_permille = 80;
      wait_quiet(4);
      home.snoop_permille = 0;
    end

    $display("snoop_races: random traffic with snoops and another agent's stores");
    build_pool(pool, 8'hFF, 60, 2, 10, 1200);
    home.snoop_pool = pool;
    home.snoop_permille = 50;
    core.ready_percent = 80;
    random_traffic(1200, pool, 50, 25, 1, 8);
    home.snoop_pool.delete();
  endtask

  // Configuration packets in the middle of traffic
  task automatic run_config_traffic();
    line_addr_t pool[$];
    build_pool(pool, 8'hFF, 0, 2, 10, 1300);
    home.snoop_permille = 10;
    home.set_credit_limit(TX_CFG, 3);
    home.set_credit_limit(TX_ACK, 2);
    fork
      random_traffic(1200, pool, 50, 25, 2, 8);
      begin
        for (int i = 0; i < 60; i++) begin
          logic [63:0] value;
          wait_edges(rng.range(2, 30));
          case (rng.range(0, 7))
            0: cfg_check(CFG_ID);
            1: cfg_check(CFG_ERR_COUNT);
            2: cfg_check(CFG_ERR_LOG);
            3: cfg_check(8'(rng.range(4, 255)));
            4: cfg_write(8'(rng.range(4, 255)), rng.next64());
            5: begin
              cfg_write(CFG_ERR_INJECT, {rng.next64()} & ~64'h1);
              cfg_check(CFG_ERR_INJECT);
            end
            6: begin
              cfg_write(rng.percent(50) ? CFG_ERR_COUNT : CFG_ERR_LOG, rng.next64());
              home.stray(rng.percent(50));
            end
            default: begin
              // Several packets at once, answered one at a time in order
              cfg_record burst [4];
              for (int k = 0; k < 4; k++) begin
                while (!home.cfg_send(k % 2 ? MSG_CFG_WRITE : MSG_CFG_READ, k == 3 ? 8'hC5 : 8'(k), rng.next64() & ~64'h1, burst[k])) @(posedge clk);
              end
              for (int k = 0; k < 4; k++) begin
                while (!burst[k].answered) @(posedge clk);
              end
            end
          endcase
        end
      end
    join
    cfg_write(CFG_ERR_INJECT, '0);
    cfg_check(CFG_ERR_INJECT);

    // Fills and WbAcks that name a line buffer of an idle bank, which the L2 must drop
    wait_quiet(10);
    $display("config_traffic: fills and WbAcks naming idle line buffers");
    for (int bank = 0; bank < 8; bank++) begin
      for (int slot = 0; slot < LINE_BUFFERS; slot++) begin
        home.stray(1, 1, {3'b000, 3'(bank), 2'(slot)});
        home.stray(0, 1, {3'b000, 3'(bank), 2'(slot)});
      end
    end
    wait_quiet(20);

    // A fill flit is dropped alone, so a stray first flit without its second must not hold
    // back a WbAck. A line of bank 2 is evicted dirty, the strays follow the miss's fill, and
    // a READ of the line then waits in the bank for the WbAck, which the home sends late.
    $display("config_traffic: lone fill flits naming idle line buffers, ahead of a WbAck");
    begin
      line_addr_t dirty_line;
      core_item miss;
      core_item read_again;
      home.wback_min = 150;
      home.wback_max = 160;
      dirty_line = make_line(2, 58, 1400);
      issue(full_store(dirty_line, 0));
      wait_quiet(4);
      for (int tag = 1; tag < 8; tag++) issue(read_item(make_line(2, 58, 1400 + tag), 0));
      wait_quiet(4);
      miss = read_item(make_line(2, 58, 1408), 0);
      issue(miss);
      wait_done(miss);
      if (!home.home_wb_unacked.exists(dirty_line) || home.home_wb_unacked[dirty_line] == 0) model.fail("the miss did not write back the line it was meant to evict");
      for (int bank = 0; bank < 8; bank++) begin
        for (int slot = 0; slot < LINE_BUFFERS; slot++) home.stray(1, 1, {3'b000, 3'(bank), 2'(slot)}, 1);
      end
      read_again = read_item(dirty_line, 1);
      issue(read_again);
      for (int edge_index = 0; edge_index < 1000 && !read_again.done; edge_index++) @(posedge clk);
      if (!read_again.done) begin
        model.fail($sformatf("READ of %s not answered 1000 edges after it was issued, though its WbAck is due within 160",
                             model.hex_line(dirty_line)));
        $display("BENCH FAIL");
        $finish;
      end
      wait_quiet(4);
      home.wback_min = 1;
      home.wback_max = 10;
    end
    read_back_all();
  endtask

  // ECC errors injected through ERR_INJECT
  function automatic logic [63:0] inject_word(bit arm, bit tag, bit double, int bank, int lane, int pos0, int pos1);
    logic [63:0] value;
    value = '0;
    value[0] = arm;
    value[1] = tag;
    value[2] = double;
    value[5:3] = 3'(bank);
    value[7:6] = 2'(lane);
    value[14:8] = 7'(pos0);
    value[22:16] = 7'(pos1);
    return value;
  endfunction

  task automatic arm_injection(logic [63:0] value);
    cfg_write(CFG_ERR_INJECT, value);
    model.inject_arm_known = 1;
    cfg_check(CFG_ERR_INJECT);
  endtask

  task automatic injection_done();
    model.inject_applied();
    cfg_check(CFG_ERR_INJECT);
  endtask

  task automatic check_counters();
    cfg_check(CFG_ERR_COUNT);
    cfg_check(CFG_ERR_LOG);
  endtask

  task automatic clear_counters();
    cfg_write(CFG_ERR_COUNT, '1);
    cfg_write(CFG_ERR_LOG, '1);
    check_counters();
  endtask

  task automatic run_ecc();
    home.fill_e_percent = 100;
    for (int bank = 0; bank < 8; bank++) begin
      ecc_cases(bank);
      ecc_merge_lanes(bank);
    end
    ecc_sweeps();
  endtask

  // Every injected case in one bank
  task automatic ecc_cases(int bank);
    int poisoned_before;
    int set;
    int lane;
    int pos0;
    int pos1;
    line_addr_t x;
    line_addr_t y;
    line_addr_t z;
    line_addr_t w;
    line_addr_t u;
    line_addr_t v;
    line_addr_t t;
    core_item item;
    set = 8 + bank * 6;
    x = make_line(bank, set, 1400);
    y = make_line(bank, set, 1401);
    z = make_line(bank, set + 1, 1402);
    w = make_line(bank, set + 2, 1403);
    u = make_line(bank, set + 3, 1404);
    v = make_line(bank, set + 3, 1405);
    t = make_line(bank, set + 4, 1406);
    issue(full_store(x, 0));
    issue(read_item(y, 0));
    issue(read_item(z, 1));
    issue(read_item(w, 0));
    issue(read_item(u, 0));
    issue(read_item(v, 1));
    issue(read_item(t, 0));
    wait_quiet(10);
    check_counters();

    $display("ecc: bank %0d, single-bit tag error, corrected and replayed", bank);
    arm_injection(inject_word(1, 1, 0, bank, 0, rng.range(0, 45), 0));
    issue(full_store(y, 0));
    wait_quiet(4);
    injection_done();
    issue(read_item(y, 1));
    wait_quiet(4);
    model.note_error(ERR_TAG_CORRECTED, 3'(bank), 6'(set), 1);
    check_counters();

    // Read again: the repaired row must count nothing more
    issue(read_item(y, 0));
    wait_quiet(4);
    check_counters();
    clear_counters();

    $display("ecc: bank %0d, single-bit tag error met by a read right behind the store", bank);
    arm_injection(inject_word(1, 1, 0, bank, 0, rng.range(0, 45), 0));
    issue(write_item(y, 0, rng.beat(), '1, ~model.get(y).current().cap[1:0]));
    issue(read_item(y, 1));
    wait_quiet(4);
    injection_done();
    model.note_error(ERR_TAG_CORRECTED, 3'(bank), 6'(set), 1);
    check_counters();
    clear_counters();

    $display("ecc: bank %0d, double-bit tag error met by a read", bank);
    pos0 = rng.range(0, 45);
    do pos1 = rng.range(0, 45); while (pos1 == pos0);
    arm_injection(inject_word(1, 1, 1, bank, 0, pos0, pos1));
    issue(full_store(z, 0));
    wait_quiet(4);
    injection_done();
    item = read_item(z, 0);
    item.tag_error = 1;
    issue(item);
    wait_quiet(4);
    model.line_lost(z);
    model.note_error(ERR_TAG_UNCORRECTABLE, 3'(bank), 6'(set + 1), 1);
    check_counters();
    issue(read_item(z, 1));
    wait_quiet(4);
    clear_counters();

    $display("ecc: bank %0d, double-bit tag error met by a read right behind the store", bank);
    pos0 = rng.range(0, 45);
    do pos1 = rng.range(0, 45); while (pos1 == pos0);
    arm_injection(inject_word(1, 1, 1, bank, 0, pos0, pos1));
    issue(full_store(z, 0));
    item = read_item(z, 1);
    item.tag_error = 1;
    issue(item);
    wait_quiet(4);
    injection_done();
    model.line_lost(z);
    model.note_error(ERR_TAG_UNCORRECTABLE, 3'(bank), 6'(set + 1), 1);
    check_counters();
    issue(read_item(z, 0));
    wait_quiet(4);
    clear_counters();

    $display("ecc: bank %0d, double-bit tag error met by a probe", bank);
    arm_injection(inject_word(1, 1, 1, bank, 0, 7, 33));
    issue(full_store(w, 1));
    wait_quiet(4);
    injection_done();
    model.line_lost(w);
    issue(probe_item(w[41:6]));
    wait_quiet(40);
    model.note_error(ERR_TAG_UNCORRECTABLE, 3'(bank), 6'(set + 2), 1);
    check_counters();
    issue(read_item(w, 0));
    wait_quiet(4);
    clear_counters();

    $display("ecc: bank %0d, double-bit tag error met by a store to another line of the set", bank);
    arm_injection(inject_word(1, 1, 1, bank, 0, 12, 40));
    issue(full_store(v, 0));
    wait_quiet(4);
    injection_done();
    item = full_store(u, 1);
    item.tag_error = 1;
    issue(item);
    wait_quiet(4);
    model.store_dropped(u);
    model.line_lost(v);
    model.note_error(ERR_TAG_UNCORRECTABLE, 3'(bank), 6'(set + 3), 1);
    check_counters();
    issue(read_item(u, 1));
    issue(read_item(v, 0));
    wait_quiet(4);
    clear_counters();

    $display("ecc: bank %0d, double-bit tag error met by a snoop", bank);
    arm_injection(inject_word(1, 1, 1, bank, 0, 0, 45));
    issue(full_store(t, 1));
    wait_quiet(4);
    injection_done();
    model.line_lost(t);
    void'(home.snoop_now(t, MSG_SNP_SHARED, 0));
    wait_quiet(4);
    model.note_error(ERR_TAG_UNCORRECTABLE, 3'(bank), 6'(set + 4), 1);
    check_counters();
    issue(read_item(t, 1));
    wait_quiet(4);
    clear_counters();

    $display("ecc: bank %0d, single-bit data error, corrected", bank);
    arm_injection(inject_word(1, 0, 0, bank, rng.range(0, 3), rng.range(0, 71), 0));
    issue(full_store(x, 0));
    wait_quiet(4);
    injection_done();
    issue(read_item(x, 0));
    wait_quiet(4);
    model.note_error(ERR_DATA_CORRECTED, 3'(bank), 6'(set), 1);
    check_counters();

    // Rewrite the beat, since a corrected lane stays wrong in the array and counts again at every read
    issue(full_store(x, 0));
    wait_quiet(4);
    clear_counters();

    $display("ecc: bank %0d, double-bit data error, poisoned lane of %s", bank, model.hex_line(x));
    lane = rng.range(0, 3);
    pos0 = rng.range(0, 71);
    do pos1 = rng.range(0, 71); while (pos1 == pos0);
    arm_injection(inject_word(1, 0, 1, bank, lane, pos0, pos1));
    issue(full_store(x, 1));
    wait_quiet(4);
    injection_done();
    model.poison_lane(x, 1, lane);
    issue(read_item(x, 1));
    wait_quiet(4);
    model.note_error(ERR_DATA_UNCORRECTABLE, 3'(bank), 6'(set), 1);
    check_counters();

    $display("ecc: bank %0d, partial store to another lane of the poisoned beat", bank);
    issue(write_item(x, 1, rng.beat(), 32'hFF << (8 * ((lane + 1) % 4)), 2'b00));
    wait_quiet(4);
    issue(read_item(x, 1));
    wait_quiet(4);

    $display("ecc: bank %0d, partial store over the poisoned lane", bank);
    issue(write_item(x, 1, rng.beat(), 32'hF << (8 * lane + 2 * rng.range(0, 1)), 2'b00));
    wait_quiet(4);
    issue(read_item(x, 1));
    wait_quiet(4);
    model.counters_known = 0;

    // A partial store that writes all 8 bytes of the poisoned lane cleans it
    $display("ecc: bank %0d, partial store over the whole poisoned lane", bank);
    issue(write_item(x, 1, rng.beat(), 32'hFF << (8 * lane), 2'b00));
    wait_quiet(4);
    issue(read_item(x, 1));
    wait_quiet(4);

    // Poison the lane again for the write-back
    arm_injection(inject_word(1, 0, 1, bank, lane, pos0, pos1));
    issue(full_store(x, 1));
    wait_quiet(4);
    injection_done();
    model.poison_lane(x, 1, lane);

    $display("ecc: bank %0d, dirty write-back of the poisoned line", bank);
    poisoned_before = model.stat_poisoned_flits;
    for (int tag = 0; tag < 16; tag++) begin
      issue(full_store(make_line(bank, set, 1500 + tag), 0));
      wait_queue_below(2);
    end
    wait_quiet(10);
    if (model.stat_poisoned_flits == poisoned_before) model.fail("the poisoned line left without a poisoned write-back flit");
    issue(read_item(x, 0));
    wait_quiet(4);
    issue(read_item(x, 1));
    wait_quiet(4);
    clear_counters();
    model.counters_known = 1;
    check_counters();
  endtask

  // Partial stores that leave out one byte of a poisoned lane, in every lane
  task automatic ecc_merge_lanes(int bank);
    line_addr_t x;
    logic [31:0] lane_bytes;
    bit beat;
    x = make_line(bank, 13 + 6 * bank, 1410);
    issue(full_store(x, 0));
    wait_quiet(4);
    clear_counters();

    // Leave the counters unchecked, since every merge read of the poisoned lane counts
    model.counters_known = 0;
    $display("ecc: bank %0d, partial stores of seven bytes over each poisoned lane", bank);
    for (int lane = 0; lane < 4; lane++) begin
      beat = lane % 2;
      arm_injection(inject_word(1, 0, 1, bank, lane, lane, 64 + lane));
      issue(full_store(x, beat));
      wait_quiet(4);
      injection_done();
      model.poison_lane(x, beat, lane);
      lane_bytes = 32'hFF << (8 * lane);
      for (int k = 0; k < 8; k++) begin
        issue(write_item(x, beat, rng.beat(), lane_bytes & ~(32'h1 << (8 * lane + k)), 2'b00));
        issue(read_item(x, beat));
      end
      issue(write_item(x, beat, rng.beat(), lane_bytes, 2'b00));
      issue(read_item(x, beat));
      wait_quiet(4);
    end
    clear_counters();
    model.counters_known = 1;
    check_counters();
  endtask

  // Single-bit errors at random positions of random banks and lanes
  task automatic ecc_sweeps();
    line_addr_t data_lines [8];
    line_addr_t tag_lines [8];
    int injections;
    for (int bank = 0; bank < 8; bank++) begin
      data_lines[bank] = make_line(bank, 60, 1600);
      tag_lines[bank] = make_line(bank, 61, 1700);
      issue(full_store(data_lines[bank], 0));
      issue(full_store(tag_lines[bank], 0));
    end
    wait_quiet(10);
    clear_counters();

    $display("ecc: single-bit data errors in every check bit and two data bits of every lane of every bank");
    injections = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 10; k++) begin
          bit beat;
          int pos;
          beat = rng.range(0, 1);
          pos = k < 8 ? 64 + k : rng.range(0, 63);
          arm_injection(inject_word(1, 0, 0, bank, lane, pos, 0));
          issue(full_store(data_lines[bank], beat));
          wait_quiet(2);
          injection_done();
          issue(read_item(data_lines[bank], beat));
          wait_quiet(2);
          model.note_error(ERR_DATA_CORRECTED, 3'(bank), 6'(60), 1);

          // Rewrite the beat so that the error is read only once
          issue(full_store(data_lines[bank], beat));
          wait_quiet(2);
          injections++;
          if (injections % 16 == 0) check_counters();
        end
      end
    end
    clear_counters();

    $display("ecc: single-bit tag errors at 32 random positions");
    for (int i = 0; i < 32; i++) begin
      int bank;
      logic [1:0] tags;
      bank = rng.range(0, 7);

      // Change the line's tags so that the store writes its way entry
      tags = ~model.get(tag_lines[bank]).current().cap[1:0];
      arm_injection(inject_word(1, 1, 0, bank, 0, rng.range(0, 45), 0));
      issue(write_item(tag_lines[bank], 0, rng.beat(), '1, tags));
      wait_quiet(2);
      injection_done();
      issue(read_item(tag_lines[bank], rng.range(0, 1)));
      issue(read_item(tag_lines[bank], rng.range(0, 1)));
      wait_quiet(2);
      model.note_error(ERR_TAG_CORRECTED, 3'(bank), 6'(61), 1);
      if (i % 8 == 7) check_counters();
    end
    clear_counters();
    ecc_tag_sweep();
  endtask

  // Single-bit tag errors at every position of every way, all banks at once
  task automatic ecc_tag_sweep();
    line_addr_t way_lines [8][8];
    logic [1:0] tags [8];
    cfg_record arms [8];
    int rounds;
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 8; way++) begin
        way_lines[bank][way] = make_line(bank, 62, 1800 + way);
        issue(full_store(way_lines[bank][way], 0));
      end
    wait_quiet(10);
    clear_counters();

    // Leave ERR_LOG and the arm bit unchecked, since eight banks log and clear in any order
    $display("ecc: single-bit tag errors at every position of every way of a full set, eight banks at a time");
    model.log_known = 0;
    home.set_credit_limit(TX_CFG, 3);
    if (!$value$plusargs("tag_sweep_rounds=%d", rounds)) rounds = 8 * 46;
    for (int round = 0; round < rounds; round++) begin
      int pos;
      int line;
      pos = round % 46;

      // Arm every bank, with the eight writes in flight together
      for (int bank = 0; bank < 8; bank++) begin
        while (!home.cfg_send(MSG_CFG_WRITE, CFG_ERR_INJECT, inject_word(1, 1, 0, bank, 0, (pos + 5 * bank) % 46, 0),
                              arms[bank]))
          @(posedge clk);
      end
      for (int bank = 0; bank < 8; bank++) while (!arms[bank].answered) @(posedge clk);
      model.inject_arm_known = 2;
      wait_edges(4);

      // Change the tags of one line per bank so that its way entry is rewritten
      for (int bank = 0; bank < 8; bank++) begin
        line = (round / 46 + bank) % 8;
        tags[bank] = ~model.get(way_lines[bank][line]).current().cap[1:0];
        issue(write_item(way_lines[bank][line], 0, rng.beat(), '1, tags[bank]));
      end
      wait_quiet(2);
      model.inject_applied();

      // Read once the row is in the array, so that the way's decoder judges it
      for (int bank = 0; bank < 8; bank++) begin
        line = (round / 46 + bank) % 8;
        issue(read_item(way_lines[bank][line], round % 2));
      end
      wait_quiet(2);
      for (int bank = 0; bank < 8; bank++) model.note_error(ERR_TAG_CORRECTED, 3'(bank), 6'(62), 1);
      if (round % 16 == 15) check_counters();
    end
    check_counters();
    cfg_check(CFG_ERR_INJECT);
    model.log_known = 1;
    clear_counters();
  endtask

  // Resets in the middle of traffic, with fills and snoops outstanding
  task automatic run_reset();
    line_addr_t pool[$];
    int link_delay [2];
    build_pool(pool, 8'hFF, 5, 2, 10, 1600);
    home.late_percent = 70;
    home.service_min = 10;
    home.service_max = 60;
    home.snoop_pool = pool;
    home.snoop_permille = 30;
    for (int round = 0; round < 5; round++) begin
      core_item access;
      random_traffic(150 + round * 40, pool, 50, 25, 2, 12);
      wait_edges(rng.range(5, 40));
      $display("reset: round %0d with %0d requests outstanding and %0d fills queued at the home", round,
               core.outstanding(), home.fill_q.size() + home.requests.size());
      case (round % 3)
        0: access = read_item(pool[rng.range(0, pool.size() - 1)], 0);
        1: access = full_store(pool[rng.range(0, pool.size() - 1)], 1);
        default: access = probe_item(pool[rng.range(0, pool.size() - 1)][41:6]);
      endcase

      // Rounds 1 and 4 reset through the test-mode bypass of the synchronizer
      if (round == 1 || round == 4) test_mode = 1'b1;

      // Rounds 3 and 4 first lose the link: nothing may move until the L2 is reset
      if (round >= 3) begin
        home.fatal_drop(edge_count + 1);
        $display("reset: mesh_rx_active dropped with the link up");
        wait_edges(40);
      end
      reset_l2(rng.range(3, 12), access, round % 2);
      if (round == 2) begin
        // A second reset while the link is still coming up
        wait_edges(rng.range(5, 60));
        reset_l2(4, null, 0);
      end
      while (!access.done && !access.discarded) @(posedge clk);
      if (access.accepted) begin
        $display("reset: first access accepted %0d edges after reset", access.accept_edge - reset_end_edge);
      end
      wait_link();
      if (round >= 3) begin
        // With mesh_rx_active already low, mesh_tx_active rises as soon as the banks are ready
        link_delay[round - 3] = int'(home.tx_rise_edge - reset_end_edge);
        $display("reset: mesh_tx_active rose %0d edges after reset%s", link_delay[round - 3], test_mode ? " in test mode" : "");
      end
      test_mode = 1'b0;
    end
    if (link_delay[1] >= link_delay[0]) model.fail("test_mode does not shorten the reset: the synchronizer is not bypassed");
    random_traffic(300, pool, 50, 25, 2, 12);
  endtask

  // Everything at once, shaped by the seed
  task automatic run_random();
    line_addr_t pool[$];
    build_pool(pool, 8'hFF, rng.range(0, 50), rng.range(1, 3), rng.range(6, 12), 1700);
    core.ready_percent = rng.range(40, 100);
    core.gap_percent = rng.range(0, 30);
    home.snoop_permille = rng.range(5, 60);
    home.foreign_percent = rng.range(0, 40);
    home.fill_e_percent = rng.range(0, 100);
    home.set_credit_limit(TX_REQ, rng.range(1, 4));
    home.set_credit_limit(TX_WB, rng.range(2, 4));
    home.set_credit_limit(TX_SRSP, rng.range(2, 3));
    home.set_credit_limit(TX_ACK, rng.range(1, 3));
    home.set_credit_limit(TX_CFG, rng.range(1, 3));
    home.starve_requests = rng.percent(30);
    home.snoop_on_request_percent = rng.range(0, 30);
    home.snoop_on_victim_percent = rng.range(0, 30);
    for (int c = 0; c < 5; c++) home.latency_max[c] = rng.range(2, 40);
    home.wback_max = rng.range(2, 60);
    fork
      random_traffic(2000, pool, rng.range(30, 70), rng.range(10, 50), 2, rng.range(4, 16));
      begin
        for (int i = 0; i < 20; i++) begin
          wait_edges(rng.range(20, 200));
          cfg_check(8'(rng.range(0, 5)));
          if (rng.percent(30)) home.stray(rng.percent(50));
        end
      end
    join
  endtask

  //--------------------------------------------------------------------
  // Run control

  task automatic finish_run();
    home.snoop_permille = 0;
    home.foreign_percent = 0;
    home.snoop_on_request_percent = 0;
    home.snoop_on_victim_percent = 0;
    wait_quiet(20);
    core.ready_percent = 100;
    read_back_all();
    wait_quiet(60);
    model.final_checks();
    home.final_checks();
    model.report();
    $display("%s: %0d requests answered, %0d late flits driven while the link was down, %0d stray fills or WbAcks, %0d edges",
             test_name, core.completed, home.stat_late, home.stat_stray, edge_count);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  initial begin
    edge_count = 0;
    rx_active_history = '0;
    bench_started = 0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    grace_until = 4;
    reset_end_edge = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_req_valid = 1'b0;
    core_rsp_ready = 1'b0;
    mesh_rx_valid = 1'b0;
    mesh_tx_credit = '0;
    mesh_rx_active = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_edges=%d", max_edges)) max_edges = 100000;
    $display("purlin_l2_tb: run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    model = new();
    rng = new(seed * 7919 + test_name.len());
    tag_salt = {rng.next64()}[32:0];
    core = new(model, rng);
    home = new(model, rng, core);
    core.enabled = 1;
    begin
      logic [63:0] trace_value;
      if ($value$plusargs("trace_line=%h", trace_value)) begin
        model.tracing = 1;
        model.trace_line = trace_value[41:0];
      end
    end

    // Power-on reset
    bench_started = 1;
    wait_edges(8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
    reset_end_edge = edge_count;
    home.reset_released(edge_count);
    wait_link();
    $display("edge %0d: link up, core port ready", edge_count);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "basic": run_basic();
      "partial_stores": run_partial_stores();
      "store_races": run_store_races();
      "return_path": run_return_path();
      "dirty_misses": run_dirty_misses();
      "snoop_races": run_snoop_races();
      "config_traffic": run_config_traffic();
      "ecc": run_ecc();
      "reset": run_reset();
      "random": run_random();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
