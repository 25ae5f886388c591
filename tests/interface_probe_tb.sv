`timescale 1ns/1ps

// Interface probe. Measures two things that the interface note states, for its run records: how many edges a
// configuration packet's response takes without contention, and how many requests two streams at equal offsets in
// two regions make. It prints FIGURE lines and judges nothing; the bench is the check.
//   +test=packet_latency   every packet kind alone, then beside and behind events
//   +test=slot_share       two regions' streams for each region pair of the interface note's example
module interface_probe_tb;

  localparam bit [6:0] CONFIG_HOST = 7'd127;
  localparam int RESET_CYCLES = 16;
  localparam int READY_WAIT = 400;
  localparam int RESPONSE_WAIT = 200;
  localparam int IDLE_CYCLES = 40;

  // SLOT SHARE
  localparam bit [30:0] REGION_A = 31'h0001_2345;
  localparam int STREAM_STEPS = 300;
  localparam int STEP_GAP = 10;
  localparam int DRAIN_CYCLES = 400;
  localparam int PAIRS = 8;
  localparam bit [30:0] REGION_B[PAIRS] = '{
    31'h0004_6A3C, 31'h0006_1F7B, REGION_A + 1, REGION_A + 2,
    REGION_A ^ 31'h100, REGION_A ^ 31'h180, REGION_A ^ 31'h1C0, REGION_A + 31'h200};
  localparam string PAIR_NAMES[PAIRS] = '{"random 1", "random 2", "A + 1", "A + 2", "A xor 0x100", "A xor 0x180",
                                          "A xor 0x1C0", "A + 0x200"};

  // CLOCK
  real period_ns = 1.1765;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1765;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic ev0_valid = 1'b0;
  logic ev0_ready;
  logic [47:0] ev0_data = '0;
  logic ev1_valid = 1'b0;
  logic ev1_ready;
  logic [47:0] ev1_data = '0;
  logic req_valid;
  logic req_ready = 1'b1;
  logic [47:0] req_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  needlefish dut (.*);

  // MONITOR
  // Edges are counted at the rising edge; the ports are sampled at the falling edge, where they hold what the next
  // rising edge takes. A response's rise is the last edge before the first falling edge at which it is offered.
  int unsigned edges = 0;
  int unsigned packet_edge[bit [7:0]];
  int unsigned rise_edge[bit [7:0]];
  int unsigned requests = 0;
  bit seen_page[bit [39:0]];
  bit probe_failed = 0;

  always @(posedge clk) edges++;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (ev0_valid && ev0_ready && ev0_data[47:41] == CONFIG_HOST) packet_edge[ev0_data[39:32]] = edges + 1;
      if (req_valid && req_data[47:41] == CONFIG_HOST && !rise_edge.exists(req_data[39:32]))
        rise_edge[req_data[39:32]] = edges;
      if (req_valid && req_ready && req_data[47:41] != CONFIG_HOST) begin
        requests++;
        seen_page[req_data[39:0]] = 1;
      end
    end
  end

  // WORDS
  function automatic bit [47:0] event_word(bit [30:0] region, int offset, bit [6:0] host);
    return {host, 1'b0, region, 9'(offset)};
  endfunction

  function automatic bit [47:0] packet_word(bit write, bit [15:0] address, bit [15:0] wdata, bit [7:0] tag);
    return {CONFIG_HOST, write, tag, address, wdata};
  endfunction

  // DRIVERS
  // Inputs change a quarter period after the rising edge. Each word is offered for one cycle, and the probe fails
  // where a port is not ready for it, since every case is meant to run without contention.
  task automatic settle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) settle();
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
  endtask

  task automatic offer(bit valid0, bit [47:0] word0, bit valid1, bit [47:0] word1);
    if (!ev0_ready) begin
      $display("ERROR edge %0d: event ports not ready for a probe word", edges);
      probe_failed = 1;
    end
    ev0_valid = valid0;
    ev0_data = word0;
    ev1_valid = valid1;
    ev1_data = word1;
    settle();
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
  endtask

  task automatic reset_design();
    rst_n = 1'b0;
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
    repeat (RESET_CYCLES) settle();
    rst_n = 1'b1;
    for (int wait_cycles = 0; !ev0_ready; wait_cycles++) begin
      if (wait_cycles > READY_WAIT) begin
        $display("ERROR edge %0d: event ports not ready after reset", edges);
        probe_failed = 1;
        return;
      end
      settle();
    end
    idle(IDLE_CYCLES);
  endtask

  // PACKET LATENCY
  // Lead is the number of cycles by which port 0's event of a fresh region leads the packet (0: none), and
  // beside is what port 1 takes in the packet's cycle (0 nothing, 1 an event of a fresh region, 2 a host 127 word).
  bit [7:0] next_tag = 8'd1;
  int unsigned fresh_region = 31'h0010_0000;

  task automatic time_packet(string name, bit write, bit [15:0] address, bit [15:0] wdata, int lead, int beside);
    bit [7:0] tag;
    bit [47:0] side;
    tag = next_tag++;
    if (lead > 0) begin
      offer(1'b1, event_word(31'(fresh_region++), 7, 7'd3), 1'b0, '0);
      idle(lead - 1);
    end
    side = (beside == 2) ? {CONFIG_HOST, 1'b0, 40'h12_3456_7890} : event_word(31'(fresh_region++), 9, 7'd4);
    offer(1'b1, packet_word(write, address, wdata, tag), beside != 0, side);
    for (int wait_cycles = 0; !rise_edge.exists(tag); wait_cycles++) begin
      if (wait_cycles > RESPONSE_WAIT) begin
        $display("ERROR packet %s: no response", name);
        probe_failed = 1;
        return;
      end
      settle();
    end
    $display("FIGURE response_rise %s: edge %0d after the taking edge", name, rise_edge[tag] - packet_edge[tag]);
    idle(IDLE_CYCLES);
  endtask

  task automatic packet_latency();
    reset_design();
    time_packet("read THRESHOLD", 1'b0, 16'h0001, 16'h0000, 0, 0);
    time_packet("write THRESHOLD", 1'b1, 16'h0001, 16'h0004, 0, 0);
    time_packet("write DEPTH", 1'b1, 16'h0002, 16'h0004, 0, 0);
    time_packet("write CONTROL", 1'b1, 16'h0000, 16'h0001, 0, 0);
    time_packet("read ID", 1'b0, 16'h0003, 16'h0000, 0, 0);
    time_packet("read EVENTS0", 1'b0, 16'h0010, 16'h0000, 0, 0);
    time_packet("clear REQUESTS", 1'b1, 16'h0012, 16'h0000, 0, 0);
    time_packet("pattern debug read", 1'b0, 16'h8002, 16'h0000, 0, 0);
    time_packet("pattern debug write", 1'b1, 16'h8003, 16'h0000, 0, 0);
    time_packet("unmapped read", 1'b0, 16'h0100, 16'h0000, 0, 0);
    time_packet("region debug read", 1'b0, 16'h4000, 16'h0000, 0, 0);
    time_packet("region debug write", 1'b1, 16'h4001, 16'h0000, 0, 0);
    time_packet("read THRESHOLD beside an event", 1'b0, 16'h0001, 16'h0000, 0, 1);
    time_packet("read THRESHOLD beside a host 127 word", 1'b0, 16'h0001, 16'h0000, 0, 2);
    time_packet("read THRESHOLD 1 cycle behind an event", 1'b0, 16'h0001, 16'h0000, 1, 0);
    time_packet("read THRESHOLD 2 cycles behind an event", 1'b0, 16'h0001, 16'h0000, 2, 0);
    time_packet("read THRESHOLD 3 cycles behind an event", 1'b0, 16'h0001, 16'h0000, 3, 0);
    time_packet("read THRESHOLD 4 cycles behind an event", 1'b0, 16'h0001, 16'h0000, 4, 0);
  endtask

  // SLOT SHARE
  // Port 0 walks region A's offsets 0 to 299 and port 1 region B's in the same cycles (hosts 20 and 21), one pair
  // every 11 cycles, from reset with the reset settings.
  task automatic slot_share();
    for (int pair = 0; pair < PAIRS; pair++) begin
      reset_design();
      requests = 0;
      seen_page.delete();
      for (int offset = 0; offset < STREAM_STEPS; offset++) begin
        offer(1'b1, event_word(REGION_A, offset, 7'd20), 1'b1, event_word(REGION_B[pair], offset, 7'd21));
        idle(STEP_GAP);
      end
      idle(DRAIN_CYCLES);
      $display("FIGURE slot_share B = %s (%h, A %h): %0d requests, %0d distinct pages", PAIR_NAMES[pair],
               REGION_B[pair], REGION_A, requests, seen_page.num());
    end
  endtask

  // RUN
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "packet_latency";
    case (test_name)
      "packet_latency": packet_latency();
      "slot_share": slot_share();
      default: begin
        $display("ERROR unknown test %s", test_name);
        probe_failed = 1;
      end
    endcase
    if (probe_failed) begin
      $display("PROBE FAIL %s", test_name);
      $fatal(1, "probe %s could not run as meant", test_name);
    end
    $display("PROBE DONE %s at edge %0d", test_name, edges);
    $finish;
  end

endmodule
