// Bank core request queue

module l2_bank_request_queue
  import purlin_pkg::*;
#(
  parameter int DEPTH = REQ_CREDITS,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic push_valid,
  input logic [1:0] push_op,
  input logic [7:0] push_id,
  input logic [32:0] push_tag,
  input logic [5:0] push_set,
  input logic push_beat,
  input logic [255:0] push_wdata,
  input logic [31:0] push_be,
  input logic [1:0] push_wtag,

  output logic head_valid,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [1:0] head_op,
  output logic [7:0] head_id,
  output logic [32:0] head_tag,
  output logic [5:0] head_set,
  output logic head_beat,
  output logic [1:0] head_wtag,
  output logic [1:0] head_word_full,
  output logic [1:0] head_word_any,

  output logic next_valid,
  output logic [INDEX_BITS-1:0] next_index,
  output logic [1:0] next_op,
  output logic [7:0] next_id,
  output logic [32:0] next_tag,
  output logic [5:0] next_set,
  output logic next_beat,
  output logic [1:0] next_wtag,
  output logic [1:0] next_word_full,

  input logic [1:0] take,
  input logic rewind,
  input logic [1:0] release_count,

  input logic [INDEX_BITS-1:0] read_index_next,
  output logic [255:0] read_wdata,
  output logic [31:0] read_be,

  output logic credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] pick_pointer;
  logic [INDEX_BITS-1:0] release_pointer;
  logic [COUNT_BITS-1:0] occupied;
  logic [COUNT_BITS-1:0] picked;
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] owed_total;

  logic [1:0] entry_op [DEPTH];
  logic [7:0] entry_id [DEPTH];
  logic [32:0] entry_tag [DEPTH];
  logic [5:0] entry_set [DEPTH];
  logic entry_beat [DEPTH];
  logic [1:0] entry_wtag [DEPTH];
  logic [1:0] entry_word_full [DEPTH];
  logic [1:0] entry_word_any [DEPTH];
  logic [255:0] entry_wdata [DEPTH];
  logic [31:0] entry_be [DEPTH];

  // Advance an index around the ring
  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index, input logic [1:0] step);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, index} + {{(INDEX_BITS - 1){1'b0}}, step};
    if (sum >= (INDEX_BITS + 1)'(DEPTH)) begin
      sum = sum - (INDEX_BITS + 1)'(DEPTH);
    end
    return sum[INDEX_BITS-1:0];
  endfunction

  // Store arriving requests
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [1:0] stored_op;
    logic [7:0] stored_id;
    logic [32:0] stored_tag;
    logic [5:0] stored_set;
    logic stored_beat;
    logic [1:0] stored_wtag;
    logic [1:0] stored_word_full;
    logic [1:0] stored_word_any;
    logic [255:0] stored_wdata;
    logic [31:0] stored_be;

    l2_clock_gate u_gate (
      .clk(clk),
      .enable(push_valid && write_pointer == INDEX_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_op <= push_op;
      stored_id <= push_id;
      stored_tag <= push_tag;
      stored_set <= push_set;
      stored_beat <= push_beat;
      stored_wtag <= push_wtag;
      stored_word_full <= {&push_be[31:16], &push_be[15:0]};
      stored_word_any <= {|push_be[31:16], |push_be[15:0]};
      stored_wdata <= push_wdata;
      stored_be <= push_be;
    end

    assign entry_op[entry] = stored_op;
    assign entry_id[entry] = stored_id;
    assign entry_tag[entry] = stored_tag;
    assign entry_set[entry] = stored_set;
    assign entry_beat[entry] = stored_beat;
    assign entry_wtag[entry] = stored_wtag;
    assign entry_word_full[entry] = stored_word_full;
    assign entry_word_any[entry] = stored_word_any;
    assign entry_wdata[entry] = stored_wdata;
    assign entry_be[entry] = stored_be;
  end

  // Keep the pointers. The head and the entry behind it are also kept one-hot, decoded
  // ahead of the edge, because their selects feed the tag macro address.
  logic [INDEX_BITS-1:0] pick_pointer_next;
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] next_select;
  logic [DEPTH-1:0] read_select;

  assign pick_pointer_next = rewind ? advance(release_pointer, release_count) : advance(pick_pointer, take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      pick_pointer <= '0;
      release_pointer <= '0;
      occupied <= '0;
      picked <= '0;
      head_select <= DEPTH'(1);
      next_select <= DEPTH'(2);
      read_select <= DEPTH'(1);
    end else begin
      if (push_valid) begin
        write_pointer <= advance(write_pointer, 2'd1);
      end
      release_pointer <= advance(release_pointer, release_count);
      occupied <= occupied + COUNT_BITS'(push_valid) - COUNT_BITS'(release_count);
      pick_pointer <= pick_pointer_next;
      picked <= rewind ? '0 : picked + COUNT_BITS'(take) - COUNT_BITS'(release_count);
      for (int entry = 0; entry < DEPTH; entry++) begin
        read_select[entry] <= read_index_next == INDEX_BITS'(entry);
        head_select[entry] <= pick_pointer_next == INDEX_BITS'(entry);
        next_select[entry] <= advance(pick_pointer_next, 2'd1) == INDEX_BITS'(entry);
      end
    end
  end

  // Show the head and the entry behind it, and read store data for the data path and the
  // line buffers; the read index is registered here, one-hot, like the head's
  assign next_index = advance(pick_pointer, 2'd1);
  assign head_valid = occupied > picked;
  assign head_index = pick_pointer;
  assign next_valid = occupied > picked + COUNT_BITS'(1);

  always_comb begin
    head_op = '0;
    head_id = '0;
    head_tag = '0;
    head_set = '0;
    head_beat = 1'b0;
    head_wtag = '0;
    head_word_full = '0;
    head_word_any = '0;
    next_op = '0;
    next_id = '0;
    next_tag = '0;
    next_set = '0;
    next_beat = 1'b0;
    next_wtag = '0;
    next_word_full = '0;
    read_wdata = '0;
    read_be = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      // Select by one-hot, so the head's fields are an and-or of the entries
      head_op = head_op | ({2{head_select[entry]}} & entry_op[entry]);
      head_id = head_id | ({8{head_select[entry]}} & entry_id[entry]);
      head_tag = head_tag | ({33{head_select[entry]}} & entry_tag[entry]);
      head_set = head_set | ({6{head_select[entry]}} & entry_set[entry]);
      head_beat = head_beat | (head_select[entry] & entry_beat[entry]);
      head_wtag = head_wtag | ({2{head_select[entry]}} & entry_wtag[entry]);
      head_word_full = head_word_full | ({2{head_select[entry]}} & entry_word_full[entry]);
      head_word_any = head_word_any | ({2{head_select[entry]}} & entry_word_any[entry]);
      next_op = next_op | ({2{next_select[entry]}} & entry_op[entry]);
      next_id = next_id | ({8{next_select[entry]}} & entry_id[entry]);
      next_tag = next_tag | ({33{next_select[entry]}} & entry_tag[entry]);
      next_set = next_set | ({6{next_select[entry]}} & entry_set[entry]);
      next_beat = next_beat | (next_select[entry] & entry_beat[entry]);
      next_wtag = next_wtag | ({2{next_select[entry]}} & entry_wtag[entry]);
      next_word_full = next_word_full | ({2{next_select[entry]}} & entry_word_full[entry]);
      read_wdata = read_wdata | ({256{read_select[entry]}} & entry_wdata[entry]);
      read_be = read_be | ({32{read_select[entry]}} & entry_be[entry]);
    end
  end

  // Return one credit per cycle for every freed entry
  assign owed_total = owed + COUNT_BITS'(release_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= owed_total - COUNT_BITS'(owed_total != '0);
      credit <= owed_total != '0;
    end
  end

endmodule
