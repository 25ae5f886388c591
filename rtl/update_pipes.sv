// Two update pipes in lock step that read, adjust and write back pattern entries in event order.
module update_pipes
  import needlefish_pkg::*;
#(
  parameter int PATTERN_BANKS = MAX_BANKS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  input  logic pair_valid,
  input  update_slot_t pair_slot [2],
  output logic pair_ready,

  output trigger_t trigger [2],
  output logic config_valid,
  output config_op_t config_out,

  output logic update_read_valid [2],
  output logic [BANK_BITS-1:0] update_read_bank [2],
  output logic [ROW_BITS-1:0] update_read_row [2],
  output logic update_write_valid [2],
  output logic [BANK_BITS-1:0] update_write_bank [2],
  output logic [ROW_BITS-1:0] update_write_row [2],
  output logic [ENTRY_BITS-1:0] update_write_data [2],
  input  logic [ENTRY_BITS-1:0] update_return_data [2],
  input  logic [1:0] update_buffer_valid [PATTERN_BANKS]
);

  // SIZES
  // Stage 0 is the issue register, whose reads reach the bank request registers at the next edge.
  // Read data is back at the last stage, which adjusts.
  localparam int STAGES = 6;
  localparam int ADJUST = STAGES - 1;
  // A read sees every write that entered its bank's buffer up to the edge that the macro takes
  // its address, which covers pairs issued five or more cycles before it. The four pairs issued
  // just before it forward from the result register and three history registers.
  localparam int HISTORY = 4;
  localparam int SOURCES = 2 * HISTORY + 2;
  localparam int SOURCE_READ = 0;
  localparam int SOURCE_SLOT0 = SOURCES - 1;
  localparam int CONFIG_ENTRIES = 2;
  localparam int WAY_BITS = DELTA_BITS + COUNT_BITS;

  typedef struct packed {
    slot_kind_t kind;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [DELTA_BITS-1:0] delta;
    logic [SIG_BITS-1:0] sig_new;
    logic [PAGE_BITS-1:0] page;
    logic [HOST_BITS-1:0] host;
  } held_slot_t;

  typedef struct packed {
    held_slot_t [1:0] slot;
    logic debug_read;                    // slot 0 reads a pattern entry for a debug packet
    logic debug_absent;                  // slot 0 names a bank at or above PATTERN_BANKS
    logic debug_half;
  } held_pair_t;

  typedef struct packed {
    slot_kind_t kind;
    logic writer;                        // result goes back to the bank
    logic read;                          // bank read made
    logic [SOURCES-1:0] source;          // one-hot adjust input
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [DELTA_BITS-1:0] delta;
    logic [SIG_BITS-1:0] sig_new;
    logic [PAGE_BITS-1:0] page;
    logic [HOST_BITS-1:0] host;
  } stage_slot_t;

  typedef struct packed {
    stage_slot_t [1:0] slot;
    logic debug_read;
    logic debug_absent;
    logic debug_half;
  } stage_pair_t;

  function automatic logic [SOURCES-1:0] history_source(input int age, input int slot);
    history_source = '0;
    history_source[1 + 2 * (age - 1) + slot] = 1'b1;
  endfunction

  // Match raises the lowest non-empty way holding the delta; at 15 every counter halves first.
  // A miss gives the delta to the lowest counter, the lowest way on a tie.
  function automatic logic [ENTRY_BITS-1:0] adjust_entry(
      input logic [ENTRY_BITS-1:0] entry,
      input logic [DELTA_BITS-1:0] delta);
    logic [COUNT_BITS-1:0] count [WAYS];
    logic [WAYS-1:0] match;
    logic [WAYS-1:0] first;
    logic [WAYS-1:0] victim;
    logic saturated;
    logic [COUNT_BITS-1:0] new_count;
    logic [DELTA_BITS-1:0] new_delta;
    adjust_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      count[w] = way_count(entry, w);
      match[w] = count[w] != '0 && way_delta(entry, w) == delta;
    end
    saturated = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first[w] = match[w];
      victim[w] = 1'b1;
      for (int v = 0; v < WAYS; v++) begin
        if (v < w) begin
          first[w] = first[w] && !match[v];
          victim[w] = victim[w] && count[w] < count[v];
        end
        if (v > w) begin
          victim[w] = victim[w] && count[w] <= count[v];
        end
      end
      saturated = saturated || (first[w] && count[w] == '1);
    end
    for (int w = 0; w < WAYS; w++) begin
      new_count = count[w];
      new_delta = way_delta(entry, w);
      if (|match) begin
        if (saturated) begin
          new_count = count[w] >> 1;
        end
        if (first[w]) begin
          new_count = new_count + 1'b1;
        end
      end else if (victim[w]) begin
        new_count = 4'd1;
        new_delta = delta;
      end
      adjust_entry[WAY_BITS * w +: WAY_BITS] = {new_count, new_delta};
    end
  endfunction

  // REGISTERS
  logic pair_ready_q;
  logic head_valid_q;
  logic skid_valid_q;
  logic slot0_done_q;                    // slot 0 of a split pair has issued
  held_pair_t head_q;
  held_pair_t skid_q;
  logic [1:0] buffer_seen_q [PATTERN_BANKS];

  config_op_t config_q [CONFIG_ENTRIES];
  logic config_write_q;
  logic config_read_q;

  stage_pair_t stage_q [STAGES];

  logic [1:0] result_writer_q;
  logic [BANK_BITS-1:0] result_bank_q [2];
  logic [ROW_BITS-1:0] result_row_q [2];
  logic [ENTRY_BITS-1:0] result_data_q [2];
  trigger_t trigger_q [2];
  logic config_valid_q;
  config_op_t config_out_q;

  logic [1:0] history_writer_q [HISTORY - 1];
  logic [BANK_BITS-1:0] history_bank_q [2];
  logic [ENTRY_BITS-1:0] history_q [HISTORY - 1][2];

  // INPUT
  held_pair_t incoming;
  logic debug_address;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      incoming.slot[p].kind = pair_slot[p].kind;
      incoming.slot[p].bank = signature_bank(pair_slot[p].sig_old, PATTERN_BANKS);
      incoming.slot[p].row = signature_row(pair_slot[p].sig_old);
      incoming.slot[p].delta = pair_slot[p].delta;
      incoming.slot[p].sig_new = pair_slot[p].sig_new;
      incoming.slot[p].page = pair_slot[p].page;
      incoming.slot[p].host = pair_slot[p].host;
    end

    // Pattern debug address: bank in bits 12:9, row in bits 8:1, half in bit 0
    debug_address = pair_slot[0].kind == SLOT_CONFIG && pair_slot[0].config_op.address[15:13] == 3'b100;
    if (pair_slot[0].kind == SLOT_CONFIG) begin
      incoming.slot[0].bank = pair_slot[0].config_op.address[12:9];
      incoming.slot[0].row = pair_slot[0].config_op.address[8:1];
    end
    incoming.debug_read = debug_address && 32'(pair_slot[0].config_op.address[12:9]) < PATTERN_BANKS;
    incoming.debug_absent = debug_address && !incoming.debug_read;
    incoming.debug_half = pair_slot[0].config_op.address[0];
  end

  // WRITE BUFFER ADMISSION
  // The buffer state seen here is two edges old. It is carried to the edge before the candidate's
  // read as if walkers held every non-full buffer, so it can only overstate the entries: a full
  // buffer drains in each cycle without an update read, and every write-back adds one.
  logic [PATTERN_BANKS-1:0] buffer_danger;
  logic buffer_seen_any;

  function automatic logic [2:0] buffer_step(input logic [2:0] level, input logic read_now, input logic write_now);
    buffer_step = level - 3'(level >= 3'd2 && !read_now) + 3'(write_now);
  endfunction

  always_comb begin
    buffer_seen_any = 1'b0;
    for (int b = 0; b < PATTERN_BANKS; b++) begin
      logic [2:0] level;
      logic [1:0] read_at;
      logic [1:0] write_at;
      logic write_soon;
      read_at = '0;
      write_at = '0;
      write_soon = 1'b0;
      for (int q = 0; q < 2; q++) begin
        read_at[0] = read_at[0] || (stage_q[1].slot[q].read && stage_q[1].slot[q].bank == BANK_BITS'(b));
        read_at[1] = read_at[1] || (stage_q[0].slot[q].read && stage_q[0].slot[q].bank == BANK_BITS'(b));
        write_at[0] = write_at[0] || (history_writer_q[0][q] && history_bank_q[q] == BANK_BITS'(b));
        write_at[1] = write_at[1] || (result_writer_q[q] && result_bank_q[q] == BANK_BITS'(b));
        write_soon = write_soon || (stage_q[ADJUST].slot[q].writer && stage_q[ADJUST].slot[q].bank == BANK_BITS'(b));
      end
      level = 3'(buffer_seen_q[b][0]) + 3'(buffer_seen_q[b][1]);
      level = buffer_step(level, read_at[0], write_at[0]);
      level = buffer_step(level, read_at[1], write_at[1]);
      // A read that reaches the bank together with a write-back into a buffer that may be full
      // would block the drain that makes room, so the pair waits.
      buffer_danger[b] = level >= 3'd2 && write_soon;
      buffer_seen_any = buffer_seen_any || (|buffer_seen_q[b]) || (|update_buffer_valid[b]);
    end
  end

  // DECISION
  logic [1:0] active;
  logic [1:0] access;
  logic same_key;
  logic split;
  logic [1:0] issue;
  logic [1:0] found;
  logic [1:0] read;
  logic [SOURCES-1:0] source [2];
  logic stall;
  logic advance;
  logic pop;
  stage_pair_t issue_next;

  always_comb begin
    active[0] = head_valid_q && !slot0_done_q && head_q.slot[0].kind != SLOT_NONE;
    active[1] = head_valid_q && head_q.slot[1].kind == SLOT_UPDATE;
    access[0] = active[0] && (head_q.slot[0].kind == SLOT_UPDATE || head_q.debug_read);
    access[1] = active[1];
    same_key = access[0] && access[1] && head_q.slot[0].bank == head_q.slot[1].bank
        && head_q.slot[0].row == head_q.slot[1].row;
    split = access[0] && access[1] && head_q.slot[0].bank == head_q.slot[1].bank && !same_key;
    issue[0] = active[0];
    issue[1] = active[1] && !split;

    // Newest older update to the same key still ahead of its bank's write buffer
    for (int p = 0; p < 2; p++) begin
      found[p] = 1'b0;
      source[p] = '0;
      for (int age = 1; age <= HISTORY; age++) begin
        for (int q = 0; q < 2; q++) begin
          if (!found[p] && stage_q[age - 1].slot[q].writer && stage_q[age - 1].slot[q].bank == head_q.slot[p].bank
              && stage_q[age - 1].slot[q].row == head_q.slot[p].row) begin
            found[p] = 1'b1;
            source[p] = history_source(age, q);
          end
        end
      end
      found[p] = found[p] && access[p];
      if (!found[p]) begin
        source[p] = '0;
        source[p][SOURCE_READ] = access[p];
      end
      read[p] = issue[p] && access[p] && !found[p];
    end

    // The second update of a same-key pair takes the first one's result and skips its read.
    if (same_key) begin
      source[1] = '0;
      source[1][SOURCE_SLOT0] = 1'b1;
      read[1] = 1'b0;
    end

    stall = (read[0] && buffer_danger[head_q.slot[0].bank]) || (read[1] && buffer_danger[head_q.slot[1].bank]);
    advance = head_valid_q && !stall;
    pop = advance && !split;

    for (int p = 0; p < 2; p++) begin
      issue_next.slot[p].kind = (advance && issue[p]) ? head_q.slot[p].kind : SLOT_NONE;
      issue_next.slot[p].writer = advance && issue[p] && head_q.slot[p].kind == SLOT_UPDATE;
      issue_next.slot[p].read = advance && read[p];
      issue_next.slot[p].source = source[p];
      issue_next.slot[p].bank = head_q.slot[p].bank;
      issue_next.slot[p].row = head_q.slot[p].row;
      issue_next.slot[p].delta = head_q.slot[p].delta;
      issue_next.slot[p].sig_new = head_q.slot[p].sig_new;
      issue_next.slot[p].page = head_q.slot[p].page;
      issue_next.slot[p].host = head_q.slot[p].host;
    end
    if (same_key) begin
      issue_next.slot[0].writer = 1'b0;
    end
    issue_next.debug_read = head_q.debug_read;
    issue_next.debug_absent = head_q.debug_absent;
    issue_next.debug_half = head_q.debug_half;
  end

  // INPUT BUFFER
  logic push;
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;

  always_comb begin
    push = pair_valid && pair_ready_q;
    head_load = (push && (!head_valid_q || (pop && !skid_valid_q))) || (pop && skid_valid_q);
    skid_load = push && head_valid_q && !(pop && !skid_valid_q);
    if (pop) begin
      head_valid_next = skid_valid_q || push;
      skid_valid_next = skid_valid_q && push;
    end else begin
      head_valid_next = head_valid_q || push;
      skid_valid_next = skid_valid_q || (push && head_valid_q);
    end
  end

  // ADJUST
  logic [ENTRY_BITS-1:0] history_data [HISTORY][2];
  logic [ENTRY_BITS-1:0] adjust_input [2];
  logic [ENTRY_BITS-1:0] adjusted [2];
  logic [ENTRY_BITS-1:0] chained;
  config_op_t config_next;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      history_data[0][q] = result_data_q[q];
      for (int age = 2; age <= HISTORY; age++) begin
        history_data[age - 1][q] = history_q[age - 2][q];
      end
    end

    for (int p = 0; p < 2; p++) begin
      adjust_input[p] = {ENTRY_BITS{stage_q[ADJUST].slot[p].source[SOURCE_READ]}} & update_return_data[p];
      for (int age = 1; age <= HISTORY; age++) begin
        for (int q = 0; q < 2; q++) begin
          adjust_input[p] = adjust_input[p]
              | ({ENTRY_BITS{stage_q[ADJUST].slot[p].source[1 + 2 * (age - 1) + q]}} & history_data[age - 1][q]);
        end
      end
    end

    if (stage_q[ADJUST].slot[0].kind == SLOT_UPDATE) begin
      adjusted[0] = adjust_entry(adjust_input[0], stage_q[ADJUST].slot[0].delta);
    end else begin
      adjusted[0] = adjust_input[0];
    end
    chained = stage_q[ADJUST].slot[1].source[SOURCE_SLOT0] ? adjusted[0] : adjust_input[1];
    adjusted[1] = adjust_entry(chained, stage_q[ADJUST].slot[1].delta);

    config_next = config_q[config_read_q];
    if (stage_q[ADJUST].debug_read) begin
      config_next.rdata = stage_q[ADJUST].debug_half ? adjust_input[0][63:32] : adjust_input[0][31:0];
      config_next.error = 1'b0;
    end else if (stage_q[ADJUST].debug_absent) begin
      config_next.rdata = '0;
      config_next.error = 1'b1;
    end
  end

  // CLOCK GATES
  logic [STAGES-1:0] stage_busy;
  logic result_busy;
  logic history_busy;
  logic control_active;
  logic control_clk;
  logic head_clk;
  logic skid_clk;
  logic result_clk;
  logic history_clk;
  logic [CONFIG_ENTRIES-1:0] config_clk;
  logic [CONFIG_ENTRIES-1:0] config_load;

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      stage_busy[k] = stage_q[k].slot[0].kind != SLOT_NONE || stage_q[k].slot[1].kind != SLOT_NONE;
    end
    result_busy = (|result_writer_q) || trigger_q[0].valid || trigger_q[1].valid || config_valid_q;
    history_busy = |result_writer_q;
    for (int k = 0; k < HISTORY - 1; k++) begin
      history_busy = history_busy || (|history_writer_q[k]);
    end
    control_active = !pair_ready_q || pair_valid || head_valid_q || stage_busy[0] || stage_busy[ADJUST]
        || stage_busy[1] || result_busy || (|history_writer_q[0]) || buffer_seen_any;
    for (int k = 0; k < CONFIG_ENTRIES; k++) begin
      config_load[k] = push && pair_slot[0].kind == SLOT_CONFIG && config_write_q == 1'(k);
    end
  end

  clock_gate u_gate_control (
    .clk(clk),
    .enable(rst || control_active),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_gate_head (
    .clk(clk),
    .enable(rst || head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(rst || skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  clock_gate u_gate_result (
    .clk(clk),
    .enable(rst || stage_busy[ADJUST] || result_busy),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  clock_gate u_gate_history (
    .clk(clk),
    .enable(rst || history_busy),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  for (genvar k = 0; k < CONFIG_ENTRIES; k++) begin : gen_config
    clock_gate u_gate (
      .clk(clk),
      .enable(rst || config_load[k]),
      .test_enable(scan_en),
      .gated_clk(config_clk[k])
    );

    config_op_t entry_q;

    always_ff @(posedge config_clk[k]) begin
      entry_q <= pair_slot[0].config_op;
    end

    assign config_q[k] = entry_q;
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (rst) begin
      pair_ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      slot0_done_q <= 1'b0;
      config_write_q <= 1'b0;
      config_read_q <= 1'b0;
      for (int b = 0; b < PATTERN_BANKS; b++) begin
        buffer_seen_q[b] <= '0;
      end
    end else begin
      pair_ready_q <= !skid_valid_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      if (advance) begin
        slot0_done_q <= split;
      end
      if (push && pair_slot[0].kind == SLOT_CONFIG) begin
        config_write_q <= !config_write_q;
      end
      if (stage_q[ADJUST].slot[0].kind == SLOT_CONFIG) begin
        config_read_q <= !config_read_q;
      end
      for (int b = 0; b < PATTERN_BANKS; b++) begin
        buffer_seen_q[b] <= update_buffer_valid[b];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_q <= (pop && skid_valid_q) ? skid_q : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  // PIPE STAGES
  for (genvar k = 0; k < STAGES; k++) begin : gen_stage
    stage_pair_t stage_in;
    logic stage_clk;

    if (k == 0) begin : gen_issue
      assign stage_in = issue_next;
    end else begin : gen_follow
      assign stage_in = stage_q[k - 1];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(rst || stage_busy[k] || stage_in.slot[0].kind != SLOT_NONE || stage_in.slot[1].kind != SLOT_NONE),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    stage_pair_t pair_q;

    always_ff @(posedge stage_clk) begin
      pair_q <= stage_in;
      if (rst) begin
        for (int p = 0; p < 2; p++) begin
          pair_q.slot[p].kind <= SLOT_NONE;
          pair_q.slot[p].writer <= 1'b0;
          pair_q.slot[p].read <= 1'b0;
        end
      end
    end

    assign stage_q[k] = pair_q;
  end

  // RESULT
  always_ff @(posedge result_clk) begin
    for (int p = 0; p < 2; p++) begin
      result_writer_q[p] <= stage_q[ADJUST].slot[p].writer;
      result_bank_q[p] <= stage_q[ADJUST].slot[p].bank;
      result_row_q[p] <= stage_q[ADJUST].slot[p].row;
      result_data_q[p] <= adjusted[p];
      trigger_q[p].valid <= stage_q[ADJUST].slot[p].kind == SLOT_UPDATE;
      trigger_q[p].sig <= stage_q[ADJUST].slot[p].sig_new;
      trigger_q[p].page <= stage_q[ADJUST].slot[p].page;
      trigger_q[p].host <= stage_q[ADJUST].slot[p].host;
    end
    config_valid_q <= stage_q[ADJUST].slot[0].kind == SLOT_CONFIG;
    config_out_q <= config_next;
    if (rst) begin
      result_writer_q <= '0;
      trigger_q[0].valid <= 1'b0;
      trigger_q[1].valid <= 1'b0;
      config_valid_q <= 1'b0;
    end
  end

  // HISTORY
  always_ff @(posedge history_clk) begin
    history_writer_q[0] <= result_writer_q;
    history_bank_q <= result_bank_q;
    history_q[0] <= result_data_q;
    for (int k = 1; k < HISTORY - 1; k++) begin
      history_writer_q[k] <= history_writer_q[k - 1];
      history_q[k] <= history_q[k - 1];
    end
    if (rst) begin
      for (int k = 0; k < HISTORY - 1; k++) begin
        history_writer_q[k] <= '0;
      end
    end
  end

  // OUTPUTS
  always_comb begin
    pair_ready = pair_ready_q;
    for (int p = 0; p < 2; p++) begin
      update_read_valid[p] = stage_q[0].slot[p].read;
      update_read_bank[p] = stage_q[0].slot[p].bank;
      update_read_row[p] = stage_q[0].slot[p].row;
      update_write_valid[p] = result_writer_q[p];
      update_write_bank[p] = result_bank_q[p];
      update_write_row[p] = result_row_q[p];
      update_write_data[p] = result_data_q[p];
      trigger[p] = trigger_q[p];
    end
    config_valid = config_valid_q;
    config_out = config_out_q;
  end

endmodule
