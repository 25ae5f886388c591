`timescale 1ns/1ps

module needlefish_tb;
  import needlefish_model_pkg::*;

  // LATENCY
  // Cycles from Needlefish-PFE interface, Latency. The lookup is measured as event taken to
  // request valid less LATENCY_OUTSIDE_LOOKUP, and as the spacing of two requests of one walk
  // less STEP_OVERHEAD. Without contention both must give LOOKUP_CYCLES.
  localparam int LATENCY_OUTSIDE_LOOKUP = 20;
  localparam int STEP_OVERHEAD = 1;
  localparam int LOOKUP_CYCLES = 5;
  localparam int LOOKUP_LIMIT = 6;

  // LIMITS
  localparam int RESET_MIN_CYCLES = 8;
  localparam int READY_RISE_MIN = 256;
  localparam int READY_RISE_MAX = 264;
  localparam int QUIET_CYCLES = 64;
  localparam int MAX_REPORTS = 40;
  localparam real EVENT_RATE_MIN = 0.9;

  // The four contexts of a walker free up together under a full-rate stream, so walks start
  // in bursts from neighbouring pages and a +1 stream gets about DEPTH+3 new pages a walk
  // time. A walker locked out of its bank gets next to none.
  localparam real SINGLE_STREAM_RATE_MIN = 0.1;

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
  logic req_ready = 1'b0;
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
  string test_name = "";
  int unsigned seed = 1;
  needlefish_model model;
  random_source stimulus;
  random_source ready_source;
  int error_count = 0;
  int unsigned watchdog_limit = 50000;
  int req_ready_percent = 100;
  bit inputs_unknown = 0;

  // MONITOR STATE
  // The monitor samples at the falling edge, where every input and output holds the value
  // that the next rising edge takes. The bench drives a quarter period after the rising edge.
  int unsigned sample = 0;
  bit reset_acted = 0;
  bit in_reset = 0;
  int reset_low_edges = 0;
  bit waiting_ready = 0;
  int unsigned release_sample = 0;
  int ready_rise_cycles = -1;
  int resets_done = 0;
  int discarded_words = 0;

  // request port
  int unsigned requests_seen = 0;
  bit [127:0] region_hosts[bit [30:0]];
  bit [39:0] filter_page[512];
  bit filter_valid[512];

  // Filter slot: the offset bits, each flipped by the region bit at the mirrored place, so that equal and nearby
  // offsets of neighbouring regions fall far apart.
  function automatic bit [8:0] filter_slot(bit [39:0] page);
    bit [8:0] slot;
    for (int bit_index = 0; bit_index < 9; bit_index++) slot[bit_index] = page[bit_index] ^ page[17 - bit_index];
    return slot;
  endfunction

  typedef struct {
    bit [39:0] page;
    bit [6:0] host;
    int unsigned sample;
  } request_record_t;
  request_record_t request_log[$];

  // configuration packets
  typedef struct {
    response_t expected;
    bit [15:0] address;
    bit write;
    bit offered;
    int unsigned seen_low;       // counted events before the packet
    int unsigned seen_high;      // counted events before the edge that offers the response
    int clear;                   // latest clear of the counter, -1 for reset
  } outstanding_t;
  outstanding_t outstanding[bit [7:0]];
  bit [32:0] responses[bit [7:0]];
  bit [7:0] next_tag = 8'd0;

  // counters
  // EVENTS0, EVENTS1 and REQUESTS are bounded from the words seen at the ports. The drop
  // counters can only be held to never going back between clears.
  localparam int SEEN_COUNTERS = 3;
  typedef struct {
    int unsigned taken;
    int unsigned offered;
    bit answered;
  } clear_record_t;
  clear_record_t clears[$];
  int last_clear[COUNTERS];
  bit [31:0] counter_floor[COUNTERS];
  int counter_floor_clear[COUNTERS];
  int unsigned seen_now[SEEN_COUNTERS];
  int unsigned seen_last[SEEN_COUNTERS];

  // events
  int unsigned events_taken[2];
  int unsigned packets_taken = 0;
  int unsigned last_accept_sample[2];
  page_list_t last_walk[2];
  int unsigned window_start = 0;
  int unsigned window_end = 0;
  int unsigned window_events[2];
  int unsigned window_bank_updates[MAX_BANKS];

  // stride streams of the directed runs
  typedef struct {
    int start;
    int stride;
    int count;
  } stream_record_t;
  bit stride_check = 0;
  stream_record_t stream_regions[bit [30:0]];

  // regions steered onto a signature
  int steer_offset[bit [30:0]];
  bit [6:0] steer_host[bit [30:0]];
  bit [30:0] next_case_region = 31'h0012_0000;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTS) $display("ERROR cycle %0d (%0t): %s", sample, $realtime, message);
    if (error_count == MAX_REPORTS) $display("ERROR further reports suppressed");
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", sample, message);
  endfunction

  function automatic void finish_run();
    if (outstanding.num() != 0) fail($sformatf("%0d configuration packets never answered", outstanding.num()));
    if (error_count != 0) begin
      $display("%s: %0d checks failed", test_name, error_count);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end else begin
      $display("%s: passed at cycle %0d", test_name, sample);
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // MONITOR
  always @(negedge clk) observe();

  function automatic void clear_state();
    model.reset();
    region_hosts.delete();
    foreach (filter_valid[index]) filter_valid[index] = 0;
    outstanding.delete();
    requests_seen = 0;
    clears.delete();
    foreach (last_clear[index]) begin
      last_clear[index] = -1;
      counter_floor[index] = 0;
      counter_floor_clear[index] = -1;
    end
    foreach (seen_now[index]) begin
      seen_now[index] = 0;
      seen_last[index] = 0;
    end
    stream_regions.delete();
    events_taken[0] = 0;
    events_taken[1] = 0;
  endfunction

  function automatic void observe();
    bit take0;
    bit take1;
    sample++;
    if (sample > watchdog_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles; last words taken at cycles %0d and %0d, ev0_ready %b, req_valid %b, %0d packets waiting",
                     test_name, watchdog_limit, last_accept_sample[0], last_accept_sample[1], ev0_ready, req_valid, outstanding.num()));
      finish_run();
    end

    // reset
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        if (reset_acted && ((ev0_valid && ev0_ready === 1'b1) || (ev1_valid && ev1_ready === 1'b1))) discarded_words++;
        in_reset = 1;
        reset_low_edges = 0;
        clear_state();
      end
      reset_low_edges++;
      reset_acted = 1;
      if (reset_low_edges >= 2 && (ev0_ready !== 1'b0 || ev1_ready !== 1'b0 || req_valid !== 1'b0))
        fail($sformatf("in reset (edge %0d low): ev0_ready %b ev1_ready %b req_valid %b, expected all 0",
                       reset_low_edges, ev0_ready, ev1_ready, req_valid));
      return;
    end
    if (!reset_acted) return;
    seen_last = seen_now;
    seen_now = '{events_taken[0], events_taken[1], requests_seen};
    if (in_reset) begin
      in_reset = 0;
      waiting_ready = 1;
      release_sample = sample;
      resets_done++;
    end

    // port outputs
    if ($isunknown({ev0_ready, ev1_ready, req_valid})) begin
      fail($sformatf("unknown control output after reset: ev0_ready %b ev1_ready %b req_valid %b",
                     ev0_ready, ev1_ready, req_valid));
      return;
    end
    if (ev0_ready != ev1_ready) fail($sformatf("ev0_ready %b differs from ev1_ready %b", ev0_ready, ev1_ready));
    if (waiting_ready) begin
      int cycles;
      cycles = int'(sample - release_sample);
      if (ev0_ready) begin
        waiting_ready = 0;
        ready_rise_cycles = cycles;
        if (cycles < READY_RISE_MIN || cycles > READY_RISE_MAX)
          fail($sformatf("ready rose %0d cycles after reset release, expected %0d to %0d",
                         cycles, READY_RISE_MIN, READY_RISE_MAX));
      end else if (cycles > READY_RISE_MAX) begin
        waiting_ready = 0;
        fail($sformatf("ready still low %0d cycles after reset release", cycles));
      end
    end

    // request port
    if (req_valid && $isunknown(req_data)) begin
      if (req_data[47:32] === {CONFIG_HOST, 1'b0, req_data[39:32]} && outstanding.exists(req_data[39:32]))
        fail($sformatf("response to %s %h has unknown bits: %h", outstanding[req_data[39:32]].write ? "write" : "read",
                       outstanding[req_data[39:32]].address, req_data));
      else fail($sformatf("req_data unknown while valid: %h", req_data));
    end
    if (req_valid && req_data[47:41] == CONFIG_HOST) mark_offered(req_data[39:32]);
    if (req_valid && req_ready) take_request(req_data);

    // event ports
    take0 = ev0_valid && ev0_ready;
    take1 = ev1_valid && ev1_ready;
    if (sample == window_start) model.clear_statistics();
    if (sample == window_end) window_bank_updates = model.bank_updates;
    if (take0) take_word(0, ev0_data);
    if (take1) take_word(1, ev1_data);
  endfunction

  function automatic void take_word(int port, bit [47:0] word);
    bit [30:0] region;
    bit [127:0] hosts;
    if (port == 0 && word[47:41] == CONFIG_HOST) begin
      take_packet(word);
      return;
    end
    model.apply_event(port, word);
    last_accept_sample[port] = sample;
    if (word[47:41] == CONFIG_HOST) return;
    events_taken[port]++;
    if (sample >= window_start && sample < window_end) window_events[port]++;
    region = word[39:9];
    hosts = region_hosts.exists(region) ? region_hosts[region] : '0;
    hosts[word[47:41]] = 1'b1;
    region_hosts[region] = hosts;
    if (model.trigger_valid) last_walk[port] = model.walk(model.trigger_signature, model.trigger_page);
    else last_walk[port].delete();
    if (stride_check) record_stream(region, int'(word[8:0]));
  endfunction

  function automatic void record_stream(bit [30:0] region, int offset);
    stream_record_t record;
    if (!stream_regions.exists(region)) begin
      record.start = offset;
      record.stride = 0;
      record.count = 1;
    end else begin
      record = stream_regions[region];
      if (record.count == 1) record.stride = offset - record.start;
      else if (offset != record.start + record.stride * record.count)
        fail($sformatf("bench stream in region %h left its stride", region));
      record.count++;
    end
    stream_regions[region] = record;
  endfunction

  // A counter read covers every event taken before its packet, and may cover those taken up to
  // the edge that offers its response. A clear takes effect somewhere in the same window.
  function automatic void take_packet(bit [47:0] word);
    outstanding_t entry;
    clear_record_t record;
    bit [7:0] tag;
    int counter;
    tag = word[39:32];
    entry.expected = model.apply_packet(word);
    entry.address = word[31:16];
    entry.write = word[40];
    entry.offered = 0;
    entry.seen_low = 0;
    entry.seen_high = 0;
    entry.clear = -1;
    counter = entry.expected.counter;
    if (counter >= 0) begin
      if (counter < SEEN_COUNTERS) entry.seen_low = seen_now[counter];
      if (entry.expected.kind == RESPONSE_COUNTER_CLEAR) begin
        record.taken = entry.seen_low;
        record.offered = 0;
        record.answered = 0;
        clears.push_back(record);
        last_clear[counter] = clears.size() - 1;
        counter_floor[counter] = 0;
        counter_floor_clear[counter] = last_clear[counter];
      end
      entry.clear = last_clear[counter];
    end
    if (outstanding.exists(tag)) fail($sformatf("bench reused tag %h while it was outstanding", tag));
    outstanding[tag] = entry;
    packets_taken++;
  endfunction

  function automatic void mark_offered(bit [7:0] tag);
    int counter;
    if (!outstanding.exists(tag) || outstanding[tag].offered) return;
    outstanding[tag].offered = 1;
    counter = outstanding[tag].expected.counter;
    if (counter < 0 || counter >= SEEN_COUNTERS) return;
    outstanding[tag].seen_high = seen_last[counter];
    if (outstanding[tag].expected.kind == RESPONSE_COUNTER_CLEAR) begin
      clears[outstanding[tag].clear].offered = seen_last[counter];
      clears[outstanding[tag].clear].answered = 1;
    end
  endfunction

  function automatic void check_counter(outstanding_t entry, bit [31:0] data, bit error);
    int counter;
    int unsigned clear_taken;
    int unsigned clear_offered;
    int unsigned low;
    int unsigned high;
    counter = entry.expected.counter;
    if (error !== 1'b0) fail($sformatf("counter %h read with the error bit", entry.address));
    if (counter < SEEN_COUNTERS) begin
      clear_taken = 0;
      clear_offered = 0;
      if (entry.clear >= 0) begin
        clear_taken = clears[entry.clear].taken;
        clear_offered = clears[entry.clear].answered ? clears[entry.clear].offered : seen_now[counter];
      end
      low = (entry.seen_low > clear_offered) ? entry.seen_low - clear_offered : 0;
      high = entry.seen_high - clear_taken;
      if (data < low || data > high)
        fail($sformatf("counter %h reads %0d, expected %0d to %0d from the words seen at the ports",
                       entry.address, data, low, high));
    end
    if (counter_floor_clear[counter] == entry.clear && data < counter_floor[counter])
      fail($sformatf("counter %h went back from %0d to %0d without a clear", entry.address, counter_floor[counter], data));
    if (entry.clear == last_clear[counter] && data > counter_floor[counter]) begin
      counter_floor[counter] = data;
      counter_floor_clear[counter] = entry.clear;
    end
  endfunction

  function automatic void take_request(bit [47:0] word);
    if (word[47:41] == CONFIG_HOST) take_response(word);
    else take_prefetch(word);
  endfunction

  function automatic void take_prefetch(bit [47:0] word);
    bit [39:0] page;
    bit [6:0] host;
    bit [30:0] region;
    request_record_t record;
    page = word[39:0];
    host = word[47:41];
    region = page[39:9];
    requests_seen++;
    if (word[40] !== 1'b0) fail($sformatf("prefetch request %h has the hit bit set", word));
    if (!region_hosts.exists(region)) begin
      fail($sformatf("request for page %h (host %0d): no event of region %h since reset", page, host, region));
    end else if (!region_hosts[region][host]) begin
      fail($sformatf("request for page %h carries host %0d, which no event of its region had", page, host));
    end
    if (filter_valid[filter_slot(page)] && filter_page[filter_slot(page)] == page)
      fail($sformatf("request for page %h repeats one whose filter tag still stands", page));
    filter_valid[filter_slot(page)] = 1;
    filter_page[filter_slot(page)] = page;
    if (stride_check) check_stride(page);
    record.page = page;
    record.host = host;
    record.sample = sample;
    request_log.push_back(record);
  endfunction

  // A walk from the k-th event of a stride stream can reach events k+1 to k+DEPTH.
  function automatic void check_stride(bit [39:0] page);
    stream_record_t record;
    int relative;
    int step;
    int depth;
    if (!stream_regions.exists(page[39:9])) begin
      fail($sformatf("request for page %h lies outside every stream region", page));
      return;
    end
    record = stream_regions[page[39:9]];
    depth = (model.depth > MAX_DEPTH) ? MAX_DEPTH : int'(model.depth);
    relative = int'(page[8:0]) - record.start;
    if (record.stride == 0 || relative % record.stride != 0) begin
      fail($sformatf("request for page %h is off the stride %0d of a stream from offset %0d",
                     page, record.stride, record.start));
      return;
    end
    step = relative / record.stride;
    if (step < 2 || step > record.count - 1 + depth)
      fail($sformatf("request for page %h is %0d strides from the stream start, after %0d events (depth %0d)",
                     page, step, record.count, depth));
  endfunction

  function automatic void take_response(bit [47:0] word);
    outstanding_t entry;
    bit [7:0] tag;
    bit error;
    bit [31:0] data;
    tag = word[39:32];
    error = word[40];
    data = word[31:0];
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response with tag %h, which no packet is waiting for (data %h)", tag, data));
      return;
    end
    entry = outstanding[tag];
    outstanding.delete(tag);
    responses[tag] = {error, data};

    case (entry.expected.kind)
      RESPONSE_EXACT: begin
        if (data !== entry.expected.rdata || error !== entry.expected.error)
          fail($sformatf("%s %h (tag %h): seen data %h error %b, expected data %h error %b",
                         entry.write ? "write" : "read", entry.address, tag, data, error,
                         entry.expected.rdata, entry.expected.error));
      end
      RESPONSE_ERROR_ANY_DATA: begin
        if (error !== 1'b1) fail($sformatf("write to debug address %h (tag %h) without the error bit", entry.address, tag));
      end
      RESPONSE_ID_PROBE: begin
        if (error !== entry.write || data[31:16] != 16'h4E46 || data[7:0] != 8'h01 || data[15:8] < 12 || data[15:8] > 16)
          fail($sformatf("ID reads %h error %b, expected 4E46_nn_01 with nn from 12 to 16", data, error));
        else model.banks = int'(data[15:8]);
      end
      RESPONSE_COUNTER: check_counter(entry, data, error);
      RESPONSE_COUNTER_CLEAR: begin
        if (data !== 32'd0 || error !== 1'b0)
          fail($sformatf("clear of counter %h answers %h error %b, expected 0", entry.address, data, error));
      end
      default: fail("bench: unknown response kind");
    endcase
  endfunction

  // DRIVERS
  task automatic drive_point();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  initial begin
    @(posedge clk);
    forever begin
      #(period_ns / 4.0);
      if (inputs_unknown) req_ready = 1'bx;
      else if (req_ready_percent >= 100) req_ready = 1'b1;
      else if (req_ready_percent <= 0) req_ready = 1'b0;
      else req_ready = ready_source.percent(req_ready_percent);
      @(posedge clk);
    end
  end

  // Offers one word and returns at the drive point after the edge that takes it.
  task automatic offer_port(int port, bit [47:0] word);
    bit taken;
    if (port == 0) begin
      ev0_data = word;
      ev0_valid = 1'b1;
    end else begin
      ev1_data = word;
      ev1_valid = 1'b1;
    end
    taken = 0;
    while (!taken) begin
      @(negedge clk);
      taken = (port == 0) ? (ev0_ready === 1'b1) : (ev1_ready === 1'b1);
      drive_point();
    end
    if (port == 0) ev0_valid = 1'b0;
    else ev1_valid = 1'b0;
  endtask

  // Both ports in one cycle; a port with valid low leaves a bubble.
  task automatic offer_pair(bit valid0, bit [47:0] word0, bit valid1, bit [47:0] word1);
    if (valid0 && valid1) begin
      fork
        offer_port(0, word0);
        offer_port(1, word1);
      join
    end else if (valid0) begin
      offer_port(0, word0);
    end else if (valid1) begin
      offer_port(1, word1);
    end else begin
      drive_point();
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) drive_point();
  endtask

  task automatic idle(int cycles);
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
    repeat (cycles) drive_point();
  endtask

  task automatic send_event(int port, bit [39:0] page, bit [6:0] host);
    if (port == 0) offer_pair(1, event_word(page, host, 1'b0), 0, '0);
    else offer_pair(0, '0, 1, event_word(page, host, 1'b0));
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) drive_point();
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (ev0_ready !== 1'b1 || rst_n !== 1'b1) begin
      drive_point();
      cycles++;
      if (cycles > 2 * READY_RISE_MAX) begin
        fail("event ports never became ready");
        finish_run();
      end
    end
  endtask

  // Waits until no request has been offered for QUIET_CYCLES and every packet is answered.
  task automatic settle();
    int quiet;
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
    req_ready_percent = 100;
    quiet = 0;
    while (quiet < QUIET_CYCLES || outstanding.num() != 0) begin
      drive_point();
      quiet = (req_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  // CONFIGURATION ACCESS
  function automatic bit [7:0] allocate_tag();
    bit [7:0] tag;
    tag = next_tag;
    while (outstanding.exists(tag)) tag++;
    next_tag = tag + 8'd1;
    return tag;
  endfunction

  task automatic send_packet_tagged(bit write, bit [15:0] address, bit [15:0] wdata, bit [7:0] tag);
    if (responses.exists(tag)) responses.delete(tag);
    offer_port(0, packet_word(write, address, wdata, tag));
  endtask

  task automatic send_packet(bit write, bit [15:0] address, bit [15:0] wdata, output bit [7:0] tag);
    tag = allocate_tag();
    send_packet_tagged(write, address, wdata, tag);
  endtask

  task automatic wait_response(bit [7:0] tag, output bit [31:0] data, output bit error);
    while (!responses.exists(tag)) drive_point();
    {error, data} = responses[tag];
  endtask

  task automatic access(bit write, bit [15:0] address, bit [15:0] wdata, output bit [31:0] data, output bit error);
    bit [7:0] tag;
    send_packet(write, address, wdata, tag);
    wait_response(tag, data, error);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit error;
    access(1'b0, address, 16'h0, data, error);
  endtask

  task automatic write_register(bit [15:0] address, bit [15:0] value);
    bit [31:0] data;
    bit error;
    access(1'b1, address, value, data, error);
  endtask

  // Directed check on top of the monitor's own comparison with the model
  task automatic expect_access(bit write, bit [15:0] address, bit [15:0] wdata, bit [31:0] data, bit error);
    bit [31:0] seen_data;
    bit seen_error;
    access(write, address, wdata, seen_data, seen_error);
    if (seen_data !== data || seen_error !== error)
      fail($sformatf("%s %h: seen %h error %b, expected %h error %b", write ? "write" : "read",
                     address, seen_data, seen_error, data, error));
  endtask

  task automatic expect_error(bit write, bit [15:0] address, bit [15:0] wdata);
    bit [31:0] seen_data;
    bit seen_error;
    access(write, address, wdata, seen_data, seen_error);
    if (seen_error !== 1'b1) fail($sformatf("%s %h answered without the error bit", write ? "write" : "read", address));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] data);
    expect_access(1'b0, address, 16'h0, data, 1'b0);
  endtask

  task automatic probe_banks();
    bit [31:0] data;
    read_register(ADDRESS_ID, data);
    if (model.banks == 0) begin
      fail("bank count unknown after the ID read, taking 16");
      model.banks = 16;
    end
    note($sformatf("PATTERN_BANKS %0d", model.banks));
  endtask

  task automatic start_test(int reset_cycles);
    apply_reset(reset_cycles);
    wait_ready();
    probe_banks();
  endtask

  // Debug reads go back to back; the monitor compares each answer with the model.
  task automatic read_region_entry(bit [8:0] index);
    bit [7:0] tag;
    send_packet(1'b0, region_debug_address(index, 1'b0), 16'h0, tag);
    send_packet(1'b0, region_debug_address(index, 1'b1), 16'h0, tag);
  endtask

  task automatic read_pattern_entry(bit [11:0] signature);
    bit [7:0] tag;
    int bank;
    bank = key_bank(signature, model.banks);
    send_packet(1'b0, pattern_debug_address(bank, key_row(signature), 1'b0), 16'h0, tag);
    send_packet(1'b0, pattern_debug_address(bank, key_row(signature), 1'b1), 16'h0, tag);
  endtask

  task automatic read_pattern_key(int bank, bit [7:0] row);
    bit [7:0] tag;
    send_packet(1'b0, pattern_debug_address(bank, row, 1'b0), 16'h0, tag);
    send_packet(1'b0, pattern_debug_address(bank, row, 1'b1), 16'h0, tag);
  endtask

  task automatic read_touched_keys(int limit);
    int total;
    int chosen;
    int position;
    total = 0;
    for (int bank = 0; bank < model.banks; bank++)
      for (int row = 0; row < ROWS; row++) if (model.touched[bank][row]) total++;
    chosen = 0;
    position = 0;
    for (int bank = 0; bank < model.banks; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (model.touched[bank][row]) begin
          if (total <= limit || (position * limit) / total != ((position + 1) * limit) / total) begin
            read_pattern_key(bank, 8'(row));
            chosen++;
          end
          position++;
        end
      end
    end
    note($sformatf("debug reads of %0d of %0d trained pattern entries", chosen, total));
  endtask

  // Event and request counters at a quiet point; REQUESTS is then exact.
  task automatic check_counters();
    bit [31:0] counters[6];
    settle();
    for (int index = 0; index < 6; index++) read_register(ADDRESS_EVENTS0 + 16'(index), counters[index]);
    note($sformatf("counters: events %0d and %0d, requests %0d, trigger drops %0d, queue drops %0d, filter hits %0d",
                   counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]));
    settle();
  endtask

  // STREAMS OF THE WORKLOAD
  typedef struct {
    bit [30:0] region;
    bit open;
    int offset;
    int strides[4];
    int length;
    int position;
    int accesses;
  } stream_t;

  stream_t streams[2][16];
  bit index_busy[512];
  int stride_choices[8] = '{1, -1, 2, -2, 3, -3, 4, 8};

  function automatic void open_region(int port, int number);
    bit [30:0] region;
    int low;
    int high;
    int sum;
    if (streams[port][number].open) index_busy[streams[port][number].region[8:0]] = 0;
    do region = 31'(stimulus.next()); while (index_busy[region[8:0]]);
    index_busy[region[8:0]] = 1;
    streams[port][number].region = region;
    streams[port][number].open = 1;
    streams[port][number].length = stimulus.range(2, 4);
    for (int step = 0; step < 4; step++) streams[port][number].strides[step] = stride_choices[stimulus.below(8)];
    sum = 0;
    low = 0;
    high = 0;
    for (int step = 0; step < 63; step++) begin
      sum += streams[port][number].strides[step % streams[port][number].length];
      if (sum < low) low = sum;
      if (sum > high) high = sum;
    end
    streams[port][number].offset = stimulus.range(-low, 511 - high);
    streams[port][number].position = 0;
    streams[port][number].accesses = 0;
  endfunction

  function automatic bit [47:0] next_stream_word(int port, int number);
    bit [39:0] page;
    if (!streams[port][number].open || streams[port][number].accesses >= 64) open_region(port, number);
    page = make_page(streams[port][number].region, streams[port][number].offset);
    streams[port][number].offset += streams[port][number].strides[streams[port][number].position];
    streams[port][number].position = (streams[port][number].position + 1) % streams[port][number].length;
    streams[port][number].accesses++;
    return event_word(page, 7'(stimulus.below(127)), stimulus.percent(50));
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    real rate[2];
    int unsigned total;
    int empty_banks;
    watchdog_limit = 40000;
    start_test(16);
    req_ready_percent = 90;
    foreach (index_busy[index]) index_busy[index] = 0;
    for (int port = 0; port < 2; port++) for (int number = 0; number < 16; number++) open_region(port, number);
    window_events[0] = 0;
    window_events[1] = 0;
    window_start = sample + 2000;
    window_end = window_start + 20000;
    while (sample < window_end) begin
      offer_pair(1, next_stream_word(0, stimulus.below(16)), 1, next_stream_word(1, stimulus.below(16)));
    end
    settle();

    // rates
    // The rate requirement holds for 16 banks. With fewer, the rate is printed for information.
    for (int port = 0; port < 2; port++) begin
      rate[port] = real'(window_events[port]) / real'(window_end - window_start);
      $display("FIGURE event_rate_port%0d %0.4f", port, rate[port]);
      if (model.banks == MAX_BANKS && rate[port] < EVENT_RATE_MIN)
        fail($sformatf("port %0d took %0.4f events a cycle, below %0.2f", port, rate[port], EVENT_RATE_MIN));
    end
    if (model.banks != MAX_BANKS)
      note($sformatf("event rate not judged with %0d banks, the %0.2f requirement is for %0d", model.banks, EVENT_RATE_MIN,
                     MAX_BANKS));

    // bank spread
    total = 0;
    empty_banks = 0;
    for (int bank = 0; bank < model.banks; bank++) total += window_bank_updates[bank];
    for (int bank = 0; bank < model.banks; bank++) begin
      note($sformatf("bank %0d: %0d updates, %0.2f%%", bank, window_bank_updates[bank],
                     100.0 * real'(window_bank_updates[bank]) / real'(total)));
      if (window_bank_updates[bank] == 0) empty_banks++;
    end
    if (empty_banks != 0) fail($sformatf("%0d banks took no update in the measured window", empty_banks));
    note($sformatf("requests %0d, events %0d and %0d", requests_seen, events_taken[0], events_taken[1]));

    // table sample
    for (int port = 0; port < 2; port++)
      for (int number = 0; number < 16; number++) read_region_entry(streams[port][number].region[8:0]);
    for (int index = 0; index < 16; index++) read_region_entry(9'(stimulus.below(512)));
    read_touched_keys(64);
    check_counters();
  endtask

  // TEST: LATENCY
  typedef struct {
    int bank;
    int target;
    int lead;
    int link;
    int second;
    int third;
    bit [30:0] train_region;
    bit [30:0] trigger_region;
    bit [6:0] host;
  } latency_plan_t;

  bit latency_used[MAX_BANKS][ROWS];

  function automatic bit key_used(bit [11:0] signature);
    return latency_used[key_bank(signature, model.banks)][key_row(signature)];
  endfunction

  function automatic void use_key(bit [11:0] signature);
    latency_used[key_bank(signature, model.banks)][key_row(signature)] = 1;
  endfunction

  function automatic bit same_key(bit [11:0] first, bit [11:0] second);
    return key_bank(first, model.banks) == key_bank(second, model.banks) && key_row(first) == key_row(second);
  endfunction

  // Finds for one bank a target signature T reached as next(lead, link) and trained with
  // 'second', whose successor U = next(T, second) is in the same bank and trained with 'third'.
  function automatic bit plan_bank(int bank, output latency_plan_t plan);
    for (int target = 16; target < 380; target++) begin
      bit [11:0] target_signature;
      target_signature = 12'(target);
      if (key_bank(target_signature, model.banks) != bank || key_used(target_signature)) continue;
      for (int lead = 1; lead < 8; lead++) begin
        bit [11:0] lead_signature;
        int link;
        lead_signature = 12'(lead);
        if (key_bank(lead_signature, model.banks) == bank || same_key(lead_signature, target_signature)) continue;
        link = target ^ (lead << 3);
        if (link <= 0 || link > 440 || next_signature(lead_signature, link[9:0]) != target_signature) continue;
        for (int second = 1; second < 48; second++) begin
          bit [11:0] successor;
          successor = next_signature(target_signature, second[9:0]);
          if (key_bank(successor, model.banks) != bank || same_key(successor, target_signature)) continue;
          if (key_used(successor) || same_key(successor, 12'd0) || same_key(successor, lead_signature)) continue;
          if (target + second + 1 > 480 || link + second + 1 > 470) continue;
          plan.bank = bank;
          plan.target = target;
          plan.lead = lead;
          plan.link = link;
          plan.second = second;
          plan.third = 1;
          use_key(target_signature);
          use_key(successor);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic test_latency();
    latency_plan_t plans[MAX_BANKS];
    int first_lookup[MAX_BANKS];
    int step_lookup[MAX_BANKS];
    int worst;
    watchdog_limit = 30000;
    start_test(16);
    req_ready_percent = 100;
    foreach (latency_used[bank, row]) latency_used[bank][row] = 0;
    use_key(12'd0);
    for (int bank = 0; bank < model.banks; bank++) begin
      if (!plan_bank(bank, plans[bank])) begin
        fail($sformatf("bench found no latency plan for bank %0d", bank));
        return;
      end
      plans[bank].train_region = 31'h0001_0000 + 31'(bank);
      plans[bank].trigger_region = 31'h0002_0020 + 31'(bank);
      plans[bank].host = 7'(16 + bank);
    end

    // training with the walkers off
    write_register(ADDRESS_CONTROL, 16'h0);
    write_register(ADDRESS_THRESHOLD, 16'h1);
    write_register(ADDRESS_DEPTH, 16'h2);
    for (int bank = 0; bank < model.banks; bank++) begin
      int offset;
      offset = 20;
      send_event(0, make_page(plans[bank].train_region, offset), 7'd1);
      idle(2);
      offset += plans[bank].target;
      send_event(0, make_page(plans[bank].train_region, offset), 7'd1);
      idle(2);
      offset += plans[bank].second;
      send_event(0, make_page(plans[bank].train_region, offset), 7'd1);
      idle(2);
      offset += plans[bank].third;
      send_event(0, make_page(plans[bank].train_region, offset), 7'd1);
      idle(2);
      send_event(0, make_page(plans[bank].trigger_region, 20), plans[bank].host);
      idle(2);
      send_event(0, make_page(plans[bank].trigger_region, 20 + plans[bank].lead), plans[bank].host);
      idle(2);
    end
    settle();
    for (int bank = 0; bank < model.banks; bank++) begin
      read_pattern_entry(12'(plans[bank].target));
      read_pattern_entry(next_signature(12'(plans[bank].target), plans[bank].second[9:0]));
    end
    settle();
    write_register(ADDRESS_CONTROL, 16'h1);

    // one walk of depth 2 a bank
    for (int bank = 0; bank < model.banks; bank++) begin
      int trigger_offset;
      int accepted;
      bit [39:0] first_page;
      bit [39:0] second_page;
      settle();
      request_log.delete();
      trigger_offset = 20 + plans[bank].lead + plans[bank].link;
      first_page = make_page(plans[bank].trigger_region, trigger_offset + plans[bank].second);
      second_page = make_page(plans[bank].trigger_region, trigger_offset + plans[bank].second + plans[bank].third);
      send_event(0, make_page(plans[bank].trigger_region, trigger_offset), plans[bank].host);
      accepted = int'(last_accept_sample[0]);
      if (last_walk[0].size() != 2 || last_walk[0][0] != first_page || last_walk[0][1] != second_page)
        fail($sformatf("bank %0d: the model walks %p, expected pages %h and %h", bank, last_walk[0], first_page, second_page));
      settle();
      first_lookup[bank] = -1;
      step_lookup[bank] = -1;
      if (request_log.size() != 2) begin
        fail($sformatf("bank %0d: %0d requests after the trigger, expected 2 (pages %h, %h)",
                       bank, request_log.size(), first_page, second_page));
      end else if (request_log[0].page != first_page || request_log[1].page != second_page ||
                   request_log[0].host != plans[bank].host || request_log[1].host != plans[bank].host) begin
        fail($sformatf("bank %0d: requests %h, %h (hosts %0d, %0d), expected %h, %h (host %0d)", bank,
                       request_log[0].page, request_log[1].page, request_log[0].host, request_log[1].host,
                       first_page, second_page, plans[bank].host));
      end else begin
        first_lookup[bank] = int'(request_log[0].sample) - accepted - LATENCY_OUTSIDE_LOOKUP;
        step_lookup[bank] = int'(request_log[1].sample - request_log[0].sample) - STEP_OVERHEAD;
        note($sformatf("bank %0d (signatures %h, %h): event to request %0d cycles, step spacing %0d cycles, lookup %0d and %0d",
                       bank, plans[bank].target, next_signature(12'(plans[bank].target), plans[bank].second[9:0]),
                       int'(request_log[0].sample) - accepted, int'(request_log[1].sample - request_log[0].sample),
                       first_lookup[bank], step_lookup[bank]));
      end
    end

    // figures
    worst = -1;
    for (int bank = 0; bank < model.banks; bank++) begin
      if (first_lookup[bank] > worst) worst = first_lookup[bank];
      if (step_lookup[bank] > worst) worst = step_lookup[bank];
      if (first_lookup[bank] != first_lookup[0] || step_lookup[bank] != step_lookup[0])
        fail($sformatf("bank %0d lookup %0d/%0d differs from bank 0 lookup %0d/%0d", bank,
                       first_lookup[bank], step_lookup[bank], first_lookup[0], step_lookup[0]));
      if (first_lookup[bank] != step_lookup[bank])
        fail($sformatf("bank %0d: lookup from the event is %0d cycles but from the step spacing %0d",
                       bank, first_lookup[bank], step_lookup[bank]));
    end
    $display("FIGURE lookup_cycles_max %0d", worst);
    if (worst > LOOKUP_LIMIT) fail($sformatf("lookup takes %0d cycles, above %0d", worst, LOOKUP_LIMIT));
    for (int bank = 0; bank < model.banks; bank++)
      if (first_lookup[bank] >= 0 && (first_lookup[bank] != LOOKUP_CYCLES || step_lookup[bank] != LOOKUP_CYCLES))
        fail($sformatf("bank %0d: first request %0d cycles after its event and the next %0d after it, expected %0d and %0d",
                       bank, first_lookup[bank] + LATENCY_OUTSIDE_LOOKUP, step_lookup[bank] + STEP_OVERHEAD,
                       LATENCY_OUTSIDE_LOOKUP + LOOKUP_CYCLES, LOOKUP_CYCLES + STEP_OVERHEAD));
    if (worst < 1) fail("no lookup was measured");

    expect_register(ADDRESS_TRIGGER_DROPS, 0);
    expect_register(ADDRESS_QUEUE_DROPS, 0);
    expect_register(ADDRESS_FILTER_HITS, 0);
    expect_register(ADDRESS_REQUESTS, 32'(2 * model.banks));

    concurrent_walks(plans, 0);
    expect_register(ADDRESS_TRIGGER_DROPS, 0);
    expect_register(ADDRESS_QUEUE_DROPS, 0);
    expect_register(ADDRESS_FILTER_HITS, 0);
    concurrent_walks(plans, 1);
    expect_register(ADDRESS_QUEUE_DROPS, 0);
    expect_register(ADDRESS_FILTER_HITS, 0);
    check_counters();

    // walker turns at every bank, from the state that reset leaves
    apply_reset(RESET_MIN_CYCLES);
    wait_ready();
    walker_turns();
    check_counters();
  endtask

  // WALKER TURNS
  // A pair of two fresh regions on one key gives both walkers their trigger in one cycle, so
  // their one-step walks meet at the bank of the next signature and the order of their requests
  // shows which lookup the bank took first. The bank serves the walker it did not serve last, and
  // walker 0 after reset. A tie leaves the loser served last, so the next tie goes the same way,
  // and a lone walk of the winner turns it.
  task automatic walker_turns();
    int targets[MAX_BANKS];
    bit [30:0] regions[MAX_BANKS][9];
    int lone_port[5];
    int winner[5];
    int offset;
    int delta;
    watchdog_limit = sample + 40000;
    delta = 2;
    lone_port = '{-1, 0, -1, 1, -1};
    winner = '{0, -1, 1, -1, 0};
    for (int bank = 0; bank < model.banks; bank++) begin
      targets[bank] = 0;
      for (int value = 1; value < 480 && targets[bank] == 0; value++)
        if (key_bank(12'(value), model.banks) == bank && !same_key(12'(value), 12'd0)) targets[bank] = value;
      for (int index = 0; index < 9; index++) regions[bank][index] = 31'h0016_0000 + 31'(bank << 4) + 31'(index);
    end

    // training and first events with the walkers off
    write_register(ADDRESS_CONTROL, 16'h0);
    write_register(ADDRESS_THRESHOLD, 16'h1);
    write_register(ADDRESS_DEPTH, 16'h1);
    for (int bank = 0; bank < model.banks; bank++) begin
      offset = 20 + targets[bank];
      send_event(0, make_page(regions[bank][8], 20), 7'd1);
      send_event(0, make_page(regions[bank][8], offset), 7'd1);
      send_event(0, make_page(regions[bank][8], offset + delta), 7'd1);
      for (int index = 0; index < 8; index++) send_event(index % 2, make_page(regions[bank][index], 20), 7'(20 + index));
    end
    settle();
    for (int bank = 0; bank < model.banks; bank++) read_pattern_entry(12'(targets[bank]));
    settle();
    write_register(ADDRESS_CONTROL, 16'h1);

    // tie, lone walk on walker 0, tie, lone walk on walker 1, tie
    for (int bank = 0; bank < model.banks; bank++) begin
      int next;
      offset = 20 + targets[bank];
      next = 0;
      for (int step = 0; step < 5; step++) begin
        bit [39:0] first_page;
        bit [39:0] second_page;
        settle();
        request_log.delete();
        if (lone_port[step] >= 0) begin
          send_event(lone_port[step], make_page(regions[bank][next], offset), 7'(20 + next));
          next++;
          settle();
          if (request_log.size() != 1 || request_log[0].page != make_page(regions[bank][next - 1], offset + delta))
            fail($sformatf("bank %0d: lone walk on walker %0d gave %0d requests, expected page %h", bank, lone_port[step],
                           request_log.size(), make_page(regions[bank][next - 1], offset + delta)));
          continue;
        end
        offer_pair(1, event_word(make_page(regions[bank][next], offset), 7'(20 + next), 1'b0),
                   1, event_word(make_page(regions[bank][next + 1], offset), 7'(21 + next), 1'b0));
        if (last_accept_sample[0] != last_accept_sample[1]) fail($sformatf("bank %0d: the tie pair was split", bank));
        first_page = make_page(regions[bank][next + winner[step]], offset + delta);
        second_page = make_page(regions[bank][next + 1 - winner[step]], offset + delta);
        next += 2;
        settle();
        if (request_log.size() != 2 || request_log[0].page != first_page || request_log[1].page != second_page)
          fail($sformatf("bank %0d, tie %0d: requests %p, expected walker %0d first with pages %h and %h", bank, step / 2 + 1,
                         request_log, winner[step], first_page, second_page));
      end
    end
    expect_register(ADDRESS_TRIGGER_DROPS, 0);
    expect_register(ADDRESS_QUEUE_DROPS, 0);
    expect_register(ADDRESS_FILTER_HITS, 0);
  endtask

  // Up to four walks on each walker at once, all into one bank, so that the contexts and both
  // walkers meet at that bank. Each walk follows its bank's plan from a region of its own with a
  // host of its own, and the requests must be exactly the planned pages. The split of walks
  // between the walkers changes from bank to bank, so that idle contexts see the returns of busy
  // ones. With 'loaded' set, each walker takes four walks, and updates of twelve other rows of
  // the bank follow the triggers. Their own walks start from untrained signatures and so request
  // nothing.
  task automatic concurrent_walks(latency_plan_t plans[MAX_BANKS], bit loaded);
    for (int bank = 0; bank < model.banks; bank++) begin
      bit [30:0] base;
      bit [30:0] regions[2][4];
      bit [6:0] hosts[2][4];
      bit [39:0] pages[2][4][2];
      bit matched[2][4][2];
      bit [30:0] load_regions[12];
      bit [11:0] load_signatures[12];
      int load_deltas[12];
      int trigger_offset;
      int walks[2];
      int cycles[$];
      int ports[$];
      bit [47:0] words[$];
      cycles.delete();
      ports.delete();
      words.delete();
      base = loaded ? 31'h0006_0000 + 31'(bank << 9) : 31'h0004_0000 + 31'(8 * bank);
      trigger_offset = 20 + plans[bank].lead + plans[bank].link;
      walks = loaded ? '{4, 4} : '{4 - bank % 3, 2 + bank % 3};
      for (int port = 0; port < 2; port++) begin
        for (int walk = 0; walk < 4; walk++) begin
          regions[port][walk] = base + 31'(8'h40 + 4 * port + walk);
          hosts[port][walk] = 7'(40 + 4 * port + walk);
          pages[port][walk][0] = make_page(regions[port][walk], trigger_offset + plans[bank].second);
          pages[port][walk][1] = make_page(regions[port][walk], trigger_offset + plans[bank].second + plans[bank].third);
          matched[port][walk] = '{walk >= walks[port], walk >= walks[port]};
        end
      end
      if (loaded) load_plan(bank, plans[bank], base, load_regions, load_signatures, load_deltas);

      // regions brought to their signatures with the walkers off
      write_register(ADDRESS_CONTROL, 16'h0);
      for (int walk = 0; walk < 4; walk++) begin
        offer_pair(walk < walks[0], event_word(make_page(regions[0][walk], 20), hosts[0][walk], 1'b0),
                   walk < walks[1], event_word(make_page(regions[1][walk], 20), hosts[1][walk], 1'b0));
        offer_pair(walk < walks[0], event_word(make_page(regions[0][walk], 20 + plans[bank].lead), hosts[0][walk], 1'b0),
                   walk < walks[1], event_word(make_page(regions[1][walk], 20 + plans[bank].lead), hosts[1][walk], 1'b0));
      end
      if (loaded) foreach (load_regions[index]) steer(load_regions[index], 0, load_signatures[index], index % 2);
      settle();
      write_register(ADDRESS_CONTROL, 16'h1);

      // triggers in consecutive pairs, then the updates one a cycle
      for (int walk = 0; walk < 4; walk++) begin
        for (int port = 0; port < 2; port++) begin
          if (walk >= walks[port]) continue;
          cycles.push_back(walk);
          ports.push_back(port);
          words.push_back(event_word(make_page(regions[port][walk], trigger_offset), hosts[port][walk], 1'b0));
        end
      end
      if (loaded) begin
        foreach (load_regions[index]) begin
          cycles.push_back(4 + index);
          ports.push_back(index % 2);
          words.push_back(step_word(load_regions[index], load_deltas[index]));
        end
      end
      request_log.delete();
      play(cycles, ports, words);
      settle();

      foreach (request_log[index]) begin
        bit found;
        found = 0;
        for (int port = 0; port < 2; port++)
          for (int walk = 0; walk < 4; walk++)
            for (int step = 0; step < 2; step++)
              if (!found && !matched[port][walk][step] && request_log[index].page == pages[port][walk][step] &&
                  request_log[index].host == hosts[port][walk]) begin
                matched[port][walk][step] = 1;
                found = 1;
              end
        if (!found)
          fail($sformatf("bank %0d: request for page %h (host %0d) is none of the concurrent walks' pages", bank,
                         request_log[index].page, request_log[index].host));
      end
      for (int port = 0; port < 2; port++)
        for (int walk = 0; walk < 4; walk++)
          for (int step = 0; step < 2; step++)
            if (!matched[port][walk][step])
              fail($sformatf("bank %0d: walk %0d of walker %0d never requested page %h (step %0d)", bank, walk, port,
                             pages[port][walk][step], step + 1));
      if (loaded) begin
        foreach (load_signatures[index]) read_pattern_entry(load_signatures[index]);
        read_pattern_entry(12'(plans[bank].target));
        settle();
      end
    end
  endtask

  // Twelve signatures on the plan's bank in rows of their own, and for each a delta that takes it
  // to a signature whose entry has never been trained
  task automatic load_plan(int bank, latency_plan_t plan, bit [30:0] base, output bit [30:0] regions[12],
                           output bit [11:0] signatures[12], output int deltas[12]);
    bit [11:0] target;
    bit [11:0] successor;
    int count;
    target = 12'(plan.target);
    successor = next_signature(target, plan.second[9:0]);
    count = 0;
    for (int value = 17; value <= 400 && count < 12; value++) begin
      bit shared;
      if (key_bank(12'(value), model.banks) != bank || same_key(12'(value), target) || same_key(12'(value), successor))
        continue;
      shared = 0;
      for (int index = 0; index < count; index++) if (same_key(signatures[index], 12'(value))) shared = 1;
      if (shared) continue;
      signatures[count] = 12'(value);
      count++;
    end
    if (count < 12) fail($sformatf("bench found no twelve rows to load bank %0d", bank));
    for (int index = 0; index < 12; index++) begin
      regions[index] = base + 31'(8'h60 + index);
      steer_host[regions[index]] = 7'(60 + index);
      deltas[index] = 0;
      for (int delta = 1; delta < 64 && deltas[index] == 0; delta++) begin
        bit [11:0] next;
        bit clash;
        next = next_signature(signatures[index], delta[9:0]);
        clash = model.touched[key_bank(next, model.banks)][key_row(next)] || same_key(next, target) || same_key(next, successor);
        for (int other = 0; other < 12; other++) if (same_key(next, signatures[other])) clash = 1;
        if (!clash && 20 + int'(signatures[index]) + delta <= 511) deltas[index] = delta;
      end
      if (deltas[index] == 0) fail($sformatf("bench found no untrained successor for signature %h", signatures[index]));
    end
  endtask

  // TEST: CONFIG
  task automatic test_config();
    bit [31:0] identity;
    bit [31:0] data;
    bit error;
    bit [7:0] tag;
    bit [15:0] unmapped[$];
    bit [7:0] fixed_tags[8];
    bit [30:0] region_a;
    bit [30:0] region_b;
    watchdog_limit = 30000;
    start_test(12);
    identity = model.id_value();

    // reset values and ID
    expect_register(ADDRESS_CONTROL, RESET_CONTROL);
    expect_register(ADDRESS_THRESHOLD, RESET_THRESHOLD);
    expect_register(ADDRESS_DEPTH, RESET_DEPTH);
    expect_register(ADDRESS_ID, identity);
    for (int address = ADDRESS_EVENTS0; address <= ADDRESS_FILTER_HITS; address++) expect_register(16'(address), 0);

    // write masks
    expect_access(1, ADDRESS_CONTROL, 16'hFFFE, 32'h0, 0);
    expect_register(ADDRESS_CONTROL, 32'h0);
    expect_access(1, ADDRESS_CONTROL, 16'hFFFF, 32'h1, 0);
    expect_access(1, ADDRESS_THRESHOLD, 16'hFFF0, 32'h0, 0);
    expect_access(1, ADDRESS_THRESHOLD, 16'h1237, 32'h7, 0);
    expect_register(ADDRESS_THRESHOLD, 32'h7);
    expect_access(1, ADDRESS_THRESHOLD, 16'hFFFF, 32'hF, 0);
    expect_access(1, ADDRESS_DEPTH, 16'hFFF8, 32'h0, 0);
    expect_access(1, ADDRESS_DEPTH, 16'hFFFD, 32'h5, 0);
    expect_register(ADDRESS_DEPTH, 32'h5);
    expect_access(1, ADDRESS_DEPTH, 16'hFFFF, 32'h7, 0);

    // read-only ID
    expect_access(1, ADDRESS_ID, 16'h1234, identity, 1);
    expect_register(ADDRESS_ID, identity);

    // unmapped addresses
    unmapped = '{16'h0004, 16'h000F, 16'h0016, 16'h001F, 16'h00FF, 16'h0100, 16'h3FFF, 16'h4400, 16'h7FFF,
                 16'hA000, 16'hC000, 16'hFFFF};
    foreach (unmapped[index]) begin
      expect_access(0, unmapped[index], 16'h0, 32'h0, 1);
      expect_access(1, unmapped[index], 16'hBEEF, 32'h0, 1);
    end
    for (int bank = model.banks; bank < MAX_BANKS; bank++) begin
      expect_access(0, pattern_debug_address(bank, 8'h00, 1'b0), 16'h0, 32'h0, 1);
      expect_access(0, pattern_debug_address(bank, 8'hA5, 1'b1), 16'h0, 32'h0, 1);
    end

    // traffic for the counters: a slow +1 stream with threshold 1
    write_register(ADDRESS_THRESHOLD, 16'h1);
    write_register(ADDRESS_DEPTH, 16'h4);
    region_a = 31'h0000_1234;
    region_b = 31'h0000_5235;
    for (int step = 0; step < 12; step++) begin
      send_event(0, make_page(region_a, 100 + step), 7'd3);
      idle(30);
    end
    offer_pair(1, event_word(make_page(region_b, 7), 7'd4, 1'b1), 1, event_word(make_page(region_b, 9), 7'd5, 1'b0));
    send_event(1, make_page(region_b, 17), 7'd5);
    send_event(1, make_page(region_b, 15), 7'd6);
    offer_pair(0, '0, 1, event_word(make_page(region_b, 300), CONFIG_HOST, 1'b0));
    offer_pair(0, '0, 1, event_word(make_page(31'h0000_7777, 3), CONFIG_HOST, 1'b0));
    send_event(1, make_page(region_b, 16), 7'd6);
    settle();
    expect_register(ADDRESS_EVENTS0, 32'd13);
    expect_register(ADDRESS_EVENTS1, 32'd4);
    read_register(ADDRESS_REQUESTS, data);
    if (data == 0) fail("the stream of threshold 1 gave no request");
    read_register(ADDRESS_FILTER_HITS, data);
    if (data == 0) fail("the slow +1 stream gave no filter hit");
    read_register(ADDRESS_TRIGGER_DROPS, data);
    read_register(ADDRESS_QUEUE_DROPS, data);

    // event counters read between events on both ports
    for (int step = 0; step < 24; step++) begin
      bit [7:0] counter_tag;
      offer_pair(1, event_word(make_page(region_b, 200 + step), 7'd7, 1'b0), 1, event_word(make_page(region_a, 300 + step), 7'd8, 1'b0));
      send_packet(0, (step % 2 == 0) ? ADDRESS_EVENTS0 : ADDRESS_EVENTS1, 16'h0, counter_tag);
      offer_pair(step % 3 != 0, event_word(make_page(region_b, 230 + step), 7'd7, 1'b0), 1, event_word(make_page(region_a, 330 + step), 7'd8, 1'b0));
    end
    settle();

    // debug reads of the tables, and writes that must not change them
    read_region_entry(region_a[8:0]);
    read_region_entry(region_b[8:0]);
    read_region_entry(9'h1FF);
    read_pattern_entry(steady_signature(1));
    read_pattern_entry(12'h000);
    read_pattern_entry(12'h001);
    read_touched_keys(64);
    settle();
    expect_error(1, region_debug_address(region_a[8:0], 1'b0), 16'h0000);
    expect_error(1, pattern_debug_address(key_bank(steady_signature(1), model.banks), key_row(steady_signature(1)), 1'b1),
                 16'hFFFF);
    read_region_entry(region_a[8:0]);
    read_pattern_entry(steady_signature(1));
    settle();

    // counters clear on any write
    expect_access(1, ADDRESS_EVENTS0, 16'hFFFF, 32'h0, 0);
    expect_register(ADDRESS_EVENTS0, 0);
    expect_register(ADDRESS_EVENTS1, events_taken[1]);
    for (int address = ADDRESS_EVENTS1; address <= ADDRESS_FILTER_HITS; address++) begin
      expect_access(1, 16'(address), 16'(address), 32'h0, 0);
      expect_register(16'(address), 0);
    end

    // tags, including the extremes
    fixed_tags = '{8'h00, 8'hFF, 8'h80, 8'h7F, 8'h01, 8'hFE, 8'h5A, 8'hA5};
    foreach (fixed_tags[index]) begin
      send_packet_tagged(0, ADDRESS_CONTROL, 16'h0, fixed_tags[index]);
      wait_response(fixed_tags[index], data, error);
      if (error !== 1'b0 || data !== 32'h1) fail($sformatf("read with tag %h answers %h error %b", fixed_tags[index], data, error));
    end

    // back-to-back reads with the request port stopped
    req_ready_percent = 0;
    fork
      begin
        send_packet(0, ADDRESS_CONTROL, 16'h0, tag);
        send_packet(0, ADDRESS_ID, 16'h0, tag);
        send_packet(0, region_debug_address(region_a[8:0], 1'b1), 16'h0, tag);
        send_packet(0, ADDRESS_EVENTS1, 16'h0, tag);
        send_packet(0, pattern_debug_address(key_bank(steady_signature(1), model.banks), key_row(steady_signature(1)), 1'b0),
                    16'h0, tag);
        send_packet(0, 16'h0033, 16'h0, tag);
        send_packet(0, ADDRESS_THRESHOLD, 16'h0, tag);
        send_packet(1, ADDRESS_DEPTH, 16'h3, tag);
        send_packet(0, ADDRESS_DEPTH, 16'h0, tag);
        send_packet(0, ADDRESS_REQUESTS, 16'h0, tag);
      end
      begin
        wait_cycles(40);
        if (ev0_ready !== 1'b0) fail("port 0 still ready after 40 cycles with the response buffer full");
        req_ready_percent = 100;
      end
    join
    settle();
    req_ready_percent = 40;
    for (int count = 0; count < 24; count++) send_packet(0, 16'(count % 3), 16'h0, tag);
    settle();

    // a packet waiting for a credit holds port 1 too
    test_credit_order();
    check_counters();
  endtask

  // Port 0 carries two reads, a third read that must wait for a credit, and event A; port 1
  // offers B only after A is taken. A and B update one signature, so the way order shows
  // which applied first.
  task automatic test_credit_order();
    bit [30:0] region_a;
    bit [30:0] region_b;
    bit [11:0] signature;
    bit [7:0] tag;
    bit a_taken;
    bit a_waited;
    int delta_a;
    int delta_b;
    bit [63:0] entry;
    region_a = 31'h0003_0041;
    region_b = 31'h0003_0042;
    signature = 12'h035;
    delta_a = 5;
    delta_b = -7;
    send_event(0, make_page(region_a, 50), 7'd21);
    send_event(0, make_page(region_a, 50 + 12'h035), 7'd21);
    send_event(1, make_page(region_b, 60), 7'd22);
    send_event(1, make_page(region_b, 60 + 12'h035), 7'd22);
    settle();

    a_taken = 0;
    a_waited = 0;
    req_ready_percent = 0;
    fork
      begin
        send_packet(0, ADDRESS_CONTROL, 16'h0, tag);
        send_packet(0, ADDRESS_THRESHOLD, 16'h0, tag);
        send_packet(0, ADDRESS_DEPTH, 16'h0, tag);
        offer_port(0, event_word(make_page(region_a, 50 + 12'h035 + delta_a), 7'd21, 1'b0));
        a_taken = 1;
        a_waited = (req_ready_percent == 0);
      end
      begin
        while (!a_taken) drive_point();
        offer_port(1, event_word(make_page(region_b, 60 + 12'h035 + delta_b), 7'd22, 1'b0));
      end
      begin
        wait_cycles(40);
        req_ready_percent = 100;
      end
    join
    settle();
    if (!a_waited) note("event A was taken only after the credits returned");
    entry = model.pattern_entry(signature);
    if (way_delta(entry, 0) != 10'(delta_a) || way_delta(entry, 1) != 10'(delta_b))
      fail($sformatf("model entry of %h is %h, expected A's delta in way 0 and B's in way 1", signature, entry));
    read_pattern_entry(signature);
    read_region_entry(region_a[8:0]);
    read_region_entry(region_b[8:0]);
    settle();
  endtask

  // TEST: RESET
  bit stream_stop = 0;
  bit reset_started = 0;

  task automatic reset_stream(bit [30:0] first_regions[2], bit [30:0] later_regions[2], bit [6:0] first_hosts[2],
                              bit [6:0] later_hosts[2]);
    int offsets[2];
    bit switched;
    offsets = '{0, 0};
    switched = 0;
    while (!stream_stop) begin
      bit [47:0] words[2];
      if (reset_started && !switched) begin
        switched = 1;
        offsets = '{40, 80};
      end
      for (int port = 0; port < 2; port++)
        words[port] = event_word(make_page(switched ? later_regions[port] : first_regions[port], offsets[port]),
                                 switched ? later_hosts[port] : first_hosts[port], 1'b0);
      offer_pair(1, words[0], 1, words[1]);
      offsets[0] = (offsets[0] + 1) % 512;
      offsets[1] = (offsets[1] + 1) % 512;
    end
  endtask

  task automatic reset_in_traffic();
    bit [30:0] first_regions[2];
    bit [30:0] later_regions[2];
    bit [6:0] first_hosts[2];
    bit [6:0] later_hosts[2];
    int discarded_before;
    int first_sample;
    first_regions = '{31'h0004_0010, 31'h0004_0011};
    later_regions = '{31'h0005_0012, 31'h0005_0013};
    first_hosts = '{7'd5, 7'd6};
    later_hosts = '{7'd7, 7'd8};
    write_register(ADDRESS_THRESHOLD, 16'h2);
    write_register(ADDRESS_DEPTH, 16'h3);
    stream_stop = 0;
    reset_started = 0;
    discarded_before = discarded_words;
    request_log.delete();
    fork
      reset_stream(first_regions, later_regions, first_hosts, later_hosts);
      begin
        int waited;
        wait_cycles(200);
        waited = 0;
        while ((ev0_ready !== 1'b1 || req_valid !== 1'b1) && waited < 200) begin
          drive_point();
          waited++;
        end
        if (req_valid !== 1'b1) fail("no request in flight when reset was asserted");
        rst_n = 1'b0;
        reset_started = 1;
        first_sample = sample + 1;
        repeat (RESET_MIN_CYCLES - 1) drive_point();
        drive_point();
        rst_n = 1'b1;
        while (ev0_ready !== 1'b1) drive_point();
        wait_cycles(150);
        stream_stop = 1;
      end
    join
    settle();
    if (discarded_words == discarded_before) fail("no word was taken at the edge where reset was first sampled");
    foreach (request_log[index])
      if (request_log[index].sample >= first_sample && (request_log[index].host == 5 || request_log[index].host == 6))
        fail($sformatf("request for page %h of host %0d comes from before the reset", request_log[index].page,
                       request_log[index].host));
    expect_register(ADDRESS_THRESHOLD, RESET_THRESHOLD);
    expect_register(ADDRESS_DEPTH, RESET_DEPTH);
    expect_register(ADDRESS_CONTROL, RESET_CONTROL);
    expect_register(ADDRESS_EVENTS0, events_taken[0]);
    expect_register(ADDRESS_EVENTS1, events_taken[1]);
    read_region_entry(first_regions[0][8:0]);
    read_region_entry(first_regions[1][8:0]);
    read_region_entry(later_regions[0][8:0]);
    read_region_entry(later_regions[1][8:0]);
    read_touched_keys(32);
    check_counters();
  endtask

  task automatic random_traffic(int cycles, int packet_percent, bit [30:0] pool[8]);
    for (int cycle = 0; cycle < cycles && !stream_stop; cycle++) begin
      bit valid0;
      bit valid1;
      bit [47:0] word0;
      bit [47:0] word1;
      valid0 = stimulus.percent(70);
      valid1 = stimulus.percent(70);
      if (stimulus.percent(packet_percent)) word0 = random_packet();
      else word0 = random_event(pool);
      word1 = random_event(pool);
      if (stimulus.percent(3)) word1[47:41] = CONFIG_HOST;
      if (valid0 && word0[47:41] == CONFIG_HOST) word0[39:32] = allocate_tag();
      offer_pair(valid0, word0, valid1, word1);
    end
  endtask

  task automatic test_reset();
    bit [30:0] pool[8];
    watchdog_limit = 30000;
    start_test(RESET_MIN_CYCLES);
    expect_register(ADDRESS_CONTROL, RESET_CONTROL);
    expect_register(ADDRESS_THRESHOLD, RESET_THRESHOLD);
    expect_register(ADDRESS_DEPTH, RESET_DEPTH);
    for (int address = ADDRESS_EVENTS0; address <= ADDRESS_FILTER_HITS; address++) expect_register(16'(address), 0);

    // reset in mid-traffic on both ports, the stream held through it
    reset_in_traffic();

    // reset after random traffic, with packets and responses in flight
    make_pool(pool);
    write_register(ADDRESS_THRESHOLD, 16'h1);
    write_register(ADDRESS_CONTROL, 16'h0);
    req_ready_percent = 50;
    stream_stop = 0;
    fork
      random_traffic(3000, 8, pool);
      begin
        wait_cycles(600 + stimulus.below(200));
        req_ready_percent = 0;
        wait_cycles(5);
        apply_reset(RESET_MIN_CYCLES + 4);
        stream_stop = 1;
      end
    join
    wait_ready();
    req_ready_percent = 100;
    expect_register(ADDRESS_CONTROL, RESET_CONTROL);
    expect_register(ADDRESS_THRESHOLD, RESET_THRESHOLD);
    for (int index = 0; index < 8; index++) read_region_entry(pool[index][8:0]);
    for (int bank = 0; bank < model.banks; bank++) read_pattern_key(bank, 8'(stimulus.below(256)));
    read_pattern_entry(12'h000);
    settle();
    stream_stop = 0;
    random_traffic(400, 4, pool);
    settle();
    for (int index = 0; index < 8; index++) read_region_entry(pool[index][8:0]);
    read_touched_keys(48);

    // minimum reset from quiet, then an event in the first ready cycle
    apply_reset(RESET_MIN_CYCLES);
    fork
      offer_pair(1, event_word(make_page(pool[0], 77), 7'd9, 1'b0), 1, event_word(make_page(pool[2], 78), 7'd10, 1'b0));
    join
    if (last_accept_sample[0] != release_sample + ready_rise_cycles)
      fail($sformatf("the event held through reset was taken at cycle %0d, ready rose at %0d", last_accept_sample[0],
                     release_sample + ready_rise_cycles));
    expect_register(ADDRESS_EVENTS0, 1);
    expect_register(ADDRESS_EVENTS1, 1);
    expect_register(region_debug_address(pool[0][8:0], 1'b0), {9'd77, pool[0][30:9], 1'b1});
    read_region_entry(pool[2][8:0]);
    check_counters();
    if (resets_done != 4) fail($sformatf("%0d resets seen, expected 4", resets_done));
  endtask

  // TEST: ORDERING
  task automatic prime_region(bit [30:0] region, int first, int delta, int count, bit [6:0] host, int port);
    for (int step = 0; step < count; step++) begin
      send_event(port, make_page(region, first + step * delta), host);
      idle(1);
    end
  endtask

  task automatic test_ordering();
    bit [30:0] region_a;
    bit [30:0] region_b;
    bit [30:0] region_c;
    bit [63:0] entry;
    bit [11:0] first_signature;
    bit [11:0] second_signature;
    bit [11:0] steady;
    int spacing_seen[13];
    watchdog_limit = 40000;
    start_test(10);
    req_ready_percent = 100;

    // R1: a split pair followed by an update of the second key
    first_signature = 12'h013;
    second_signature = 12'h023;
    region_a = 31'h0006_0001;
    region_b = 31'h0006_0002;
    region_c = 31'h0006_0003;
    prime_region(region_a, 100, 12'h013, 2, 7'd1, 0);
    prime_region(region_b, 100, 12'h023, 2, 7'd2, 1);
    prime_region(region_c, 200, 12'h023, 2, 7'd3, 0);
    settle();
    offer_pair(1, event_word(make_page(region_a, 100 + 12'h013 + 3), 7'd1, 1'b0),
               1, event_word(make_page(region_b, 100 + 12'h023 + 5), 7'd2, 1'b0));
    offer_pair(1, event_word(make_page(region_c, 200 + 12'h023 - 6), 7'd3, 1'b0), 0, '0);
    settle();
    entry = model.pattern_entry(second_signature);
    if (way_delta(entry, 0) != 10'd5 || way_delta(entry, 1) != 10'(-6) || way_count(entry, 0) != 1 || way_count(entry, 1) != 1)
      fail($sformatf("model entry of %h is %h, expected B's delta 5 in way 0 and C's -6 in way 1", second_signature, entry));
    read_pattern_entry(first_signature);
    read_pattern_entry(second_signature);
    settle();

    // R2: one signature updated at every spacing from 0 to 12 cycles
    steady = steady_signature(1);
    foreach (spacing_seen[index]) spacing_seen[index] = 0;
    for (int spacing = 0; spacing <= 12; spacing++) begin
      bit [30:0] first_region;
      bit [30:0] second_region;
      int second_delta;
      int first_taken;
      first_region = 31'h0007_0000 + 31'(2 * spacing);
      second_region = 31'h0007_0001 + 31'(2 * spacing);
      second_delta = (spacing % 3 == 2) ? 2 : 1;
      prime_region(first_region, 10, 1, 5, 7'd11, 0);
      prime_region(second_region, 20, 1, 5, 7'd12, 1);
      settle();
      if (spacing == 0) begin
        offer_pair(1, event_word(make_page(first_region, 15), 7'd11, 1'b0),
                   1, event_word(make_page(second_region, 24 + second_delta), 7'd12, 1'b0));
        spacing_seen[0] = (last_accept_sample[0] == last_accept_sample[1]);
      end else begin
        send_event(0, make_page(first_region, 15), 7'd11);
        first_taken = int'(last_accept_sample[0]);
        idle(spacing - 1);
        send_event(spacing % 2, make_page(second_region, 24 + second_delta), 7'd12);
        spacing_seen[spacing] = (int'(last_accept_sample[spacing % 2]) - first_taken == spacing);
      end
      settle();
      read_pattern_entry(steady);
      read_region_entry(second_region[8:0]);
      settle();
    end
    foreach (spacing_seen[index]) if (!spacing_seen[index]) fail($sformatf("spacing %0d was not exercised", index));

    // one key twice in a pair, with one delta and with two
    ordering_pairs();

    // both ports on one region in one cycle
    region_a = 31'h0008_0005;
    prime_region(region_a, 100, 4, 3, 7'd30, 0);
    settle();
    offer_pair(1, event_word(make_page(region_a, 111), 7'd30, 1'b0), 1, event_word(make_page(region_a, 109), 7'd31, 1'b0));
    settle();
    entry = model.region_entry(make_page(region_a, 0));
    if (entry[31:23] != 9'd109 || entry[43:32] != next_signature(next_signature(next_signature(next_signature(12'd0, 10'd4), 10'd4), 10'd3), 10'(-2)))
      fail($sformatf("model region entry %h after the shared pair", entry));
    read_region_entry(region_a[8:0]);
    read_pattern_entry(next_signature(next_signature(12'd0, 10'd4), 10'd4));
    read_pattern_entry(next_signature(next_signature(next_signature(12'd0, 10'd4), 10'd4), 10'd3));
    settle();

    // one region from port 0 then port 1 at every spacing from 1 to 8 cycles
    for (int spacing = 1; spacing <= 8; spacing++) begin
      bit [30:0] region;
      region = 31'h0008_0200 + 31'(spacing);
      prime_region(region, 50, 5, 3, 7'd32, 0);
      settle();
      send_event(0, make_page(region, 60 + spacing), 7'd32);
      idle(spacing - 1);
      send_event(1, make_page(region, 64 + 2 * spacing), 7'd33);
      settle();
      read_region_entry(region[8:0]);
      read_pattern_entry(model.update_signature);
      settle();
    end

    // pages 10 to 15 of one region over both links
    region_b = 31'h0008_0106;
    offer_pair(1, event_word(make_page(region_b, 10), 7'd40, 1'b0), 1, event_word(make_page(region_b, 11), 7'd41, 1'b0));
    offer_pair(0, '0, 1, event_word(make_page(region_b, 12), 7'd41, 1'b0));
    offer_pair(1, event_word(make_page(region_b, 13), 7'd40, 1'b0), 0, '0);
    offer_pair(1, event_word(make_page(region_b, 14), 7'd40, 1'b0), 1, event_word(make_page(region_b, 15), 7'd41, 1'b0));
    settle();
    entry = model.region_entry(make_page(region_b, 0));
    if (entry[31:23] != 9'd15 || entry[43:32] != steady)
      fail($sformatf("model region entry %h after pages 10 to 15", entry));
    read_region_entry(region_b[8:0]);
    read_pattern_entry(12'h000);
    read_pattern_entry(12'h001);
    read_pattern_entry(12'h009);
    read_pattern_entry(12'h049);
    read_pattern_entry(steady);
    settle();

    ordering_pipe_cases();
    ordering_region_queue();
    model_cases();
    read_touched_keys(256);
    check_counters();
  endtask

  task automatic ordering_pairs();
    bit [30:0] regions[4];
    bit [11:0] signature;
    regions = '{31'h0009_0001, 31'h0009_0002, 31'h0009_0003, 31'h0009_0004};
    signature = 12'h05A;
    for (int index = 0; index < 4; index++) prime_region(regions[index], 100, 12'h05A, 2, 7'(50 + index), index % 2);
    settle();
    offer_pair(1, event_word(make_page(regions[0], 100 + 12'h05A + 2), 7'd50, 1'b0),
               1, event_word(make_page(regions[1], 100 + 12'h05A + 2), 7'd51, 1'b0));
    settle();
    if (way_count(model.pattern_entry(signature), 0) != 2) fail("model: one key and one delta twice in a pair should count 2");
    read_pattern_entry(signature);
    settle();
    offer_pair(1, event_word(make_page(regions[2], 100 + 12'h05A + 2), 7'd52, 1'b0),
               1, event_word(make_page(regions[3], 100 + 12'h05A - 3), 7'd53, 1'b0));
    settle();
    read_pattern_entry(signature);
    settle();
  endtask

  // One region from both ports while its region memory (region bits 1:0) has a backlog
  task automatic ordering_region_queue();
    bit [30:0] busy_a;
    bit [30:0] busy_b;
    bit [30:0] other[4];
    int base;
    for (int gap = 0; gap < 4; gap++) begin
      busy_a = 31'h000F_004A + 31'(gap << 12);
      busy_b = 31'h000F_0136 + 31'(gap << 12);
      other = '{31'h000F_0074 + 31'(gap << 12), 31'h000F_0010 + 31'(gap << 12), 31'h000F_0160 + 31'(gap << 12),
                31'h000F_01CB + 31'(gap << 12)};
      base = 100 + 40 * gap;
      prime_region(busy_a, base, 1, 4, 7'd80, 1);
      prime_region(busy_b, base, 3, 4, 7'd81, 0);
      for (int index = 0; index < 4; index++) prime_region(other[index], base, 2, 3, 7'(82 + index), index % 2);
      settle();
      offer_pair(1, event_word(make_page(other[3], base + 6), 7'd85, 1'b0), 1, event_word(make_page(busy_b, base + 12), 7'd81, 1'b0));
      offer_pair(1, event_word(make_page(other[3], base + 7), 7'd85, 1'b0), 1, event_word(make_page(busy_a, base + 4), 7'd80, 1'b0));
      offer_pair(0, '0, 1, event_word(make_page(other[0], base + 6), 7'd82, 1'b0));
      offer_pair(0, '0, 1, event_word(make_page(other[1], base + 6), 7'd83, 1'b0));
      offer_pair(1, event_word(make_page(busy_a, base + 5), 7'd80, 1'b0), 1, event_word(make_page(busy_b, base + 15), 7'd81, 1'b0));
      offer_pair(1, event_word(make_page(other[2], base + 6), 7'd84, 1'b0), 1, event_word(make_page(busy_b, base + 18), 7'd81, 1'b0));
      offer_pair(1, event_word(make_page(other[1], base + 8), 7'd83, 1'b0), 1, event_word(make_page(other[0], base + 8), 7'd82, 1'b0));
      idle(gap);
      send_event(1, make_page(busy_a, base + 9), 7'd80);
      offer_pair(1, event_word(make_page(busy_b, base + 21), 7'd81, 1'b0), 1, event_word(make_page(other[2], base + 8), 7'd84, 1'b0));
      settle();
      read_region_entry(busy_a[8:0]);
      read_region_entry(busy_b[8:0]);
      settle();
    end
  endtask

  task automatic ordering_pipe_cases();
    bit [30:0] regions[6];
    bit [11:0] steady;
    steady = steady_signature(1);
    for (int index = 0; index < 6; index++) regions[index] = 31'h000A_0000 + 31'(index);

    // one key from both pipes in consecutive pairs, with a conflicting key in between
    for (int index = 0; index < 4; index++) prime_region(regions[index], 30, 1, 5, 7'(60 + index), index % 2);
    prime_region(regions[4], 30, 2, 5, 7'd64, 0);
    prime_region(regions[5], 30, 6, 5, 7'd65, 1);
    settle();
    offer_pair(1, event_word(make_page(regions[0], 35), 7'd60, 1'b0), 1, event_word(make_page(regions[5], 60), 7'd65, 1'b0));
    offer_pair(1, event_word(make_page(regions[4], 40), 7'd64, 1'b0), 1, event_word(make_page(regions[1], 35), 7'd61, 1'b0));
    offer_pair(1, event_word(make_page(regions[2], 35), 7'd62, 1'b0), 1, event_word(make_page(regions[3], 36), 7'd63, 1'b0));
    offer_pair(1, event_word(make_page(regions[0], 36), 7'd60, 1'b0), 1, event_word(make_page(regions[1], 37), 7'd61, 1'b0));
    settle();
    read_pattern_entry(steady);
    read_pattern_entry(steady_signature(2));
    read_pattern_entry(steady_signature(6));
    for (int index = 0; index < 6; index++) read_region_entry(regions[index][8:0]);
    settle();
  endtask

  // CASES OF THE UPDATE ORDERING MODELS
  // Each case of Update ordering models, Cases for the testbench, steers its regions onto the
  // named signatures, plays its events at fixed cycles, and reads the named entries back, which
  // the monitor compares with the model.
  function automatic bit [30:0] case_region(bit [6:0] host);
    bit [30:0] region;
    region = next_case_region;
    next_case_region = next_case_region + 31'h1;
    steer_host[region] = host;
    return region;
  endfunction

  // A stride warms the region onto its steady signature in five events. Stride 0 primes it onto
  // 'signature' with a single delta instead, which reaches any signature up to 491.
  task automatic steer(bit [30:0] region, int stride, bit [11:0] signature, int port);
    int offset;
    if (stride != 0) begin
      offset = (stride > 0) ? 40 : 470;
      for (int step = 0; step < 5; step++) begin
        send_event(port, make_page(region, offset), steer_host[region]);
        offset += stride;
      end
      offset -= stride;
    end else begin
      send_event(port, make_page(region, 20), steer_host[region]);
      offset = 20 + int'(signature);
      send_event(port, make_page(region, offset), steer_host[region]);
    end
    steer_offset[region] = offset;
    if (model.region_entry(make_page(region, 0)) != {20'd0, signature, offset[8:0], region[30:9], 1'b1})
      fail($sformatf("bench could not steer region %h onto signature %h", region, signature));
  endtask

  function automatic bit [47:0] step_word(bit [30:0] region, int delta);
    steer_offset[region] += delta;
    return event_word(make_page(region, steer_offset[region]), steer_host[region], 1'b0);
  endfunction

  // A delta that no filled way of the entry holds and that keeps the region's next page inside it
  function automatic int new_delta(bit [11:0] signature, bit [30:0] region, int avoid);
    bit [63:0] entry;
    entry = model.pattern_entry(signature);
    for (int magnitude = 2; magnitude < 64; magnitude++) begin
      for (int sign = 0; sign < 2; sign++) begin
        int delta;
        int offset;
        bit present;
        delta = sign ? -magnitude : magnitude;
        offset = steer_offset[region] + delta;
        if (delta == avoid || offset < 0 || offset > 511) continue;
        present = 0;
        for (int way = 0; way < WAYS; way++)
          if (way_count(entry, way) != 0 && way_delta(entry, way) == delta[9:0]) present = 1;
        if (!present) return delta;
      end
    end
    fail($sformatf("bench found no new delta for signature %h", signature));
    return 1;
  endfunction

  // Offers each word so that its port takes it the given number of cycles after the start, or
  // as soon after as the port is ready. The words of one port are listed in cycle order.
  task automatic play(int cycles[$], int ports[$], bit [47:0] words[$]);
    int unsigned start;
    start = sample + 1;
    fork
      play_port(0, start, cycles, ports, words);
      play_port(1, start, cycles, ports, words);
    join
  endtask

  task automatic play_port(int port, int unsigned start, int cycles[$], int ports[$], bit [47:0] words[$]);
    foreach (words[index]) begin
      if (ports[index] != port) continue;
      while (sample + 1 < start + cycles[index]) drive_point();
      offer_port(port, words[index]);
      if (last_accept_sample[port] != start + cycles[index])
        note($sformatf("port %0d took the word of cycle %0d at cycle %0d", port, cycles[index],
                       int'(last_accept_sample[port] - start)));
    end
  endtask

  // Four strides whose steady signatures fall on one bank in different rows
  function automatic bit one_bank_strides(output int strides[4]);
    int found[MAX_BANKS][$];
    for (int magnitude = 1; magnitude <= 16; magnitude++) begin
      for (int sign = 0; sign < 2; sign++) begin
        int stride;
        int bank;
        bit shared;
        stride = sign ? -magnitude : magnitude;
        bank = key_bank(steady_signature(stride), model.banks);
        shared = 0;
        for (int index = 0; index < found[bank].size(); index++)
          if (same_key(steady_signature(found[bank][index]), steady_signature(stride))) shared = 1;
        if (!shared) found[bank].push_back(stride);
        if (found[bank].size() == 4) begin
          foreach (strides[index]) strides[index] = found[bank][index];
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Four signatures on one bank in different rows, reached by priming
  function automatic void bank_signatures(int bank, output bit [11:0] signatures[4]);
    int count;
    count = 0;
    for (int value = 17; value <= 400 && count < 4; value++) begin
      bit shared;
      if (key_bank(12'(value), model.banks) != bank) continue;
      shared = 0;
      for (int index = 0; index < count; index++) if (key_row(signatures[index]) == key_row(12'(value))) shared = 1;
      if (shared) continue;
      signatures[count] = 12'(value);
      count++;
    end
    if (count < 4) fail($sformatf("bench found no four primed signatures on bank %0d", bank));
  endfunction

  task automatic model_cases();
    int strides[4];
    bit [11:0] signatures[4];
    int none[4];
    if (!one_bank_strides(strides)) begin
      fail("bench found no four strides whose steady signatures share a bank");
      return;
    end
    foreach (strides[index]) signatures[index] = steady_signature(strides[index]);
    note($sformatf("model cases on strides %0d, %0d, %0d and %0d, signatures %h, %h, %h and %h", strides[0], strides[1],
                   strides[2], strides[3], signatures[0], signatures[1], signatures[2], signatures[3]));
    case_split_pair(strides, signatures);
    case_split_refill(strides, signatures);
    case_shared_key();
    case_every_spacing(strides[0], signatures[0]);
    case_writes_in_flight(strides, signatures);
    case_longest_hold(strides, signatures);
    case_walker_behind();
    for (int second = 1; second <= 3; second++) case_draining_row(strides, signatures, second, 0);
    case_draining_row(strides, signatures, 1, 1);

    // the buffer cases again on every bank, from primed signatures
    none = '{0, 0, 0, 0};
    for (int bank = 0; bank < model.banks; bank++) begin
      bank_signatures(bank, signatures);
      case_writes_in_flight(none, signatures);
      case_longest_hold(none, signatures);
      case_draining_row(none, signatures, 1, 1);
      case_full_buffer(bank);
    end
  endtask

  // A buffer kept full by reads while a write is in flight. Port 1 takes updates of seven rows of
  // one bank at cycles 0, 1, 4, 7, 8, 9 and 10. The writes of cycles 0 and 1 fill the buffer as
  // the reads of cycles 7 and 8 arrive, nothing lands in the next two cycles, and the write of
  // cycle 4 lands just after the read of cycle 10. The pipes see the buffer from reports two edges
  // old, so the update of cycle 10 must be held until an entry drains, or that write is lost.
  task automatic case_full_buffer(int bank);
    bit [11:0] signatures[7];
    bit [30:0] regions[7];
    int timing[7];
    int cycles[$];
    int ports[$];
    bit [47:0] words[$];
    int count;
    count = 0;
    for (int value = 17; value <= 400 && count < 7; value++) begin
      bit shared;
      if (key_bank(12'(value), model.banks) != bank) continue;
      shared = 0;
      for (int index = 0; index < count; index++) if (key_row(signatures[index]) == key_row(12'(value))) shared = 1;
      if (shared) continue;
      signatures[count] = 12'(value);
      count++;
    end
    if (count < 7) begin
      fail($sformatf("bench found no seven primed signatures on bank %0d", bank));
      return;
    end
    timing = '{0, 1, 4, 7, 8, 9, 10};
    write_register(ADDRESS_CONTROL, 16'h0);
    foreach (regions[index]) begin
      regions[index] = case_region(7'(112 + index));
      steer(regions[index], 0, signatures[index], 1);
    end
    settle();
    foreach (regions[index]) begin
      cycles.push_back(timing[index]);
      ports.push_back(1);
      words.push_back(step_word(regions[index], 3 + index));
    end
    play(cycles, ports, words);
    settle();
    foreach (signatures[index]) read_pattern_entry(signatures[index]);
    settle();
    write_register(ADDRESS_CONTROL, 16'h1);
  endtask

  // Strides keep a steady region on its signature; primed regions take small deltas instead.
  function automatic int case_delta(int strides[4], int index);
    return (strides[index] != 0) ? strides[index] : 3 + index;
  endfunction

  // TB-1: a pair on one bank with two keys
  task automatic case_split_pair(int strides[4], bit [11:0] signatures[4]);
    bit [30:0] region_a;
    bit [30:0] region_b;
    region_a = case_region(7'd100);
    region_b = case_region(7'd101);
    steer(region_a, strides[0], signatures[0], 0);
    steer(region_b, strides[1], signatures[1], 1);
    settle();
    play('{0, 0}, '{0, 1}, '{step_word(region_a, strides[0]), step_word(region_b, strides[1])});
    settle();
    read_pattern_entry(signatures[0]);
    read_pattern_entry(signatures[1]);
    settle();
  endtask

  // TB-2: a split pair, then a refill of port 0 with an update of the held key. Both updates of
  // Sb carry deltas new to its entry, so their ways show the order.
  task automatic case_split_refill(int strides[4], bit [11:0] signatures[4]);
    bit [30:0] region_a;
    bit [30:0] region_b;
    bit [30:0] region_c;
    int delta_b;
    int delta_c;
    region_a = case_region(7'd100);
    region_b = case_region(7'd101);
    region_c = case_region(7'd102);
    steer(region_a, strides[0], signatures[0], 0);
    steer(region_b, strides[1], signatures[1], 1);
    steer(region_c, strides[1], signatures[1], 0);
    settle();
    delta_b = new_delta(signatures[1], region_b, 0);
    delta_c = new_delta(signatures[1], region_c, delta_b);
    play('{0, 0, 1}, '{0, 1, 0}, '{step_word(region_a, strides[0]), step_word(region_b, delta_b), step_word(region_c, delta_c)});
    settle();
    read_pattern_entry(signatures[0]);
    read_pattern_entry(signatures[1]);
    settle();
  endtask

  // TB-3: two signatures on one key, at every spacing and from both ports. Only fewer than
  // 16 banks give such a pair. Steady strides are tried first, then signatures reached by
  // priming (stride 0).
  task automatic case_shared_key();
    int first;
    int second;
    bit [11:0] signature_a;
    bit [11:0] signature_a2;
    first = 0;
    second = 0;
    signature_a = 12'd0;
    signature_a2 = 12'd0;
    for (int one = -16; one <= 16 && signature_a == 0; one++) begin
      for (int other = -16; other <= 16 && signature_a == 0; other++) begin
        if (one == 0 || other == 0 || steady_signature(one) == steady_signature(other)) continue;
        if (same_key(steady_signature(one), steady_signature(other))) begin
          first = one;
          second = other;
          signature_a = steady_signature(one);
          signature_a2 = steady_signature(other);
        end
      end
    end
    for (int one = 17; one <= 400 && signature_a == 0; one++) begin
      for (int other = one + 1; other <= 400 && signature_a == 0; other++) begin
        if (same_key(12'(one), 12'(other)) && !same_key(12'(one), 12'd0)) begin
          signature_a = 12'(one);
          signature_a2 = 12'(other);
        end
      end
    end
    if (signature_a == 0) begin
      note($sformatf("no two signatures share a key with %0d banks, so the shared-key case has nothing to run",
                     model.banks));
      return;
    end
    note($sformatf("shared-key case on signatures %h and %h (strides %0d and %0d), key bank %0d row %0d", signature_a,
                   signature_a2, first, second, key_bank(signature_a, model.banks), key_row(signature_a)));
    for (int port = 1; port >= 0; port--) begin
      for (int spacing = (port == 1) ? 1 : 0; spacing <= 7; spacing++) begin
        bit [30:0] region_b;
        bit [30:0] region_d;
        int delta_b;
        int delta_d;
        region_b = case_region(7'd103);
        region_d = case_region(7'd104);
        steer(region_b, first, signature_a, 1);
        steer(region_d, second, signature_a2, port);
        settle();
        delta_b = new_delta(signature_a, region_b, 0);
        delta_d = new_delta(signature_a, region_d, delta_b);
        play('{0, spacing}, '{1, port}, '{step_word(region_b, delta_b), step_word(region_d, delta_d)});
        settle();
        read_pattern_entry(signature_a);
        settle();
      end
    end
  endtask

  // TB-4: one signature from port 0 and then port 1 at every spacing from 0 to 8 cycles
  task automatic case_every_spacing(int stride, bit [11:0] signature);
    for (int spacing = 0; spacing <= 8; spacing++) begin
      bit [30:0] region_a;
      bit [30:0] region_e;
      region_a = case_region(7'd100);
      region_e = case_region(7'd105);
      steer(region_a, stride, signature, 0);
      steer(region_e, stride, signature, 1);
      settle();
      play('{0, spacing}, '{0, 1}, '{step_word(region_a, stride), step_word(region_e, stride)});
      settle();
      read_pattern_entry(signature);
      settle();
    end
  endtask

  // TB-5: four rows of one bank from port 1, the last two reads keeping the bank busy while an
  // earlier write waits for the buffer
  task automatic case_writes_in_flight(int strides[4], bit [11:0] signatures[4]);
    bit [30:0] regions[5];
    int lanes[5];
    lanes = '{0, 1, 2, 3, 0};
    foreach (regions[index]) begin
      regions[index] = case_region(7'(106 + index));
      steer(regions[index], strides[lanes[index]], signatures[lanes[index]], 1);
    end
    settle();
    play('{0, 1, 2, 7, 8}, '{1, 1, 1, 1, 1},
         '{step_word(regions[0], case_delta(strides, 0)), step_word(regions[1], case_delta(strides, 1)),
           step_word(regions[2], case_delta(strides, 2)), step_word(regions[3], case_delta(strides, 3)),
           step_word(regions[4], case_delta(strides, 0))});
    settle();
    foreach (signatures[index]) read_pattern_entry(signatures[index]);
    settle();
  endtask

  // TB-6: three rows of one bank in consecutive cycles, the third held for a buffer entry
  task automatic case_longest_hold(int strides[4], bit [11:0] signatures[4]);
    bit [30:0] regions[3];
    foreach (regions[index]) begin
      regions[index] = case_region(7'(106 + index));
      steer(regions[index], strides[index], signatures[index], 1);
    end
    settle();
    play('{0, 1, 2}, '{1, 1, 1}, '{step_word(regions[0], case_delta(strides, 0)),
                                  step_word(regions[1], case_delta(strides, 1)),
                                  step_word(regions[2], case_delta(strides, 2))});
    settle();
    for (int index = 0; index < 3; index++) read_pattern_entry(signatures[index]);
    settle();
  endtask

  // TB-7: a walk that reads its signature just after the update that raises its counter to the
  // threshold. The lookup may miss that update, so the walk gives either no request or all of
  // its pages.
  task automatic case_walker_behind();
    int stride;
    bit [11:0] signature;
    bit [30:0] region;
    bit [39:0] pages[$];
    bit [39:0] seen[$];
    bit [63:0] entry;
    int offset;
    stride = 0;
    for (int magnitude = 1; magnitude <= 16 && stride == 0; magnitude++) begin
      for (int sign = 0; sign < 2 && stride == 0; sign++) begin
        bit [11:0] candidate;
        candidate = steady_signature(sign ? -magnitude : magnitude);
        if (!model.touched[key_bank(candidate, model.banks)][key_row(candidate)]) stride = sign ? -magnitude : magnitude;
      end
    end
    if (stride == 0) begin
      fail("bench found no untrained steady signature for the walker case");
      return;
    end
    signature = steady_signature(stride);
    region = case_region(7'd110);

    // counter one below the threshold, trained with the walkers off
    write_register(ADDRESS_CONTROL, 16'h0);
    write_register(ADDRESS_THRESHOLD, 16'h4);
    write_register(ADDRESS_DEPTH, 16'h4);
    steer(region, stride, signature, 0);
    for (int step = 0; step < 3; step++) offer_port(0, step_word(region, stride));
    settle();
    entry = model.pattern_entry(signature);
    if (way_delta(entry, best_way(entry)) != stride[9:0] || way_count(entry, best_way(entry)) != 4'd3)
      fail($sformatf("bench: entry of %h is %h, expected the stride %0d with counter 3", signature, entry, stride));
    write_register(ADDRESS_CONTROL, 16'h1);

    request_log.delete();
    play('{0}, '{0}, '{step_word(region, stride)});
    offset = steer_offset[region];
    settle();
    for (int step = 1; step <= MAX_DEPTH; step++) begin
      offset += stride;
      if (offset < 0 || offset > 511) break;
      pages.push_back(make_page(region, offset));
    end
    foreach (request_log[index]) if (request_log[index].page[39:9] == region) seen.push_back(request_log[index].page);
    if (seen.size() != 0 && seen != pages)
      fail($sformatf("walk just behind its update requested %p, expected nothing or %p", seen, pages));
    note($sformatf("walk just behind its update: %0d requests", seen.size()));
    read_pattern_entry(signature);
    settle();
  endtask

  // TB-8 and TB-9: a second update of Sa reaching the buffer as the first one drains, then with
  // two more rows of the bank behind it
  task automatic case_draining_row(int strides[4], bit [11:0] signatures[4], int second, bit more_rows);
    bit [30:0] region_a;
    bit [30:0] region_e;
    bit [30:0] region_b;
    bit [30:0] region_f;
    region_a = case_region(7'd100);
    region_e = case_region(7'd105);
    steer(region_a, strides[0], signatures[0], 0);
    steer(region_e, strides[0], signatures[0], 1);
    if (more_rows) begin
      region_b = case_region(7'd101);
      region_f = case_region(7'd111);
      steer(region_b, strides[1], signatures[1], 1);
      steer(region_f, strides[2], signatures[2], 0);
    end
    settle();
    if (more_rows)
      play('{0, second, 2, 3}, '{0, 1, 1, 0}, '{step_word(region_a, case_delta(strides, 0)), step_word(region_e, case_delta(strides, 0)),
                                              step_word(region_b, case_delta(strides, 1)), step_word(region_f, case_delta(strides, 2))});
    else
      play('{0, second}, '{0, 1}, '{step_word(region_a, case_delta(strides, 0)), step_word(region_e, case_delta(strides, 0))});
    settle();
    read_pattern_entry(signatures[0]);
    if (more_rows) begin
      read_pattern_entry(signatures[1]);
      read_pattern_entry(signatures[2]);
    end
    settle();
  endtask

  // TEST: CONFLICT
  task automatic run_strides(int strides[2], bit [30:0] region_base[2], int cycles, output real rate[2]);
    int offsets[2];
    bit [30:0] regions[2];
    int unsigned start_events[2];
    int unsigned start_sample;
    bit measuring;
    for (int port = 0; port < 2; port++) begin
      regions[port] = region_base[port];
      offsets[port] = (strides[port] > 0) ? 0 : 511;
    end
    measuring = 0;
    start_sample = sample + cycles / 4;
    while (sample < start_sample + cycles) begin
      bit [47:0] words[2];
      if (!measuring && sample >= start_sample) begin
        measuring = 1;
        start_sample = sample;
        start_events = events_taken;
      end
      for (int port = 0; port < 2; port++) begin
        if (offsets[port] < 0 || offsets[port] > 511) begin
          regions[port] = regions[port] + 31'h0000_0200;
          offsets[port] = (strides[port] > 0) ? 0 : 511;
        end
        words[port] = event_word(make_page(regions[port], offsets[port]), 7'(70 + port), 1'b0);
        offsets[port] += strides[port];
      end
      offer_pair(1, words[0], 1, words[1]);
    end
    for (int port = 0; port < 2; port++) rate[port] = real'(events_taken[port] - start_events[port]) / real'(sample - start_sample);
  endtask

  task automatic test_conflict();
    int strides[2];
    bit [30:0] bases[2];
    real rate[2];
    int requests_port[2];
    bit found;
    watchdog_limit = 30000;
    start_test(16);
    req_ready_percent = 100;
    stride_check = 1;

    // both ports on +1 streams: one key from both pipes every pair
    strides = '{1, 1};
    bases = '{31'h000B_0001, 31'h000B_0002};
    request_log.delete();
    run_strides(strides, bases, 2400, rate);
    settle();
    note($sformatf("+1 on both ports: %0.3f and %0.3f events a cycle", rate[0], rate[1]));
    requests_port = '{0, 0};
    foreach (request_log[index]) requests_port[request_log[index].host - 70]++;
    for (int port = 0; port < 2; port++)
      if (requests_port[port] < events_taken[port] / 10)
        fail($sformatf("stream on port %0d got %0d requests for %0d events", port, requests_port[port], events_taken[port]));
    read_pattern_entry(steady_signature(1));
    for (int port = 0; port < 2; port++) read_region_entry(bases[port][8:0]);
    read_touched_keys(32);
    settle();

    // two steady signatures with different keys in one bank
    found = 0;
    for (int limit = 2; limit <= 8 && !found; limit++) begin
      for (int first = -limit; first <= limit && !found; first++) begin
        for (int second = -limit; second <= limit && !found; second++) begin
          if (first == 0 || second == 0 || first == second || first == -second) continue;
          if (first > 8 || second > 8 || first < -8 || second < -8) continue;
          if (key_bank(steady_signature(first), model.banks) == key_bank(steady_signature(second), model.banks) &&
              !same_key(steady_signature(first), steady_signature(second))) begin
            strides = '{first, second};
            found = 1;
          end
        end
      end
    end
    if (!found) begin
      fail("bench found no two strides whose steady signatures share a bank");
      return;
    end
    note($sformatf("strides %0d and %0d: signatures %h and %h in bank %0d", strides[0], strides[1],
                   steady_signature(strides[0]), steady_signature(strides[1]),
                   key_bank(steady_signature(strides[0]), model.banks)));
    bases = '{31'h000C_0003, 31'h000C_0004};
    request_log.delete();
    run_strides(strides, bases, 4000, rate);
    settle();
    for (int port = 0; port < 2; port++) begin
      note($sformatf("shared bank: port %0d takes %0.3f events a cycle", port, rate[port]));
      if (rate[port] < 0.45 || rate[port] > 0.55)
        fail($sformatf("port %0d takes %0.3f events a cycle with one bank shared, expected 0.45 to 0.55", port, rate[port]));
    end
    requests_port = '{0, 0};
    foreach (request_log[index]) requests_port[request_log[index].host - 70]++;
    for (int port = 0; port < 2; port++)
      if (requests_port[port] == 0) fail($sformatf("stream on port %0d got no request with one bank shared", port));
    read_pattern_entry(steady_signature(strides[0]));
    read_pattern_entry(steady_signature(strides[1]));
    read_touched_keys(48);
    settle();

    stride_check = 0;
    bank_row_burst(31'h0010_0000, 30, 4);
    write_register(ADDRESS_THRESHOLD, 16'h1);
    bank_row_burst(31'h0011_0000, 0, 1);
    bank_row_burst(31'h0012_0000, 10, 2);
    check_counters();
  endtask

  // Updates to many rows of bank 0 from both ports, a few cycles apart. Each primed region
  // holds signature 16*row (bank 0), and a region seen once updates key 0 (bank 0, row 0).
  task automatic bank_row_burst(bit [30:0] first_region, int bubble_percent, int gap_limit);
    bit [30:0] primed[$];
    bit [30:0] fresh[$];
    int rows[$];
    for (int index = 0; index < 96; index++) begin
      bit [30:0] region;
      int row;
      region = first_region + 31'(index);
      row = 1 + stimulus.below(8);
      if (index % 3 == 2) begin
        send_event(index % 2, make_page(region, 20), 7'd90);
        fresh.push_back(region);
      end else begin
        send_event(index % 2, make_page(region, 20), 7'd90);
        send_event(index % 2, make_page(region, 20 + 16 * row), 7'd90);
        primed.push_back(region);
        rows.push_back(row);
      end
    end
    settle();
    while (primed.size() != 0 || fresh.size() != 0) begin
      bit valid[2];
      bit [47:0] words[2];
      for (int port = 0; port < 2; port++) begin
        valid[port] = 0;
        if (primed.size() != 0 && (fresh.size() == 0 || stimulus.percent(65))) begin
          words[port] = event_word(make_page(primed[0], 20 + 16 * rows[0] + stimulus.range(1, 6)), 7'd90, 1'b0);
          void'(primed.pop_front());
          void'(rows.pop_front());
          valid[port] = 1;
        end else if (fresh.size() != 0) begin
          words[port] = event_word(make_page(fresh[0], 20 + stimulus.range(1, 9)), 7'd90, 1'b0);
          void'(fresh.pop_front());
          valid[port] = 1;
        end
      end
      if (stimulus.percent(bubble_percent)) begin
        if (valid[0]) offer_pair(1, words[0], 0, '0);
        if (valid[1]) offer_pair(0, '0, 1, words[1]);
      end else begin
        offer_pair(valid[0], words[0], valid[1], words[1]);
      end
      if (gap_limit > 1) idle(stimulus.below(gap_limit));
    end
    settle();
    for (int row = 0; row <= 8; row++) read_pattern_key(0, 8'(row));
    settle();
  endtask

  // TEST: STALL
  task automatic test_stall();
    bit [30:0] region;
    bit requested[512];
    bit [31:0] data;
    int offset;
    int last_offset;
    int missing;
    int checked;
    watchdog_limit = 30000;
    start_test(16);
    req_ready_percent = 100;
    region = 31'h000D_0123;

    // training, then a stall under the running stream long enough to overflow the queue
    for (offset = 0; offset < 60; offset++) send_event(0, make_page(region, offset), 7'd33);
    req_ready_percent = 0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      send_event(0, make_page(region, offset), 7'd33);
      offset++;
    end
    last_offset = offset - 1;
    settle();
    read_register(ADDRESS_QUEUE_DROPS, data);
    if (data == 0) fail("the stall dropped no candidate at the queue");

    // slow stream back over the stalled pages
    offset = last_offset - 50;
    for (int step = 0; step < 70; step++) begin
      send_event(0, make_page(region, offset + step), 7'd33);
      idle(60);
    end
    settle();
    foreach (requested[index]) requested[index] = 0;
    foreach (request_log[index]) if (request_log[index].page[39:9] == region) requested[request_log[index].page[8:0]] = 1;
    missing = 0;
    checked = 0;
    for (int page_offset = offset + 5; page_offset <= offset + 69 + MAX_DEPTH; page_offset++) begin
      checked++;
      if (!requested[page_offset]) begin
        missing++;
        if (missing <= 8) fail($sformatf("page offset %0d, predicted after the stall, was never requested", page_offset));
      end
    end
    note($sformatf("%0d predicted pages checked after the stall, %0d missing", checked, missing));
    read_pattern_entry(steady_signature(1));
    read_region_entry(region[8:0]);
    check_counters();

    // every counter cleared by a write, then by a reset
    fill_counters(31'h000D_0200);
    for (int address = ADDRESS_EVENTS0; address <= ADDRESS_FILTER_HITS; address++) begin
      expect_access(1, 16'(address), 16'h0, 32'h0, 0);
      expect_register(16'(address), 0);
    end
    fill_counters(31'h000D_0300);
    apply_reset(RESET_MIN_CYCLES);
    wait_ready();
    for (int address = ADDRESS_EVENTS0; address <= ADDRESS_FILTER_HITS; address++) expect_register(16'(address), 0);
  endtask

  // A +1 stream on each port for 150 cycles with the request port stopped, which moves every
  // counter: the walks overlap (filter hits), outnumber the contexts (trigger drops) and
  // overflow the queue (queue drops).
  task automatic fill_counters(bit [30:0] first_region);
    bit [31:0] data;
    req_ready_percent = 0;
    for (int offset = 0; offset < 150; offset++)
      offer_pair(1, event_word(make_page(first_region, offset), 7'd34, 1'b0),
                 1, event_word(make_page(first_region + 31'h1, offset), 7'd35, 1'b0));
    settle();
    for (int address = ADDRESS_EVENTS0; address <= ADDRESS_FILTER_HITS; address++) begin
      read_register(16'(address), data);
      if (data == 0) fail($sformatf("counter %h holds no count after a stalled stream on both ports", address));
    end
  endtask

  // TEST: SINGLE STREAM
  task automatic test_single_stream();
    bit [30:0] region;
    bit [30:0] source;
    bit [30:0] target;
    bit copy_requests[bit [39:0]];
    int first_copy;
    int repeats;
    int offset;
    int unsigned first_sample;
    int unsigned last_request;
    int gap;
    int worst_gap;
    int counted;
    real rate;
    watchdog_limit = 20000;
    start_test(16);
    req_ready_percent = 100;
    stride_check = 1;
    region = 31'h000E_0000;
    offset = 0;
    first_sample = sample + 600;
    while (sample < first_sample + 2400) begin
      send_event(0, make_page(region, offset), 7'd44);
      offset++;
      if (offset == 512) begin
        offset = 0;
        region = region + 31'h0000_0201;
      end
    end
    settle();
    counted = 0;
    worst_gap = 0;
    last_request = first_sample;
    foreach (request_log[index]) begin
      if (request_log[index].sample >= first_sample && request_log[index].sample < first_sample + 2400) begin
        counted++;
        gap = int'(request_log[index].sample - last_request);
        if (gap > worst_gap) worst_gap = gap;
        last_request = request_log[index].sample;
      end
    end
    rate = real'(counted) / 2400.0;
    note($sformatf("single +1 stream: %0.3f requests a cycle, longest gap %0d cycles", rate, worst_gap));
    if (rate < SINGLE_STREAM_RATE_MIN)
      fail($sformatf("single stream gets %0.3f requests a cycle, expected at least %0.2f", rate, SINGLE_STREAM_RATE_MIN));
    if (worst_gap > QUIET_CYCLES) fail($sformatf("no request for %0d cycles under a full-rate stream", worst_gap));
    read_pattern_entry(steady_signature(1));
    read_region_entry(region[8:0]);
    check_counters();

    // copies: a +1 stream on each port at the same offsets, in two random regions, then in neighbouring regions
    watchdog_limit = sample + 20000;
    first_copy = request_log.size();
    for (int copy = 0; copy < 3; copy++) begin
      source = 31'(stimulus.next());
      target = (copy == 0) ? 31'(stimulus.next()) : source + 31'(copy);
      if (target[8:0] == source[8:0]) target[8:0] = ~source[8:0];
      for (int step = 0; step < 300; step++) begin
        offer_pair(1, event_word(make_page(source, step), 7'd45, 1'b0), 1, event_word(make_page(target, step), 7'd46, 1'b0));
        idle(10);
      end
      settle();
    end
    repeats = 0;
    for (int index = first_copy; index < request_log.size(); index++) begin
      if (copy_requests.exists(request_log[index].page)) repeats++;
      copy_requests[request_log[index].page] = 1;
    end
    note($sformatf("copies: %0d requests for %0d pages", request_log.size() - first_copy, copy_requests.num()));
    if (repeats != 0) fail($sformatf("copies between two regions: %0d requests repeat a page already requested", repeats));
    check_counters();
  endtask

  // TEST: RANDOM
  function automatic void make_pool(output bit [30:0] pool[8]);
    for (int index = 0; index < 8; index++) pool[index] = 31'(stimulus.next());
    pool[1] = {~pool[0][30:9], pool[0][8:0]};
    pool[3] = {pool[2][30:10], ~pool[2][9], pool[2][8:0]};
  endfunction

  int pool_offsets[8];

  function automatic bit [47:0] random_event(bit [30:0] pool[8]);
    int index;
    int delta;
    int choices[10];
    index = stimulus.below(8);
    choices = '{1, 1, 1, 2, -1, 3, 4, 8, -2, 1};
    if (stimulus.percent(5)) pool_offsets[index] = stimulus.below(512);
    else begin
      delta = choices[stimulus.below(10)];
      pool_offsets[index] = pool_offsets[index] + delta;
      if (pool_offsets[index] < 0 || pool_offsets[index] > 511) pool_offsets[index] = stimulus.below(512);
    end
    return event_word(make_page(pool[index], pool_offsets[index]), 7'(stimulus.below(6) + 8 * index), stimulus.percent(50));
  endfunction

  function automatic bit [47:0] random_packet();
    int choice;
    bit [15:0] address;
    bit [15:0] wdata;
    bit write;
    bit [11:0] signature;
    choice = stimulus.below(100);
    write = 0;
    wdata = 16'(stimulus.next());
    if (choice < 25) address = 16'(stimulus.below(4));
    else if (choice < 40) address = 16'h0010 + 16'(stimulus.below(6));
    else if (choice < 60) address = region_debug_address(9'(stimulus.next()), stimulus.percent(50));
    else if (choice < 80) begin
      signature = stimulus.percent(50) ? model.update_signature : 12'(stimulus.next());
      address = pattern_debug_address(key_bank(signature, model.banks), key_row(signature), stimulus.percent(50));
    end else if (choice < 85) address = 16'(stimulus.next());
    else if (choice < 90) begin
      address = 16'h0010 + 16'(stimulus.below(6));
      write = 1;
    end else if (choice < 97) begin
      address = 16'(stimulus.range(1, 2));
      wdata = (address == ADDRESS_THRESHOLD) ? 16'(stimulus.range(0, 5)) : 16'(stimulus.range(0, 7));
      write = 1;
    end else begin
      address = 16'(stimulus.below(4));
      wdata = 16'h1;
      write = 1;
    end
    if (stimulus.percent(3)) write = 1;
    return packet_word(write, address, wdata, 8'h00);
  endfunction

  task automatic test_random();
    bit [30:0] pool[8];
    watchdog_limit = 60000;
    start_test(8 + int'(seed % 8));
    make_pool(pool);
    foreach (pool_offsets[index]) pool_offsets[index] = stimulus.below(512);
    stream_stop = 0;
    for (int phase = 0; phase < 4; phase++) begin
      req_ready_percent = (phase % 2 == 0) ? 60 + 10 * int'(seed) : 30;
      random_traffic(1500, 6, pool);
      settle();
      for (int index = 0; index < 8; index++) read_region_entry(pool[index][8:0]);
      read_touched_keys(24);
      settle();
    end
    read_touched_keys(MAX_BANKS * ROWS);
    check_counters();
  endtask

  // TEST: XCHECK
  // A short run for the four-state simulator, from unknown or random register contents. The
  // inputs are unknown for the whole first reset, because the block must discard every word
  // taken while rst_n is low. scan_in stays unknown, since functional mode ignores it.
  task automatic test_xcheck();
    bit [30:0] pool[8];
    watchdog_limit = 8000;
    scan_in = 'x;
    inputs_unknown = 1;
    ev0_valid = 1'bx;
    ev1_valid = 1'bx;
    ev0_data = 'x;
    ev1_data = 'x;
    rst_n = 1'b0;
    repeat (RESET_MIN_CYCLES) drive_point();
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
    inputs_unknown = 0;
    rst_n = 1'b1;
    wait_ready();
    probe_banks();

    // traffic, then a minimum reset in traffic
    make_pool(pool);
    write_register(ADDRESS_THRESHOLD, 16'h1);
    req_ready_percent = 70;
    stream_stop = 0;
    random_traffic(600, 6, pool);
    fork
      random_traffic(2000, 6, pool);
      begin
        wait_cycles(200);
        apply_reset(RESET_MIN_CYCLES);
        stream_stop = 1;
      end
    join
    wait_ready();
    stream_stop = 0;
    req_ready_percent = 70;
    random_traffic(600, 6, pool);
    settle();
    for (int index = 0; index < 8; index++) read_region_entry(pool[index][8:0]);
    read_touched_keys(16);
    check_counters();
  endtask

  // MAIN
  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus = new(seed);
    ready_source = new(seed + 32'd7919);
    window_start = 0;
    window_end = 0;
    foreach (filter_valid[index]) filter_valid[index] = 0;
    events_taken[0] = 0;
    events_taken[1] = 0;
    $display("%s: seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "config": test_config();
      "reset": test_reset();
      "ordering": test_ordering();
      "conflict": test_conflict();
      "stall": test_stall();
      "single_stream": test_single_stream();
      "random": test_random();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
