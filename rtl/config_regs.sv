// Configuration registers, event counters and configuration responses.
module config_regs
  import needlefish_pkg::*;
#(
  parameter int PATTERN_BANKS = MAX_BANKS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  input  logic config_valid,
  input  config_op_t config_out,
  output logic response_valid,
  output logic [WORD_BITS-1:0] response_data,

  output logic enable,
  output logic [COUNT_BITS-1:0] threshold,
  output logic [2:0] depth,

  input  logic event_taken0,
  input  logic event_taken1,
  input  logic request_sent,
  input  logic trigger_drop [2],
  input  logic queue_drop [2],
  input  logic filter_hit [2]
);

  localparam int COUNTERS = 6;
  localparam int COUNTER_BITS = 32;

  // ADDRESS MAP
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0001;
  localparam logic [15:0] ADDRESS_DEPTH = 16'h0002;
  localparam logic [15:0] ADDRESS_ID = 16'h0003;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0010;    // EVENTS0 first, FILTER_HITS last

  localparam logic [31:0] ID_VALUE = {16'h4E46, 8'(PATTERN_BANKS), 8'h01};

  // REGISTERS
  logic enable_q;
  logic [COUNT_BITS-1:0] threshold_q;
  logic [2:0] depth_q;
  logic [COUNTER_BITS-1:0] counter_q [COUNTERS];
  logic [1:0] increment_q [COUNTERS];
  logic response_valid_q;
  logic [WORD_BITS-1:0] response_data_q;

  // COUNTER PULSES
  // Pulses are registered first because some come straight from the event ports.
  logic [1:0] increment [COUNTERS];
  logic any_increment;
  logic any_pending;

  assign increment[0] = 2'(event_taken0);
  assign increment[1] = 2'(event_taken1);
  assign increment[2] = 2'(request_sent);
  assign increment[3] = 2'(trigger_drop[0]) + 2'(trigger_drop[1]);
  assign increment[4] = 2'(queue_drop[0]) + 2'(queue_drop[1]);
  assign increment[5] = 2'(filter_hit[0]) + 2'(filter_hit[1]);

  always_comb begin
    any_increment = 1'b0;
    any_pending = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      any_increment |= increment[i] != 2'd0;
      any_pending |= increment_q[i] != 2'd0;
    end
  end

  // DECODE
  logic [15:0] address;
  logic write;
  logic counter_hit;
  logic [2:0] counter_index;
  logic debug_hit;
  logic write_control;
  logic write_threshold;
  logic write_depth;
  logic [COUNTERS-1:0] clear;

  assign address = config_out.address;
  assign write = config_out.write;
  assign counter_index = address[2:0];
  assign counter_hit = (address[15:3] == ADDRESS_COUNTERS[15:3]) & (counter_index < 3'(COUNTERS));

  // Region entries at 0x4000 to 0x43FF, pattern entries at 0x8000 to 0x9FFF
  assign debug_hit = (address[15:10] == 6'b010000) | (address[15:13] == 3'b100);

  assign write_control = config_valid & write & (address == ADDRESS_CONTROL);
  assign write_threshold = config_valid & write & (address == ADDRESS_THRESHOLD);
  assign write_depth = config_valid & write & (address == ADDRESS_DEPTH);

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = config_valid & write & counter_hit & (counter_index == 3'(i));
    end
  end

  // RESPONSE
  // A write answers with the register as it is after the write.
  logic [31:0] read_data;
  logic error;

  always_comb begin
    read_data = '0;
    error = 1'b0;
    if (address == ADDRESS_CONTROL) begin
      read_data[0] = write ? config_out.wdata[0] : enable_q;
    end else if (address == ADDRESS_THRESHOLD) begin
      read_data[COUNT_BITS-1:0] = write ? config_out.wdata[COUNT_BITS-1:0] : threshold_q;
    end else if (address == ADDRESS_DEPTH) begin
      read_data[2:0] = write ? config_out.wdata[2:0] : depth_q;
    end else if (address == ADDRESS_ID) begin
      read_data = ID_VALUE;
      error = write;
    end else if (counter_hit) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (!write & (counter_index == 3'(i))) begin
          read_data = counter_q[i];
        end
      end
    end else if (debug_hit) begin
      read_data = config_out.rdata;
      error = config_out.error | write;
    end else begin
      error = 1'b1;
    end
  end

  // CLOCK GATES
  logic pulse_clk;
  logic settings_clk;
  logic response_clk;

  clock_gate u_pulse_gate (
    .clk(clk),
    .enable(rst | any_increment | any_pending | config_valid | response_valid_q),
    .test_enable(scan_en),
    .gated_clk(pulse_clk)
  );

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(rst | write_control | write_threshold | write_depth),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  clock_gate u_response_gate (
    .clk(clk),
    .enable(rst | config_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  // PULSES AND RESPONSE VALID
  always_ff @(posedge pulse_clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= '0;
      end
      response_valid_q <= 1'b0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= increment[i];
      end
      response_valid_q <= config_valid;
    end
  end

  // SETTINGS
  always_ff @(posedge settings_clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      threshold_q <= COUNT_BITS'(4);
      depth_q <= 3'd4;
    end else begin
      if (write_control) begin
        enable_q <= config_out.wdata[0];
      end
      if (write_threshold) begin
        threshold_q <= config_out.wdata[COUNT_BITS-1:0];
      end
      if (write_depth) begin
        depth_q <= config_out.wdata[2:0];
      end
    end
  end

  // RESPONSE WORD
  always_ff @(posedge response_clk) begin
    response_data_q <= {RESERVED_HOST, error, config_out.tag, read_data};
  end

  // COUNTERS
  // A write clears the count, and pulses of the same cycle still count: they belong to later events.
  // The upper half keeps its successor in a register of its own, so the carry out of the lower half
  // only selects between two registered words instead of rippling through all 32 bits.
  localparam int HALF_BITS = COUNTER_BITS / 2;

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic counter_clk;
    logic [HALF_BITS-1:0] low;
    logic [HALF_BITS-1:0] high;
    logic [HALF_BITS-1:0] high_next;     // always high + 1
    logic [HALF_BITS:0] low_sum;

    assign low_sum = {1'b0, low} + (HALF_BITS + 1)'(increment_q[i]);

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(rst | clear[i] | (increment_q[i] != 2'd0)),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        low <= '0;
        high <= '0;
        high_next <= HALF_BITS'(1);
      end else if (clear[i]) begin
        low <= HALF_BITS'(increment_q[i]);
        high <= '0;
        high_next <= HALF_BITS'(1);
      end else begin
        low <= low_sum[HALF_BITS-1:0];
        if (low_sum[HALF_BITS]) begin
          high <= high_next;
          high_next <= high_next + HALF_BITS'(1);
        end
      end
    end

    assign counter_q[i] = {high, low};
  end

  // OUTPUTS
  assign response_valid = response_valid_q;
  assign response_data = response_data_q;
  assign enable = enable_q;
  assign threshold = threshold_q;
  assign depth = depth_q;

endmodule
