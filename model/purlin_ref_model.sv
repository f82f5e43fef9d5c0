// Purlin-L2 reference model

package purlin_ref_model;

  import purlin_pkg::*;

  // Line value as the core and the home see it
  typedef struct packed {
    logic [7:0] unsure;
    logic [7:0] poison;
    logic [3:0] cap;
    logic [511:0] data;
  } line_value_t;

  typedef logic [41:0] line_addr_t;

  // Address fields
  function automatic logic [2:0] bank_of(line_addr_t line);
    return line[2:0];
  endfunction

  function automatic logic [5:0] set_of(line_addr_t line);
    return line[8:3];
  endfunction

  function automatic logic [8:0] set_key(line_addr_t line);
    return line[8:0];
  endfunction

  function automatic logic [47:0] byte_addr(line_addr_t line, logic beat);
    return {line, beat, 5'b0};
  endfunction

  // Apply one core store to a line value
  function automatic line_value_t merge_store(line_value_t value, logic beat, logic [255:0] wdata,
                                              logic [31:0] be, logic [1:0] wtag);
    line_value_t result;
    result = value;
    for (int i = 0; i < 32; i++) begin
      if (be[i]) result.data[256*beat + 8*i +: 8] = wdata[8*i +: 8];
    end
    for (int k = 0; k < 2; k++) begin
      if (&be[16*k +: 16]) result.cap[2*beat + k] = wtag[k];
      else if (|be[16*k +: 16]) result.cap[2*beat + k] = 1'b0;
    end
    // A lane whose 8 bytes are all written comes back clean; a partial store keeps a poisoned lane poisoned
    for (int lane = 0; lane < 4; lane++) begin
      if (&be[8*lane +: 8]) begin
        result.poison[4*beat + lane] = 1'b0;
        result.unsure[4*beat + lane] = 1'b0;
      end
    end
    return result;
  endfunction

  // Compare one beat, skipping lanes whose content is poisoned
  function automatic bit beat_matches(line_value_t expected, logic beat, logic [255:0] data,
                                      logic [1:0] tag);
    for (int lane = 0; lane < 4; lane++) begin
      if (!expected.poison[4*beat + lane] && !expected.unsure[4*beat + lane]) begin
        if (data[64*lane +: 64] !== expected.data[256*beat + 64*lane +: 64]) return 0;
      end
    end
    if (tag !== expected.cap[2*beat +: 2]) return 0;
    return 1;
  endfunction

  // Poison seen for a beat agrees with the expected lanes
  function automatic bit poison_matches(line_value_t expected, logic beat, logic poison);
    if (|expected.unsure[4*beat +: 4] && !(|expected.poison[4*beat +: 4])) return 1;
    return poison === (|expected.poison[4*beat +: 4]);
  endfunction

  function automatic bit value_matches(line_value_t expected, line_value_t seen);
    for (int beat = 0; beat < 2; beat++) begin
      if (!beat_matches(expected, beat[0], seen.data[256*beat +: 256], seen.cap[2*beat +: 2])) return 0;
      if (!poison_matches(expected, beat[0], |seen.poison[4*beat +: 4])) return 0;
    end
    return 1;
  endfunction

  // Tree pseudo-LRU of one set: bit 0 the root (0 points to ways 0 to 3), bits 1 and 2 the halves,
  // bits 3 to 6 the pairs (0 points to the lower side); a use points every node on its path away
  function automatic logic [6:0] plru_use(logic [6:0] bits, int way);
    logic [6:0] next;
    next = bits;
    next[0] = (way < 4);
    if (way < 4) next[1] = (way < 2);
    else next[2] = (way < 6);
    next[3 + way / 2] = (way % 2 == 0);
    return next;
  endfunction

  function automatic int plru_victim(logic [6:0] bits);
    int half;
    int pair;
    half = bits[0] ? 1 : 0;
    pair = 2 * half + (bits[1 + half] ? 1 : 0);
    return 2 * pair + (bits[3 + pair] ? 1 : 0);
  endfunction

  // One line of the address space
  class line_state;
    line_addr_t line;

    // Value history: versions[i] is version (first + i)
    line_value_t versions[$];
    int first;
    int last;

    // Lowest version that the L2's copy may still hold
    int floor_version;

    // Version that the home's memory holds
    int memory_version;

    // Highest version whose store was acknowledged
    int acked_version;

    // Version at the last loss of ownership; stores above it need a new FillE
    int loss_version;

    // Home directory view of this L2: 0 I, 1 S, 2 E or M
    int home_state;
    bit owned;

    // Residency as the core port shows it: fill delivered, no core_inv since
    bit resident;
    bit resident_at_snoop;
    longint inv_edge;
    longint lost_edge;
    int fills;
    longint resident_edge;
    longint changed_edge;
    longint touched_edge;

    // Dirty line given up by core_inv whose data has not been seen yet
    bit leaving_dirty;
    longint leaving_edge;

    // Write-back seen at the port and not yet acknowledged
    bit writeback_pending;
    logic [7:0] writeback_txn;
    longint writeback_ack_edge;

    // Read sent and not yet acknowledged by CompAck
    bit read_pending;
    bit fill_delivered;
    logic [7:0] read_txn;
    bit read_unique;

    // core_inv expected soon (a miss or a snoop showed the line already gone)
    bit expect_inv;
    longint expect_inv_edge;

    // Snoop outstanding from the home, and a core_inv seen while it was
    bit snoop_pending;
    bit inv_in_snoop;
    logic [3:0] snoop_op;
    logic [7:0] snoop_txn;
    longint snoop_edge;

    // Core requests accepted and not yet answered
    int outstanding;
    int outstanding_writes;

    // A store that left the value unchanged may not be in the last data seen
    bit equal_store_open;

    function new(line_addr_t address, line_value_t initial_value);
      line = address;
      versions.push_back(initial_value);
      first = 0;
      last = 0;
      floor_version = 0;
      memory_version = 0;
      acked_version = 0;
      loss_version = 0;
      home_state = 0;
      owned = 0;
      resident = 0;
      fills = 0;
      resident_edge = 0;
      changed_edge = -1000;
      touched_edge = -1000;
      inv_edge = -1000;
      lost_edge = -1000;
      leaving_dirty = 0;
      writeback_pending = 0;
      read_pending = 0;
      fill_delivered = 0;
      expect_inv = 0;
      snoop_pending = 0;
      inv_in_snoop = 0;
      outstanding = 0;
      outstanding_writes = 0;
    endfunction

    function line_value_t value(int version);
      return versions[version - first];
    endfunction

    function line_value_t current();
      return versions[last - first];
    endfunction

    function int append(line_value_t next_value);
      versions.push_back(next_value);
      last++;
      return last;
    endfunction

    // Drop history below the floor
    function void trim();
      while (first < floor_version && first < memory_version && versions.size() > 1) begin
        void'(versions.pop_front());
        first++;
      end
    endfunction

    // Highest version in [low, last] that matches a value, or -1. When a lower version matches too
    // (a store that changed nothing), note that such a store may still be performed later.
    function int match(line_value_t seen, int low);
      int found;
      found = -1;
      for (int v = last; v >= low && v >= first; v--) begin
        if (value_matches(value(v), seen)) begin
          if (found < 0) found = v;
          else if (v < found) equal_store_open = 1;
        end
      end
      return found;
    endfunction
  endclass

  // Expectations kept with an accepted core request
  class request_record;
    logic [1:0] op;
    logic [7:0] id;
    line_addr_t line;
    logic [47:0] addr;
    logic beat;
    longint accept_edge;
    line_value_t expected;
    int version;
    bit resident_at_accept;
    int fills_at_accept;
    bit tag_error;
    int beats_seen;
    bit invalidated;
    logic [35:0] page;
    logic [255:0] wdata;
    logic [31:0] be;
    logic [1:0] wtag;
  endclass

  // Architectural model of the cache at its ports
  class purlin_model;
    line_state lines[line_addr_t];
    int errors;
    int max_errors;
    longint edge_now;

    // Home memory: value and poison of every line the home has served
    line_value_t memory[line_addr_t];

    // Reads and write-backs in flight by transaction number
    line_addr_t read_by_txn[logic [7:0]];
    line_addr_t writeback_by_txn[logic [7:0]];

    // Resident lines per bank and set, with the edge at which a set went over eight
    int set_count[logic [8:0]];
    longint set_over_edge[logic [8:0]];

    // Configuration registers
    logic [63:0] inject_value;
    int inject_arm_known;
    int count_corrected;
    int count_uncorrectable;
    logic [63:0] log_value;
    bit counters_known;
    bit log_known;

    // Event trace of one line, for debugging a run
    line_addr_t trace_line;
    bit tracing;

    // Statistics
    int stat_reads;
    int stat_writes;
    int stat_probes;
    int stat_fills;
    int stat_writebacks;
    int stat_snoops;
    int stat_snoop_data;
    int stat_snoop_wb;
    int stat_invs;
    int stat_cfg;
    int stat_wait_writeback;
    int stat_poisoned_flits;
    int stat_snoop_on_miss;
    int stat_snoop_on_writeback;

    function new();
      errors = 0;
      max_errors = 10;
      edge_now = 0;
      inject_value = '0;
      inject_arm_known = 1;
      count_corrected = 0;
      count_uncorrectable = 0;
      log_value = '0;
      counters_known = 1;
      log_known = 1;
      tracing = 0;
    endfunction

    function void note(line_addr_t line, string message);
      if (tracing && line == trace_line) $display("trace edge %0d: %s", edge_now, message);
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL edge %0d: %s", edge_now, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    // First value of a line that nobody has written: a fixed function of its address
    function line_value_t initial_value(line_addr_t line);
      line_value_t value;
      logic [63:0] seed;
      seed = {22'h2A5C3, line} ^ 64'h9E37_79B9_7F4A_7C15;
      for (int lane = 0; lane < 8; lane++) begin
        seed = seed * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
        value.data[64*lane +: 64] = seed ^ {line[41:10], line[31:0]};
      end
      value.cap = line[3:0] ^ line[12:9];
      value.poison = '0;
      value.unsure = '0;
      return value;
    endfunction

    function line_state get(line_addr_t line);
      if (!lines.exists(line)) begin
        lines[line] = new(line, initial_value(line));
        memory[line] = initial_value(line);
      end
      return lines[line];
    endfunction

    function string hex_line(line_addr_t line);
      return $sformatf("line %011h (bank %0d set %0d)", line, bank_of(line), set_of(line));
    endfunction

    // Residency bookkeeping
    function void set_resident(line_state state, bit value);
      logic [8:0] key;
      key = set_key(state.line);
      if (!set_count.exists(key)) set_count[key] = 0;
      if (value && !state.resident) begin
        set_count[key]++;
        if (set_count[key] > 8 && !set_over_edge.exists(key)) set_over_edge[key] = edge_now;
      end
      if (!value && state.resident) begin
        set_count[key]--;
        if (set_count[key] <= 8 && set_over_edge.exists(key)) set_over_edge.delete(key);
      end
      state.resident = value;
      state.changed_edge = edge_now;
      if (value) state.resident_edge = edge_now;
    endfunction

    // Dirty as far as the ports prove: an acknowledged store since the line was last clean
    function bit known_dirty(line_state state);
      return state.owned && state.acked_version > state.memory_version;
    endfunction

    //------------------------------------------------------------------
    // Core port

    function request_record accept(logic [1:0] op, logic [7:0] id, logic [47:0] addr,
                                   logic [255:0] wdata, logic [31:0] be, logic [1:0] wtag);
      request_record request;
      line_state state;
      request = new();
      request.op = op;
      request.id = id;
      request.addr = addr;
      request.line = addr[47:6];
      request.beat = addr[5];
      request.accept_edge = edge_now;
      request.beats_seen = 0;
      request.invalidated = 0;
      request.tag_error = 0;
      request.page = addr[47:12];
      request.wdata = wdata;
      request.be = be;
      request.wtag = wtag;
      if (op == OP_PROBE) begin
        stat_probes++;
        return request;
      end
      state = get(request.line);
      note(request.line, $sformatf("accept op %0d id %02h beat %0d be %08h", op, id, addr[5], be));
      state.outstanding++;
      state.touched_edge = edge_now;
      if (state.writeback_pending) stat_wait_writeback++;
      request.resident_at_accept = state.resident && !state.expect_inv;
      request.fills_at_accept = state.fills;
      if (op == OP_WRITE) state.outstanding_writes++;
      if (op == OP_READ) begin
        stat_reads++;
        request.expected = state.current();
        request.version = state.last;
      end else begin
        stat_writes++;
        request.version = state.append(merge_store(state.current(), addr[5], wdata, be, wtag));
        request.expected = state.current();
      end
      return request;
    endfunction

    // One read beat accepted by the core
    function void read_beat(request_record request, int index, logic [255:0] data, logic [1:0] tag,
                            logic err);
      line_state state;
      logic beat;
      bit poisoned;
      state = get(request.line);
      beat = (index == 0) ? request.beat : !request.beat;
      note(request.line, $sformatf("read id %02h beat %0d err %0b", request.id, beat, err));
      if (index == 0 && !request.resident_at_accept && state.fills == request.fills_at_accept &&
          !request.tag_error) begin
        fail($sformatf("read id %0h of %s answered without a fill, though the line was not held at acceptance",
                       request.id, hex_line(request.line)));
      end
      if (request.tag_error) begin
        if (err !== 1'b1) fail($sformatf("read id %0h of %s met a tag error but err is low", request.id, hex_line(request.line)));
        if (data !== '0) fail($sformatf("read id %0h of %s with a tag error returned nonzero data", request.id, hex_line(request.line)));
        return;
      end
      poisoned = |request.expected.poison[4*beat +: 4];
      if (|request.expected.unsure[4*beat +: 4] && !poisoned) begin
        // Lane fully rewritten by a partial store over poison: either answer is accepted
      end else if (err !== poisoned) begin
        fail($sformatf("read id %0h of %s beat %0d: err %0b, expected %0b", request.id,
                       hex_line(request.line), beat, err, poisoned));
      end
      if (!beat_matches(request.expected, beat, data, tag)) begin
        fail($sformatf("read id %0h of %s beat %0d: data or tags differ (tags %b, expected %b; low lane %016h, expected %016h)",
                       request.id, hex_line(request.line), beat, tag, request.expected.cap[2*beat +: 2],
                       data[63:0], request.expected.data[256*beat +: 64]));
      end
    endfunction

    function void request_done(request_record request);
      line_state state;
      if (request.op == OP_PROBE) return;
      state = get(request.line);
      state.outstanding--;
      if (request.op == OP_WRITE) state.outstanding_writes--;
    endfunction

    // Store acknowledgement: the store was performed while the line was owned
    function void write_ack(request_record request, logic err);
      line_state state;
      state = get(request.line);
      note(request.line, $sformatf("store ack id %02h err %0b", request.id, err));
      if (request.tag_error) begin
        if (err !== 1'b1) fail($sformatf("store id %0h to %s met a tag error but its ack has err low", request.id, hex_line(request.line)));
        return;
      end
      if (err !== 1'b0) fail($sformatf("store id %0h to %s acknowledged with err", request.id, hex_line(request.line)));
      if (!state.owned && request.version > state.loss_version) begin
        fail($sformatf("store id %0h to %s acknowledged without ownership (home state %0d, version %0d, last loss at %0d)",
                       request.id, hex_line(request.line), state.home_state, request.version, state.loss_version));
      end
      if (request.version > state.acked_version) state.acked_version = request.version;
      if (state.acked_version > state.floor_version) state.floor_version = state.acked_version;
      state.trim();
    endfunction

    function void core_inv(line_addr_t line);
      line_state state;
      stat_invs++;
      note(line, "core_inv");
      state = get(line);
      if (!state.resident) begin
        fail($sformatf("core_inv for %s, which this L2 does not hold", hex_line(line)));
        return;
      end
      set_resident(state, 0);
      state.inv_edge = edge_now;
      state.expect_inv = 0;
      // The bank may take the snoop first and evict afterwards, while the response waits for a grant
      if (state.snoop_pending) state.inv_in_snoop = 1;
      if (known_dirty(state)) begin
        state.leaving_dirty = 1;
        state.leaving_edge = edge_now;
      end
    endfunction

    //------------------------------------------------------------------
    // Mesh port, toward the mesh

    function void tx_request(logic [3:0] op, logic [7:0] txn, line_addr_t line);
      line_state state;
      note(line, $sformatf("request op %0d txn %02h", op, txn));
      state = get(line);
      if (txn[7:5] != 3'b000 || txn[4:2] != bank_of(line) || int'(txn[1:0]) >= LINE_BUFFERS) begin
        fail($sformatf("request txn %02h does not name bank %0d and a line buffer", txn, bank_of(line)));
      end
      if (read_by_txn.exists(txn)) fail($sformatf("request txn %02h reused while its read is in flight", txn));
      if (op != MSG_READ_SHARED && op != MSG_READ_UNIQUE) fail($sformatf("request opcode %0d", op));
      if (state.writeback_pending) begin
        fail($sformatf("request for %s sent while its write-back (txn %02h) waits for WbAck", hex_line(line), state.writeback_txn));
      end
      if (state.read_pending) fail($sformatf("second request for %s while one is in flight", hex_line(line)));
      // After a SnpInvalid the request may overtake the SnpRespData, since the home holds it behind the snoop
      if (state.leaving_dirty && !state.snoop_pending) fail($sformatf("request for %s whose dirty data was never written back", hex_line(line)));
      if (op == MSG_READ_UNIQUE && state.resident && state.owned && !state.expect_inv) begin
        // A line held in E or M needs no ReadUnique unless it is on its way out
        state.expect_inv = 1;
        state.expect_inv_edge = edge_now;
      end
      if (op == MSG_READ_SHARED && state.resident && !state.expect_inv) begin
        state.expect_inv = 1;
        state.expect_inv_edge = edge_now;
      end
      if (state.outstanding == 0) fail($sformatf("request for %s with no core request to it outstanding", hex_line(line)));
      else if (op == MSG_READ_UNIQUE && state.outstanding_writes == 0) fail($sformatf("ReadUnique for %s with no store to it outstanding", hex_line(line)));
      else if (op == MSG_READ_SHARED && state.outstanding_writes == state.outstanding) fail($sformatf("ReadShared for %s with only stores to it outstanding", hex_line(line)));

      // With one line buffer a dirty victim of the same set must be written back before the read leaves
      if (LINE_BUFFERS == 1) begin
        foreach (lines[other]) begin
          if (other != line && set_key(other) == set_key(line) && lines[other].leaving_dirty && !lines[other].snoop_pending) begin
            fail($sformatf("request for %s sent before the write-back of its dirty victim %s", hex_line(line), hex_line(other)));
          end
        end
      end
      read_by_txn[txn] = line;
      state.read_pending = 1;
      state.fill_delivered = 0;
      state.read_txn = txn;
      state.read_unique = (op == MSG_READ_UNIQUE);
    endfunction

    function void tx_comp_ack(logic [7:0] txn, line_addr_t line);
      line_state state;
      if (!read_by_txn.exists(txn)) begin
        fail($sformatf("CompAck txn %02h matches no read", txn));
        return;
      end
      state = get(read_by_txn[txn]);
      note(state.line, $sformatf("CompAck txn %02h", txn));
      if (!state.fill_delivered) fail($sformatf("CompAck txn %02h before its fill", txn));
      if (line !== state.line) fail($sformatf("CompAck txn %02h names %s, read was for %s", txn, hex_line(line), hex_line(state.line)));
      state.read_pending = 0;
      state.fill_delivered = 0;
      read_by_txn.delete(txn);
    endfunction

    function void tx_writeback(logic [7:0] txn, line_addr_t line, line_value_t seen);
      line_state state;
      int version;
      stat_writebacks++;
      if (|seen.poison) stat_poisoned_flits++;
      state = get(line);
      note(line, $sformatf("write-back txn %02h", txn));
      if (txn[7:5] != 3'b000 || txn[4:2] != bank_of(line) || int'(txn[1:0]) >= LINE_BUFFERS) begin
        fail($sformatf("write-back txn %02h does not name bank %0d and a buffer", txn, bank_of(line)));
      end
      if (writeback_by_txn.exists(txn)) fail($sformatf("write-back txn %02h reused before its WbAck", txn));
      if (state.resident) fail($sformatf("write-back of %s before core_inv", hex_line(line)));
      else if (edge_now - 1 - state.inv_edge < 4) fail($sformatf("write-back of %s only %0d edges after its core_inv", hex_line(line), edge_now - 1 - state.inv_edge));
      if (!state.owned) fail($sformatf("write-back of %s, which the home holds as not owned", hex_line(line)));
      if (state.last == state.memory_version && !state.equal_store_open) fail($sformatf("write-back of %s, which was never written (clean victims are dropped)", hex_line(line)));
      state.equal_store_open = 0;
      version = state.match(seen, state.floor_version);
      if (version < 0) begin
        fail($sformatf("write-back of %s carries data that no store sequence gives (low lane %016h, expected %016h)",
                       hex_line(line), seen.data[63:0], state.current().data[63:0]));
        version = state.last;
      end
      lose_ownership(state, version);
      state.leaving_dirty = 0;
      state.writeback_pending = 1;
      state.writeback_txn = txn;
      writeback_by_txn[txn] = line;
    endfunction

    // Ownership ends at a data version; later stores need a new FillE
    function void lose_ownership(line_state state, int version);
      if (state.acked_version > version) begin
        fail($sformatf("%s given up at version %0d, but the store of version %0d was already acknowledged",
                       hex_line(state.line), version, state.acked_version));
      end
      state.loss_version = version;
      state.owned = 0;
      state.memory_version = version;
      if (version > state.floor_version) state.floor_version = version;
      state.trim();
    endfunction

    function void tx_snoop_response(logic [3:0] op, logic [7:0] txn, line_addr_t line, line_value_t seen,
                                    bit l1_holds);
      line_state state;
      int version;
      bit inv_during;
      state = get(line);
      stat_snoops++;
      note(line, $sformatf("snoop response op %0d txn %02h", op, txn));
      if (!state.snoop_pending || state.snoop_txn !== txn) begin
        fail($sformatf("snoop response txn %02h for %s matches no snoop", txn, hex_line(line)));
        return;
      end
      inv_during = state.inv_in_snoop;
      state.snoop_pending = 0;
      state.inv_in_snoop = 0;
      if (state.snoop_op == MSG_SNP_SHARED && (op == MSG_SNP_RESP_DATA_I)) fail("SnpShared answered with SnpRespDataI");
      if (state.snoop_op == MSG_SNP_INVALID && (op == MSG_SNP_RESP_S || op == MSG_SNP_RESP_DATA_S)) fail("SnpInvalid answered with a shared response");
      if (op > MSG_SNP_RESP_WB) fail($sformatf("snoop response opcode %0d", op));
      if (state.snoop_op == MSG_SNP_INVALID && state.resident_at_snoop && !state.resident &&
          (op == MSG_SNP_RESP_I || op == MSG_SNP_RESP_DATA_I)) begin
        int first_flit;
        first_flit = (op == MSG_SNP_RESP_DATA_I) ? int'(edge_now - 1) : int'(edge_now);
        if (first_flit - state.inv_edge < 4) fail($sformatf("SnpInvalid response for %s only %0d edges after its core_inv", hex_line(line), first_flit - state.inv_edge));
      end
      if (state.snoop_op == MSG_SNP_INVALID && l1_holds) begin
        fail($sformatf("SnpInvalid of %s answered while the core's L1 still holds it (no core_inv)", hex_line(line)));
      end
      case (op)
        MSG_SNP_RESP_WB: begin
          stat_snoop_wb++;
          if (state.resident && !state.expect_inv) fail($sformatf("SnpRespWb for %s, which is still held", hex_line(line)));
        end
        MSG_SNP_RESP_DATA_I, MSG_SNP_RESP_DATA_S: begin
          stat_snoop_data++;
          if (!state.owned) fail($sformatf("snoop data for %s, which the home holds as not owned", hex_line(line)));
          if (state.last == state.memory_version && !state.equal_store_open) fail($sformatf("snoop data for %s, which was never written", hex_line(line)));
          state.equal_store_open = 0;
          if (op == MSG_SNP_RESP_DATA_S && !state.resident && !inv_during) fail($sformatf("SnpRespDataS for %s, which was given up", hex_line(line)));
          version = state.match(seen, state.floor_version);
          if (version < 0) begin
            fail($sformatf("snoop data for %s matches no store sequence (low lane %016h, expected %016h)",
                           hex_line(line), seen.data[63:0], state.current().data[63:0]));
            version = state.last;
          end
          lose_ownership(state, version);
          state.leaving_dirty = 0;
          state.home_state = (op == MSG_SNP_RESP_DATA_S) ? 1 : 0;
          if (op == MSG_SNP_RESP_DATA_I && state.resident) fail($sformatf("SnpRespDataI for %s without core_inv", hex_line(line)));
        end
        MSG_SNP_RESP_S: begin
          if (known_dirty(state)) fail($sformatf("SnpRespS for %s, which holds an acknowledged store", hex_line(line)));
          if (!state.resident && !inv_during) fail($sformatf("SnpRespS for %s, which was given up", hex_line(line)));
          if (state.owned) lose_ownership(state, state.memory_version);
          state.home_state = 1;
        end
        MSG_SNP_RESP_I: begin
          if (known_dirty(state) || state.leaving_dirty) fail($sformatf("SnpRespI for %s, which holds an acknowledged store", hex_line(line)));
          if (state.resident && !state.expect_inv) begin
            if (state.snoop_op == MSG_SNP_INVALID) fail($sformatf("SnpRespI for %s without core_inv", hex_line(line)));
            state.expect_inv = 1;
            state.expect_inv_edge = edge_now;
          end
          if (state.owned) lose_ownership(state, state.memory_version);
          state.home_state = 0;
        end
        default: ;
      endcase
    endfunction

    //------------------------------------------------------------------
    // Mesh port, from the mesh

    function void rx_fill(logic [7:0] txn, line_addr_t line, logic [3:0] op);
      line_state state;
      stat_fills++;
      state = get(line);
      note(line, $sformatf("fill op %0d txn %02h", op, txn));
      if (!read_by_txn.exists(txn)) fail($sformatf("bench home: fill txn %02h for %s matches no read", txn, hex_line(line)));
      else if (read_by_txn[txn] !== line) fail($sformatf("bench home: fill txn %02h for %s matches no read", txn, hex_line(line)));
      state.fill_delivered = 1;
      state.fills++;
      set_resident(state, 1);
      state.expect_inv = 0;
      if (op == MSG_FILL_E) begin
        state.owned = 1;
        state.home_state = 2;
      end else begin
        state.owned = 0;
        state.home_state = 1;
      end
      if (state.memory_version > state.floor_version) state.floor_version = state.memory_version;
    endfunction

    function void rx_writeback_ack(logic [7:0] txn);
      line_state state;
      if (!writeback_by_txn.exists(txn)) begin
        fail($sformatf("bench home: WbAck txn %02h matches no write-back", txn));
        return;
      end
      state = get(writeback_by_txn[txn]);
      note(state.line, $sformatf("WbAck txn %02h", txn));
      state.writeback_pending = 0;
      state.writeback_ack_edge = edge_now;
      writeback_by_txn.delete(txn);
      state.home_state = 0;
    endfunction

    function void rx_snoop(logic [3:0] op, logic [7:0] txn, line_addr_t line);
      line_state state;
      state = get(line);
      note(line, $sformatf("snoop op %0d txn %02h delivered", op, txn));
      if (state.snoop_pending) fail("bench home: two snoops to one line");
      if (state.read_pending) stat_snoop_on_miss++;
      if (state.writeback_pending) stat_snoop_on_writeback++;
      if (state.read_pending && state.fill_delivered) fail("bench home: snoop before CompAck");
      state.snoop_pending = 1;
      state.resident_at_snoop = state.resident;
      state.snoop_op = op;
      state.snoop_txn = txn;
      state.snoop_edge = edge_now;
    endfunction

    // Another agent writes a line that this L2 has given up
    function void foreign_write(line_addr_t line, line_value_t value);
      line_state state;
      state = get(line);
      if (state.resident) fail($sformatf("bench: foreign write to %s while this L2 holds it", hex_line(line)));
      memory[line] = value;
      state.memory_version = state.append(value);
      state.floor_version = state.memory_version;
      state.loss_version = state.memory_version;
      state.trim();
    endfunction

    // The L2 lost a line without a message (uncorrectable tag error)
    function void line_lost(line_addr_t line);
      line_state state;
      state = get(line);
      if (state.resident) set_resident(state, 0);
      state.lost_edge = edge_now;
      state.owned = 0;
      state.leaving_dirty = 0;
      state.memory_version = state.append(memory[line]);
      state.floor_version = state.memory_version;
      state.loss_version = state.memory_version;
      state.acked_version = state.memory_version;
      state.trim();
    endfunction

    // The last store to a line was dropped (its lookup met an uncorrectable tag error)
    function void store_dropped(line_addr_t line);
      line_state state;
      state = get(line);
      if (state.last > state.first && state.last > state.floor_version) begin
        void'(state.versions.pop_back());
        state.last--;
      end
    endfunction

    // A lane of the line's current value now holds an uncorrectable error
    function void poison_lane(line_addr_t line, logic beat, int lane);
      line_state state;
      line_value_t value;
      state = get(line);
      value = state.current();
      value.poison[4*beat + lane] = 1'b1;
      state.versions[state.last - state.first] = value;
    endfunction

    // Reset of the L2 alone: every line and transaction is gone
    function void l2_reset();
      foreach (lines[line]) begin
        line_state state;
        state = lines[line];
        state.resident = 0;
        state.owned = 0;
        state.home_state = 0;
        state.leaving_dirty = 0;
        state.writeback_pending = 0;
        state.read_pending = 0;
        state.fill_delivered = 0;
        state.expect_inv = 0;
        state.snoop_pending = 0;
        state.inv_in_snoop = 0;
        state.outstanding = 0;
        state.outstanding_writes = 0;
        state.changed_edge = edge_now;
        state.lost_edge = edge_now;
        if (state.last != state.memory_version) state.memory_version = state.append(memory[line]);
        state.floor_version = state.memory_version;
        state.loss_version = state.memory_version;
        state.acked_version = state.memory_version;
        state.trim();
      end
      set_count.delete();
      set_over_edge.delete();
      read_by_txn.delete();
      writeback_by_txn.delete();
      inject_value = '0;
      inject_arm_known = 1;
      count_corrected = 0;
      count_uncorrectable = 0;
      log_value = '0;
    endfunction

    //------------------------------------------------------------------
    // Checks that wait for time to pass

    function void tick(longint edge_number);
      edge_now = edge_number;
      foreach (set_over_edge[key]) begin
        if (edge_now - set_over_edge[key] > 64) begin
          fail($sformatf("bank %0d set %0d holds %0d lines for 64 edges", key[2:0], key[8:3], set_count[key]));
          set_over_edge[key] = edge_now;
        end
      end
    endfunction

    // Slow checks, run every few hundred edges
    function void sweep();
      foreach (lines[line]) begin
        line_state state;
        state = lines[line];
        if (state.expect_inv && edge_now - state.expect_inv_edge > 64) begin
          fail($sformatf("%s was refetched or dropped but no core_inv came within 64 edges", hex_line(line)));
          state.expect_inv = 0;
        end
      end
    endfunction

    function void final_checks();
      foreach (lines[line]) begin
        line_state state;
        state = lines[line];
        if (state.leaving_dirty) fail($sformatf("%s was given up dirty and never written back", hex_line(line)));
        if (state.expect_inv) fail($sformatf("%s: core_inv never came", hex_line(line)));
        if (state.outstanding != 0) fail($sformatf("%s: %0d core requests never answered", hex_line(line), state.outstanding));
      end
      if (read_by_txn.size() != 0) fail($sformatf("%0d reads never acknowledged with CompAck", read_by_txn.size()));
      if (writeback_by_txn.size() != 0) fail($sformatf("%0d write-backs never acknowledged", writeback_by_txn.size()));
    endfunction

    //------------------------------------------------------------------
    // Probe

    // Expected masks for a page; unsure bits are left out of the compare
    function void probe_check(request_record request, logic [255:0] data, logic err, longint window_start);
      logic [63:0] resident_mask;
      logic [63:0] tagged_mask;
      logic [63:0] care;
      for (int i = 0; i < 64; i++) begin
        line_addr_t line;
        line_state state;
        line = {request.page, i[5:0]};
        care[i] = 1'b1;
        resident_mask[i] = 1'b0;
        tagged_mask[i] = 1'b0;
        if (lines.exists(line)) begin
          state = lines[line];
          resident_mask[i] = state.resident;
          tagged_mask[i] = state.resident && (|state.current().cap);
          // Leave out lines given up near the probe and lines of requests accepted after it
          if (state.inv_edge >= window_start - 8 || state.lost_edge >= window_start - 8 || state.touched_edge >= window_start) care[i] = 1'b0;
          if (state.expect_inv || state.outstanding != 0) care[i] = 1'b0;
        end
      end
      if (((data[63:0] ^ resident_mask) & care) != 0) begin
        fail($sformatf("probe of page %09h: resident %016h, expected %016h (checked bits %016h)",
                       request.page, data[63:0], resident_mask, care));
      end
      if (((data[127:64] ^ tagged_mask) & care) != 0) begin
        fail($sformatf("probe of page %09h: tagged %016h, expected %016h (checked bits %016h)",
                       request.page, data[127:64], tagged_mask, care));
      end
      if (data[255:128] != '0) fail($sformatf("probe of page %09h: bits 255:128 not zero", request.page));
      if (err !== 1'b0) fail($sformatf("probe of page %09h answered with err", request.page));
    endfunction

    //------------------------------------------------------------------
    // Configuration registers

    // Expected value and checked bits of a register read
    function void cfg_expect(logic [7:0] index, output logic [63:0] value, output logic [63:0] care);
      value = '0;
      care = '1;
      case (index)
        CFG_ID: begin
          value = {32'b0, CFG_ID_VALUE};
          care = 64'hFFFF_FFFF;
        end
        CFG_ERR_INJECT: begin
          value = inject_value;
          care = 64'h0000_0000_007F_7FFF;
          if (inject_arm_known == 2) care[0] = 1'b0;
        end
        CFG_ERR_COUNT: begin
          value = {32'b0, 16'(count_uncorrectable), 16'(count_corrected)};
          care = counters_known ? 64'hFFFF_FFFF : 64'h0;
        end
        CFG_ERR_LOG: begin
          value = log_value;
          // The way field is left out: the victim way is the design's choice
          care = counters_known && log_known ? 64'h0FFF : 64'h0;
        end
        default: begin
          value = '0;
          care = '1;
        end
      endcase
    endfunction

    function void cfg_write(logic [7:0] index, logic [63:0] value);
      case (index)
        CFG_ERR_INJECT: begin
          inject_value = value & 64'h0000_0000_007F_7FFF;
          inject_arm_known = value[0] ? 2 : 1;
        end
        CFG_ERR_COUNT: begin
          count_corrected = 0;
          count_uncorrectable = 0;
        end
        CFG_ERR_LOG: log_value = '0;
        default: ;
      endcase
    endfunction

    function void cfg_read_data(logic [7:0] index, logic [63:0] data);
      logic [63:0] value;
      logic [63:0] care;
      stat_cfg++;
      cfg_expect(index, value, care);
      if (((data ^ value) & care) != 0) begin
        fail($sformatf("configuration register %02h reads %016h, expected %016h (checked bits %016h)", index, data, value, care));
      end
    endfunction

    // An ECC event that a directed case knows has happened
    function void note_error(logic [1:0] kind, logic [2:0] bank, logic [5:0] set, int times);
      bit uncorrectable;
      bit log_holds_uncorrectable;
      uncorrectable = (kind == ERR_TAG_UNCORRECTABLE || kind == ERR_DATA_UNCORRECTABLE);
      log_holds_uncorrectable = log_value[0] && (log_value[2:1] == ERR_TAG_UNCORRECTABLE || log_value[2:1] == ERR_DATA_UNCORRECTABLE);
      if (uncorrectable) count_uncorrectable += times;
      else count_corrected += times;
      if (!log_holds_uncorrectable) begin
        log_value = '0;
        log_value[0] = 1'b1;
        log_value[2:1] = kind;
        log_value[5:3] = bank;
        log_value[11:6] = set;
      end
    endfunction

    function void inject_applied();
      inject_value[0] = 1'b0;
      inject_arm_known = 1;
    endfunction

    function void report();
      $display("model: %0d reads, %0d stores, %0d probes, %0d fills, %0d write-backs, %0d snoop responses (%0d with data, %0d SnpRespWb), %0d core_inv, %0d configuration answers",
               stat_reads, stat_writes, stat_probes, stat_fills, stat_writebacks, stat_snoops, stat_snoop_data,
               stat_snoop_wb, stat_invs, stat_cfg);
      $display("model: %0d requests to a line with an open write-back, %0d snoops to a line with a read in flight, %0d to a line with an open write-back",
               stat_wait_writeback, stat_snoop_on_miss, stat_snoop_on_writeback);
    endfunction
  endclass

endpackage
