// Event port buffer of two entries that advances in step with the other port.
module event_port
  import needlefish_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst,
  input  logic                 rst_n,
  input  logic                 rst_first,
  input  logic                 init_active,
  input  logic                 ev_valid,
  input  logic [WORD_BITS-1:0] ev_data,
  input  logic                 pair_push,
  input  logic                 pair_pop,
  output logic                 ev_ready,
  output logic                 head_present,
  output port_entry_t          head,
  output logic                 event_taken
);

  port_entry_t arriving;
  port_entry_t second;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        head_load;
  logic        second_load;
  logic        head_clk;
  logic        second_clk;

  // DECODE
  // Host 127 marks a configuration packet on port 0. Port 1 takes such a
  // word and drops it here.
  always_comb begin
    arriving.word = ev_data;
    if (!ev_valid) begin
      arriving.kind = SLOT_NONE;
    end else if (ev_data[WORD_BITS-1 -: HOST_BITS] != RESERVED_HOST) begin
      arriving.kind = SLOT_UPDATE;
    end else if (PORT == 0) begin
      arriving.kind = SLOT_CONFIG;
    end else begin
      arriving.kind = SLOT_NONE;
    end
  end

  // BUFFER
  // A push happens only while the count is at most one, because ready is
  // registered from the count after each edge. The gate enables leave out the
  // push, which comes from the input ports too late for a clock gate. An entry
  // that no count covers is never read, so each register may load whenever it
  // holds nothing that is still needed: the head while the buffer is empty, the
  // second entry while it is not full.
  assign head_load = pair_pop | (count == 2'd0);
  assign second_load = !pair_pop & !count[1];

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load | rst),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= count[1] ? second : arriving;
  end

  always_ff @(posedge second_clk) begin
    second <= arriving;
  end

  // CONTROL
  assign count_next = count + {1'b0, pair_push} - {1'b0, pair_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Ready is itself a first register of the reset tree, so it clears at the edge that first samples reset.
  always_ff @(posedge clk) begin
    ev_ready <= rst_n & !rst_first & !rst & !init_active & !count_next[1];
    event_taken <= pair_push & (arriving.kind == SLOT_UPDATE);
  end

  assign head_present = count != 2'd0;

endmodule
