--- a/design.json
+++ b/design.json
@@ -52,7 +52,8 @@
       "+test=stall",
       "+test=single_stream",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=walker_wait"
     ]
   },
   "spec": "doc/specification.rst",
--- a/design_1g.json
+++ b/design_1g.json
@@ -52,7 +52,8 @@
       "+test=stall",
       "+test=single_stream",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=walker_wait"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/needlefish_tb.sv
+++ b/tb/needlefish_tb.sv
@@ -110,6 +110,7 @@
     int unsigned sample;
   } request_record_t;
   request_record_t request_log[$];
+  int unsigned response_samples[$];
 
   // configuration packets
   typedef struct {
@@ -465,6 +466,7 @@
     tag = word[39:32];
     error = word[40];
     data = word[31:0];
+    response_samples.push_back(sample);
     if (!outstanding.exists(tag)) begin
       fail($sformatf("response with tag %h, which no packet is waiting for (data %h)", tag, data));
       return;
@@ -1867,6 +1869,8 @@
 
   // Offers each word so that its port takes it the given number of cycles after the start, or
   // as soon after as the port is ready. The words of one port are listed in cycle order.
+  int unsigned played_at[int];
+
   task automatic play(int cycles[$], int ports[$], bit [47:0] words[$]);
     int unsigned start;
     start = sample + 1;
@@ -1881,6 +1885,7 @@
       if (ports[index] != port) continue;
       while (sample + 1 < start + cycles[index]) drive_point();
       offer_port(port, words[index]);
+      played_at[index] = last_accept_sample[port];
       if (last_accept_sample[port] != start + cycles[index])
         note($sformatf("port %0d took the word of cycle %0d at cycle %0d", port, cycles[index],
                        int'(last_accept_sample[port] - start)));
@@ -2408,6 +2413,41 @@
     settle();
   endtask
 
+  // TEST: QUEUE DEPTH
+  // Run after the stall test in its run. With req_ready held low the queue fills its 32 entries and the word on the
+  // request port, and only then drops: a trained stream that predicts one new page an event, its candidates spaced so
+  // that none waits on an earlier push, leaves exactly 33 requests to send once req_ready rises.
+  task automatic test_queue_depth();
+    bit [30:0] region;
+    bit [31:0] data;
+    int offset;
+    int first;
+    int held;
+    watchdog_limit = 20000;
+    start_test(16);
+    req_ready_percent = 100;
+    region = 31'h000D_0345;
+    for (offset = 0; offset < 60; offset++) send_event(0, make_page(region, offset), 7'd34);
+    settle();
+    first = request_log.size();
+    req_ready_percent = 0;
+    for (int step = 0; step < 60; step++) begin
+      send_event(0, make_page(region, offset), 7'd34);
+      offset++;
+      idle(12);
+    end
+    idle(200);
+    held = request_log.size() - first;
+    if (held != 0) fail($sformatf("%0d requests were taken while req_ready was low", held));
+    settle();
+    held = request_log.size() - first;
+    if (held != 33) fail($sformatf("%0d requests left the stalled queue, not its 32 entries and the word on the port", held));
+    read_register(ADDRESS_QUEUE_DROPS, data);
+    if (data == 0) fail("the full queue dropped no candidate");
+    note($sformatf("%0d requests held through the stall, %0d candidates dropped", held, data));
+    check_counters();
+  endtask
+
   // TEST: STALL
   task automatic test_stall();
     bit [30:0] region;
@@ -2680,6 +2720,887 @@
     check_counters();
   endtask
 
+  // TEST: WALKER WAIT
+  // Walks of depth 4 whose lookups fall in the bank that the hammer updates. The hammer
+  // runs with ENABLE low, and each probe event sits between a write that sets ENABLE and one
+  // that clears it, so the walkers run the probe walks and nothing else. The wait of a later
+  // lookup is its request spacing less STEP_OVERHEAD and LOOKUP_CYCLES. The first lookup's event
+  // to request time less LATENCY_OUTSIDE_LOOKUP and LOOKUP_CYCLES also holds the time the probe
+  // event queued behind the hammer before the update pipes took it, so it is only printed.
+  localparam int WALKER_WAIT_LIMIT = 8;
+  localparam int WALKER_WAIT_MEASURED_MIN = 64;
+  localparam int PROBE_WINDOWS = 14;
+  localparam int PROBE_TIMEOUT = 160;
+  localparam int BURST_PAIRS = 6;
+
+  typedef struct {
+    bit [30:0] region;
+    int port;
+    int window;
+    int chain;
+    bit both;
+    int unsigned taken;
+    bit [39:0] pages[MAX_DEPTH];
+    int unsigned seen[MAX_DEPTH];
+    bit arrived[MAX_DEPTH];
+  } probe_t;
+
+  probe_t probes[$];
+  int probe_of_region[bit [30:0]];
+  int probe_scan = 0;
+  int windows_played = 0;
+  int wait_regions_used[2];
+  int hammer_bank;
+  int hammer_strides[4];
+  bit [11:0] hammer_signatures[4];
+  bit [30:0] stream_pool[2][4][$];
+  bit stream_dry = 0;
+  bit [30:0] burst_pool[$];
+  bit [11:0] burst_signatures[2 * BURST_PAIRS];
+  bit [11:0] chains[2][MAX_DEPTH];
+  int chain_deltas[2][MAX_DEPTH];
+  int chain_links[2];
+  int chain_lead;
+
+  // The second walk leaves the bank between its lookups there, so that it comes back to the bank
+  // beside a walker that the bank served last.
+  bit chain_in_bank[2][MAX_DEPTH] = '{'{1, 1, 1, 1}, '{0, 1, 0, 1}};
+
+  // Port 0 takes regions on region memories 0 and 1 and port 1 on 2 and 3, so that the hammer
+  // never queues at a region memory.
+  function automatic bit [30:0] wait_region(int port, bit [6:0] host);
+    bit [30:0] region;
+    int count;
+    count = wait_regions_used[port];
+    wait_regions_used[port]++;
+    region = 31'h0013_0000 + 31'(4 * (count / 2) + 2 * port + count % 2);
+    steer_host[region] = host;
+    return region;
+  endfunction
+
+  function automatic bit key_listed(bit [11:0] signature, bit [11:0] keys[$]);
+    foreach (keys[index]) if (same_key(signature, keys[index])) return 1;
+    return 0;
+  endfunction
+
+  // Probe chain by small deltas, led onto from a signature in another bank
+  function automatic bit plan_chain(int number, int bank, bit [11:0] avoid[$]);
+    bit [11:0] chain[MAX_DEPTH];
+    for (int target = 16; target < 400; target++) begin
+      if ((key_bank(12'(target), model.banks) == bank) != chain_in_bank[number][0] || key_listed(12'(target), avoid))
+        continue;
+      for (int lead = 1; lead < 8; lead++) begin
+        bit [11:0] used[$];
+        int link;
+        int train_offset;
+        int probe_offset;
+        bit complete;
+        link = target ^ (lead << 3);
+        if (number > 0 && lead != chain_lead) continue;
+        if (key_bank(12'(lead), model.banks) == bank || same_key(12'(lead), 12'(target)) || link <= 0 || link > 440)
+          continue;
+        train_offset = 20 + target;
+        probe_offset = 20 + lead + link;
+        if (train_offset > 511 || probe_offset > 511) continue;
+        used = avoid;
+        used.push_back(12'(lead));
+        used.push_back(12'(target));
+        chain[0] = 12'(target);
+        complete = 1;
+        for (int step = 0; step < MAX_DEPTH && complete; step++) begin
+          complete = 0;
+          for (int magnitude = 1; magnitude <= 48 && !complete; magnitude++) begin
+            for (int sign = 0; sign < 2 && !complete; sign++) begin
+              int delta;
+              bit [11:0] next;
+              delta = sign ? -magnitude : magnitude;
+              if (train_offset + delta < 0 || train_offset + delta > 511 || probe_offset + delta < 0 ||
+                  probe_offset + delta > 511) continue;
+              next = next_signature(chain[step], delta[9:0]);
+              if (step < MAX_DEPTH - 1 && ((key_bank(next, model.banks) == bank) != chain_in_bank[number][step + 1] ||
+                                           key_listed(next, used))) continue;
+              chain_deltas[number][step] = delta;
+              train_offset += delta;
+              probe_offset += delta;
+              if (step < MAX_DEPTH - 1) begin
+                chain[step + 1] = next;
+                used.push_back(next);
+              end
+              complete = 1;
+            end
+          end
+        end
+        if (complete) begin
+          chains[number] = chain;
+          chain_lead = lead;
+          chain_links[number] = link;
+          return 1;
+        end
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic bit [47:0] stream_word(int port, int key);
+    while (stream_pool[port][key].size() != 0) begin
+      bit [30:0] region;
+      int offset;
+      region = stream_pool[port][key][0];
+      offset = steer_offset[region] + hammer_strides[key];
+      if (offset >= 0 && offset <= 511) return step_word(region, hammer_strides[key]);
+      void'(stream_pool[port][key].pop_front());
+    end
+    if (!stream_dry) fail($sformatf("bench ran out of regions on signature %h for port %0d", hammer_signatures[key], port));
+    stream_dry = 1;
+
+    // a region miss, which updates nothing
+    return event_word(make_page(31'h0013_7FFF, 0), 7'd90, 1'b0);
+  endfunction
+
+  // One key in both slots, or two keys that split the pair. The four keys take turns, so that the
+  // write-backs of four rows keep the bank's write buffer full.
+  task automatic hammer_pair(bit split, int index);
+    int keys[2];
+    if (split) begin
+      keys[0] = 2 * (index % 2) + (index / 2) % 2;
+      keys[1] = keys[0] ^ 1;
+    end else begin
+      keys[0] = index % 4;
+      keys[1] = index % 4;
+    end
+    offer_pair(1, stream_word(0, keys[0]), 1, stream_word(1, keys[1]));
+  endtask
+
+  // Distinct rows of the bank from both ports, a read in every cycle
+  task automatic hammer_burst();
+    for (int pair = 0; pair < BURST_PAIRS && burst_pool.size() >= 2; pair++) begin
+      bit [47:0] words[2];
+      for (int port = 0; port < 2; port++) words[port] = step_word(burst_pool.pop_front(), stimulus.range(1, 8));
+      offer_pair(1, words[0], 1, words[1]);
+    end
+  endtask
+
+  function automatic void add_probe(bit [30:0] region, int port, int chain, bit both);
+    probe_t probe;
+    int offset;
+    bit match;
+    probe.region = region;
+    probe.port = port;
+    probe.window = windows_played;
+    probe.chain = chain;
+    probe.both = both;
+    probe.taken = last_accept_sample[port];
+    offset = steer_offset[region];
+    match = last_walk[port].size() == MAX_DEPTH;
+    for (int step = 0; step < MAX_DEPTH; step++) begin
+      offset += chain_deltas[chain][step];
+      probe.pages[step] = make_page(region, offset);
+      probe.seen[step] = 0;
+      probe.arrived[step] = 0;
+      if (match && last_walk[port][step] != probe.pages[step]) match = 0;
+    end
+    if (!match)
+      fail($sformatf("the model walks %p from the probe event of region %h, expected the %0d pages of the chain",
+                     last_walk[port], region, MAX_DEPTH));
+    probe_of_region[region] = probes.size();
+    probes.push_back(probe);
+  endfunction
+
+  // ENABLE is set for the probe events alone. Port 1's slot beside either write stays empty,
+  // because the design lets that event see ENABLE as it was before the write, although the event
+  // follows the write in event order. Two probes go 'spacing' cycles apart, port 0 first when it
+  // is positive.
+  task automatic play_window(bit [30:0] regions[2], int chains_of[2], int spacing);
+    bit [7:0] tag;
+    bit both;
+    tag = allocate_tag();
+    offer_pair(1, packet_word(1'b1, ADDRESS_CONTROL, 16'h1, tag), 0, '0);
+    both = regions[0] != '0 && regions[1] != '0;
+    if (both && spacing == 0) begin
+      offer_pair(1, step_word(regions[0], chain_links[chains_of[0]]), 1, step_word(regions[1], chain_links[chains_of[1]]));
+      add_probe(regions[0], 0, chains_of[0], 1);
+      add_probe(regions[1], 1, chains_of[1], 1);
+    end else begin
+      for (int turn = 0; turn < 2; turn++) begin
+        bit [47:0] word;
+        int port;
+        port = (spacing < 0) ? 1 - turn : turn;
+        if (regions[port] == '0) continue;
+        if (turn == 1 && both) idle(((spacing < 0) ? -spacing : spacing) - 1);
+        word = step_word(regions[port], chain_links[chains_of[port]]);
+        offer_pair(port == 0, word, port == 1, word);
+        add_probe(regions[port], port, chains_of[port], both);
+      end
+    end
+    tag = allocate_tag();
+    offer_pair(1, packet_word(1'b1, ADDRESS_CONTROL, 16'h0, tag), 0, '0);
+    windows_played++;
+  endtask
+
+  function automatic void collect_probe_requests();
+    while (probe_scan < request_log.size()) begin
+      request_record_t record;
+      int index;
+      bit found;
+      record = request_log[probe_scan];
+      probe_scan++;
+      if (!probe_of_region.exists(record.page[39:9])) begin
+        fail($sformatf("request for page %h, which no probe walk predicts", record.page));
+        continue;
+      end
+      index = probe_of_region[record.page[39:9]];
+      found = 0;
+      for (int step = 0; step < MAX_DEPTH; step++) begin
+        if (!found && probes[index].pages[step] == record.page) begin
+          found = 1;
+          if (probes[index].arrived[step]) fail($sformatf("page %h requested twice", record.page));
+          probes[index].arrived[step] = 1;
+          probes[index].seen[step] = record.sample;
+        end
+      end
+      if (!found) fail($sformatf("request for page %h is none of the pages of the probe walk in its region", record.page));
+    end
+  endfunction
+
+  function automatic bit window_done(int window);
+    foreach (probes[index])
+      if (probes[index].window == window)
+        for (int step = 0; step < MAX_DEPTH; step++) if (!probes[index].arrived[step]) return 0;
+    return 1;
+  endfunction
+
+  task automatic walker_wait_phase(bit split, int stream_pairs);
+    bit [30:0] window_regions[$];
+    bit [30:0] regions[2];
+    int chains_of[2];
+    int per_pool;
+    int pair_index;
+    int lead_pairs;
+    int burst_at;
+    int since_window;
+    int window;
+    int unsigned window_sample;
+    bit waiting;
+    int unsigned start_sample;
+    int unsigned start_events[2];
+    int first_probe;
+    int elsewhere;
+    string mode;
+    real rate[2];
+
+    // streams, bursts and probe regions, set up with the walkers off
+    per_pool = (stream_pairs + PROBE_TIMEOUT) / 4 + 8;
+    for (int key = 0; key < 4; key++) begin
+      int stride;
+      int length;
+      stride = hammer_strides[key];
+      length = (stride > 0) ? (471 - 4 * stride) / stride : (470 + 4 * stride) / -stride;
+      for (int port = 0; port < 2; port++) begin
+        stream_pool[port][key].delete();
+        for (int count = 0; count * length < per_pool; count++) begin
+          bit [30:0] region;
+          region = wait_region(port, 7'(90 + key));
+          steer(region, stride, hammer_signatures[key], port);
+          stream_pool[port][key].push_back(region);
+        end
+      end
+    end
+    burst_pool.delete();
+    for (int burst = 0; burst < PROBE_WINDOWS; burst++) begin
+      for (int index = 0; index < 2 * BURST_PAIRS; index++) begin
+        bit [30:0] region;
+        region = wait_region(index % 2, 7'd100);
+        steer(region, 0, burst_signatures[(index + 2 * burst) % (2 * BURST_PAIRS)], index % 2);
+        burst_pool.push_back(region);
+      end
+    end
+    for (int number = 0; number < PROBE_WINDOWS; number++) begin
+      for (int port = 0; port < 2; port++) begin
+        bit [30:0] region;
+        region = '0;
+        if (number % 3 == 2 || number % 3 == port) begin
+          region = wait_region(port, 7'(10 + 2 * number + port));
+          steer(region, 0, 12'(chain_lead), port);
+        end
+        window_regions.push_back(region);
+      end
+    end
+    settle();
+
+    // hammer, with a probe window once the last one's walks are done
+    start_sample = sample;
+    start_events = events_taken;
+    first_probe = probes.size();
+    model.clear_statistics();
+    pair_index = 0;
+    window = 0;
+    window_sample = 0;
+    waiting = 0;
+    lead_pairs = stimulus.range(16, 40);
+    burst_at = -1;
+    since_window = 0;
+    while (!stream_dry && (pair_index < stream_pairs || waiting)) begin
+      collect_probe_requests();
+      if (waiting && (window_done(windows_played - 1) || int'(sample - window_sample) > PROBE_TIMEOUT)) begin
+        waiting = 0;
+        lead_pairs = stimulus.range(16, 40);
+      end
+      if (!waiting && lead_pairs <= 0 && window < PROBE_WINDOWS && pair_index < stream_pairs) begin
+        regions[0] = window_regions[2 * window];
+        regions[1] = window_regions[2 * window + 1];
+        chains_of = '{0, 0};
+        if (regions[0] != '0 && regions[1] != '0) chains_of[(window / 3) % 2] = 1;
+        play_window(regions, chains_of, stimulus.range(-3, 3));
+        window_sample = sample;
+        window++;
+        waiting = 1;
+        burst_at = stimulus.range(4, 40);
+        since_window = 0;
+      end else if (since_window == burst_at) begin
+        hammer_burst();
+        since_window++;
+      end else begin
+        hammer_pair(split, pair_index);
+        pair_index++;
+        since_window++;
+        lead_pairs--;
+      end
+    end
+    for (int port = 0; port < 2; port++)
+      rate[port] = real'(events_taken[port] - start_events[port]) / real'(sample - start_sample);
+    mode = split ? "two keys" : "one key";
+    note($sformatf("hammer with %s a pair: %0d cycles, %0d windows, %0d updates in bank %0d", mode, sample - start_sample,
+                   window, model.bank_updates[hammer_bank], hammer_bank));
+    note($sformatf("hammer with %s a pair: port 0 takes %0.3f events a cycle and port 1 %0.3f", mode, rate[0], rate[1]));
+
+    // only the probe events update another bank
+    elsewhere = 0;
+    for (int bank = 0; bank < model.banks; bank++) if (bank != hammer_bank) elsewhere += model.bank_updates[bank];
+    if (elsewhere != probes.size() - first_probe)
+      fail($sformatf("%0d updates outside bank %0d during the hammer, expected only the %0d probe events", elsewhere,
+                     hammer_bank, probes.size() - first_probe));
+    settle();
+    collect_probe_requests();
+
+    // entries of the bank
+    foreach (hammer_signatures[key]) read_pattern_entry(hammer_signatures[key]);
+    foreach (burst_signatures[index]) read_pattern_entry(burst_signatures[index]);
+    foreach (chains[number, step]) read_pattern_entry(chains[number][step]);
+    read_pattern_entry(12'(chain_lead));
+    settle();
+  endtask
+
+  // A probe's wait is judged only while its walker runs no other walk. A request offered just
+  // after a response, another window's request or the other walker's request from another bank
+  // may have waited in the queue, so the two lookups around it are only bounded. Two lookups at
+  // one bank are granted in different cycles, so their requests never wait for each other.
+  task automatic judge_probes();
+    int owner[int unsigned];
+    int owner_step[int unsigned];
+    int last_probe[2];
+    int worst;
+    int lone_worst;
+    int first_worst;
+    int measured;
+    int bounded;
+    int tally[3];
+    worst = -1;
+    lone_worst = -1;
+    first_worst = -1;
+    measured = 0;
+    bounded = 0;
+    tally = '{0, 0, 0};
+
+    // request port owners
+    foreach (request_log[index]) begin
+      bit [30:0] region;
+      int unsigned cycle;
+      region = request_log[index].page[39:9];
+      cycle = request_log[index].sample;
+      owner[cycle] = -1;
+      if (probe_of_region.exists(region)) begin
+        owner[cycle] = probe_of_region[region];
+        for (int step = 0; step < MAX_DEPTH; step++)
+          if (probes[owner[cycle]].pages[step] == request_log[index].page) owner_step[cycle] = step;
+      end
+    end
+    foreach (response_samples[index]) owner[response_samples[index]] = -1;
+
+    // waits
+    last_probe = '{-1, -1};
+    foreach (probes[index]) begin
+      probe_t probe;
+      int waits[MAX_DEPTH];
+      int held[MAX_DEPTH];
+      bit complete;
+      bit free;
+      string line;
+      string cycles;
+      string beside;
+      string busy;
+      probe = probes[index];
+      complete = 1;
+      for (int step = 0; step < MAX_DEPTH; step++) if (!probe.arrived[step]) complete = 0;
+      free = 1;
+      if (last_probe[probe.port] >= 0) begin
+        probe_t previous;
+        previous = probes[last_probe[probe.port]];
+        if (!previous.arrived[MAX_DEPTH - 1] || previous.seen[MAX_DEPTH - 1] > probe.taken) free = 0;
+      end
+      last_probe[probe.port] = index;
+      if (!complete) begin
+        for (int step = 0; step < MAX_DEPTH; step++)
+          if (!probe.arrived[step])
+            fail($sformatf("window %0d: walker %0d never requested page %h, step %0d of its probe walk", probe.window,
+                           probe.port, probe.pages[step], step + 1));
+        continue;
+      end
+      if (int'(probe.seen[MAX_DEPTH - 1] - probe.taken) > PROBE_TIMEOUT)
+        fail($sformatf("window %0d: the probe walk of walker %0d ended %0d cycles after its event, beyond %0d", probe.window,
+                       probe.port, int'(probe.seen[MAX_DEPTH - 1] - probe.taken), PROBE_TIMEOUT));
+      for (int step = 0; step < MAX_DEPTH; step++) begin
+        int unsigned cycle;
+        bit apart;
+        held[step] = 0;
+        cycle = probe.seen[step] - 1;
+        apart = 1;
+        if (owner.exists(cycle) && owner[cycle] >= 0) begin
+          probe_t other;
+          other = probes[owner[cycle]];
+          apart = other.window != probe.window || key_bank(chains[other.chain][owner_step[cycle]], model.banks) !=
+                                                  key_bank(chains[probe.chain][step], model.banks);
+        end
+        if (owner.exists(cycle) && apart) begin
+          while (owner.exists(cycle)) begin
+            held[step]++;
+            cycle--;
+          end
+        end
+        if (step == 0) waits[step] = int'(probe.seen[0] - probe.taken) - LATENCY_OUTSIDE_LOOKUP - LOOKUP_CYCLES;
+        else waits[step] = int'(probe.seen[step] - probe.seen[step - 1]) - LOOKUP_CYCLES - STEP_OVERHEAD;
+      end
+      line = "";
+      cycles = $sformatf("event at cycle %0d, requests at", probe.taken);
+      for (int step = 0; step < MAX_DEPTH; step++) begin
+        line = {line, $sformatf(" %0d", waits[step])};
+        cycles = {cycles, $sformatf(" %0d", probe.seen[step])};
+        if (!free) continue;
+        if (step == 0) begin
+          if (waits[step] > first_worst) first_worst = waits[step];
+          if (waits[step] + held[step] < 0)
+            fail($sformatf("window %0d: walker %0d requested %0d cycles sooner after its event than without contention",
+                           probe.window, probe.port, -waits[step] - held[step]));
+        end else if (held[step] == 0 && held[step - 1] == 0) begin
+          measured++;
+          if (waits[step] > worst) worst = waits[step];
+          if (!probe.both && waits[step] > lone_worst) lone_worst = waits[step];
+          if (waits[step] < 0)
+            fail($sformatf("window %0d: lookup %0d of walker %0d took %0d cycles less than without contention", probe.window,
+                           step + 1, probe.port, -waits[step]));
+          else if (waits[step] > WALKER_WAIT_LIMIT)
+            fail($sformatf("window %0d: lookup %0d of walker %0d waited %0d cycles at bank %0d, above %0d", probe.window,
+                           step + 1, probe.port, waits[step], key_bank(chains[probe.chain][step], model.banks),
+                           WALKER_WAIT_LIMIT));
+          else tally[(waits[step] + 3) / 4]++;
+        end else begin
+          bounded++;
+          if (waits[step] + held[step - 1] < 0)
+            fail($sformatf("window %0d: lookup %0d of walker %0d took at least %0d cycles less than without contention",
+                           probe.window, step + 1, probe.port, -waits[step] - held[step - 1]));
+          if (waits[step] - held[step] > WALKER_WAIT_LIMIT)
+            fail($sformatf("window %0d: lookup %0d of walker %0d waited at least %0d cycles at bank %0d, above %0d",
+                           probe.window, step + 1, probe.port, waits[step] - held[step],
+                           key_bank(chains[probe.chain][step], model.banks), WALKER_WAIT_LIMIT));
+        end
+      end
+      beside = probe.both ? " beside the other" : "";
+      busy = free ? "" : " (walker busy before, not judged)";
+      note($sformatf("window %0d, walker %0d%s, chain %0d: waits%s (%s)%s", probe.window, probe.port, beside, probe.chain,
+                     line, cycles, busy));
+    end
+
+    // figures
+    $display("FIGURE walker_wait_max %0d", worst);
+    note($sformatf("%0d later lookups measured: %0d waited 0 cycles, %0d 1 to 4 and %0d 5 to %0d, %0d more only bounded",
+                   measured, tally[0], tally[1], tally[2], WALKER_WAIT_LIMIT, bounded));
+    note($sformatf("worst wait of a walker alone at the bank %0d cycles", lone_worst));
+    note($sformatf("first lookups: event to request at most %0d cycles beyond %0d, hold in the update pipes included",
+                   first_worst, LATENCY_OUTSIDE_LOOKUP + LOOKUP_CYCLES));
+    if (measured < WALKER_WAIT_MEASURED_MIN)
+      fail($sformatf("%0d lookups measured, expected at least %0d", measured, WALKER_WAIT_MEASURED_MIN));
+  endtask
+
+  // LONE WALKER AT A BURST
+  // Walker 1 walks a chain that stays in the bank while port 0 sends distinct rows of the same
+  // bank, a read in every cycle and a new row in every write-back. The buffer is full while the
+  // walker waits there, so admission must hold back every read that would meet a write-back into
+  // a full buffer, and every write-back must reach the table. The debug reads compare each row
+  // with the model.
+  localparam int LONE_BURST_EVENTS = 14;
+
+  task automatic lone_walker_burst(int bank);
+    bit [11:0] avoid[$];
+    bit [11:0] rows[$];
+    bit [30:0] train;
+    bit [30:0] probe;
+    bit [30:0] burst[LONE_BURST_EVENTS];
+    bit [7:0] tag;
+    avoid = '{12'd0};
+    if (!plan_chain(0, bank, avoid)) begin
+      fail($sformatf("bench found no probe chain in bank %0d", bank));
+      return;
+    end
+    for (int step = 0; step < MAX_DEPTH; step++) avoid.push_back(chains[0][step]);
+    avoid.push_back(12'(chain_lead));
+    for (int value = 17; value <= 480 && rows.size() < LONE_BURST_EVENTS; value++)
+      if (key_bank(12'(value), model.banks) == bank && !key_listed(12'(value), avoid) && !key_listed(12'(value), rows))
+        rows.push_back(12'(value));
+    if (rows.size() < LONE_BURST_EVENTS) begin
+      fail($sformatf("bench found no %0d burst rows in bank %0d", LONE_BURST_EVENTS, bank));
+      return;
+    end
+
+    // chain training and steering, walkers off
+    train = wait_region(0, 7'd95);
+    steer(train, 0, chains[0][0], 0);
+    for (int step = 0; step < MAX_DEPTH; step++) offer_port(0, step_word(train, chain_deltas[0][step]));
+    probe = wait_region(1, 7'd11);
+    steer(probe, 0, 12'(chain_lead), 1);
+    foreach (burst[index]) begin
+      burst[index] = wait_region(index % 2, 7'd100);
+      steer(burst[index], 0, rows[index], index % 2);
+    end
+    settle();
+
+    // probe event, then the burst
+    tag = allocate_tag();
+    offer_pair(1, packet_word(1'b1, ADDRESS_CONTROL, 16'h1, tag), 0, '0);
+    offer_pair(0, '0, 1, step_word(probe, chain_links[0]));
+    tag = allocate_tag();
+    offer_pair(1, packet_word(1'b1, ADDRESS_CONTROL, 16'h0, tag), 0, '0);
+    for (int index = 0; index < LONE_BURST_EVENTS; index += 2)
+      offer_pair(1, step_word(burst[index], 1 + index % 7), 1, step_word(burst[index + 1], 2 + index % 5));
+    settle();
+    foreach (rows[index]) read_pattern_entry(rows[index]);
+    foreach (chains[0][step]) read_pattern_entry(chains[0][step]);
+  endtask
+
+
+  // WALKER TURN CASES
+  // Cases TB-10 to TB-12 of Update ordering models, Walker turn counterexamples. Sa, Sb, Sc and
+  // Sv are rows of one bank, and St is a fifth row there, trained with delta 2 and never updated
+  // during a case. A hammer event updates its key from a region primed onto it, with a delta
+  // whose new signature leaves the bank for an empty entry, so its walk requests nothing. A probe
+  // event takes a region primed onto a lead row of another bank to St, so its walk of depth 1
+  // makes one lookup of St,
+  // and its request comes LATENCY_OUTSIDE_LOOKUP + LOOKUP_CYCLES + W cycles after the event.
+  localparam int ROTATION_EVENTS = 24;
+  localparam int TURN_PROBE = 4;
+  localparam int TURN_LOUD = 5;
+  localparam int TURN_STEP = 2;
+
+  bit [11:0] turn_keys[4];
+  bit [11:0] turn_target;
+  int turn_loud_delta;
+  bit [11:0] turn_lead;
+  int turn_lead_delta;
+  int turn_read_latency[MAX_BANKS];
+
+  // The loud event of TB-10 updates Sa and gives its region the new signature St, so Sa is
+  // chosen to reach St by one delta.
+  function automatic bit turn_plan(int bank);
+    int count;
+    turn_target = '0;
+    for (int value = 17; value <= 480 && turn_target == '0; value++)
+      if (key_bank(12'(value), model.banks) == bank && !same_key(12'(value), 12'd0) && model.pattern_entry(12'(value)) == '0)
+        turn_target = 12'(value);
+    if (turn_target == '0) return 0;
+    turn_lead = '0;
+    for (int value = 1; value < 128 && turn_lead == '0; value++) begin
+      bit [11:0] bits;
+      int delta;
+      bits = {value[8:0], 3'b000} ^ turn_target;
+      delta = int'($signed(bits[9:0]));
+      if (key_bank(12'(value), model.banks) == bank || bits[11:10] != 2'b00 || delta == 0 || 20 + value + delta < 0 ||
+          20 + value + delta > 511) continue;
+      turn_lead = 12'(value);
+      turn_lead_delta = delta;
+    end
+    if (turn_lead == '0) return 0;
+    count = 0;
+    for (int value = 17; value <= 480 && count < 4; value++) begin
+      bit shared;
+      if (key_bank(12'(value), model.banks) != bank || same_key(12'(value), turn_target)) continue;
+      shared = 0;
+      for (int index = 0; index < count; index++) if (same_key(turn_keys[index], 12'(value))) shared = 1;
+      if (shared) continue;
+      if (count == 0) begin
+        bit [11:0] bits;
+        int delta;
+        bits = {value[8:0], 3'b000} ^ turn_target;
+        if (bits[11:10] != 2'b00) continue;
+        delta = int'($signed(bits[9:0]));
+        if (delta == 0 || 20 + value + delta < 0 || 20 + value + delta > 511) continue;
+        turn_loud_delta = delta;
+      end
+      turn_keys[count] = 12'(value);
+      count++;
+    end
+    return count == 4;
+  endfunction
+
+  function automatic int away_delta(bit [11:0] key, bit [30:0] region, int bank);
+    for (int magnitude = 1; magnitude < 120; magnitude++) begin
+      for (int sign = 0; sign < 2; sign++) begin
+        int delta;
+        int offset;
+        bit [11:0] next;
+        bit [63:0] entry;
+        bit used;
+        delta = sign ? -magnitude : magnitude;
+        offset = steer_offset[region] + delta;
+        if (offset < 0 || offset > 511) continue;
+        next = next_signature(key, delta[9:0]);
+        if (key_bank(next, model.banks) == bank || same_key(next, 12'd0)) continue;
+        entry = model.pattern_entry(next);
+        used = 0;
+        for (int way = 0; way < WAYS; way++) if (way_count(entry, way) != 0) used = 1;
+        if (!used) return delta;
+      end
+    end
+    fail($sformatf("bench found no delta that takes signature %h out of bank %0d", key, bank));
+    return 1;
+  endfunction
+
+  // Kinds 0 to 3 are hammer events on Sa to Sv. The waits come back in list order of the probes.
+  task automatic turn_case(string name, int bank, int cycles[$], int ports[$], int kinds[$], output int waits[$],
+                           output int unsigned start);
+    bit [30:0] regions[$];
+    bit [47:0] words[$];
+    bit [39:0] pages[$];
+    int probe_index[$];
+    bit [7:0] tag;
+
+    // regions, walkers off
+    foreach (kinds[index]) begin
+      bit [30:0] region;
+      region = wait_region(ports[index], 7'(40 + index % 16));
+      if (kinds[index] == TURN_PROBE) steer(region, 0, turn_lead, ports[index]);
+      else steer(region, 0, turn_keys[(kinds[index] == TURN_LOUD) ? 0 : kinds[index]], ports[index]);
+      regions.push_back(region);
+    end
+    settle();
+    write_register(ADDRESS_CONTROL, 16'h1);
+
+    // case
+    foreach (kinds[index]) begin
+      case (kinds[index])
+        TURN_PROBE: words.push_back(step_word(regions[index], turn_lead_delta));
+        TURN_LOUD: words.push_back(step_word(regions[index], turn_loud_delta));
+        default: words.push_back(step_word(regions[index], away_delta(turn_keys[kinds[index]], regions[index], bank)));
+      endcase
+      if (kinds[index] >= TURN_PROBE) begin
+        pages.push_back(make_page(regions[index], steer_offset[regions[index]] + TURN_STEP));
+        probe_index.push_back(index);
+      end
+    end
+    request_log.delete();
+    played_at.delete();
+    start = sample + 1;
+    play(cycles, ports, words);
+
+    // debug read of St just behind the case
+    send_packet(1'b0, pattern_debug_address(bank, key_row(turn_target), 1'b0), 16'h0, tag);
+    while (!responses.exists(tag)) drive_point();
+    turn_read_latency[bank] = int'(response_samples[response_samples.size() - 1] - start);
+    settle();
+    write_register(ADDRESS_CONTROL, 16'h0);
+
+    // waits
+    waits.delete();
+    foreach (pages[probe]) begin
+      int wait_cycles;
+      wait_cycles = -1000;
+      foreach (request_log[index])
+        if (request_log[index].page == pages[probe])
+          wait_cycles = int'(request_log[index].sample - played_at[probe_index[probe]]) - LATENCY_OUTSIDE_LOOKUP -
+                        LOOKUP_CYCLES;
+      if (wait_cycles == -1000) fail($sformatf("%s on bank %0d: probe %0d made no request for page %h", name, bank, probe,
+                                               pages[probe]));
+      waits.push_back(wait_cycles);
+    end
+    if (request_log.size() != pages.size())
+      fail($sformatf("%s on bank %0d: %0d requests, expected %0d", name, bank, request_log.size(), pages.size()));
+    note($sformatf("%s on bank %0d: waits %p, St read back %0d cycles after the start", name, bank, waits,
+                   turn_read_latency[bank]));
+    foreach (turn_keys[key]) read_pattern_entry(turn_keys[key]);
+    read_pattern_entry(turn_target);
+    settle();
+  endtask
+
+  task automatic turn_train(int bank);
+    bit [30:0] region;
+    region = wait_region(0, 7'd39);
+    send_event(0, make_page(region, 20), steer_host[region]);
+    send_event(0, make_page(region, 20 + int'(turn_target)), steer_host[region]);
+    send_event(0, make_page(region, 20 + int'(turn_target) + TURN_STEP), steer_host[region]);
+  endtask
+
+  // Rotation of hammer events on Sa, Sb and Sc, one a cycle, on port 0 in even cycles
+  task automatic rotation(int loud, int shift, ref int cycles[$], ref int ports[$], ref int kinds[$]);
+    for (int index = 0; index < ROTATION_EVENTS; index++) begin
+      cycles.push_back(index);
+      ports.push_back(index % 2);
+      kinds.push_back((index == loud) ? TURN_LOUD : (index + shift) % 3);
+    end
+  endtask
+
+  // Keeps the lists in cycle order, which play needs on each port
+  task automatic add_turn_event(int cycle, int port, int kind, ref int cycles[$], ref int ports[$],
+                                ref int kinds[$]);
+    int position;
+    position = cycles.size();
+    while (position > 0 && cycles[position - 1] > cycle) position--;
+    cycles.insert(position, cycle);
+    ports.insert(position, port);
+    kinds.insert(position, kind);
+  endtask
+
+  task automatic turn_cases(int bank, bit all_cases);
+    int cycles[$];
+    int ports[$];
+    int kinds[$];
+    int waits[$];
+    int unsigned start;
+    if (!turn_plan(bank)) begin
+      fail($sformatf("bench found no walker turn keys in bank %0d", bank));
+      return;
+    end
+    turn_train(bank);
+    settle();
+
+    if (all_cases) begin
+      // TB-10, both walkers look up St in cycle 18
+      rotation(3, 0, cycles, ports, kinds);
+      add_turn_event(3, 0, TURN_PROBE, cycles, ports, kinds);
+      turn_case("TB-10", bank, cycles, ports, kinds, waits, start);
+      waits.sort();
+      if (waits.size() != 2 || waits[0] != 0 || waits[1] != 8)
+        fail($sformatf("TB-10 on bank %0d: walker waits %p, expected 0 and 8", bank, waits));
+
+      // TB-11, walker 0 at cycles 18 and 19, walker 1 at 23
+      // A second lookup of walker 0 from a probe of its own is dropped for want of a context,
+      // because the hammer triggers of port 0 hold the other three. The loud event of cycle 4
+      // takes that place instead. Walker 1 then arrives with fewer losses behind it than the case
+      // states, so its wait is only bounded by the rule.
+      cycles.delete();
+      ports.delete();
+      kinds.delete();
+      rotation(4, 2, cycles, ports, kinds);
+      add_turn_event(3, 0, TURN_PROBE, cycles, ports, kinds);
+      add_turn_event(8, 1, TURN_PROBE, cycles, ports, kinds);
+      turn_case("TB-11", bank, cycles, ports, kinds, waits, start);
+      if (waits.size() != 3 || waits[0] != 0 || waits[1] != 8 || waits[2] > WALKER_WAIT_LIMIT)
+        fail($sformatf("TB-11 on bank %0d: walker waits %p, expected 0, 8 and at most %0d", bank, waits,
+                       WALKER_WAIT_LIMIT));
+    end
+
+    // TB-12, Sv must be held while Sc writes back into the full buffer
+    cycles = '{2, 3, 4, 6, 9, 10, 12};
+    ports = '{1, 1, 0, 1, 1, 1, 1};
+    kinds = '{0, 1, TURN_PROBE, 2, 0, 1, 3};
+    turn_case("TB-12", bank, cycles, ports, kinds, waits, start);
+    if (waits.size() != 1 || waits[0] != 0) fail($sformatf("TB-12 on bank %0d: walker wait %p, expected 0", bank, waits));
+  endtask
+
+  task automatic test_walker_wait();
+    int strides[4];
+    bit [11:0] avoid[$];
+    bit [30:0] region;
+    int count;
+    watchdog_limit = 30000;
+    start_test(16);
+    req_ready_percent = 100;
+
+    // walkers off, threshold 1, depth 4
+    write_register(ADDRESS_CONTROL, 16'h0);
+    write_register(ADDRESS_THRESHOLD, 16'h1);
+    write_register(ADDRESS_DEPTH, 16'h4);
+    wait_regions_used = '{0, 0};
+
+    // hammer signatures, probe chain and burst rows, all in one bank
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
+    for (int number = 0; number < 2; number++) begin
+      if (!plan_chain(number, hammer_bank, avoid)) begin
+        fail($sformatf("bench found no probe chain %0d of %0d signatures for bank %0d", number, MAX_DEPTH, hammer_bank));
+        return;
+      end
+      for (int step = 0; step < MAX_DEPTH; step++) avoid.push_back(chains[number][step]);
+      avoid.push_back(12'(chain_lead));
+    end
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
+    note($sformatf("hammer on bank %0d: strides %0d, %0d, %0d and %0d, signatures %h, %h, %h and %h", hammer_bank,
+                   strides[0], strides[1], strides[2], strides[3], hammer_signatures[0], hammer_signatures[1],
+                   hammer_signatures[2], hammer_signatures[3]));
+    foreach (chains[number])
+      note($sformatf("probe chain %0d: %h, %h, %h and %h by deltas %0d, %0d, %0d and %0d, led from %h by %0d", number,
+                     chains[number][0], chains[number][1], chains[number][2], chains[number][3], chain_deltas[number][0],
+                     chain_deltas[number][1], chain_deltas[number][2], chain_deltas[number][3], 12'(chain_lead),
+                     chain_links[number]));
+
+    // probe chains, trained with the walkers off
+    foreach (chains[number]) begin
+      region = wait_region(0, 7'd95);
+      steer(region, 0, chains[number][0], 0);
+      for (int step = 0; step < MAX_DEPTH; step++) offer_port(0, step_word(region, chain_deltas[number][step]));
+    end
+    settle();
+
+    // hammer phases, one key and two keys a pair
+    request_log.delete();
+    probe_scan = 0;
+    walker_wait_phase(0, 1200);
+    walker_wait_phase(1, 600);
+    judge_probes();
+    expect_register(ADDRESS_TRIGGER_DROPS, 0);
+    expect_register(ADDRESS_QUEUE_DROPS, 0);
+    expect_register(ADDRESS_FILTER_HITS, 0);
+    for (int bank = 0; bank < model.banks; bank++) lone_walker_burst(bank);
+    settle();
+
+    // walker turn cases, depth 1
+    write_register(ADDRESS_DEPTH, 16'h1);
+    turn_cases(11 % model.banks, 1);
+    for (int bank = 0; bank < model.banks; bank++) if (bank != 11 % model.banks) turn_cases(bank, 0);
+    settle();
+    check_counters();
+  endtask
+
   // MAIN
   initial begin
     model = new();
@@ -2700,10 +3621,14 @@
       "reset": test_reset();
       "ordering": test_ordering();
       "conflict": test_conflict();
-      "stall": test_stall();
+      "stall": begin
+        test_stall();
+        test_queue_depth();
+      end
       "single_stream": test_single_stream();
       "random": test_random();
       "xcheck": test_xcheck();
+      "walker_wait": test_walker_wait();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
