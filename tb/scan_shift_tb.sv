`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chain_lengths.svh"

  // PATTERN SIZES
  localparam int LONGEST = longest_chain();
  localparam int SHORTEST = shortest_chain();
  localparam int MARGIN = 128;
  localparam int PATTERN_LENGTH = LONGEST + MARGIN;
  // The shift runs MARGIN cycles past the last bit of the longest chain, so that
  // a chain that came out up to MARGIN flops too long can still be measured.
  localparam int SHIFT_CYCLES = PATTERN_LENGTH + LONGEST - 1 + MARGIN;

  function automatic int longest_chain();
    int longest = CHAIN_LENGTH[0];
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  function automatic int shortest_chain();
    int shortest = CHAIN_LENGTH[0];
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
    end
    return shortest;
  endfunction

  // CLOCK
  localparam realtime PERIOD = 10ns;
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
  logic rst_n = 1'b1;
  logic ev0_valid = 1'b0;
  logic ev0_ready;
  logic [47:0] ev0_data = '0;
  logic ev1_valid = 1'b0;
  logic ev1_ready;
  logic [47:0] ev1_data = '0;
  logic req_valid;
  logic req_ready = 1'b0;
  logic [47:0] req_data;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  needlefish dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev0_valid(ev0_valid),
    .ev0_ready(ev0_ready),
    .ev0_data(ev0_data),
    .ev1_valid(ev1_valid),
    .ev1_ready(ev1_ready),
    .ev1_data(ev1_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERNS
  // One xorshift sequence a chain, each from its own seed, so that no two
  // chains carry the same bits and a crossed pair of chains shows.
  logic pattern [SCAN_CHAINS][PATTERN_LENGTH];
  logic observed [SCAN_CHAINS][SHIFT_CYCLES];

  function automatic void make_patterns();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic [31:0] state = 32'h9e37_79b9 ^ (32'h0100_0193 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[31];
      end
    end
  endfunction

  // CLOCK GATES
  // Every clock gate reports here through the bound probe below.
  logic shifting = 1'b0;
  int gates_seen = 0;
  int gates_failed = 0;
  int gates_enable_low = 0;

  // CHECKS
  int errors = 0;

  function automatic bit fits(int chain, int length, bit invert);
    for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
      int cycle = bit_index + length - 1;
      if (cycle >= SHIFT_CYCLES) break;
      if (observed[chain][cycle] !== (pattern[chain][bit_index] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Finds the length and polarity that the chain shows, for the report of a
  // failing chain. Returns 0 when none fits.
  function automatic int measured_length(int chain, output bit invert);
    for (int length = 1; length <= LONGEST + MARGIN; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (fits(chain, length, polarity[0])) begin
          invert = polarity[0];
          return length;
        end
      end
    end
    invert = 1'b0;
    return 0;
  endfunction

  task automatic check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    bit invert = length[0];
    int mismatches = 0;
    int unknown = 0;
    int first_bad = -1;
    int found_length;
    bit found_invert;

    for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
      int cycle = bit_index + length - 1;
      logic expected = pattern[chain][bit_index] ^ invert;
      logic seen = observed[chain][cycle];
      if (seen !== expected) begin
        if ($isunknown(seen)) unknown++;
        else mismatches++;
        if (first_bad < 0) first_bad = bit_index;
      end
    end

    if (mismatches == 0 && unknown == 0) begin
      $display("CHAIN %0d length %0d inverted %s: %0d bits out after %0d shifts", chain, length,
               invert ? "yes" : "no", PATTERN_LENGTH, length);
      return;
    end

    errors++;
    found_length = measured_length(chain, found_invert);
    $display("ERROR chain %0d: %0d wrong and %0d unknown bits of %0d, first at bit %0d", chain,
             mismatches, unknown, PATTERN_LENGTH, first_bad);
    if (found_length == 0) begin
      $display("ERROR chain %0d: matches no length up to %0d flops in either polarity (report: %0d)",
               chain, LONGEST + MARGIN, length);
    end else begin
      $display("ERROR chain %0d: shifts as %0d flops, inverted %s (report: %0d, inverted %s)", chain,
               found_length, found_invert ? "yes" : "no", length, invert ? "yes" : "no");
    end
  endtask

  // SHIFT
  // Inputs change at the falling edge and scan_out is sampled there, half a
  // period after the rising edge that shifted it.
  initial begin
    if ($bits(dut.scan_out) != SCAN_CHAINS) begin
      $display("BENCH FAIL");
      $fatal(1, "the report lists %0d chains for %0d scan ports", SCAN_CHAINS, $bits(dut.scan_out));
    end
    make_patterns();
    $display("BENCH scan shift: %0d chains, %0d to %0d flops, %0d-bit patterns, %0d cycles of %0.1f ns",
             SCAN_CHAINS, SHORTEST, LONGEST, PATTERN_LENGTH, SHIFT_CYCLES, PERIOD / 1ns);

    shifting = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end
    shifting = 1'b0;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      check_chain(chain);
    end

    $display("BENCH clock gates: %0d seen, %0d failed to pass a shift edge, %0d passed it with ENA low",
             gates_seen, gates_failed, gates_enable_low);
    if (gates_seen == 0) begin
      $display("ERROR no clock gate reported a shift edge");
      errors++;
    end
    if (gates_failed != 0) errors++;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d chains or gate checks failed", errors);
    end
    $finish;
  end

endmodule

// Bound into every clock gate. While the bench shifts, SE must be high and
// GCLK must follow every rising CLK, whatever ENA holds.
module scan_shift_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  bit counted = 1'b0;
  bit failed = 1'b0;
  bit enable_low = 1'b0;

  always @(posedge CLK) begin
    if (scan_shift_tb.shifting) begin
      #1;
      if (!counted) begin
        counted = 1'b1;
        scan_shift_tb.gates_seen++;
      end
      if ((SE !== 1'b1 || GCLK !== 1'b1) && !failed) begin
        failed = 1'b1;
        scan_shift_tb.gates_failed++;
        $display("ERROR clock gate %m: GCLK %b at a shift edge with SE %b and ENA %b", GCLK, SE, ENA);
      end
      if (ENA === 1'b0 && !enable_low) begin
        enable_low = 1'b1;
        scan_shift_tb.gates_enable_low++;
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L scan_shift_gate_probe gate_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
