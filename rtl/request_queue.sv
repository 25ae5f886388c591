// Prefetch request queue and configuration response buffer in front of the request port.
module request_queue
  import needlefish_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst,
  input  logic rst_n,
  input  logic rst_first,

  input  logic enqueue_valid [2],
  input  logic [PAGE_BITS-1:0] enqueue_page [2],
  input  logic [HOST_BITS-1:0] enqueue_host [2],
  output logic [5:0] queue_free,

  input  logic response_valid,
  input  logic [WORD_BITS-1:0] response_data,
  input  logic config_issue,
  output logic credit_ok,

  output logic req_valid,
  output logic [WORD_BITS-1:0] req_data,
  input  logic req_ready,
  output logic request_sent
);

  localparam int ENTRIES = 32;
  localparam int POINTER_BITS = 5;
  localparam int RESPONSES = 2;

  // REGISTERS
  logic [PAGE_BITS-1:0] entry_page_q [ENTRIES];
  logic [HOST_BITS-1:0] entry_host_q [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [5:0] free_q;

  logic [WORD_BITS-1:0] response_word_q [RESPONSES];
  logic [1:0] response_count_q;
  logic [1:0] owed_q;                // responses in flight or buffered, the port register included
  logic credit_ok_q;

  logic req_valid_q;
  logic req_response_q;
  logic [WORD_BITS-1:0] req_data_q;
  logic request_sent_q;

  // PORT REGISTER SOURCE
  // req_ready arrives late, so it only selects between values prepared from registers.
  logic load;
  logic queue_empty;
  logic take_response;
  logic take_prefetch;
  logic [WORD_BITS-1:0] next_word;
  logic pop_response;
  logic pop_prefetch;
  logic transfer;
  logic response_slot;

  assign load = !req_valid_q | req_ready;
  assign queue_empty = free_q == 6'(ENTRIES);
  assign take_response = response_count_q != 2'd0;
  assign take_prefetch = !take_response & !queue_empty;
  assign next_word = take_response ? response_word_q[0]
                                   : {entry_host_q[read_pointer_q], 1'b0, entry_page_q[read_pointer_q]};
  assign pop_response = load & take_response;
  assign pop_prefetch = load & take_prefetch;
  assign transfer = req_valid_q & req_ready;
  assign response_slot = response_count_q[1] | (response_count_q[0] & !pop_response);

  // QUEUE POINTERS
  logic push_any;
  logic push_both;
  logic [1:0] push_count;
  logic [POINTER_BITS-1:0] second_pointer;

  assign push_any = enqueue_valid[0] | enqueue_valid[1];
  assign push_both = enqueue_valid[0] & enqueue_valid[1];
  assign push_count = 2'(enqueue_valid[0]) + 2'(enqueue_valid[1]);
  assign second_pointer = write_pointer_q + POINTER_BITS'(1);

  // FREE COUNT
  // Both outcomes of the port are prepared from registers, and the pop only picks one.
  logic [5:0] free_kept;
  logic [5:0] free_popped;

  assign free_kept = free_q - 6'(push_count);
  assign free_popped = free_q + 6'd1 - 6'(push_count);

  // CREDITS
  logic [1:0] owed_next;

  assign owed_next = owed_q + 2'(config_issue) - 2'(transfer & req_response_q);

  // CLOCK GATES
  logic queue_busy;
  logic control_clk;
  logic port_clk;
  logic response_clk;

  assign queue_busy = push_any | response_valid | config_issue | req_valid_q | request_sent_q
                    | take_response | !queue_empty;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(rst | queue_busy),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_port_gate (
    .clk(clk),
    .enable(rst | pop_response | pop_prefetch),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  clock_gate u_response_gate (
    .clk(clk),
    .enable(rst | response_valid | pop_response),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  // CONTROL REGISTERS
  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      free_q <= 6'(ENTRIES);
      response_count_q <= '0;
      owed_q <= '0;
      credit_ok_q <= 1'b1;
      req_response_q <= 1'b0;
      request_sent_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(push_count);
      read_pointer_q <= read_pointer_q + POINTER_BITS'(pop_prefetch);
      free_q <= pop_prefetch ? free_popped : free_kept;
      response_count_q <= response_count_q + 2'(response_valid) - 2'(pop_response);
      owed_q <= owed_next;
      credit_ok_q <= owed_next < 2'(RESPONSES);
      if (load) begin
        req_response_q <= take_response;
      end
      request_sent_q <= transfer & !req_response_q;
    end
  end

  // The port valid is itself a first register of the reset tree, so it clears at the edge that first samples reset.
  always_ff @(posedge control_clk) begin
    if (!rst_n | rst_first | rst) begin
      req_valid_q <= 1'b0;
    end else if (load) begin
      req_valid_q <= take_response | take_prefetch;
    end
  end

  // PORT DATA
  always_ff @(posedge port_clk) begin
    if (rst) begin
      req_data_q <= '0;
    end else begin
      req_data_q <= next_word;
    end
  end

  // RESPONSE BUFFER
  // Entry 0 is the head. A new response lands behind whatever stays.
  always_ff @(posedge response_clk) begin
    if (pop_response) begin
      response_word_q[0] <= response_word_q[1];
    end
    if (response_valid) begin
      response_word_q[response_slot] <= response_data;
    end
  end

  // QUEUE ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic first_here;
    logic second_here;
    logic entry_clk;
    logic [PAGE_BITS-1:0] page;
    logic [HOST_BITS-1:0] host;

    assign first_here = push_any & (write_pointer_q == POINTER_BITS'(e));
    assign second_here = push_both & (second_pointer == POINTER_BITS'(e));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst | first_here | second_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // The first free entry takes push 0 when there is one, else push 1.
    always_ff @(posedge entry_clk) begin
      if (first_here & enqueue_valid[0]) begin
        page <= enqueue_page[0];
        host <= enqueue_host[0];
      end else begin
        page <= enqueue_page[1];
        host <= enqueue_host[1];
      end
    end

    assign entry_page_q[e] = page;
    assign entry_host_q[e] = host;
  end

  // OUTPUTS
  assign queue_free = free_q;
  assign credit_ok = credit_ok_q;
  assign req_valid = req_valid_q;
  assign req_data = req_data_q;
  assign request_sent = request_sent_q;

endmodule
