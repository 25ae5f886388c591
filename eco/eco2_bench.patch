--- a/design.json
+++ b/design.json
@@ -53,7 +53,8 @@
       "+test=single_stream",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=walker_wait"
+      "+test=walker_wait",
+      "+test=update_first"
     ]
   },
   "spec": "doc/specification.rst",
--- a/design_1g.json
+++ b/design_1g.json
@@ -53,7 +53,8 @@
       "+test=single_stream",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=walker_wait"
+      "+test=walker_wait",
+      "+test=update_first"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/needlefish_model.sv
+++ b/tb/needlefish_model.sv
@@ -166,6 +166,7 @@
     bit [63:0] regions[REGIONS];
     bit [63:0] patterns[MAX_BANKS][ROWS];
     bit enable;
+    bit update_first;
     bit [3:0] threshold;
     bit [2:0] depth;
     int unsigned bank_updates[MAX_BANKS];
@@ -188,6 +189,7 @@
       foreach (patterns[bank, row]) patterns[bank][row] = '0;
       foreach (touched[bank, row]) touched[bank][row] = 0;
       enable = RESET_CONTROL[0];
+      update_first = RESET_CONTROL[1];
       threshold = RESET_THRESHOLD[3:0];
       depth = RESET_DEPTH[2:0];
       updates = 0;
