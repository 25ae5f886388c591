// Cut page filter RTL with its ports named after the leaves of the netlist cones.
module filter_hit_rtl (
  input  [39:0] check_page_q_0, check_page_q_1,
  input  [39:0] enqueue_page_q_0, enqueue_page_q_1,
  input  [39:0] written_page_q_0, written_page_q_1,
  input  [1:0]  check_valid_q, enqueue_valid_q, written_valid_q,
  input  [1:0]  filter_hit_q, queue_drop_q, buffer_count_q,
  input         buffer_drop_q,
  input         gen_macro_0_u_memory_read_half, gen_macro_1_u_memory_read_half,
  input  [63:0] gen_macro_0_u_memory_u_macro_rdata_out, gen_macro_1_u_memory_u_macro_rdata_out,
  input         u_reset_rst_filter,
  input         u_walker0_candidate_valid_q, u_walker1_candidate_valid_q,
  output [1:0]  filter_hit_next,
  output        control_enable
);

  // The cut packs an unpacked array with element 0 in its highest bits, and a candidate
  // with valid above page and host. Ports that no cone leaf matches are left open.
  wire [1:0] filter_hit_d;
  wire [47:0] candidate_0, candidate_1;

  assign candidate_0[47] = u_walker0_candidate_valid_q;
  assign candidate_1[47] = u_walker1_candidate_valid_q;
  assign filter_hit_next = {filter_hit_d[0], filter_hit_d[1]};

  page_filter_cut u_filter (
    .rst(u_reset_rst_filter),
    .candidate({candidate_0, candidate_1}),
    .\check_page_q.q ({check_page_q_0, check_page_q_1}),
    .\enqueue_page_q.q ({enqueue_page_q_0, enqueue_page_q_1}),
    .\written_page_q.q ({written_page_q_0, written_page_q_1}),
    .\check_valid_q.q ({check_valid_q[0], check_valid_q[1]}),
    .\enqueue_valid_q.q ({enqueue_valid_q[0], enqueue_valid_q[1]}),
    .\written_valid_q.q ({written_valid_q[0], written_valid_q[1]}),
    .\filter_hit_q.q ({filter_hit_q[0], filter_hit_q[1]}),
    .\queue_drop_q.q ({queue_drop_q[0], queue_drop_q[1]}),
    .\buffer_count_q.q (buffer_count_q),
    .\buffer_drop_q.q (buffer_drop_q),
    .\gen_macro[0].u_memory.read_half.q (gen_macro_0_u_memory_read_half),
    .\gen_macro[1].u_memory.read_half.q (gen_macro_1_u_memory_read_half),
    .\gen_macro[0].u_memory.u_macro.rdata_out (gen_macro_0_u_memory_u_macro_rdata_out),
    .\gen_macro[1].u_memory.u_macro.rdata_out (gen_macro_1_u_memory_u_macro_rdata_out),
    .\filter_hit_q.d (filter_hit_d),
    .\u_control_gate.u_cell.ENA (control_enable)
  );

endmodule
