`timescale 1ns/1ps

module counter_tb;

  // REGISTERS
  localparam bit [6:0] CONFIG_HOST = 7'd127;
  localparam bit [15:0] ADDRESS_EVENTS0 = 16'h0010;
  localparam int COUNTERS = 6;
  localparam int EVENTS0 = 0;
  localparam int EVENTS1 = 1;
  localparam int REQUESTS = 2;
  localparam int TRIGGER_DROPS = 3;
  localparam int PORT_COUNTERS = 3;       // EVENTS0, EVENTS1 and REQUESTS
  localparam int MAX_DEPTH = 4;

  // LIMITS
  localparam int RESET_CYCLES = 16;
  localparam int READY_RISE_MAX = 264;
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int STALL_TIMEOUT = 2000;
  localparam int QUIET_CYCLES = 64;
  localparam int MAX_REPORTS = 40;
  localparam int unsigned WATCHDOG_CYCLES = 400000;

  // PHASES
  localparam int unsigned EVENT_GOAL = 70000;
  localparam int unsigned TAIL_EVENTS = 2000;
  localparam int READ_POINT_COUNT = 28;
  localparam int unsigned READ_POINTS[READ_POINT_COUNT] = '{
    1000, 32768, 60000, 65000, 65500, 65516, 65524, 65530, 65534, 65538, 65544, 65552, 65600, 66000,
    68000, 70000, 100000, 130000, 131000, 131040, 131056, 131064, 131070, 131076, 131090, 131200, 132000, 136000};

  // STIMULUS
  // Each port alternates between two neighbouring pages of its own region, and the two
  // regions sit on different region memories. The steady signatures of the +1 and -1 deltas
  // (0x1B9 and 0xE37) fall in banks 8 and 9, so no pair is split. Once trained, every walk
  // step lands on one of four pages that the filter holds, so FILTER_HITS and TRIGGER_DROPS
  // also pass 131,072. Port 1 sends a host 127 word in place of every 64th event and beside
  // every packet, which keeps EVENTS1 apart from EVENTS0.
  localparam bit [30:0] REGION0 = 31'h0002_4C10;
  localparam bit [30:0] REGION1 = 31'h0005_1A85;
  localparam int OFFSET0 = 200;
  localparam int OFFSET1 = 300;
  localparam bit [6:0] HOST0 = 7'd12;
  localparam bit [6:0] HOST1 = 7'd45;
  localparam int FILLER_SPACING = 64;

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

  // RUN STATE
  string test_name = "counters";
  string counter_names[COUNTERS] = '{"EVENTS0", "EVENTS1", "REQUESTS", "TRIGGER_DROPS", "QUEUE_DROPS", "FILTER_HITS"};
  int error_count = 0;
  string first_error = "";

  // MONITOR STATE
  // The monitor samples at the falling edge, where every port holds the value that the next
  // rising edge takes. The drivers change inputs a quarter period after the rising edge.
  int unsigned cycle = 0;
  int reset_low_edges = 0;
  bit released = 0;
  int high_edges = 0;
  bit ready_seen = 0;
  int unsigned last_take_cycle = 0;

  // words counted at the ports since reset, now and at the start of the last two samples
  int unsigned seen[PORT_COUNTERS];
  int unsigned seen_latest[PORT_COUNTERS];
  int unsigned seen_earlier[PORT_COUNTERS];

  // configuration packets
  typedef struct {
    bit write;
    bit [15:0] address;
    int counter;                          // -1 outside the counters
    int unsigned order;
    int unsigned taken_cycle;
    int unsigned low[PORT_COUNTERS];      // counted before the packet
    int unsigned high[PORT_COUNTERS];     // counted before the edge that offers the response
    bit offered;
    int clear;                            // latest clear of its counter, -1 for reset
  } packet_t;
  packet_t waiting[bit [7:0]];
  int unsigned packets_taken = 0;

  typedef struct {
    int unsigned low;
    int unsigned high;
    bit offered;
  } clear_t;
  clear_t clears[$];
  int last_clear[COUNTERS];
  bit [31:0] floor_value[COUNTERS];
  int unsigned floor_order[COUNTERS];
  int floor_clear[COUNTERS];
  bit [31:0] largest_read[COUNTERS];
  bit [31:0] latest_read[COUNTERS];

  // DRIVER STATE
  bit [47:0] packet_queue[$];
  bit [7:0] next_tag = 8'd0;
  bit events_on = 0;
  bit fillers_on = 0;
  int unsigned events_sent[2];
  int unsigned words_sent1 = 0;
  int next_point[2];
  int unsigned point_base[2];

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= MAX_REPORTS) $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_count == MAX_REPORTS) $display("ERROR further reports suppressed");
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    foreach (waiting[tag]) fail($sformatf("packet for %s (tag %h) never answered", describe(waiting[tag]), tag));
    if (error_count == 0) begin
      $display("%s: passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d checks failed", test_name, error_count);
      $display("BENCH FAIL %s", first_error);
      $error("%s failed: %s", test_name, first_error);
    end
    $finish;
  endfunction

  function automatic string describe(packet_t packet);
    string name;
    name = (packet.counter >= 0) ? counter_names[packet.counter] : $sformatf("address %h", packet.address);
    return packet.write ? {"clear of ", name} : {"read of ", name};
  endfunction

  // WORDS
  function automatic bit [47:0] event_word(bit [30:0] region, int offset, bit [6:0] host);
    return {host, 1'b0, region, 9'(offset)};
  endfunction

  function automatic bit [47:0] packet_word(bit write, bit [15:0] address, bit [15:0] wdata, bit [7:0] tag);
    return {CONFIG_HOST, write, tag, address, wdata};
  endfunction

  // MONITOR
  always @(negedge clk) observe();

  function automatic void observe();
    bit take0;
    bit take1;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles, %0d and %0d events counted, ev0_ready %b, %0d packets waiting",
                     WATCHDOG_CYCLES, seen[EVENTS0], seen[EVENTS1], ev0_ready, waiting.num()));
      finish_run();
    end

    // reset
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      if (ev0_ready !== 1'b0 || ev1_ready !== 1'b0 || req_valid !== 1'b0)
        fail($sformatf("reset low for %0d edges: ev0_ready %b ev1_ready %b req_valid %b, expected all 0",
                       reset_low_edges, ev0_ready, ev1_ready, req_valid));
      return;
    end
    if (reset_low_edges == 0) return;
    if (!released) begin
      released = 1;
      foreach (seen[index]) begin
        seen[index] = 0;
        seen_latest[index] = 0;
        seen_earlier[index] = 0;
      end
      return;
    end
    high_edges++;
    seen_earlier = seen_latest;
    seen_latest = seen;

    // outputs
    if ($isunknown({ev0_ready, ev1_ready, req_valid})) begin
      fail($sformatf("unknown control output: ev0_ready %b ev1_ready %b req_valid %b", ev0_ready, ev1_ready, req_valid));
      return;
    end
    if (ev0_ready != ev1_ready) fail($sformatf("ev0_ready %b differs from ev1_ready %b", ev0_ready, ev1_ready));
    if (!ready_seen) begin
      if (ev0_ready) begin
        ready_seen = 1;
        last_take_cycle = cycle;
        note($sformatf("event ports ready %0d cycles after the first edge with reset high", high_edges - 1));
      end else if (high_edges - 1 >= READY_RISE_MAX) begin
        fail($sformatf("event ports not ready %0d cycles after the first edge with reset high", high_edges - 1));
        finish_run();
      end
    end

    // request port
    if (req_valid && $isunknown(req_data)) fail($sformatf("req_data unknown while valid: %h", req_data));
    if (req_valid && req_data[47:41] == CONFIG_HOST) mark_offered(req_data[39:32]);
    if (req_valid && req_ready) begin
      if (req_data[47:41] == CONFIG_HOST) take_response(req_data);
      else take_prefetch(req_data);
    end

    // event ports
    take0 = ev0_valid && ev0_ready;
    take1 = ev1_valid && ev1_ready;
    if (take0) begin
      if (ev0_data[47:41] == CONFIG_HOST) take_packet(ev0_data);
      else seen[EVENTS0]++;
    end
    if (take1 && ev1_data[47:41] != CONFIG_HOST) seen[EVENTS1]++;
    if (take0 || take1 || !(ev0_valid || ev1_valid)) last_take_cycle = cycle;
    else if (cycle - last_take_cycle > STALL_TIMEOUT) begin
      fail($sformatf("event ports took no word for %0d cycles", STALL_TIMEOUT));
      finish_run();
    end
    foreach (waiting[tag]) begin
      if (cycle - waiting[tag].taken_cycle > RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to the %s (tag %h) %0d cycles after it was taken", describe(waiting[tag]), tag,
                       RESPONSE_TIMEOUT));
        finish_run();
      end
    end
  endfunction

  function automatic void take_packet(bit [47:0] word);
    packet_t packet;
    bit [7:0] tag;
    bit [15:0] address;
    tag = word[39:32];
    address = word[31:16];
    packet.write = word[40];
    packet.address = address;
    packet.counter = (address >= ADDRESS_EVENTS0 && address < ADDRESS_EVENTS0 + COUNTERS) ? int'(address - ADDRESS_EVENTS0) : -1;
    packet.order = packets_taken++;
    packet.taken_cycle = cycle;
    packet.low = seen_latest;
    packet.high = seen_latest;
    packet.offered = 0;
    packet.clear = -1;
    if (packet.counter >= 0) begin
      if (packet.write) begin
        clears.push_back('{low: (packet.counter < PORT_COUNTERS) ? seen_latest[packet.counter] : 0, high: 0, offered: 0});
        last_clear[packet.counter] = clears.size() - 1;
      end
      packet.clear = last_clear[packet.counter];
    end
    if (waiting.exists(tag)) fail($sformatf("bench reused tag %h while a packet with it was waiting", tag));
    waiting[tag] = packet;
  endfunction

  function automatic void mark_offered(bit [7:0] tag);
    int counter;
    if (!waiting.exists(tag) || waiting[tag].offered) return;
    waiting[tag].offered = 1;
    waiting[tag].high = seen_earlier;
    counter = waiting[tag].counter;
    if (waiting[tag].write && counter >= 0) begin
      clears[waiting[tag].clear].high = (counter < PORT_COUNTERS) ? seen_earlier[counter] : 0;
      clears[waiting[tag].clear].offered = 1;
    end
  endfunction

  function automatic void take_prefetch(bit [47:0] word);
    bit [30:0] region;
    bit [6:0] host;
    seen[REQUESTS]++;
    region = word[39:9];
    host = word[47:41];
    if (word[40] !== 1'b0) fail($sformatf("prefetch request %h has the hit bit set", word));
    if (!((region == REGION0 && host == HOST0) || (region == REGION1 && host == HOST1)))
      fail($sformatf("prefetch request %h matches no region and host of the streams", word));
  endfunction

  function automatic void take_response(bit [47:0] word);
    packet_t packet;
    bit [7:0] tag;
    bit error;
    bit [31:0] data;
    tag = word[39:32];
    error = word[40];
    data = word[31:0];
    if (!waiting.exists(tag)) begin
      fail($sformatf("response with tag %h, which no packet is waiting for (data %h)", tag, data));
      return;
    end
    packet = waiting[tag];
    waiting.delete(tag);
    if (!packet.offered) fail($sformatf("response to the %s (tag %h) taken before it was offered", describe(packet), tag));
    if (error !== 1'b0) fail($sformatf("%s (tag %h) answered with the error bit, data %h", describe(packet), tag, data));
    if (packet.counter < 0) return;
    if (packet.write) begin
      if (data !== 32'd0) fail($sformatf("%s answers %0d, expected 0", describe(packet), data));
      floor_value[packet.counter] = 0;
      floor_order[packet.counter] = packet.order;
      floor_clear[packet.counter] = packet.clear;
    end else begin
      check_read(packet, data);
    end
  endfunction

  // A read covers every event taken before its packet, and may cover those taken before the
  // edge that offers its response. A clear removes the events up to a point somewhere in its
  // own window, so a later read is bounded from both ends of that window.
  function automatic void check_read(packet_t packet, bit [31:0] data);
    int counter;
    int unsigned clear_low;
    int unsigned clear_high;
    int unsigned low;
    int unsigned high;
    int unsigned events;
    counter = packet.counter;
    latest_read[counter] = data;
    if (data > largest_read[counter]) largest_read[counter] = data;

    // bounds from the ports
    if (counter < PORT_COUNTERS) begin
      clear_low = 0;
      clear_high = 0;
      if (packet.clear >= 0) begin
        clear_low = clears[packet.clear].low;
        clear_high = clears[packet.clear].offered ? clears[packet.clear].high : packet.high[counter];
      end
      low = (packet.low[counter] > clear_high) ? packet.low[counter] - clear_high : 0;
      high = packet.high[counter] - clear_low;
      if (data < low || data > high)
        fail($sformatf("%s reads %0d (0x%h), expected %0d to %0d from the words seen at the ports",
                       counter_names[counter], data, data, low, high));
      if (counter != REQUESTS)
        note($sformatf("%s reads %0d, expected %0d to %0d", counter_names[counter], data, low, high));
    end else begin
      // Each event gives at most one trigger, and each walk at most MAX_DEPTH candidates.
      events = packet.high[EVENTS0] + packet.high[EVENTS1];
      high = (counter == TRIGGER_DROPS) ? events : MAX_DEPTH * events;
      if (data > high)
        fail($sformatf("%s reads %0d (0x%h), more than the %0d that %0d events can give",
                       counter_names[counter], data, data, high, events));
    end

    // never back between clears
    if (floor_clear[counter] == packet.clear) begin
      if (packet.order > floor_order[counter]) begin
        if (data < floor_value[counter])
          fail($sformatf("%s went back from %0d to %0d without a clear", counter_names[counter], floor_value[counter], data));
        floor_value[counter] = data;
        floor_order[counter] = packet.order;
      end else if (data > floor_value[counter]) begin
        fail($sformatf("%s reads %0d, above the %0d of a later read", counter_names[counter], data, floor_value[counter]));
      end
    end
  endfunction

  // DRIVERS
  task automatic drive_point();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // One cycle of both ports. A taken word is replaced by the next one at the drive point, so
  // both ports stay valid in every cycle while their streams run.
  task automatic next_cycle();
    bit take0;
    bit take1;
    bit packet_beside;
    @(negedge clk);
    take0 = ev0_valid && ev0_ready === 1'b1;
    take1 = ev1_valid && ev1_ready === 1'b1;
    drive_point();
    if (take0) ev0_valid = 1'b0;
    if (take1) ev1_valid = 1'b0;

    // port 0
    if (!ev0_valid && packet_queue.size() != 0) begin
      ev0_data = packet_queue.pop_front();
      ev0_valid = 1'b1;
    end else if (!ev0_valid && events_on) begin
      ev0_data = event_word(REGION0, OFFSET0 + int'(events_sent[0] % 2), HOST0);
      events_sent[0]++;
      ev0_valid = 1'b1;
    end
    packet_beside = ev0_valid && ev0_data[47:41] == CONFIG_HOST;

    // port 1
    if (!ev1_valid && (events_on || fillers_on)) begin
      words_sent1++;
      if (packet_beside || !events_on || words_sent1 % FILLER_SPACING == 0) begin
        ev1_data = event_word(REGION1, OFFSET1 + 100, CONFIG_HOST);
      end else begin
        ev1_data = event_word(REGION1, OFFSET1 + int'(events_sent[1] % 2), HOST1);
        events_sent[1]++;
      end
      ev1_valid = 1'b1;
    end
  endtask

  task automatic stop_ports();
    while (ev0_valid || ev1_valid || packet_queue.size() != 0) begin
      events_on = 0;
      fillers_on = 0;
      next_cycle();
    end
  endtask

  // CONFIGURATION ACCESS
  function automatic void queue_packet(bit write, bit [15:0] address, bit [15:0] wdata);
    packet_queue.push_back(packet_word(write, address, wdata, next_tag));
    next_tag++;
  endfunction

  function automatic void queue_counter_reads();
    for (int index = 0; index < COUNTERS; index++) queue_packet(1'b0, ADDRESS_EVENTS0 + 16'(index), 16'h0);
  endfunction

  function automatic void queue_clear(int counter, bit [15:0] wdata);
    queue_packet(1'b1, ADDRESS_EVENTS0 + 16'(counter), wdata);
    queue_packet(1'b0, ADDRESS_EVENTS0 + 16'(EVENTS0), 16'h0);
    queue_packet(1'b0, ADDRESS_EVENTS0 + 16'(EVENTS1), 16'h0);
    point_base[counter] = seen[counter];
    next_point[counter] = 0;
  endfunction

  // Queues a read of every counter when either port passes its next read point, counted
  // from that port's latest clear.
  function automatic void schedule_reads();
    bit due;
    due = 0;
    for (int port = 0; port < 2; port++) begin
      while (next_point[port] < READ_POINT_COUNT && seen[port] - point_base[port] >= READ_POINTS[next_point[port]]) begin
        next_point[port]++;
        due = 1;
      end
    end
    if (due && packet_queue.size() == 0) queue_counter_reads();
  endfunction

  task automatic stream_until(int port, int unsigned events);
    while (seen[port] - point_base[port] < events) begin
      next_cycle();
      schedule_reads();
    end
  endtask

  task automatic drain();
    int quiet;
    stop_ports();
    quiet = 0;
    while (quiet < QUIET_CYCLES || waiting.num() != 0) begin
      drive_point();
      quiet = (req_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("%s: clock period %0.4f ns", test_name, period_ns);
    if (test_name != "counters") begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    foreach (last_clear[index]) begin
      last_clear[index] = -1;
      floor_value[index] = 0;
      floor_order[index] = 0;
      floor_clear[index] = -1;
      largest_read[index] = 0;
      latest_read[index] = 0;
    end
    events_sent = '{0, 0};
    next_point = '{0, 0};
    point_base = '{0, 0};

    // reset
    repeat (RESET_CYCLES) drive_point();
    rst_n = 1'b1;
    while (!ready_seen) drive_point();

    // counters after reset, with port 0 carrying only the packets
    queue_counter_reads();
    fillers_on = 1;
    while (packet_queue.size() != 0 || ev0_valid || waiting.num() != 0) next_cycle();
    for (int index = 0; index < COUNTERS; index++)
      if (latest_read[index] != 0)
        fail($sformatf("%s reads %0d after reset, expected 0", counter_names[index], latest_read[index]));

    // both streams across 65,536, then EVENTS1 cleared and across it again while EVENTS0
    // passes 131,072
    events_on = 1;
    stream_until(EVENTS0, EVENT_GOAL);
    stream_until(EVENTS1, EVENT_GOAL);
    note($sformatf("clearing EVENTS1 after %0d and %0d events", seen[EVENTS0], seen[EVENTS1]));
    queue_clear(EVENTS1, 16'hFFFF);
    stream_until(EVENTS1, EVENT_GOAL);

    // EVENTS0 cleared, a short tail, then exact reads with the ports quiet
    note($sformatf("clearing EVENTS0 after %0d and %0d events", seen[EVENTS0], seen[EVENTS1]));
    queue_clear(EVENTS0, 16'h0001);
    stream_until(EVENTS0, TAIL_EVENTS);
    drain();
    queue_counter_reads();
    fillers_on = 0;
    while (packet_queue.size() != 0) next_cycle();
    drain();

    note($sformatf("%0d and %0d events taken, %0d requests, %0d packets", seen[EVENTS0], seen[EVENTS1], seen[REQUESTS],
                   packets_taken));
    for (int index = 0; index < COUNTERS; index++)
      note($sformatf("%s largest read %0d, last read %0d", counter_names[index], largest_read[index], latest_read[index]));
    finish_run();
  end

endmodule
