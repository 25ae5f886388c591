// Needlefish-PFE page-delta prefetch engine.
module needlefish
  import needlefish_pkg::*;
#(
  parameter int PATTERN_BANKS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ev0_valid,
  output logic                   ev0_ready,
  input  logic [WORD_BITS-1:0]   ev0_data,
  input  logic                   ev1_valid,
  output logic                   ev1_ready,
  input  logic [WORD_BITS-1:0]   ev1_data,

  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [WORD_BITS-1:0]   req_data,

  input  logic                   scan_en,
  // Scan inputs and outputs are connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET
  logic                rst_first;
  logic                rst_port;
  logic                rst_region;
  logic                rst_update;
  logic                rst_bank;
  logic                rst_walker;
  logic                rst_filter;
  logic                rst_queue;
  logic                rst_config;
  logic                init_active;
  logic [ROW_BITS-1:0] init_row;

  reset_tree u_reset (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .rst_first(rst_first),
    .rst_port(rst_port),
    .rst_region(rst_region),
    .rst_update(rst_update),
    .rst_bank(rst_bank),
    .rst_walker(rst_walker),
    .rst_filter(rst_filter),
    .rst_queue(rst_queue),
    .rst_config(rst_config),
    .init_active(init_active),
    .init_row(init_row)
  );

  // EVENT PORTS
  // Both buffers push and pop together, so a pair forms whenever either
  // port transfers, and the two ready outputs are equal.
  logic        pair_push;
  logic        pair_pop;
  logic        pair_present;
  port_entry_t port_head [2];
  logic        event_taken0;
  logic        event_taken1;

  assign pair_push = (ev0_valid | ev1_valid) & ev0_ready;

  event_port #(
    .PORT(0)
  ) u_port0 (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_port),
    .rst_n(rst_n),
    .rst_first(rst_first),
    .init_active(init_active),
    .ev_valid(ev0_valid),
    .ev_data(ev0_data),
    .pair_push(pair_push),
    .pair_pop(pair_pop),
    .ev_ready(ev0_ready),
    .head_present(pair_present),
    .head(port_head[0]),
    .event_taken(event_taken0)
  );

  // Port 1 holds as many entries as port 0, so its presence flag is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  event_port #(
    .PORT(1)
  ) u_port1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_port),
    .rst_n(rst_n),
    .rst_first(rst_first),
    .init_active(init_active),
    .ev_valid(ev1_valid),
    .ev_data(ev1_data),
    .pair_push(pair_push),
    .pair_pop(pair_pop),
    .ev_ready(ev1_ready),
    .head_present(),
    .head(port_head[1]),
    .event_taken(event_taken1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // REGION TRACKER
  logic         credit_ok;
  logic         config_issue;
  logic         pair_valid;
  logic         pair_ready;
  update_slot_t pair_slot [2];

  region_tracker u_region (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_region),
    .init_active(init_active),
    .init_row(init_row),
    .pair_present(pair_present),
    .slot_in(port_head),
    .credit_ok(credit_ok),
    .pair_pop(pair_pop),
    .config_issue(config_issue),
    .pair_valid(pair_valid),
    .pair_slot(pair_slot),
    .pair_ready(pair_ready)
  );

  // UPDATE PIPES
  trigger_t              trigger [2];
  logic                  config_valid;
  config_op_t            config_out;
  logic                  update_read_valid [2];
  logic [BANK_BITS-1:0]  update_read_bank [2];
  logic [ROW_BITS-1:0]   update_read_row [2];
  logic                  update_write_valid [2];
  logic [BANK_BITS-1:0]  update_write_bank [2];
  logic [ROW_BITS-1:0]   update_write_row [2];
  logic [ENTRY_BITS-1:0] update_write_data [2];
  logic [ENTRY_BITS-1:0] update_return_data [2];
  logic [1:0]            update_buffer_valid [PATTERN_BANKS];

  update_pipes #(
    .PATTERN_BANKS(PATTERN_BANKS)
  ) u_update (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_update),
    .pair_valid(pair_valid),
    .pair_slot(pair_slot),
    .pair_ready(pair_ready),
    .trigger(trigger),
    .config_valid(config_valid),
    .config_out(config_out),
    .update_read_valid(update_read_valid),
    .update_read_bank(update_read_bank),
    .update_read_row(update_read_row),
    .update_write_valid(update_write_valid),
    .update_write_bank(update_write_bank),
    .update_write_row(update_write_row),
    .update_write_data(update_write_data),
    .update_return_data(update_return_data),
    .update_buffer_valid(update_buffer_valid)
  );

  // CROSSBAR
  logic                        lookup_valid [2];
  logic [BANK_BITS-1:0]        lookup_bank [2];
  logic [ROW_BITS-1:0]         lookup_row [2];
  logic [1:0]                  lookup_context [2];
  logic                        lookup_grant [2];
  logic                        return_valid [2];
  logic [1:0]                  return_context [2];
  logic [ENTRY_BITS-1:0]       return_data [2];
  logic                        bank_update_valid [PATTERN_BANKS];
  logic [ROW_BITS-1:0]         bank_update_row [PATTERN_BANKS];
  logic                        bank_update_slot [PATTERN_BANKS];
  logic [1:0]                  bank_walker_valid [PATTERN_BANKS];
  logic [1:0][ROW_BITS-1:0]    bank_walker_row [PATTERN_BANKS];
  logic [1:0][1:0]             bank_walker_context [PATTERN_BANKS];
  logic [1:0]                  bank_walker_grant [PATTERN_BANKS];
  logic                        bank_write_valid [PATTERN_BANKS];
  logic [ROW_BITS-1:0]         bank_write_row [PATTERN_BANKS];
  logic [ENTRY_BITS-1:0]       bank_write_data [PATTERN_BANKS];
  logic [3:0]                  bank_read_valid [PATTERN_BANKS];
  logic [1:0]                  bank_read_context [PATTERN_BANKS];
  logic [ENTRY_BITS-1:0]       bank_read_data [PATTERN_BANKS];
  logic [1:0]                  bank_buffer_valid [PATTERN_BANKS];

  bank_crossbar #(
    .PATTERN_BANKS(PATTERN_BANKS)
  ) u_crossbar (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_bank),
    .update_read_valid(update_read_valid),
    .update_read_bank(update_read_bank),
    .update_read_row(update_read_row),
    .update_write_valid(update_write_valid),
    .update_write_bank(update_write_bank),
    .update_write_row(update_write_row),
    .update_write_data(update_write_data),
    .update_return_data(update_return_data),
    .update_buffer_valid(update_buffer_valid),
    .lookup_valid(lookup_valid),
    .lookup_bank(lookup_bank),
    .lookup_row(lookup_row),
    .lookup_context(lookup_context),
    .lookup_grant(lookup_grant),
    .return_valid(return_valid),
    .return_context(return_context),
    .return_data(return_data),
    .bank_update_valid(bank_update_valid),
    .bank_update_row(bank_update_row),
    .bank_update_slot(bank_update_slot),
    .bank_walker_valid(bank_walker_valid),
    .bank_walker_row(bank_walker_row),
    .bank_walker_context(bank_walker_context),
    .bank_walker_grant(bank_walker_grant),
    .bank_write_valid(bank_write_valid),
    .bank_write_row(bank_write_row),
    .bank_write_data(bank_write_data),
    .bank_read_valid(bank_read_valid),
    .bank_read_context(bank_read_context),
    .bank_read_data(bank_read_data),
    .bank_buffer_valid(bank_buffer_valid)
  );

  // PATTERN BANKS
  for (genvar b = 0; b < PATTERN_BANKS; b++) begin : gen_bank
    pattern_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .rst(rst_bank),
      .init_active(init_active),
      .init_row(init_row),
      .update_valid(bank_update_valid[b]),
      .update_row(bank_update_row[b]),
      .update_slot(bank_update_slot[b]),
      .walker_valid(bank_walker_valid[b]),
      .walker_row(bank_walker_row[b]),
      .walker_context(bank_walker_context[b]),
      .walker_grant(bank_walker_grant[b]),
      .write_valid(bank_write_valid[b]),
      .write_row(bank_write_row[b]),
      .write_data(bank_write_data[b]),
      .read_valid(bank_read_valid[b]),
      .read_context(bank_read_context[b]),
      .read_data(bank_read_data[b]),
      .buffer_valid(bank_buffer_valid[b])
    );
  end

  // WALKERS
  logic                  walk_enable;
  logic [COUNT_BITS-1:0] threshold;
  logic [2:0]            depth;
  candidate_t            candidate [2];
  logic                  trigger_drop [2];

  lookahead_walker #(
    .WALKER(0),
    .PATTERN_BANKS(PATTERN_BANKS)
  ) u_walker0 (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_walker),
    .trigger(trigger[0]),
    .enable(walk_enable),
    .threshold(threshold),
    .depth(depth),
    .lookup_valid(lookup_valid[0]),
    .lookup_bank(lookup_bank[0]),
    .lookup_row(lookup_row[0]),
    .lookup_context(lookup_context[0]),
    .lookup_grant(lookup_grant[0]),
    .return_valid(return_valid[0]),
    .return_context(return_context[0]),
    .return_data(return_data[0]),
    .candidate(candidate[0]),
    .trigger_drop(trigger_drop[0])
  );

  lookahead_walker #(
    .WALKER(1),
    .PATTERN_BANKS(PATTERN_BANKS)
  ) u_walker1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_walker),
    .trigger(trigger[1]),
    .enable(walk_enable),
    .threshold(threshold),
    .depth(depth),
    .lookup_valid(lookup_valid[1]),
    .lookup_bank(lookup_bank[1]),
    .lookup_row(lookup_row[1]),
    .lookup_context(lookup_context[1]),
    .lookup_grant(lookup_grant[1]),
    .return_valid(return_valid[1]),
    .return_context(return_context[1]),
    .return_data(return_data[1]),
    .candidate(candidate[1]),
    .trigger_drop(trigger_drop[1])
  );

  // FILTER
  logic [5:0]           queue_free;
  logic                 enqueue_valid [2];
  logic [PAGE_BITS-1:0] enqueue_page [2];
  logic [HOST_BITS-1:0] enqueue_host [2];
  logic                 filter_hit [2];
  logic                 queue_drop [2];

  page_filter u_filter (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_filter),
    .init_active(init_active),
    .init_row(init_row),
    .candidate(candidate),
    .queue_free(queue_free),
    .enqueue_valid(enqueue_valid),
    .enqueue_page(enqueue_page),
    .enqueue_host(enqueue_host),
    .filter_hit(filter_hit),
    .queue_drop(queue_drop)
  );

  // REQUEST QUEUE
  logic                 response_valid;
  logic [WORD_BITS-1:0] response_data;
  logic                 request_sent;

  request_queue u_queue (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_queue),
    .rst_n(rst_n),
    .rst_first(rst_first),
    .enqueue_valid(enqueue_valid),
    .enqueue_page(enqueue_page),
    .enqueue_host(enqueue_host),
    .queue_free(queue_free),
    .response_valid(response_valid),
    .response_data(response_data),
    .config_issue(config_issue),
    .credit_ok(credit_ok),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .request_sent(request_sent)
  );

  // CONFIGURATION
  config_regs #(
    .PATTERN_BANKS(PATTERN_BANKS)
  ) u_config (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst_config),
    .config_valid(config_valid),
    .config_out(config_out),
    .response_valid(response_valid),
    .response_data(response_data),
    .enable(walk_enable),
    .threshold(threshold),
    .depth(depth),
    .event_taken0(event_taken0),
    .event_taken1(event_taken1),
    .request_sent(request_sent),
    .trigger_drop(trigger_drop),
    .queue_drop(queue_drop),
    .filter_hit(filter_hit)
  );

  // SCAN
  assign scan_out = '0;

endmodule
