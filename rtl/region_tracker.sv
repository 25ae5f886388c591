// Region tracker: region entries in four interleaved memories, learning rules, and pair reordering.
module region_tracker
  import needlefish_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         init_active,
  input  logic [7:0]   init_row,
  input  logic         pair_present,
  input  port_entry_t  slot_in [2],
  input  logic         credit_ok,
  output logic         pair_pop,
  output logic         config_issue,
  output logic         pair_valid,
  output update_slot_t pair_slot [2],
  input  logic         pair_ready
);

  localparam int MEMORIES = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int REORDER_DEPTH = 8;
  localparam int RESULT_BITS = 2 * SIG_BITS + DELTA_BITS;

  // Region entry as stored, bits 63:44 of a row are zero
  typedef struct packed {
    logic [SIG_BITS-1:0]        signature;
    logic [OFFSET_BITS-1:0]     offset;
    logic [REGION_TAG_BITS-1:0] tag;
    logic                       valid;
  } region_entry_t;

  // One access to a region memory
  typedef struct packed {
    logic                       debug;     // configuration read of the entry
    logic                       write;     // the configuration packet is a write
    logic                       half;
    logic [6:0]                 row;
    logic [REGION_TAG_BITS-1:0] tag;
    logic [OFFSET_BITS-1:0]     offset;
    logic [2:0]                 position;  // reorder buffer entry
    logic                       slot;
  } region_op_t;

  // Reorder buffer slot. The result holds {sig_old, delta, sig_new} for an
  // event, and {0, error, rdata} for a configuration packet.
  typedef struct packed {
    slot_kind_t             kind;
    logic [WORD_BITS-1:0]   word;
    logic [RESULT_BITS-1:0] result;
  } held_slot_t;

  // POP DECISION
  logic       needs_op [2];
  logic [1:0] op_memory [2];
  region_op_t op_in [2];
  logic [2:0] queue_count [MEMORIES];
  logic [MEMORIES-1:0] queue_fits;
  logic [3:0] reorder_count;
  logic [2:0] reorder_tail;
  logic [2:0] reorder_head;

  for (genvar s = 0; s < 2; s++) begin : gen_slot_decode
    logic is_event;
    logic is_region_read;

    assign is_event = slot_in[s].kind == SLOT_UPDATE;
    // Region debug addresses 0x4000 to 0x43FF
    assign is_region_read = (slot_in[s].kind == SLOT_CONFIG) & (slot_in[s].word[31:26] == 6'b010000);
    assign needs_op[s] = is_event | is_region_read;
    assign op_memory[s] = is_event ? slot_in[s].word[10:9] : slot_in[s].word[18:17];

    assign op_in[s].debug = !is_event;
    assign op_in[s].write = slot_in[s].word[40];
    assign op_in[s].half = slot_in[s].word[16];
    assign op_in[s].row = is_event ? slot_in[s].word[17:11] : slot_in[s].word[25:19];
    assign op_in[s].tag = slot_in[s].word[39:18];
    assign op_in[s].offset = slot_in[s].word[8:0];
    assign op_in[s].position = reorder_tail;
    assign op_in[s].slot = 1'(s);
  end

  // A queue also frees the entry that it issues in this cycle.
  for (genvar m = 0; m < MEMORIES; m++) begin : gen_fit
    logic [1:0] wanted;
    logic [2:0] space;

    assign wanted = 2'(needs_op[0] & (op_memory[0] == 2'(m))) + 2'(needs_op[1] & (op_memory[1] == 2'(m)));
    assign space = 3'(QUEUE_DEPTH) - queue_count[m] + 3'(queue_count[m] != 3'd0);
    assign queue_fits[m] = {1'b0, wanted} <= space;
  end

  assign pair_pop = pair_present & (&queue_fits) & !reorder_count[3]
                  & ((slot_in[0].kind != SLOT_CONFIG) | credit_ok);
  assign config_issue = pair_pop & (slot_in[0].kind == SLOT_CONFIG);

  // MEMORY LANES
  logic                   finish_valid [MEMORIES];
  logic [2:0]             finish_position [MEMORIES];
  logic                   finish_slot [MEMORIES];
  slot_kind_t             finish_kind [MEMORIES];
  logic [RESULT_BITS-1:0] finish_result [MEMORIES];

  for (genvar m = 0; m < MEMORIES; m++) begin : gen_macro
    logic                   enqueue [2];
    logic                   first_here;
    logic [2:0]             count;
    logic [1:0]             write_pointer;
    logic [1:0]             second_pointer;
    logic [1:0]             read_pointer;
    logic                   issue;
    region_op_t             queue [QUEUE_DEPTH];
    region_op_t             issued;
    logic                   valid;
    region_op_t             op;
    logic                   forward;
    region_entry_t          last_entry;
    // Bits 63:44 of a row are written as zero and never read back.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]            read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    region_entry_t          entry_in;
    region_entry_t          entry_out;
    logic                   hit;
    logic                   same_offset;
    logic [DELTA_BITS-1:0]  delta;
    logic [SIG_BITS-1:0]    sig_next;
    slot_kind_t             kind;
    logic [RESULT_BITS-1:0] result;
    logic                   store;
    logic                   memory_write;
    logic [6:0]             memory_row;
    logic [63:0]            memory_data;
    logic                   stage_clk;
    logic                   result_clk;
    logic                   done_valid;
    logic [2:0]             done_position;
    logic                   done_slot;
    slot_kind_t             done_kind;
    logic [RESULT_BITS-1:0] done_result;

    // QUEUE
    // The entry data select leaves out pair_pop, which only opens the gate.
    assign first_here = needs_op[0] & (op_memory[0] == 2'(m));
    assign enqueue[0] = pair_pop & first_here;
    assign enqueue[1] = pair_pop & needs_op[1] & (op_memory[1] == 2'(m));
    assign second_pointer = write_pointer + 2'(enqueue[0]);
    assign issue = count != 3'd0;

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_entry
      logic       take_first;
      logic       take_second;
      logic       entry_clk;
      region_op_t stored;

      assign take_first = enqueue[0] & (write_pointer == 2'(k));
      assign take_second = enqueue[1] & (second_pointer == 2'(k));

      clock_gate u_gate (
        .clk(clk),
        .enable(take_first | take_second | rst),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= (first_here & (write_pointer == 2'(k))) ? op_in[0] : op_in[1];
      end

      assign queue[k] = stored;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd0;
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
      end else begin
        count <= count + 3'(enqueue[0]) + 3'(enqueue[1]) - 3'(issue);
        write_pointer <= second_pointer + 2'(enqueue[1]);
        read_pointer <= read_pointer + 2'(issue);
      end
    end

    assign queue_count[m] = count;

    // ISSUE
    assign issued = queue[read_pointer];

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(issue | rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      op <= issued;
    end

    // The op ahead writes its row at the edge where this op reads it, and
    // the memory then returns the old word. This op takes the entry from
    // the lane's last result instead.
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        forward <= 1'b0;
      end else begin
        valid <= issue;
        forward <= issue & valid & (op.row == issued.row);
      end
    end

    // LEARNING
    assign entry_in = forward ? last_entry : read_data[$bits(region_entry_t)-1:0];
    assign hit = entry_in.valid & (entry_in.tag == op.tag);
    assign same_offset = entry_in.offset == op.offset;
    assign delta = {1'b0, op.offset} - {1'b0, entry_in.offset};
    assign sig_next = next_signature(entry_in.signature, delta);
    assign store = valid & !op.debug & !(hit & same_offset);

    always_comb begin
      if (op.debug | (hit & same_offset)) begin
        entry_out = entry_in;
      end else begin
        entry_out.signature = hit ? sig_next : '0;
        entry_out.offset = op.offset;
        entry_out.tag = op.tag;
        entry_out.valid = 1'b1;
      end
    end

    always_comb begin
      if (op.debug) begin
        kind = SLOT_CONFIG;
        result = '0;
        result[32] = op.write;
        if (op.half) begin
          result[31:0] = 32'(entry_in[$bits(region_entry_t)-1:32]);
        end else begin
          result[31:0] = entry_in[31:0];
        end
      end else begin
        kind = (hit & !same_offset) ? SLOT_UPDATE : SLOT_NONE;
        result = {entry_in.signature, delta, sig_next};
      end
    end

    // FINISH
    // Results are registered here and reach the reorder buffer a cycle
    // later, which keeps the learning logic off the buffer's wide fanout.
    clock_gate u_result_gate (
      .clk(clk),
      .enable(valid | rst),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      last_entry <= entry_out;
      done_position <= op.position;
      done_slot <= op.slot;
      done_kind <= kind;
      done_result <= result;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        done_valid <= 1'b0;
      end else begin
        done_valid <= valid;
      end
    end

    assign finish_valid[m] = done_valid;
    assign finish_position[m] = done_position;
    assign finish_slot[m] = done_slot;
    assign finish_kind[m] = done_kind;
    assign finish_result[m] = done_result;

    // MEMORY
    // The sweep clears rows 0 to 127 and skips the upper half of its count.
    assign memory_write = init_active ? !init_row[7] : store;
    assign memory_row = init_active ? init_row[6:0] : op.row;
    assign memory_data = init_active ? 64'd0 : 64'(entry_out);

    sram_2p_128x64 u_memory (
      .clk(clk),
      .read_enable(issue),
      .read_address(issued.row),
      .read_data(read_data),
      .write_enable(memory_write),
      .write_address(memory_row),
      .write_data(memory_data)
    );
  end

  // REORDER BUFFER
  held_slot_t held [REORDER_DEPTH][2];
  logic       slot_done [REORDER_DEPTH][2];
  logic       head_done;
  logic       release_head;

  for (genvar e = 0; e < REORDER_DEPTH; e++) begin : gen_reorder
    logic allocate;
    logic word_clk;

    assign allocate = pair_pop & (reorder_tail == 3'(e));

    clock_gate u_word_gate (
      .clk(clk),
      .enable(allocate | rst),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    for (genvar s = 0; s < 2; s++) begin : gen_held
      logic [MEMORIES-1:0]    finish;
      slot_kind_t             finished_kind;
      logic [RESULT_BITS-1:0] finished_result;
      logic                   result_clk;
      logic [WORD_BITS-1:0]   word;
      slot_kind_t             kind;
      logic [RESULT_BITS-1:0] result;
      logic                   complete;

      always_ff @(posedge word_clk) begin
        word <= slot_in[s].word;
      end

      // At most one lane holds the op of a slot.
      always_comb begin
        finished_kind = SLOT_NONE;
        finished_result = '0;
        for (int m = 0; m < MEMORIES; m++) begin
          finish[m] = finish_valid[m] & (finish_position[m] == 3'(e)) & (finish_slot[m] == 1'(s));
          if (finish[m]) begin
            finished_kind = slot_kind_t'(finished_kind | finish_kind[m]);
            finished_result = finished_result | finish_result[m];
          end
        end
      end

      clock_gate u_result_gate (
        .clk(clk),
        .enable(allocate | (|finish) | rst),
        .test_enable(scan_en),
        .gated_clk(result_clk)
      );

      always_ff @(posedge result_clk) begin
        if (allocate) begin
          kind <= slot_in[s].kind;
          result <= '0;
          complete <= !needs_op[s];
        end else begin
          kind <= finished_kind;
          result <= finished_result;
          complete <= 1'b1;
        end
      end

      assign held[e][s] = '{kind: kind, word: word, result: result};
      assign slot_done[e][s] = complete;
    end
  end

  assign head_done = (reorder_count != 4'd0) & slot_done[reorder_head][0] & slot_done[reorder_head][1];
  assign release_head = head_done & (!pair_valid | pair_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      reorder_count <= 4'd0;
      reorder_tail <= 3'd0;
      reorder_head <= 3'd0;
    end else begin
      reorder_count <= reorder_count + 4'(pair_pop) - 4'(release_head);
      reorder_tail <= reorder_tail + 3'(pair_pop);
      reorder_head <= reorder_head + 3'(release_head);
    end
  end

  // OUTPUT
  logic leaving_clk;

  clock_gate u_leaving_gate (
    .clk(clk),
    .enable(release_head | rst),
    .test_enable(scan_en),
    .gated_clk(leaving_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= release_head | (pair_valid & !pair_ready);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_leaving
    held_slot_t leaving;

    always_ff @(posedge leaving_clk) begin
      if (rst) begin
        leaving.kind <= SLOT_NONE;
      end else begin
        leaving.kind <= held[reorder_head][s].kind;
      end
      leaving.word <= held[reorder_head][s].word;
      leaving.result <= held[reorder_head][s].result;
    end

    assign pair_slot[s].kind = leaving.kind;
    assign pair_slot[s].sig_old = leaving.result[RESULT_BITS-1 -: SIG_BITS];
    assign pair_slot[s].delta = leaving.result[SIG_BITS +: DELTA_BITS];
    assign pair_slot[s].sig_new = leaving.result[SIG_BITS-1:0];
    assign pair_slot[s].page = leaving.word[PAGE_BITS-1:0];
    assign pair_slot[s].host = leaving.word[WORD_BITS-1 -: HOST_BITS];
    assign pair_slot[s].config_op.write = leaving.word[40];
    assign pair_slot[s].config_op.tag = leaving.word[39:32];
    assign pair_slot[s].config_op.address = leaving.word[31:16];
    assign pair_slot[s].config_op.wdata = leaving.word[15:0];
    assign pair_slot[s].config_op.rdata = leaving.result[31:0];
    assign pair_slot[s].config_op.error = leaving.result[32];
  end

endmodule