@@ -326,6 +328,8 @@
         ADDRESS_CONTROL: begin
           if (write) enable = wdata[0];
           response.rdata = {31'd0, enable};
+          if (write) update_first = wdata[1];
+          response.rdata[1] = update_first;
         end
         ADDRESS_THRESHOLD: begin
           if (write) threshold = wdata[3:0];
--- a/tb/needlefish_tb.sv
+++ b/tb/needlefish_tb.sv
@@ -638,6 +638,8 @@
     bit [31:0] seen_data;
     bit seen_error;
     access(write, address, wdata, seen_data, seen_error);
+    // CONTROL bit 1 (UPDATE_FIRST) is read-write here: its answer is the written bit or the model's copy.
+    if (address == ADDRESS_CONTROL) data[1] = write ? wdata[1] : model.update_first;
     if (seen_data !== data || seen_error !== error)
       fail($sformatf("%s %h: seen %h error %b, expected %h error %b", write ? "write" : "read",
                      address, seen_data, seen_error, data, error));
@@ -1340,6 +1342,7 @@
 
     // tags, including the extremes
     fixed_tags = '{8'h00, 8'hFF, 8'h80, 8'h7F, 8'h01, 8'hFE, 8'h5A, 8'hA5};
+    expect_access(1, ADDRESS_CONTROL, 16'h0001, 32'h1, 0);
     foreach (fixed_tags[index]) begin
       send_packet_tagged(0, ADDRESS_CONTROL, 16'h0, fixed_tags[index]);
       wait_response(fixed_tags[index], data, error);
@@ -3236,6 +3239,14 @@
   int turn_lead_delta;
   int turn_read_latency[MAX_BANKS];
 
+  // UPDATE_FIRST in the turn cases: set before the case, and a CONTROL write of 'turn_switch_data'
+  // that port 0 takes in case cycle 'turn_switch_cycle' (none when negative)
+  bit turn_update_first = 0;
+  int turn_switch_cycle = -1;
+  bit [15:0] turn_switch_data;
+  int unsigned turn_switch_answered;
+  int turn_first_response;
+
   // The loud event of TB-10 updates Sa and gives its region the new signature St, so Sa is
   // chosen to reach St by one delta.
   function automatic bit turn_plan(int bank);
@@ -3321,6 +3332,7 @@
     end
     settle();
     write_register(ADDRESS_CONTROL, 16'h1);
+    if (turn_update_first) write_register(ADDRESS_CONTROL, 16'h3);
 
     // case
     foreach (kinds[index]) begin
@@ -3334,15 +3346,26 @@
         probe_index.push_back(index);
       end
     end
+    if (turn_switch_cycle >= 0) begin
+      int position;
+      position = 0;
+      while (position < cycles.size() && cycles[position] <= turn_switch_cycle) position++;
+      cycles.insert(position, turn_switch_cycle);
+      ports.insert(position, 0);
+      words.insert(position, packet_word(1'b1, ADDRESS_CONTROL, turn_switch_data, allocate_tag()));
+      foreach (probe_index[probe]) if (probe_index[probe] >= position) probe_index[probe]++;
+    end
     request_log.delete();
     played_at.delete();
     start = sample + 1;
+    turn_first_response = response_samples.size();
     play(cycles, ports, words);
 
     // debug read of St just behind the case
     send_packet(1'b0, pattern_debug_address(bank, key_row(turn_target), 1'b0), 16'h0, tag);
     while (!responses.exists(tag)) drive_point();
     turn_read_latency[bank] = int'(response_samples[response_samples.size() - 1] - start);
+    if (turn_switch_cycle >= 0) turn_switch_answered = response_samples[turn_first_response];
     settle();
     write_register(ADDRESS_CONTROL, 16'h0);
 
@@ -3531,6 +3554,649 @@
     check_counters();
   endtask
 
+  // TEST: UPDATE FIRST
+  // CONTROL bit 1 (UPDATE_FIRST): its register, switches of the bit under the walker wait hammer,
+  // and the workload with the bit set. The workload alone, for other seeds, is
+  // +test=update_first_workload.
+  task automatic test_update_first();
+    watchdog_limit = 120000;
+    update_first_register();
+    update_first_turn_cases();
+    update_first_switches();
+
+    // the workload's streams as +test=workload draws them for the seed
+    stimulus = new(seed);
+    ready_source = new(seed + 32'd7919);
+    update_first_workload();
+  endtask
+
+  task automatic test_update_first_workload();
+    watchdog_limit = 40000;
+    update_first_workload();
+  endtask
+
+  // WORKLOAD WITH THE BIT SET
+  // The workload run with the bit set before the streams start, judged the same way.
+  task automatic update_first_workload();
+    real rate[2];
+    int unsigned total;
+    int empty_banks;
+    start_test(16);
+    expect_access(1, ADDRESS_CONTROL, 16'h3, 32'h3, 0);
+    req_ready_percent = 90;
+    foreach (index_busy[index]) index_busy[index] = 0;
+    for (int port = 0; port < 2; port++) for (int number = 0; number < 16; number++) open_region(port, number);
+    window_events[0] = 0;
+    window_events[1] = 0;
+    window_start = sample + 2000;
+    window_end = window_start + 20000;
+    while (sample < window_end) begin
+      offer_pair(1, next_stream_word(0, stimulus.below(16)), 1, next_stream_word(1, stimulus.below(16)));
+    end
+    settle();
+
+    // rates
+    for (int port = 0; port < 2; port++) begin
+      rate[port] = real'(window_events[port]) / real'(window_end - window_start);
+      $display("FIGURE event_rate_port%0d_update_first %0.4f", port, rate[port]);
+      if (model.banks == MAX_BANKS && rate[port] < EVENT_RATE_MIN)
+        fail($sformatf("port %0d took %0.4f events a cycle with UPDATE_FIRST set, below %0.2f", port, rate[port],
+                       EVENT_RATE_MIN));
+    end
+
+    // bank spread
+    total = 0;
+    empty_banks = 0;
+    for (int bank = 0; bank < model.banks; bank++) total += window_bank_updates[bank];
+    for (int bank = 0; bank < model.banks; bank++) if (window_bank_updates[bank] == 0) empty_banks++;
+    if (empty_banks != 0) fail($sformatf("%0d banks took no update in the measured window", empty_banks));
+    note($sformatf("requests %0d, events %0d and %0d, %0d updates", requests_seen, events_taken[0], events_taken[1],
+                   total));
+
+    // table sample
+    for (int port = 0; port < 2; port++)
+      for (int number = 0; number < 16; number++) read_region_entry(streams[port][number].region[8:0]);
+    for (int index = 0; index < 16; index++) read_region_entry(9'(stimulus.below(512)));
+    read_touched_keys(64);
+    expect_register(ADDRESS_CONTROL, 32'h3);
+    expect_register(ADDRESS_EVENTS0, events_taken[0]);
+    expect_register(ADDRESS_EVENTS1, events_taken[1]);
+    check_counters();
+  endtask
+
+  // REGISTER
+  task automatic update_first_register();
+    bit [30:0] region;
+    bit [31:0] data;
+    bit error;
+    bit [7:0] tag;
+    int offset;
+    int resets_before;
+    resets_before = resets_done;
+    start_test(RESET_MIN_CYCLES);
+    expect_register(ADDRESS_CONTROL, RESET_CONTROL);
+
+    // bit 1 beside ENABLE, bits 15:2 masked
+    expect_access(1, ADDRESS_CONTROL, 16'h2, 32'h2, 0);
+    expect_register(ADDRESS_CONTROL, 32'h2);
+    expect_access(1, ADDRESS_CONTROL, 16'h3, 32'h3, 0);
+    expect_register(ADDRESS_CONTROL, 32'h3);
+    expect_access(1, ADDRESS_CONTROL, 16'h1, 32'h1, 0);
+    expect_register(ADDRESS_CONTROL, 32'h1);
+    expect_access(1, ADDRESS_CONTROL, 16'hFFFE, 32'h2, 0);
+    expect_register(ADDRESS_CONTROL, 32'h2);
+    expect_access(1, ADDRESS_CONTROL, 16'hFFFC, 32'h0, 0);
+    expect_register(ADDRESS_CONTROL, 32'h0);
+    expect_access(1, ADDRESS_CONTROL, 16'hFFFF, 32'h3, 0);
+    expect_register(ADDRESS_CONTROL, 32'h3);
+    expect_access(1, ADDRESS_CONTROL, 16'h5556, 32'h2, 0);
+    expect_register(ADDRESS_THRESHOLD, RESET_THRESHOLD);
+    expect_register(ADDRESS_DEPTH, RESET_DEPTH);
+
+    // ENABLE still gates the walks with bit 1 set
+    write_register(ADDRESS_THRESHOLD, 16'h1);
+    region = 31'h0014_0021;
+    offset = 40;
+    for (int step = 0; step < 24; step++) begin
+      send_event(0, make_page(region, offset), 7'd12);
+      offset++;
+      idle(8);
+    end
+    settle();
+    expect_access(1, ADDRESS_REQUESTS, 16'h0, 32'h0, 0);
+    for (int step = 0; step < 12; step++) begin
+      send_event(0, make_page(region, offset), 7'd12);
+      offset++;
+      idle(8);
+    end
+    settle();
+    expect_register(ADDRESS_REQUESTS, 32'h0);
+    expect_access(1, ADDRESS_CONTROL, 16'h3, 32'h3, 0);
+    for (int step = 0; step < 12; step++) begin
+      send_event(0, make_page(region, offset), 7'd12);
+      offset++;
+      idle(8);
+    end
+    settle();
+    read_register(ADDRESS_REQUESTS, data);
+    if (data == 0) fail("no request from a trained stream with ENABLE and UPDATE_FIRST set");
+    read_pattern_entry(steady_signature(1));
+    read_region_entry(region[8:0]);
+    settle();
+
+    // a minimum reset with the bit set, then a read in the first ready cycle
+    expect_access(1, ADDRESS_CONTROL, 16'h2, 32'h2, 0);
+    apply_reset(RESET_MIN_CYCLES);
+    tag = allocate_tag();
+    send_packet_tagged(1'b0, ADDRESS_CONTROL, 16'h0, tag);
+    if (sample != release_sample + ready_rise_cycles)
+      fail($sformatf("the CONTROL read held through reset was taken at cycle %0d, ready rose at %0d", sample,
+                     release_sample + ready_rise_cycles));
+    wait_response(tag, data, error);
+    if (data !== RESET_CONTROL || error !== 1'b0)
+      fail($sformatf("CONTROL reads %h error %b in the first cycle after reset, expected %h", data, error,
+                     RESET_CONTROL));
+    expect_register(ADDRESS_CONTROL, RESET_CONTROL);
+
+    // and a write in the first ready cycle
+    expect_access(1, ADDRESS_CONTROL, 16'h3, 32'h3, 0);
+    apply_reset(RESET_MIN_CYCLES);
+    tag = allocate_tag();
+    send_packet_tagged(1'b1, ADDRESS_CONTROL, 16'h2, tag);
+    if (sample != release_sample + ready_rise_cycles)
+      fail($sformatf("the CONTROL write held through reset was taken at cycle %0d, ready rose at %0d", sample,
+                     release_sample + ready_rise_cycles));
+    wait_response(tag, data, error);
+    if (data !== 32'h2 || error !== 1'b0)
+      fail($sformatf("CONTROL write of 2 in the first cycle after reset answers %h error %b", data, error));
+    expect_register(ADDRESS_CONTROL, 32'h2);
+    expect_access(1, ADDRESS_CONTROL, 16'h1, 32'h1, 0);
+    expect_register(ADDRESS_CONTROL, 32'h1);
+    check_counters();
+    if (resets_done != resets_before + 3) fail($sformatf("%0d resets seen, expected 3", resets_done - resets_before));
+  endtask
+
+  // SWITCHES OF THE BIT
+  // The bit flips under the walker wait hammer while a probe walk runs at the hammer bank. Cycles
+  // are taken from the ports. Lookup k > 1 of a walk reaches its bank REACH_AFTER_REQUEST cycles
+  // after the request of lookup k - 1 and is granted GRANT_BEFORE_REQUEST cycles before its own
+  // request, and a CONTROL write is executed RESPONSE_AFTER_EXECUTION cycles before its response.
+  // These are the design's fixed latencies; a word that the request port took after a run of busy
+  // cycles may have waited through that run, so every figure is then only bounded, on the side
+  // that can never fail a correct design. A lookup reaching its bank in cycle n after a clear
+  // executed in cycle t must be granted by max(n, t + 1) + 8, unless a set takes effect before.
+  localparam int REACH_AFTER_REQUEST = -4;
+  localparam int GRANT_BEFORE_REQUEST = 10;
+  localparam int RESPONSE_AFTER_EXECUTION = 3;
+  localparam int SWITCH_LEAD_PAIRS = 16;
+  localparam int SWITCH_AFTER_PAIRS = 40;
+  localparam int SWITCH_DELAY_STEP = 2;
+  localparam int SWITCH_TRIES = 24;
+
+  int after_clear_worst = -1;
+  int update_first_worst = -1;
+  int switch_lookups = 0;
+
+  // Cycles before 'cycle' in a row in which the request port took a word
+  function automatic int port_busy_before(int unsigned cycle, ref bit busy[int unsigned]);
+    int count;
+    count = 0;
+    while (busy.exists(cycle - 1 - count)) count++;
+    return count;
+  endfunction
+
+  // Fresh stream and burst regions for one window, so that no live region shares a region entry
+  // with another
+  task automatic switch_regions(int pairs);
+    for (int key = 0; key < 4; key++) begin
+      int stride;
+      int length;
+      stride = hammer_strides[key];
+      length = (stride > 0) ? (471 - 4 * stride) / stride : (470 + 4 * stride) / -stride;
+      for (int port = 0; port < 2; port++) begin
+        stream_pool[port][key].delete();
+        for (int number = 0; number * length < pairs / 4 + 2; number++) begin
+          bit [30:0] region;
+          region = wait_region(port, 7'(90 + key));
+          steer(region, stride, hammer_signatures[key], port);
+          stream_pool[port][key].push_back(region);
+        end
+      end
+    end
+    burst_pool.delete();
+    for (int index = 0; index < 2 * BURST_PAIRS; index++) begin
+      bit [30:0] region;
+      region = wait_region(index % 2, 7'd100);
+      steer(region, 0, burst_signatures[(index + 2 * windows_played) % (2 * BURST_PAIRS)], index % 2);
+      burst_pool.push_back(region);
+    end
+  endtask
+
+  // One probe window. The bit starts at 'from_set' and flips by a write sent 'delay' hammer pairs
+  // after the probe events. Walkers 0 and 1 name a lone walker, 2 both at once on the same rows.
+  // 'waited' returns the longest that a probe lookup still waiting when the write was executed
+  // had surely waited by then, -1 if none was surely waiting.
+  task automatic switch_window(bit from_set, int walkers, bit split, int delay, ref int pair_index, output int waited);
+    bit [30:0] regions[2];
+    bit [15:0] state;
+    bit [7:0] tag;
+    bit busy[int unsigned];
+    int first_probe;
+    int first_response;
+    int unsigned answered;
+    int executed_late;
+    int executed_early;
+    int set_worst;
+    int bound_worst;
+    int burst_at;
+    string name;
+    string lines;
+    name = $sformatf("window %0d (%s, %s, %s a pair, delay %0d)", windows_played,
+                     from_set ? "set then clear" : "clear then set",
+                     (walkers == 2) ? "both walkers" : $sformatf("walker %0d", walkers), split ? "two keys" : "one key",
+                     delay);
+    state = from_set ? 16'h2 : 16'h0;
+
+    // probe regions, walkers off
+    regions = '{31'h0, 31'h0};
+    for (int port = 0; port < 2; port++) begin
+      if (walkers == 2 || walkers == port) begin
+        regions[port] = wait_region(port, 7'(10 + (2 * windows_played + port) % 80));
+        steer(regions[port], 0, 12'(chain_lead), port);
+      end
+    end
+    switch_regions(SWITCH_LEAD_PAIRS + delay + SWITCH_AFTER_PAIRS);
+    settle();
+    write_register(ADDRESS_CONTROL, state);
+    first_probe = probes.size();
+    request_log.delete();
+    response_samples.delete();
+    probe_scan = 0;
+    for (int pair = 0; pair < SWITCH_LEAD_PAIRS; pair++) begin
+      hammer_pair(split, pair_index);
+      pair_index++;
+    end
+
+    // probes between two writes that set and clear ENABLE
+    tag = allocate_tag();
+    offer_pair(1, packet_word(1'b1, ADDRESS_CONTROL, state | 16'h1, tag), 0, '0);
+    if (walkers == 2) begin
+      offer_pair(1, step_word(regions[0], chain_links[0]), 1, step_word(regions[1], chain_links[0]));
+      add_probe(regions[0], 0, 0, 1);
+      add_probe(regions[1], 1, 0, 1);
+    end else begin
+      bit [47:0] word;
+      word = step_word(regions[walkers], chain_links[0]);
+      offer_pair(walkers == 0, word, walkers == 1, word);
+      add_probe(regions[walkers], walkers, 0, 0);
+    end
+    tag = allocate_tag();
+    offer_pair(1, packet_word(1'b1, ADDRESS_CONTROL, state, tag), 0, '0);
+    windows_played++;
+
+    // hammer, the switch in the traffic, more hammer
+    burst_at = stimulus.range(0, delay + SWITCH_AFTER_PAIRS / 2);
+    for (int pair = 0; pair < delay + SWITCH_AFTER_PAIRS; pair++) begin
+      collect_probe_requests();
+      if (pair == delay) begin
+        tag = allocate_tag();
+        offer_pair(1, packet_word(1'b1, ADDRESS_CONTROL, state ^ 16'h2, tag), 0, '0);
+      end
+      if (pair == burst_at) hammer_burst();
+      hammer_pair(split, pair_index);
+      pair_index++;
+    end
+    settle();
+    collect_probe_requests();
+
+    // execution of the switch, from the third response of the window
+    foreach (request_log[index]) busy[request_log[index].sample] = 1;
+    foreach (response_samples[index]) busy[response_samples[index]] = 1;
+    if (response_samples.size() < 3) begin
+      fail($sformatf("%s: %0d responses, expected 3", name, response_samples.size()));
+      waited = -1;
+      return;
+    end
+    answered = response_samples[2];
+    executed_late = int'(answered) - RESPONSE_AFTER_EXECUTION;
+    executed_early = executed_late - port_busy_before(answered, busy);
+
+    // waits of lookups 2 to 4, from the request spacing
+    waited = -1;
+    set_worst = -1;
+    bound_worst = -1;
+    lines = "";
+    for (int index = first_probe; index < probes.size(); index++) begin
+      probe_t probe;
+      probe = probes[index];
+      for (int step = 0; step < MAX_DEPTH; step++)
+        if (!probe.arrived[step])
+          fail($sformatf("%s: walker %0d never requested page %h, step %0d of its probe walk", name, probe.port,
+                         probe.pages[step], step + 1));
+      lines = {lines, $sformatf(" walker %0d requests", probe.port)};
+      for (int step = 0; step < MAX_DEPTH; step++) lines = {lines, $sformatf(" %0d", probe.seen[step])};
+      for (int step = 1; step < MAX_DEPTH; step++) begin
+        int reached_late;
+        int reached_early;
+        int granted_late;
+        int granted_early;
+        bit set_first;
+        bit set_last;
+        if (!probe.arrived[step - 1] || !probe.arrived[step]) continue;
+        reached_late = int'(probe.seen[step - 1]) + REACH_AFTER_REQUEST;
+        reached_early = reached_late - port_busy_before(probe.seen[step - 1], busy);
+        granted_late = int'(probe.seen[step]) - GRANT_BEFORE_REQUEST;
+        granted_early = granted_late - port_busy_before(probe.seen[step], busy);
+        switch_lookups++;
+
+        // surely waiting when the switch was executed
+        if (reached_late <= executed_early && granted_early > executed_late &&
+            executed_early - reached_late + 1 > waited)
+          waited = executed_early - reached_late + 1;
+
+        // wait with the bit set throughout
+        set_first = from_set ? granted_late <= executed_early : reached_early > executed_late;
+        if (set_first && granted_early - reached_late > set_worst) set_worst = granted_early - reached_late;
+
+        // bound after a clear, or before a set that comes late enough
+        if (from_set || reached_late + 7 < executed_early) begin
+          int start;
+          start = reached_late;
+          if (from_set && executed_late + 1 > start) start = executed_late + 1;
+          if (from_set && granted_early - start > bound_worst) bound_worst = granted_early - start;
+          if (granted_early > start + WALKER_WAIT_LIMIT)
+            fail($sformatf("%s: lookup %0d of walker %0d reached its bank by cycle %0d and was granted in cycle %0d or later, after %0d",
+                           name, step + 1, probe.port, reached_late, granted_early, start + WALKER_WAIT_LIMIT));
+        end
+      end
+    end
+    if (from_set && waited > 0 && bound_worst > after_clear_worst) after_clear_worst = bound_worst;
+    if (set_worst > update_first_worst) update_first_worst = set_worst;
+    note($sformatf("%s: executed in cycle %0d to %0d,%s; waiting then %0d, with the bit set %0d, from the bound start %0d",
+                   name, executed_early, executed_late, lines, waited, set_worst, bound_worst));
+
+    // entries
+    foreach (hammer_signatures[key]) read_pattern_entry(hammer_signatures[key]);
+    foreach (burst_signatures[index]) read_pattern_entry(burst_signatures[index]);
+    for (int step = 0; step < MAX_DEPTH; step++) read_pattern_entry(chains[0][step]);
+    read_pattern_entry(12'(chain_lead));
+    for (int port = 0; port < 2; port++) if (regions[port] != '0) read_region_entry(regions[port][8:0]);
+    settle();
+  endtask
+
+  // Windows of one kind, each switch sent a little later, until one finds a walker waiting when
+  // the write is executed. A clear under the one-key hammer must find a walker that has by then
+  // waited beyond the limit. Under the two-key hammer the pairs are slower than the walk, so a
+  // clear sent after the first pairs is executed only once the walk is over.
+  task automatic switch_case(bit from_set, int walkers, bit split, ref int pair_index);
+    int waited;
+    int longest;
+    int needed;
+    string name;
+    name = $sformatf("%s with %s, %s a pair", from_set ? "set then clear" : "clear then set",
+                     (walkers == 2) ? "both walkers" : $sformatf("walker %0d", walkers), split ? "two keys" : "one key");
+    needed = (from_set && !split) ? WALKER_WAIT_LIMIT + 1 : 1;
+    longest = -1;
+    for (int try = 0; try < SWITCH_TRIES && longest < needed; try++) begin
+      switch_window(from_set, walkers, split, SWITCH_DELAY_STEP * try, pair_index, waited);
+      if (waited > longest) longest = waited;
+    end
+    note($sformatf("%s: longest wait at the switch %0d", name, longest));
+    if (longest < needed)
+      fail($sformatf("%s: no switch in %0d windows found a probe lookup that had waited %0d cycles", name, SWITCH_TRIES,
+                     needed));
+  endtask
+
+  task automatic update_first_switches();
+    int strides[4];
+    bit [11:0] avoid[$];
+    bit [30:0] region;
+    int count;
+    int pair_index;
+    start_test(16);
+    req_ready_percent = 100;
+
+    // walkers off, threshold 1, depth 4
+    write_register(ADDRESS_CONTROL, 16'h0);
+    write_register(ADDRESS_THRESHOLD, 16'h1);
+    write_register(ADDRESS_DEPTH, 16'h4);
+    wait_regions_used = '{0, 0};
+
+    // hammer signatures, probe chain and burst rows in one bank
+    if (!one_bank_strides(strides)) begin
+      fail("bench found no four strides whose steady signatures share a bank");
+      return;
+    end
+    hammer_bank = key_bank(steady_signature(strides[0]), model.banks);
+    avoid = '{12'd0};
+    for (int key = 0; key < 4; key++) begin
+      bit [11:0] signature;
+      hammer_strides[key] = strides[key];
+      hammer_signatures[key] = steady_signature(strides[key]);
+      signature = 12'd0;
+      for (int step = 0; step < 4; step++) begin
+        signature = next_signature(signature, strides[key][9:0]);
+        avoid.push_back(signature);
+      end
+    end
+    if (!plan_chain(0, hammer_bank, avoid)) begin
+      fail($sformatf("bench found no probe chain of %0d signatures for bank %0d", MAX_DEPTH, hammer_bank));
+      return;
+    end
+    for (int step = 0; step < MAX_DEPTH; step++) avoid.push_back(chains[0][step]);
+    avoid.push_back(12'(chain_lead));
+    count = 0;
+    for (int value = 17; value <= 480 && count < 2 * BURST_PAIRS; value++) begin
+      if (key_bank(12'(value), model.banks) != hammer_bank || key_listed(12'(value), avoid)) continue;
+      burst_signatures[count] = 12'(value);
+      avoid.push_back(12'(value));
+      count++;
+    end
+    if (count < 2 * BURST_PAIRS) begin
+      fail($sformatf("bench found no %0d burst rows in bank %0d", 2 * BURST_PAIRS, hammer_bank));
+      return;
+    end
+    note($sformatf("hammer on bank %0d: signatures %h, %h, %h and %h, probe chain %h, %h, %h and %h", hammer_bank,
+                   hammer_signatures[0], hammer_signatures[1], hammer_signatures[2], hammer_signatures[3], chains[0][0],
+                   chains[0][1], chains[0][2], chains[0][3]));
+
+    // chain training, streams and burst regions, walkers off
+    region = wait_region(0, 7'd95);
+    steer(region, 0, chains[0][0], 0);
+    for (int step = 0; step < MAX_DEPTH; step++) offer_port(0, step_word(region, chain_deltas[0][step]));
+    settle();
+
+    // set then clear, and clear then set, for each walker alone and both at one bank
+    pair_index = 0;
+    for (int walkers = 0; walkers < 3; walkers++) begin
+      for (int split = 0; split < 2; split++) begin
+        switch_case(1, walkers, split, pair_index);
+        switch_case(0, walkers, split, pair_index);
+      end
+    end
+    $display("FIGURE walker_wait_max_after_clear %0d", after_clear_worst);
+    $display("FIGURE walker_wait_max_update_first %0d", update_first_worst);
+    note($sformatf("%0d later lookups of probe walks measured", switch_lookups));
+    if (after_clear_worst < 0) fail("no lookup was judged against the bound after a clear");
+    if (update_first_worst <= WALKER_WAIT_LIMIT)
+      fail($sformatf("no lookup waited more than %0d cycles with the bit set", WALKER_WAIT_LIMIT));
+    expect_register(ADDRESS_TRIGGER_DROPS, 0);
+    expect_register(ADDRESS_QUEUE_DROPS, 0);
+    expect_register(ADDRESS_FILTER_HITS, 0);
+    expect_register(ADDRESS_EVENTS0, events_taken[0]);
+    expect_register(ADDRESS_EVENTS1, events_taken[1]);
+    check_counters();
+  endtask
+
+  // TURN CASES WITH THE BIT
+  // TB-10 to TB-12 of the walker turn cases at depth 1. A lookup of St reaches the bank
+  // TURN_REACH_AFTER_EVENT cycles after its event, and a CONTROL write taken by port 0 in case cycle
+  // c is executed in c + 14 unless it is held, which its response shows. Sv of TB-12 is decided in
+  // case cycle TURN_SV_DECISION.
+  localparam int TURN_REACH_AFTER_EVENT = 15;
+  localparam int TURN_SV_DECISION = 19;
+  localparam int TURN_CLEAR_LAST = 29;
+
+  task automatic turn_setup();
+    start_test(16);
+    req_ready_percent = 100;
+    write_register(ADDRESS_CONTROL, 16'h0);
+    write_register(ADDRESS_THRESHOLD, 16'h1);
+    write_register(ADDRESS_DEPTH, 16'h1);
+    wait_regions_used = '{0, 0};
+  endtask
+
+  task automatic turn_tb12(int bank);
+    int cycles[$];
+    int ports[$];
+    int kinds[$];
+    int waits[$];
+    int unsigned start;
+    string name;
+    name = turn_update_first ? "TB-12, set before" : $sformatf("TB-12, set in cycle %0d", turn_switch_cycle);
+    cycles = '{2, 3, 4, 6, 9, 10, 12};
+    ports = '{1, 1, 0, 1, 1, 1, 1};
+    kinds = '{0, 1, TURN_PROBE, 2, 0, 1, 3};
+    turn_case(name, bank, cycles, ports, kinds, waits, start);
+    if (waits.size() != 1 || waits[0] != 0) fail($sformatf("%s on bank %0d: walker wait %p, expected 0", name, bank, waits));
+    if (turn_switch_cycle >= 0) begin
+      int executed;
+      executed = int'(turn_switch_answered - start) - RESPONSE_AFTER_EXECUTION;
+      note($sformatf("%s on bank %0d: the set executed in case cycle %0d", name, bank, executed));
+      if (executed >= TURN_SV_DECISION)
+        fail($sformatf("%s on bank %0d: the set executed in case cycle %0d, not before the decision of Sv in %0d", name,
+                       bank, executed, TURN_SV_DECISION));
+    end
+  endtask
+
+  // One case with the bit set before it and a clear that port 0 takes in case cycle 'clear_cycle'. A
+  // lookup still waiting when the clear is executed in t, or reaching St later, is judged from
+  // max(n, t + 1).
+  task automatic turn_clear_case(string kind, int bank, int cycles[$], int ports[$], int kinds[$], int clear_cycle,
+                                 ref int clear_worst, ref int at_bound);
+    int reach[$];
+    int waits[$];
+    int unsigned start;
+    int executed;
+    int judged;
+    string name;
+    foreach (kinds[index]) if (kinds[index] >= TURN_PROBE) reach.push_back(cycles[index] + TURN_REACH_AFTER_EVENT);
+    turn_update_first = 1;
+    turn_switch_cycle = clear_cycle;
+    turn_switch_data = 16'h1;
+    name = $sformatf("%s, clear in cycle %0d", kind, clear_cycle);
+    turn_case(name, bank, cycles, ports, kinds, waits, start);
+    executed = int'(turn_switch_answered - start) - RESPONSE_AFTER_EXECUTION;
+    judged = 0;
+    foreach (waits[probe]) begin
+      int granted;
+      int from;
+      if (probe >= reach.size()) break;
+      granted = reach[probe] + waits[probe];
+      if (granted <= executed) continue;
+      from = (executed + 1 > reach[probe]) ? executed + 1 : reach[probe];
+      judged++;
+      if (granted - from > clear_worst) clear_worst = granted - from;
+      if (executed + 1 >= reach[probe] && granted - from == WALKER_WAIT_LIMIT) at_bound++;
+      if (granted - from > WALKER_WAIT_LIMIT)
+        fail($sformatf("%s on bank %0d: a walker reached St in %0d and was granted in %0d, bound %0d", name, bank,
+                       reach[probe], granted, from + WALKER_WAIT_LIMIT));
+    end
+    note($sformatf("%s: executed in %0d, St reached in %p, walker waits %p, %0d judged from the clear", name, executed,
+                   reach, waits, judged));
+  endtask
+
+  task automatic update_first_turn_cases();
+    int cycles[$];
+    int ports[$];
+    int kinds[$];
+    int waits[$];
+    int unsigned start;
+    int bank;
+    int set_worst;
+    int clear_worst;
+    int at_bound;
+
+    // TB-12 with the bit set before the case, on every bank
+    turn_setup();
+    turn_update_first = 1;
+    turn_switch_cycle = -1;
+    for (int number = 0; number < model.banks; number++) begin
+      if (!turn_plan(number)) begin
+        fail($sformatf("bench found no walker turn keys in bank %0d", number));
+        continue;
+      end
+      turn_train(number);
+      settle();
+      turn_tb12(number);
+    end
+
+    // TB-12 with a set that port 0 takes in cycle 3, the last cycle it has free before the probe,
+    // so that the set is executed one cycle before the decision of Sv
+    turn_setup();
+    turn_update_first = 0;
+    turn_switch_cycle = 3;
+    turn_switch_data = 16'h3;
+    for (int number = 0; number < model.banks; number++) begin
+      if (!turn_plan(number)) begin
+        fail($sformatf("bench found no walker turn keys in bank %0d", number));
+        continue;
+      end
+      turn_train(number);
+      settle();
+      turn_tb12(number);
+    end
+
+    // TB-10 with the bit set, no bound
+    turn_setup();
+    bank = 11 % model.banks;
+    if (!turn_plan(bank)) begin
+      fail($sformatf("bench found no walker turn keys in bank %0d", bank));
+      return;
+    end
+    turn_train(bank);
+    settle();
+    turn_update_first = 1;
+    turn_switch_cycle = -1;
+    rotation(3, 0, cycles, ports, kinds);
+    add_turn_event(3, 0, TURN_PROBE, cycles, ports, kinds);
+    turn_case("TB-10, bit set", bank, cycles, ports, kinds, waits, start);
+    waits.sort();
+    if (waits.size() != 2) fail($sformatf("TB-10 with the bit set on bank %0d: walker waits %p", bank, waits));
+    set_worst = (waits.size() != 0) ? waits[waits.size() - 1] : -1;
+    if (set_worst > update_first_worst) update_first_worst = set_worst;
+    if (set_worst <= WALKER_WAIT_LIMIT)
+      fail($sformatf("TB-10 with the bit set on bank %0d: walker waits %p, none above %0d", bank, waits, WALKER_WAIT_LIMIT));
+
+    // TB-10 with the bit set and a clear taken in each free cycle of port 0
+    clear_worst = -1;
+    at_bound = 0;
+    for (int cycle = 0; cycle <= TURN_CLEAR_LAST; cycle++)
+      if ((cycle >= ROTATION_EVENTS || cycle % 2 == 1) && cycle != 3)
+        turn_clear_case("TB-10", bank, cycles, ports, kinds, cycle, clear_worst, at_bound);
+
+    // TB-11 with the bit set, walker 1 reaching St in the cycle of the clear or two cycles either side
+    for (int probe = 6; probe < ROTATION_EVENTS; probe += 2) begin
+      cycles.delete();
+      ports.delete();
+      kinds.delete();
+      rotation(4, 2, cycles, ports, kinds);
+      add_turn_event(3, 0, TURN_PROBE, cycles, ports, kinds);
+      add_turn_event(probe, 1, TURN_PROBE, cycles, ports, kinds);
+      for (int cycle = probe - 1; cycle <= probe + 3; cycle += 2)
+        turn_clear_case($sformatf("TB-11, walker 1 in %0d", probe), bank, cycles, ports, kinds, cycle, clear_worst,
+                        at_bound);
+    end
+    turn_update_first = 0;
+    turn_switch_cycle = -1;
+    if (clear_worst > after_clear_worst) after_clear_worst = clear_worst;
+    note($sformatf("turn cases with the bit set: longest wait %0d, longest from a clear %0d", set_worst, clear_worst));
+    note($sformatf("%0d lookups waited exactly %0d cycles from the cycle after a clear", at_bound, WALKER_WAIT_LIMIT));
+    if (at_bound == 0) fail($sformatf("no lookup at St waited %0d cycles from the cycle after a clear", WALKER_WAIT_LIMIT));
+    settle();
+    check_counters();
+  endtask
+
   // MAIN
   initial begin
     model = new();
@@ -3556,6 +4222,8 @@
       "random": test_random();
       "xcheck": test_xcheck();
       "walker_wait": test_walker_wait();
+      "update_first": test_update_first();
+      "update_first_workload": test_update_first_workload();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
