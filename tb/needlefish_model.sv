`timescale 1ns/1ps

package needlefish_model_pkg;

  // SIZES
  localparam int REGIONS = 512;
  localparam int ROWS = 256;
  localparam int MAX_BANKS = 16;
  localparam int WAYS = 4;
  localparam int MAX_DEPTH = 4;
  localparam bit [6:0] CONFIG_HOST = 7'd127;

  // REGISTER MAP
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam bit [15:0] ADDRESS_THRESHOLD = 16'h0001;
  localparam bit [15:0] ADDRESS_DEPTH = 16'h0002;
  localparam bit [15:0] ADDRESS_ID = 16'h0003;
  localparam bit [15:0] ADDRESS_EVENTS0 = 16'h0010;
  localparam bit [15:0] ADDRESS_EVENTS1 = 16'h0011;
  localparam bit [15:0] ADDRESS_REQUESTS = 16'h0012;
  localparam bit [15:0] ADDRESS_TRIGGER_DROPS = 16'h0013;
  localparam bit [15:0] ADDRESS_QUEUE_DROPS = 16'h0014;
  localparam bit [15:0] ADDRESS_FILTER_HITS = 16'h0015;
  localparam bit [15:0] REGION_DEBUG_BASE = 16'h4000;
  localparam bit [15:0] PATTERN_DEBUG_BASE = 16'h8000;

  localparam bit [31:0] RESET_CONTROL = 32'h0000_0001;
  localparam bit [31:0] RESET_THRESHOLD = 32'h0000_0004;
  localparam bit [31:0] RESET_DEPTH = 32'h0000_0004;

  // RESPONSE KINDS
  // Counters count where their events happen, not in event order, so the model leaves their
  // values to the testbench, which bounds them from what it saw at the ports.
  typedef enum int {
    RESPONSE_EXACT,
    RESPONSE_ERROR_ANY_DATA,
    RESPONSE_ID_PROBE,
    RESPONSE_COUNTER,
    RESPONSE_COUNTER_CLEAR
  } response_kind_t;

  localparam int COUNTERS = 6;   // EVENTS0 to FILTER_HITS, by address less ADDRESS_EVENTS0

  typedef struct {
    response_kind_t kind;
    bit [31:0] rdata;
    bit error;
    int counter;
  } response_t;

  typedef bit [39:0] page_list_t[$];

  // WORDS
  function automatic bit [47:0] event_word(bit [39:0] page, bit [6:0] host, bit hit);
    return {host, hit, page};
  endfunction

  function automatic bit [47:0] packet_word(bit write, bit [15:0] address, bit [15:0] wdata,
                                            bit [7:0] tag);
    return {CONFIG_HOST, write, tag, address, wdata};
  endfunction

  function automatic bit [39:0] make_page(bit [30:0] region, int offset);
    return {region, offset[8:0]};
  endfunction

  function automatic bit [15:0] region_debug_address(bit [8:0] index, bit half);
    return REGION_DEBUG_BASE | {6'd0, index, half};
  endfunction

  function automatic bit [15:0] pattern_debug_address(int bank, bit [7:0] row, bit half);
    bit [3:0] bank_bits;
    bank_bits = bank[3:0];
    return PATTERN_DEBUG_BASE | {3'd0, bank_bits, row, half};
  endfunction

  // SIGNATURES AND KEYS
  function automatic bit [11:0] next_signature(bit [11:0] signature, bit [9:0] delta);
    return {signature[8:0], 3'b000} ^ {2'b00, delta};
  endfunction

  function automatic int key_bank(bit [11:0] signature, int banks);
    int folded;
    folded = int'(signature[3:0] ^ signature[11:8]);
    return (banks > 0) ? folded % banks : folded;
  endfunction

  function automatic bit [7:0] key_row(bit [11:0] signature);
    return signature[11:4];
  endfunction

  // Signature of a region after four or more equal deltas
  function automatic bit [11:0] steady_signature(int delta);
    bit [11:0] signature;
    bit [9:0] delta_bits;
    delta_bits = delta[9:0];
    signature = 12'd0;
    for (int step = 0; step < 4; step++) signature = next_signature(signature, delta_bits);
    return signature;
  endfunction

  function automatic int signed_delta(bit [9:0] delta_bits);
    return delta_bits[9] ? int'(delta_bits) - 1024 : int'(delta_bits);
  endfunction

  // PATTERN ENTRY FIELDS
  function automatic bit [9:0] way_delta(bit [63:0] entry, int way);
    return entry[14*way +: 10];
  endfunction

  function automatic bit [3:0] way_count(bit [63:0] entry, int way);
    return entry[14*way+10 +: 4];
  endfunction

  function automatic bit [63:0] set_way(bit [63:0] entry, int way, bit [9:0] delta, bit [3:0] count);
    bit [63:0] result;
    result = entry;
    result[14*way +: 10] = delta;
    result[14*way+10 +: 4] = count;
    return result;
  endfunction

  function automatic int best_way(bit [63:0] entry);
    int best;
    best = 0;
    for (int way = 1; way < WAYS; way++) if (way_count(entry, way) > way_count(entry, best)) best = way;
    return best;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // Own generator, so that both simulators and every start state see the same stimulus.
  class random_source;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // REFERENCE MODEL
  // Tables and registers as seen at the ports, applied one word at a time in event order.
  class needlefish_model;
    int banks;
    bit [63:0] regions[REGIONS];
    bit [63:0] patterns[MAX_BANKS][ROWS];
    bit enable;
    bit [3:0] threshold;
    bit [2:0] depth;
    int unsigned bank_updates[MAX_BANKS];
    int unsigned updates;
    bit touched[MAX_BANKS][ROWS];

    // trigger of the last applied event
    bit trigger_valid;
    bit [11:0] trigger_signature;
    bit [39:0] trigger_page;
    bit [11:0] update_signature;

    function new();
      banks = 0;
      reset();
    endfunction

    function void reset();
      foreach (regions[index]) regions[index] = '0;
      foreach (patterns[bank, row]) patterns[bank][row] = '0;
      foreach (touched[bank, row]) touched[bank][row] = 0;
      enable = RESET_CONTROL[0];
      threshold = RESET_THRESHOLD[3:0];
      depth = RESET_DEPTH[2:0];
      updates = 0;
      clear_statistics();
      trigger_valid = 0;
    endfunction

    function void clear_statistics();
      foreach (bank_updates[bank]) bank_updates[bank] = 0;
    endfunction

    function bit [31:0] id_value();
      bit [7:0] bank_count;
      bank_count = banks[7:0];
      return {16'h4E46, bank_count, 8'h01};
    endfunction

    function bit [63:0] pattern_entry(bit [11:0] signature);
      return patterns[key_bank(signature, banks)][key_row(signature)];
    endfunction

    function bit [63:0] region_entry(bit [39:0] page);
      return regions[page[17:9]];
    endfunction

    // Candidate pages of a walk from (signature, page) on the present table
    function page_list_t walk(bit [11:0] signature, bit [39:0] page);
      page_list_t pages;
      bit [11:0] current;
      int offset;
      int steps;
      int least;
      steps = (depth > MAX_DEPTH) ? MAX_DEPTH : int'(depth);
      least = (threshold == 0) ? 1 : int'(threshold);
      current = signature;
      offset = int'(page[8:0]);
      pages = {};
      if (!enable) return pages;
      for (int step = 0; step < steps; step++) begin
        bit [63:0] entry;
        int way;
        int delta;
        entry = pattern_entry(current);
        way = best_way(entry);
        if (int'(way_count(entry, way)) < least) break;
        delta = signed_delta(way_delta(entry, way));
        if (offset + delta < 0 || offset + delta > 511) break;
        offset = offset + delta;
        pages.push_back({page[39:9], offset[8:0]});
        current = next_signature(current, way_delta(entry, way));
      end
      return pages;
    endfunction

    function void update_pattern(bit [11:0] signature, bit [9:0] delta);
      bit [63:0] entry;
      int bank;
      int row;
      int match;
      int victim;
      bank = key_bank(signature, banks);
      row = int'(key_row(signature));
      entry = patterns[bank][row];
      match = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (match < 0 && way_count(entry, way) != 0 && way_delta(entry, way) == delta) match = way;
      end
      if (match >= 0) begin
        if (way_count(entry, match) == 4'd15) begin
          for (int way = 0; way < WAYS; way++) entry = set_way(entry, way, way_delta(entry, way), way_count(entry, way) >> 1);
        end
        entry = set_way(entry, match, delta, way_count(entry, match) + 4'd1);
      end else begin
        victim = 0;
        for (int way = 1; way < WAYS; way++) if (way_count(entry, way) < way_count(entry, victim)) victim = way;
        entry = set_way(entry, victim, delta, 4'd1);
      end
      patterns[bank][row] = entry;
      touched[bank][row] = 1;
      bank_updates[bank]++;
      updates++;
    endfunction

    // One event word; port 1 words with the reserved host are dropped here
    function void apply_event(int port, bit [47:0] word);
      bit [39:0] page;
      bit [63:0] entry;
      bit [8:0] index;
      bit [8:0] offset;
      bit [8:0] last_offset;
      bit [11:0] signature;
      bit [11:0] next;
      int delta;
      trigger_valid = 0;
      if (word[47:41] == CONFIG_HOST) return;
      page = word[39:0];
      index = page[17:9];
      offset = page[8:0];
      entry = regions[index];

      // region miss
      if (!entry[0] || entry[22:1] != page[39:18]) begin
        regions[index] = {20'd0, 12'd0, offset, page[39:18], 1'b1};
        return;
      end

      // delta and pattern update
      last_offset = entry[31:23];
      signature = entry[43:32];
      delta = int'(offset) - int'(last_offset);
      if (delta == 0) return;
      next = next_signature(signature, delta[9:0]);
      regions[index] = {20'd0, next, offset, entry[22:0]};
      update_pattern(signature, delta[9:0]);
      update_signature = signature;
      trigger_valid = 1;
      trigger_signature = next;
      trigger_page = page;
    endfunction

    function response_t apply_packet(bit [47:0] word);
      response_t response;
      bit write;
      bit [15:0] address;
      bit [15:0] wdata;
      write = word[40];
      address = word[31:16];
      wdata = word[15:0];
      response.kind = RESPONSE_EXACT;
      response.rdata = 0;
      response.error = 0;
      response.counter = -1;
      trigger_valid = 0;

      case (address)
        ADDRESS_CONTROL: begin
          if (write) enable = wdata[0];
          response.rdata = {31'd0, enable};
        end
        ADDRESS_THRESHOLD: begin
          if (write) threshold = wdata[3:0];
          response.rdata = {28'd0, threshold};
        end
        ADDRESS_DEPTH: begin
          if (write) depth = wdata[2:0];
          response.rdata = {29'd0, depth};
        end
        ADDRESS_ID: begin
          response.error = write;
          if (banks == 0) response.kind = RESPONSE_ID_PROBE;
          else response.rdata = id_value();
        end
        ADDRESS_EVENTS0, ADDRESS_EVENTS1, ADDRESS_REQUESTS, ADDRESS_TRIGGER_DROPS, ADDRESS_QUEUE_DROPS,
        ADDRESS_FILTER_HITS: begin
          response.counter = int'(address - ADDRESS_EVENTS0);
          response.kind = write ? RESPONSE_COUNTER_CLEAR : RESPONSE_COUNTER;
        end
        default: begin
          if (address >= REGION_DEBUG_BASE && address < REGION_DEBUG_BASE + 16'h0400) begin
            bit [63:0] entry;
            entry = regions[address[9:1]];
            response.rdata = address[0] ? entry[63:32] : entry[31:0];
            if (write) begin
              response.kind = RESPONSE_ERROR_ANY_DATA;
              response.error = 1;
            end
          end else if (address >= PATTERN_DEBUG_BASE && address < PATTERN_DEBUG_BASE + 16'h2000) begin
            int bank;
            bit [63:0] entry;
            bank = int'(address[12:9]);
            if (bank >= banks) begin
              response.error = 1;
              if (write) response.kind = RESPONSE_ERROR_ANY_DATA;
            end else begin
              entry = patterns[bank][address[8:1]];
              response.rdata = address[0] ? entry[63:32] : entry[31:0];
              if (write) begin
                response.kind = RESPONSE_ERROR_ANY_DATA;
                response.error = 1;
              end
            end
          end else begin
            response.error = 1;
          end
        end
      endcase
      return response;
    endfunction
  endclass

endpackage
