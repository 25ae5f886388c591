// One bank of the pattern table with its arbiter, write buffer and read-data register.
module pattern_bank
  import needlefish_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  input  logic update_valid,
  input  logic [ROW_BITS-1:0] update_row,
  input  logic update_slot,

  input  logic [1:0] walker_valid,
  input  logic [1:0][ROW_BITS-1:0] walker_row,
  input  logic [1:0][1:0] walker_context,
  output logic [1:0] walker_grant,

  input  logic write_valid,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [ENTRY_BITS-1:0] write_data,

  output logic [3:0] read_valid,             // one-hot requester: update slots 0 and 1, walkers 0 and 1
  output logic [1:0] read_context,
  output logic [ENTRY_BITS-1:0] read_data,

  output logic [1:0] buffer_valid
);

  localparam int BUFFER_ENTRIES = 2;

  // REGISTERS
  logic request_valid_q;
  logic request_write_q;
  logic [3:0] request_target_q;
  logic [ROW_BITS-1:0] request_row_q;
  logic [1:0] request_context_q;
  logic [ENTRY_BITS-1:0] request_data_q;

  logic [3:0] access_target_q;
  logic [ROW_BITS-1:0] access_row_q;
  logic [1:0] access_context_q;

  logic [3:0] read_valid_q;
  logic [1:0] read_context_q;
  logic [ENTRY_BITS-1:0] read_data_q;

  logic [BUFFER_ENTRIES-1:0] buffer_valid_q;
  logic [ROW_BITS-1:0] buffer_row_q [BUFFER_ENTRIES];
  logic [ENTRY_BITS-1:0] buffer_data_q [BUFFER_ENTRIES];
  logic buffer_older_q;
  logic walker_priority_q;

  logic [ENTRY_BITS-1:0] macro_data;

  // ARBITER
  logic buffer_full;
  logic buffer_any;
  logic drain_index;
  logic walker_free;
  logic walker_pick;
  logic walker_take;
  logic drain;
  logic request_next;

  assign buffer_full = &buffer_valid_q;
  assign buffer_any = |buffer_valid_q;
  assign drain_index = buffer_valid_q[buffer_older_q] ? buffer_older_q : !buffer_older_q;

  // Update reads always win, because the update pipes run at a fixed latency and take no grant.
  assign walker_free = !init_active && !update_valid && !buffer_full;
  assign walker_pick = (&walker_valid) ? walker_priority_q : walker_valid[1];
  assign walker_take = walker_free && (|walker_valid);
  assign drain = !init_active && !update_valid && buffer_any && (buffer_full || !(|walker_valid));
  assign request_next = init_active || update_valid || walker_take || drain;

  always_comb begin
    walker_grant = '0;
    walker_grant[walker_pick] = walker_take;
  end

  // WRITE BUFFER
  logic [BUFFER_ENTRIES-1:0] buffer_match;
  logic [BUFFER_ENTRIES-1:0] buffer_free;
  logic [BUFFER_ENTRIES-1:0] buffer_load;
  logic [BUFFER_ENTRIES-1:0] buffer_valid_next;
  logic buffer_older_next;

  always_comb begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      buffer_free[k] = !buffer_valid_q[k] || (drain && drain_index == 1'(k));
      buffer_match[k] = !buffer_free[k] && buffer_row_q[k] == write_row;
    end

    // A write to a buffered row replaces it; otherwise it takes the first free entry.
    buffer_load = '0;
    if (write_valid) begin
      if (|buffer_match) begin
        buffer_load = buffer_match;
      end else if (buffer_free[0]) begin
        buffer_load[0] = 1'b1;
      end else begin
        buffer_load[1] = buffer_free[1];
      end
    end

    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      buffer_valid_next[k] = buffer_load[k] || !buffer_free[k];
    end

    buffer_older_next = buffer_older_q;
    if (&buffer_valid_next) begin
      if (buffer_load[0] && !buffer_match[0]) begin
        buffer_older_next = 1'b1;
      end
      if (buffer_load[1] && !buffer_match[1]) begin
        buffer_older_next = 1'b0;
      end
    end else begin
      buffer_older_next = buffer_valid_next[1];
    end
  end

  // READ DATA SELECT
  // The read sees the buffer one cycle after the request register, so a drain granted in that
  // cycle sits in the request register and is compared there too.
  logic [BUFFER_ENTRIES-1:0] buffer_hit;
  logic request_hit;
  logic [ENTRY_BITS-1:0] read_data_next;

  always_comb begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      buffer_hit[k] = buffer_valid_q[k] && buffer_row_q[k] == access_row_q;
    end
    request_hit = request_valid_q && request_write_q && request_row_q == access_row_q;

    if (buffer_hit[0]) begin
      read_data_next = buffer_data_q[0];
    end else if (buffer_hit[1]) begin
      read_data_next = buffer_data_q[1];
    end else if (request_hit) begin
      read_data_next = request_data_q;
    end else begin
      read_data_next = macro_data;
    end
  end

  // CLOCK GATES
  logic control_clk;
  logic request_clk;
  logic access_clk;
  logic read_clk;
  logic [BUFFER_ENTRIES-1:0] buffer_clk;

  clock_gate u_gate_control (
    .clk(clk),
    .enable(rst || request_next || write_valid || buffer_any || request_valid_q || (|access_target_q) || (|read_valid_q)),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_gate_request (
    .clk(clk),
    .enable(rst || request_next),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  clock_gate u_gate_access (
    .clk(clk),
    .enable(rst || (|request_target_q)),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  clock_gate u_gate_read (
    .clk(clk),
    .enable(rst || (|access_target_q)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  for (genvar k = 0; k < BUFFER_ENTRIES; k++) begin : gen_buffer
    clock_gate u_gate (
      .clk(clk),
      .enable(rst || buffer_load[k]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[k])
    );

    logic [ROW_BITS-1:0] row_q;
    logic [ENTRY_BITS-1:0] data_q;

    always_ff @(posedge buffer_clk[k]) begin
      row_q <= write_row;
      data_q <= write_data;
    end

    assign buffer_row_q[k] = row_q;
    assign buffer_data_q[k] = data_q;
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      request_write_q <= 1'b0;
      request_target_q <= '0;
      access_target_q <= '0;
      read_valid_q <= '0;
      buffer_valid_q <= '0;
      buffer_older_q <= 1'b0;
      walker_priority_q <= 1'b0;
    end else begin
      request_valid_q <= request_next;
      request_write_q <= init_active || drain;
      if (init_active) begin
        request_target_q <= '0;
      end else if (update_valid) begin
        request_target_q <= update_slot ? 4'b0010 : 4'b0001;
      end else if (walker_take) begin
        request_target_q <= walker_pick ? 4'b1000 : 4'b0100;
      end else begin
        request_target_q <= '0;
      end

      access_target_q <= request_target_q;
      read_valid_q <= access_target_q;
      buffer_valid_q <= buffer_valid_next;
      buffer_older_q <= buffer_older_next;
      if (walker_take) begin
        walker_priority_q <= !walker_pick;
      end
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge request_clk) begin
    if (init_active) begin
      request_row_q <= init_row;
      request_data_q <= '0;
    end else if (update_valid) begin
      request_row_q <= update_row;
    end else if (walker_take) begin
      request_row_q <= walker_row[walker_pick];
      request_context_q <= walker_context[walker_pick];
    end else begin
      request_row_q <= buffer_row_q[drain_index];
      request_data_q <= buffer_data_q[drain_index];
    end
  end

  // ACCESS STAGE
  always_ff @(posedge access_clk) begin
    access_row_q <= request_row_q;
    access_context_q <= request_context_q;
  end

  // MEMORY
  sram_1p_256x64 u_memory (
    .clk(clk),
    .chip_enable(request_valid_q),
    .write_enable(request_write_q),
    .address(request_row_q),
    .write_data(request_data_q),
    .read_data(macro_data)
  );

  // READ DATA REGISTER
  always_ff @(posedge read_clk) begin
    read_context_q <= access_context_q;
    read_data_q <= read_data_next;
  end

  assign read_valid = read_valid_q;
  assign read_context = read_context_q;
  assign read_data = read_data_q;
  assign buffer_valid = buffer_valid_q;

endmodule
