// Lookahead walker with four walk contexts over the pattern table.
module lookahead_walker
  import needlefish_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WALKER = 0,                // names the instance only
  /* verilator lint_on UNUSEDPARAM */
  parameter int PATTERN_BANKS = MAX_BANKS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  input  trigger_t trigger,
  input  logic enable,
  input  logic [COUNT_BITS-1:0] threshold,
  input  logic [2:0] depth,

  output logic lookup_valid,
  output logic [BANK_BITS-1:0] lookup_bank,
  output logic [ROW_BITS-1:0] lookup_row,
  output logic [1:0] lookup_context,
  input  logic lookup_grant,

  input  logic return_valid,
  input  logic [1:0] return_context,
  input  logic [ENTRY_BITS-1:0] return_data,

  output candidate_t candidate,
  output logic trigger_drop
);

  localparam int CONTEXTS = 4;

  typedef enum logic [1:0] {
    CONTEXT_IDLE = 2'd0,
    CONTEXT_WAITING = 2'd1,          // ready to issue a lookup
    CONTEXT_ISSUED = 2'd2            // lookup in the request register or in flight
  } context_state_t;

  // CONTEXT REGISTERS
  context_state_t state_q [CONTEXTS];
  logic [SIG_BITS-1:0] sig_q [CONTEXTS];
  logic [PAGE_BITS-1:0] page_q [CONTEXTS];
  logic [HOST_BITS-1:0] host_q [CONTEXTS];
  logic [2:0] steps_q [CONTEXTS];    // lookups left, the one in flight included
  logic [1:0] last_pick_q;

  logic lookup_valid_q;
  logic [BANK_BITS-1:0] lookup_bank_q;
  logic [ROW_BITS-1:0] lookup_row_q;
  logic [1:0] lookup_context_q;
  logic candidate_valid_q;
  logic [PAGE_BITS-1:0] candidate_page_q;
  logic [HOST_BITS-1:0] candidate_host_q;
  logic trigger_drop_q;

  // TRIGGER
  logic trigger_take;
  logic trigger_start;
  logic [1:0] free_index;
  logic any_free;
  logic [2:0] start_steps;

  always_comb begin
    any_free = 1'b0;
    free_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (state_q[c] == CONTEXT_IDLE) begin
        any_free = 1'b1;
        free_index = 2'(c);
      end
    end
  end

  assign trigger_take = trigger.valid & enable & (depth != 3'd0);
  assign trigger_start = trigger_take & any_free;
  assign start_steps = (depth > 3'd4) ? 3'd4 : depth;

  // RETURN DECISION
  logic [WAYS-1:0] best_way;
  logic [COUNT_BITS-1:0] best_count;
  logic [DELTA_BITS-1:0] best_delta;
  logic [SIG_BITS-1:0] return_sig;
  logic [PAGE_BITS-1:0] return_page;
  logic [2:0] return_steps;
  logic [COUNT_BITS-1:0] threshold_floor;
  logic [OFFSET_BITS:0] target_offset;
  logic return_emit;
  logic return_continue;
  logic [SIG_BITS-1:0] next_sig;
  logic [PAGE_BITS-1:0] next_page;

  // Highest counter wins and the lowest way wins a tie, as a one-hot select.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      best_way[w] = 1'b1;
      for (int v = 0; v < WAYS; v++) begin
        if (v < w) begin
          best_way[w] &= way_count(return_data, w) > way_count(return_data, v);
        end
        if (v > w) begin
          best_way[w] &= way_count(return_data, w) >= way_count(return_data, v);
        end
      end
    end
  end

  always_comb begin
    best_count = '0;
    best_delta = '0;
    for (int w = 0; w < WAYS; w++) begin
      best_count |= way_count(return_data, w) & {COUNT_BITS{best_way[w]}};
      best_delta |= way_delta(return_data, w) & {DELTA_BITS{best_way[w]}};
    end
  end

  assign return_sig = sig_q[return_context];
  assign return_page = page_q[return_context];
  assign return_steps = steps_q[return_context];
  assign threshold_floor = (threshold == '0) ? COUNT_BITS'(1) : threshold;

  // Offset plus delta in ten bits: bit 9 is set exactly when the page would leave its region.
  assign target_offset = {1'b0, return_page[OFFSET_BITS-1:0]} + best_delta;

  assign return_emit = return_valid & (best_count >= threshold_floor) & !target_offset[OFFSET_BITS];
  assign return_continue = return_emit & (return_steps != 3'd1);
  assign next_sig = next_signature(return_sig, best_delta);
  assign next_page = {return_page[PAGE_BITS-1:OFFSET_BITS], target_offset[OFFSET_BITS-1:0]};

  // REQUEST ARBITRATION
  logic load;
  logic [CONTEXTS-1:0] waiting;
  logic any_waiting;
  logic [1:0] pick;
  logic issue_waiting;
  logic issue_return;
  logic issue_trigger;
  logic request_next_valid;
  logic [SIG_BITS-1:0] request_sig;
  logic [1:0] request_context;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      waiting[c] = state_q[c] == CONTEXT_WAITING;
    end
  end

  assign any_waiting = |waiting;

  // Round robin from the context after the last one picked
  always_comb begin
    logic [1:0] index;
    pick = last_pick_q;
    for (int offset = CONTEXTS; offset >= 1; offset--) begin
      index = last_pick_q + 2'(offset);
      if (waiting[index]) begin
        pick = index;
      end
    end
  end

  // Waiting contexts go first, then the returning context, then a new trigger.
  assign load = !lookup_valid_q | lookup_grant;
  assign issue_waiting = load & any_waiting;
  assign issue_return = load & !any_waiting & return_continue;
  assign issue_trigger = load & !any_waiting & !return_continue & trigger_start;
  assign request_next_valid = any_waiting | return_continue | trigger_start;

  always_comb begin
    if (any_waiting) begin
      request_sig = sig_q[pick];
      request_context = pick;
    end else if (return_continue) begin
      request_sig = next_sig;
      request_context = return_context;
    end else begin
      request_sig = trigger.sig;
      request_context = free_index;
    end
  end

  // CLOCK GATES
  logic walker_busy;
  logic control_clk;
  logic request_clk;
  logic candidate_clk;
  logic [CONTEXTS-1:0] context_load;
  logic [CONTEXTS-1:0] context_start;

  always_comb begin
    walker_busy = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      walker_busy |= state_q[c] != CONTEXT_IDLE;
      context_start[c] = trigger_start & (free_index == 2'(c));
      context_load[c] = context_start[c] | (return_continue & (return_context == 2'(c)));
    end
  end

  clock_gate u_control_gate (
    .clk(clk),
    .enable(rst | trigger.valid | walker_busy | candidate_valid_q),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_request_gate (
    .clk(clk),
    .enable(rst | (load & request_next_valid)),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(rst | return_emit),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  // CONTEXT STATE
  always_ff @(posedge control_clk) begin
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        state_q[c] <= CONTEXT_IDLE;
      end
      last_pick_q <= '0;
      lookup_valid_q <= 1'b0;
      candidate_valid_q <= 1'b0;
      trigger_drop_q <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (context_start[c]) begin
          state_q[c] <= issue_trigger ? CONTEXT_ISSUED : CONTEXT_WAITING;
        end
        if (return_valid & (return_context == 2'(c))) begin
          if (return_continue) begin
            state_q[c] <= issue_return ? CONTEXT_ISSUED : CONTEXT_WAITING;
          end else begin
            state_q[c] <= CONTEXT_IDLE;
          end
        end
        if (issue_waiting & (pick == 2'(c))) begin
          state_q[c] <= CONTEXT_ISSUED;
        end
      end
      if (issue_waiting) begin
        last_pick_q <= pick;
      end
      if (load) begin
        lookup_valid_q <= request_next_valid;
      end
      candidate_valid_q <= return_emit;
      trigger_drop_q <= trigger_take & !any_free;
    end
  end

  // CONTEXT DATA
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
    logic context_clk;
    logic [SIG_BITS-1:0] sig;
    logic [PAGE_BITS-1:0] page;
    logic [HOST_BITS-1:0] host;
    logic [2:0] steps;

    clock_gate u_context_gate (
      .clk(clk),
      .enable(rst | context_load[c]),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (context_start[c]) begin
        sig <= trigger.sig;
        page <= trigger.page;
        host <= trigger.host;
        steps <= start_steps;
      end else begin
        sig <= next_sig;
        page <= next_page;
        steps <= steps - 3'd1;
      end
    end

    assign sig_q[c] = sig;
    assign page_q[c] = page;
    assign host_q[c] = host;
    assign steps_q[c] = steps;
  end

  // REQUEST REGISTER
  always_ff @(posedge request_clk) begin
    lookup_bank_q <= signature_bank(request_sig, PATTERN_BANKS);
    lookup_row_q <= signature_row(request_sig);
    lookup_context_q <= request_context;
  end

  // CANDIDATE REGISTER
  always_ff @(posedge candidate_clk) begin
    candidate_page_q <= next_page;
    candidate_host_q <= host_q[return_context];
  end

  // OUTPUTS
  assign lookup_valid = lookup_valid_q;
  assign lookup_bank = lookup_bank_q;
  assign lookup_row = lookup_row_q;
  assign lookup_context = lookup_context_q;
  assign candidate.valid = candidate_valid_q;
  assign candidate.page = candidate_page_q;
  assign candidate.host = candidate_host_q;
  assign trigger_drop = trigger_drop_q;

endmodule
