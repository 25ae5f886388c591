// Crossbar between the pattern banks and the update pipes and walkers.
module bank_crossbar
  import needlefish_pkg::*;
#(
  parameter int PATTERN_BANKS = MAX_BANKS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  input  logic update_read_valid [2],
  input  logic [BANK_BITS-1:0] update_read_bank [2],
  input  logic [ROW_BITS-1:0] update_read_row [2],
  input  logic update_write_valid [2],
  input  logic [BANK_BITS-1:0] update_write_bank [2],
  input  logic [ROW_BITS-1:0] update_write_row [2],
  input  logic [ENTRY_BITS-1:0] update_write_data [2],
  output logic [ENTRY_BITS-1:0] update_return_data [2],
  output logic [1:0] update_buffer_valid [PATTERN_BANKS],

  input  logic lookup_valid [2],
  input  logic [BANK_BITS-1:0] lookup_bank [2],
  input  logic [ROW_BITS-1:0] lookup_row [2],
  input  logic [1:0] lookup_context [2],
  output logic lookup_grant [2],
  output logic return_valid [2],
  output logic [1:0] return_context [2],
  output logic [ENTRY_BITS-1:0] return_data [2],

  output logic bank_update_valid [PATTERN_BANKS],
  output logic [ROW_BITS-1:0] bank_update_row [PATTERN_BANKS],
  output logic bank_update_slot [PATTERN_BANKS],
  output logic [1:0] bank_walker_valid [PATTERN_BANKS],
  output logic [1:0][ROW_BITS-1:0] bank_walker_row [PATTERN_BANKS],
  output logic [1:0][1:0] bank_walker_context [PATTERN_BANKS],
  input  logic [1:0] bank_walker_grant [PATTERN_BANKS],
  output logic bank_write_valid [PATTERN_BANKS],
  output logic [ROW_BITS-1:0] bank_write_row [PATTERN_BANKS],
  output logic [ENTRY_BITS-1:0] bank_write_data [PATTERN_BANKS],
  input  logic [3:0] bank_read_valid [PATTERN_BANKS],
  input  logic [1:0] bank_read_context [PATTERN_BANKS],
  input  logic [ENTRY_BITS-1:0] bank_read_data [PATTERN_BANKS],
  input  logic [1:0] bank_buffer_valid [PATTERN_BANKS]
);

  // Requesters 0 and 1 are the update slots, 2 and 3 the walkers.
  localparam int REQUESTERS = 4;
  localparam int ROWS = 2;
  localparam int ROW_BANKS = 8;

  // REQUEST DECODE
  always_comb begin
    for (int b = 0; b < PATTERN_BANKS; b++) begin
      update_buffer_valid[b] = bank_buffer_valid[b];
      bank_update_valid[b] = 1'b0;
      bank_update_row[b] = update_read_row[0];
      bank_update_slot[b] = 1'b0;
      bank_write_valid[b] = 1'b0;
      bank_write_row[b] = update_write_row[0];
      bank_write_data[b] = update_write_data[0];

      // The update pipes never send both slots to one bank in one cycle.
      if (update_read_valid[1] && update_read_bank[1] == BANK_BITS'(b)) begin
        bank_update_valid[b] = 1'b1;
        bank_update_row[b] = update_read_row[1];
        bank_update_slot[b] = 1'b1;
      end else if (update_read_valid[0] && update_read_bank[0] == BANK_BITS'(b)) begin
        bank_update_valid[b] = 1'b1;
      end

      if (update_write_valid[1] && update_write_bank[1] == BANK_BITS'(b)) begin
        bank_write_valid[b] = 1'b1;
        bank_write_row[b] = update_write_row[1];
        bank_write_data[b] = update_write_data[1];
      end else if (update_write_valid[0] && update_write_bank[0] == BANK_BITS'(b)) begin
        bank_write_valid[b] = 1'b1;
      end

      for (int w = 0; w < 2; w++) begin
        bank_walker_valid[b][w] = lookup_valid[w] && lookup_bank[w] == BANK_BITS'(b);
        bank_walker_row[b][w] = lookup_row[w];
        bank_walker_context[b][w] = lookup_context[w];
      end
    end

    for (int w = 0; w < 2; w++) begin
      lookup_grant[w] = 1'b0;
      for (int b = 0; b < PATTERN_BANKS; b++) begin
        lookup_grant[w] = lookup_grant[w] || bank_walker_grant[b][w];
      end
    end
  end

  // ROW RETURN MUXES
  logic [REQUESTERS-1:0] row_valid [ROWS];
  logic [1:0] row_context [ROWS][2];
  logic [ENTRY_BITS-1:0] row_data [ROWS][REQUESTERS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_valid[r] = '0;
      for (int w = 0; w < 2; w++) begin
        row_context[r][w] = '0;
      end
      for (int q = 0; q < REQUESTERS; q++) begin
        row_data[r][q] = '0;
      end
      for (int b = r * ROW_BANKS; b < (r + 1) * ROW_BANKS && b < PATTERN_BANKS; b++) begin
        row_valid[r] = row_valid[r] | bank_read_valid[b];
        for (int q = 0; q < REQUESTERS; q++) begin
          row_data[r][q] = row_data[r][q] | ({ENTRY_BITS{bank_read_valid[b][q]}} & bank_read_data[b]);
        end
        for (int w = 0; w < 2; w++) begin
          row_context[r][w] = row_context[r][w] | ({2{bank_read_valid[b][2 + w]}} & bank_read_context[b]);
        end
      end
    end
  end

  // ROW REGISTERS
  logic [REQUESTERS-1:0] row_valid_q [ROWS];
  logic [1:0] row_context_q [ROWS][2];
  logic [ENTRY_BITS-1:0] row_data_q [ROWS][REQUESTERS];
  logic [REQUESTERS-1:0] requester_load;
  logic walker_valid_q [2];
  logic control_clk;
  logic control_active;

  always_comb begin
    control_active = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      control_active = control_active || (|row_valid[r]) || (|row_valid_q[r]);
    end
    for (int w = 0; w < 2; w++) begin
      control_active = control_active || walker_valid_q[w];
    end
    for (int q = 0; q < REQUESTERS; q++) begin
      requester_load[q] = row_valid_q[0][q] || row_valid_q[1][q];
    end
  end

  clock_gate u_gate_control (
    .clk(clk),
    .enable(rst || control_active),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid_q[r] <= '0;
      end
      for (int w = 0; w < 2; w++) begin
        walker_valid_q[w] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid_q[r] <= row_valid[r];
      end
      for (int w = 0; w < 2; w++) begin
        walker_valid_q[w] <= requester_load[2 + w];
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    for (genvar q = 0; q < REQUESTERS; q++) begin : gen_requester
      logic row_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(rst || row_valid[r][q]),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      logic [ENTRY_BITS-1:0] data_q;

      always_ff @(posedge row_clk) begin
        data_q <= row_data[r][q];
      end

      assign row_data_q[r][q] = data_q;

      if (q >= 2) begin : gen_context
        logic [1:0] context_q;

        always_ff @(posedge row_clk) begin
          context_q <= row_context[r][q - 2];
        end

        assign row_context_q[r][q - 2] = context_q;
      end
    end
  end

  // REQUESTER REGISTERS
  logic [ENTRY_BITS-1:0] requester_data_q [REQUESTERS];
  logic [1:0] walker_context_q [2];

  for (genvar q = 0; q < REQUESTERS; q++) begin : gen_return
    logic return_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(rst || requester_load[q]),
      .test_enable(scan_en),
      .gated_clk(return_clk)
    );

    logic [ENTRY_BITS-1:0] data_q;

    always_ff @(posedge return_clk) begin
      data_q <= row_valid_q[0][q] ? row_data_q[0][q] : row_data_q[1][q];
    end

    assign requester_data_q[q] = data_q;

    if (q >= 2) begin : gen_context
      logic [1:0] context_q;

      always_ff @(posedge return_clk) begin
        context_q <= row_valid_q[0][q] ? row_context_q[0][q - 2] : row_context_q[1][q - 2];
      end

      assign walker_context_q[q - 2] = context_q;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      update_return_data[p] = requester_data_q[p];
      return_valid[p] = walker_valid_q[p];
      return_context[p] = walker_context_q[p];
      return_data[p] = requester_data_q[2 + p];
    end
  end

endmodule
