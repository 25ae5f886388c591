// Page filter that drops candidates whose page was already requested.
module page_filter
  import needlefish_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  input  candidate_t candidate [2],
  input  logic [5:0] queue_free,

  output logic enqueue_valid [2],
  output logic [PAGE_BITS-1:0] enqueue_page [2],
  output logic [HOST_BITS-1:0] enqueue_host [2],
  output logic filter_hit [2],
  output logic queue_drop [2]
);

  localparam int TAG_BITS = 32;

  // SLOT
  // A tag's slot is its page's offset in the region with each bit flipped by the region bit at the mirrored place,
  // so equal offsets of regions whose bits 8:0 differ fall in different slots; the interface note gives the offsets
  // that two regions share. Slot bit 0 chooses the memory and bits 8:1 the row. The tag is the region number, which
  // names the page with its slot.
  function automatic logic [OFFSET_BITS-1:0] filter_slot(input logic [PAGE_BITS-1:0] page);
    logic [OFFSET_BITS-1:0] slot;
    for (int i = 0; i < OFFSET_BITS; i++) slot[i] = page[i] ^ page[2 * OFFSET_BITS - 1 - i];
    return slot;
  endfunction

  // REGISTERS
  logic [1:0] buffer_count_q;
  logic [PAGE_BITS-1:0] buffer_page_q [2];
  logic [HOST_BITS-1:0] buffer_host_q [2];

  logic check_valid_q [2];
  logic [PAGE_BITS-1:0] check_page_q [2];
  logic [HOST_BITS-1:0] check_host_q [2];
  logic buffer_drop_q;

  logic enqueue_valid_q [2];
  logic [PAGE_BITS-1:0] enqueue_page_q [2];
  logic [HOST_BITS-1:0] enqueue_host_q [2];
  logic filter_hit_q [2];
  logic queue_drop_q [2];

  logic written_valid_q [2];
  logic [PAGE_BITS-1:0] written_page_q [2];

  // SLOT SELECTION
  // Slot 0 carries walker 0's candidate. Slot 1 carries walker 1's candidate or the buffer head,
  // and never uses the memory of slot 0.
  logic head_blocked;
  logic head_issue;
  logic direct_conflict;
  logic walker1_direct;
  logic walker1_buffer;
  logic [1:0] buffer_kept;
  logic walker1_lost;
  logic walker1_push;
  logic slot_valid [2];
  logic [PAGE_BITS-1:0] slot_page [2];
  logic [HOST_BITS-1:0] slot_host [2];

  logic [OFFSET_BITS-1:0] candidate_slot [2];
  logic [OFFSET_BITS-1:0] buffer_slot;

  assign candidate_slot[0] = filter_slot(candidate[0].page);
  assign candidate_slot[1] = filter_slot(candidate[1].page);
  assign buffer_slot = filter_slot(buffer_page_q[0]);

  assign head_blocked = candidate[0].valid & (candidate_slot[0][0] == buffer_slot[0]);
  assign head_issue = (buffer_count_q != 2'd0) & !head_blocked;
  assign direct_conflict = candidate[0].valid & (candidate_slot[0][0] == candidate_slot[1][0]);

  // Walker 1 bypasses the buffer only while it is empty, so its candidates keep their order.
  assign walker1_direct = candidate[1].valid & (buffer_count_q == 2'd0) & !direct_conflict;
  assign walker1_buffer = candidate[1].valid & !walker1_direct;
  assign buffer_kept = buffer_count_q - 2'(head_issue);
  assign walker1_lost = walker1_buffer & (buffer_kept == 2'd2);
  assign walker1_push = walker1_buffer & !walker1_lost;

  assign slot_valid[0] = candidate[0].valid;
  assign slot_page[0] = candidate[0].page;
  assign slot_host[0] = candidate[0].host;
  assign slot_valid[1] = head_issue | walker1_direct;
  assign slot_page[1] = head_issue ? buffer_page_q[0] : candidate[1].page;
  assign slot_host[1] = head_issue ? buffer_host_q[0] : candidate[1].host;

  // TAG MEMORIES
  logic [TAG_BITS-1:0] read_data [2];
  logic [OFFSET_BITS-1:0] read_slot [2];
  logic [OFFSET_BITS-1:0] enqueue_slot [2];

  assign read_slot[0] = filter_slot(slot_page[0]);
  assign read_slot[1] = filter_slot(slot_page[1]);
  assign enqueue_slot[0] = filter_slot(enqueue_page_q[0]);
  assign enqueue_slot[1] = filter_slot(enqueue_page_q[1]);

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    logic slot0_here;
    logic slot1_here;
    logic enqueue0_here;
    logic enqueue1_here;
    logic read_enable;
    logic [ROW_BITS-1:0] read_address;
    logic write_enable;
    logic [ROW_BITS-1:0] write_address;
    logic [TAG_BITS-1:0] write_data;

    assign slot0_here = slot_valid[0] & (read_slot[0][0] == 1'(m));
    assign slot1_here = slot_valid[1] & (read_slot[1][0] == 1'(m));
    assign read_enable = slot0_here | slot1_here;
    assign read_address = slot0_here ? read_slot[0][ROW_BITS:1] : read_slot[1][ROW_BITS:1];

    assign enqueue0_here = enqueue_valid_q[0] & (enqueue_slot[0][0] == 1'(m));
    assign enqueue1_here = enqueue_valid_q[1] & (enqueue_slot[1][0] == 1'(m));

    always_comb begin
      if (init_active) begin
        write_enable = 1'b1;
        write_address = init_row;
        write_data = '0;
      end else if (enqueue0_here) begin
        write_enable = 1'b1;
        write_address = enqueue_slot[0][ROW_BITS:1];
        write_data = {1'b1, enqueue_page_q[0][PAGE_BITS-1:OFFSET_BITS]};
      end else begin
        write_enable = enqueue1_here;
        write_address = enqueue_slot[1][ROW_BITS:1];
        write_data = {1'b1, enqueue_page_q[1][PAGE_BITS-1:OFFSET_BITS]};
      end
    end

    sram_2p_256x32 u_memory (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[m]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );
  end

  // TAG CHECK
  // A tag written in the last two cycles is not yet in the memory data, so the newest such
  // write to the same slot decides instead.
  logic hit [2];
  logic [OFFSET_BITS-1:0] check_slot [2];
  logic [OFFSET_BITS-1:0] written_slot [2];

  assign check_slot[0] = filter_slot(check_page_q[0]);
  assign check_slot[1] = filter_slot(check_page_q[1]);
  assign written_slot[0] = filter_slot(written_page_q[0]);
  assign written_slot[1] = filter_slot(written_page_q[1]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [TAG_BITS-1:0] stored_tag;
      logic near_word;
      logic near_page;
      logic far_word;
      logic far_page;

      stored_tag = check_slot[k][0] ? read_data[1] : read_data[0];
      near_word = 1'b0;
      near_page = 1'b0;
      far_word = 1'b0;
      far_page = 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (enqueue_valid_q[j] & (enqueue_slot[j] == check_slot[k])) begin
          near_word = 1'b1;
          near_page |= enqueue_page_q[j][PAGE_BITS-1:OFFSET_BITS] == check_page_q[k][PAGE_BITS-1:OFFSET_BITS];
        end
        if (written_valid_q[j] & (written_slot[j] == check_slot[k])) begin
          far_word = 1'b1;
          far_page |= written_page_q[j][PAGE_BITS-1:OFFSET_BITS] == check_page_q[k][PAGE_BITS-1:OFFSET_BITS];
        end
      end

      if (near_word) begin
        hit[k] = near_page;
      end else if (far_word) begin
        hit[k] = far_page;
      end else begin
        hit[k] = stored_tag == {1'b1, check_page_q[k][PAGE_BITS-1:OFFSET_BITS]};
      end
    end
  end

  // QUEUE ROOM
  // queue_free does not yet count the pushes now on enqueue_valid, so they are taken off here.
  logic [1:0] pushes_pending;
  logic room_one;
  logic room_two;
  logic miss [2];
  logic enqueue [2];
  logic drop [2];

  assign pushes_pending = 2'(enqueue_valid_q[0]) + 2'(enqueue_valid_q[1]);
  assign room_one = queue_free > 6'(pushes_pending);
  assign room_two = queue_free > 6'(pushes_pending) + 6'd1;

  assign miss[0] = check_valid_q[0] & !hit[0];
  assign miss[1] = check_valid_q[1] & !hit[1];
  assign enqueue[0] = miss[0] & room_one;
  assign enqueue[1] = miss[1] & (enqueue[0] ? room_two : room_one);
  assign drop[0] = miss[0] & !enqueue[0];

  // A buffer drop only comes with an empty slot 1, so the two share one pulse.
  assign drop[1] = (miss[1] & !enqueue[1]) | buffer_drop_q;

  // CLOCK GATES
  logic filter_busy;
  logic control_clk;
  logic buffer_clk;
  logic check_clk;
  logic enqueue_clk;
  logic written_clk;

  assign filter_busy = candidate[0].valid | candidate[1].valid | (buffer_count_q != 2'd0)
                     | check_valid_q[0] | check_valid_q[1] | buffer_drop_q
                     | enqueue_valid_q[0] | enqueue_valid_q[1] | filter_hit_q[0] | filter_hit_q[1]
                     | queue_drop_q[0] | queue_drop_q[1] | written_valid_q[0] | written_valid_q[1];

  clock_gate u_control_gate (
    .clk(clk),
    .enable(rst | filter_busy),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(rst | head_issue | walker1_push),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  clock_gate u_check_gate (
    .clk(clk),
    .enable(rst | slot_valid[0] | slot_valid[1]),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  clock_gate u_enqueue_gate (
    .clk(clk),
    .enable(rst | enqueue[0] | enqueue[1]),
    .test_enable(scan_en),
    .gated_clk(enqueue_clk)
  );

  clock_gate u_written_gate (
    .clk(clk),
    .enable(rst | enqueue_valid_q[0] | enqueue_valid_q[1]),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  // CONTROL REGISTERS
  always_ff @(posedge control_clk) begin
    if (rst) begin
      buffer_count_q <= '0;
      buffer_drop_q <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        check_valid_q[k] <= 1'b0;
        enqueue_valid_q[k] <= 1'b0;
        filter_hit_q[k] <= 1'b0;
        queue_drop_q[k] <= 1'b0;
        written_valid_q[k] <= 1'b0;
      end
    end else begin
      buffer_count_q <= buffer_kept + 2'(walker1_push);
      buffer_drop_q <= walker1_lost;
      for (int k = 0; k < 2; k++) begin
        check_valid_q[k] <= slot_valid[k];
        enqueue_valid_q[k] <= enqueue[k];
        filter_hit_q[k] <= check_valid_q[k] & hit[k];
        queue_drop_q[k] <= drop[k];
        written_valid_q[k] <= enqueue_valid_q[k];
      end
    end
  end

  // CANDIDATE BUFFER
  // Entry 0 is the head. A push lands behind whatever stays.
  always_ff @(posedge buffer_clk) begin
    if (head_issue) begin
      buffer_page_q[0] <= buffer_page_q[1];
      buffer_host_q[0] <= buffer_host_q[1];
    end
    if (walker1_push) begin
      buffer_page_q[buffer_kept[0]] <= candidate[1].page;
      buffer_host_q[buffer_kept[0]] <= candidate[1].host;
    end
  end

  // CHECK STAGE
  always_ff @(posedge check_clk) begin
    for (int k = 0; k < 2; k++) begin
      check_page_q[k] <= slot_page[k];
      check_host_q[k] <= slot_host[k];
    end
  end

  // ENQUEUE STAGE
  always_ff @(posedge enqueue_clk) begin
    for (int k = 0; k < 2; k++) begin
      enqueue_page_q[k] <= check_page_q[k];
      enqueue_host_q[k] <= check_host_q[k];
    end
  end

  // WRITTEN TAGS
  always_ff @(posedge written_clk) begin
    for (int k = 0; k < 2; k++) begin
      written_page_q[k] <= enqueue_page_q[k];
    end
  end

  // OUTPUTS
  assign enqueue_valid = enqueue_valid_q;
  assign enqueue_page = enqueue_page_q;
  assign enqueue_host = enqueue_host_q;
  assign filter_hit = filter_hit_q;
  assign queue_drop = queue_drop_q;

endmodule
