// Next state of the page filter's hit flags and the enable of its control clock gate.
module filter_hit_reference
  import needlefish_pkg::*;
(
  input  logic [PAGE_BITS-1:0] check_page_q_0, check_page_q_1,
  input  logic [PAGE_BITS-1:0] enqueue_page_q_0, enqueue_page_q_1,
  input  logic [PAGE_BITS-1:0] written_page_q_0, written_page_q_1,
  input  logic [1:0]  check_valid_q, enqueue_valid_q, written_valid_q,
  input  logic [1:0]  filter_hit_q, queue_drop_q, buffer_count_q,
  input  logic        buffer_drop_q,
  input  logic        gen_macro_0_u_memory_read_half, gen_macro_1_u_memory_read_half,
  input  logic [63:0] gen_macro_0_u_memory_u_macro_rdata_out, gen_macro_1_u_memory_u_macro_rdata_out,
  input  logic        u_reset_rst_filter,                                    // rst
  input  logic        u_walker0_candidate_valid_q, u_walker1_candidate_valid_q, // candidate[k].valid
  output logic [1:0]  filter_hit_next,
  output logic        control_enable
);

  logic rst;
  logic [PAGE_BITS-1:0] check_page_q [2];
  logic [PAGE_BITS-1:0] enqueue_page_q [2];
  logic [PAGE_BITS-1:0] written_page_q [2];

  assign rst = u_reset_rst_filter;
  assign check_page_q = '{check_page_q_0, check_page_q_1};
  assign enqueue_page_q = '{enqueue_page_q_0, enqueue_page_q_1};
  assign written_page_q = '{written_page_q_0, written_page_q_1};

  // READ DATA
  // Each tag memory returns the half of its macro row that read_half kept from the read address.
  logic [31:0] read_data [2];

  assign read_data[0] = gen_macro_0_u_memory_read_half ? gen_macro_0_u_memory_u_macro_rdata_out[63:32]
                                                       : gen_macro_0_u_memory_u_macro_rdata_out[31:0];
  assign read_data[1] = gen_macro_1_u_memory_read_half ? gen_macro_1_u_memory_u_macro_rdata_out[63:32]
                                                       : gen_macro_1_u_memory_u_macro_rdata_out[31:0];

  // SLOTS
  // Offset bit i flipped by page bit 17 - i: bit 0 chooses the memory, and equal slots mean the same word.
  function automatic logic [8:0] slot_of(input logic [PAGE_BITS-1:0] page);
    for (int i = 0; i < 9; i++) slot_of[i] = page[i] ^ page[17 - i];
  endfunction

  // TAG CHECK
  // A pending enqueue to the same word decides first, then a write of the last cycle, then the memory.
  for (genvar k = 0; k < 2; k++) begin : gen_slot
    logic [1:0] near_word, near_page, far_word, far_page;
    logic [31:0] stored_tag;
    logic hit;

    for (genvar j = 0; j < 2; j++) begin : gen_write
      assign near_word[j] = enqueue_valid_q[j]
                          & (slot_of(enqueue_page_q[j]) == slot_of(check_page_q[k]));
      assign near_page[j] = near_word[j]
                          & (enqueue_page_q[j][PAGE_BITS-1:OFFSET_BITS] == check_page_q[k][PAGE_BITS-1:OFFSET_BITS]);
      assign far_word[j]  = written_valid_q[j]
                          & (slot_of(written_page_q[j]) == slot_of(check_page_q[k]));
      assign far_page[j]  = far_word[j]
                          & (written_page_q[j][PAGE_BITS-1:OFFSET_BITS] == check_page_q[k][PAGE_BITS-1:OFFSET_BITS]);
    end

    assign stored_tag = read_data[slot_of(check_page_q[k])[0]];
    assign hit = (|near_word) ? |near_page
               : (|far_word)  ? |far_page
               : stored_tag == {1'b1, check_page_q[k][PAGE_BITS-1:OFFSET_BITS]};

    assign filter_hit_next[k] = !rst & check_valid_q[k] & hit;
  end

  // CLOCK ENABLE
  // rst | filter_busy
  assign control_enable = rst | u_walker0_candidate_valid_q | u_walker1_candidate_valid_q | (buffer_count_q != 2'd0)
                        | (|check_valid_q) | buffer_drop_q | (|enqueue_valid_q) | (|filter_hit_q)
                        | (|queue_drop_q) | (|written_valid_q);

endmodule
