--- a/rtl/bank_crossbar.sv
+++ b/rtl/bank_crossbar.sv
@@ -15,6 +15,10 @@
   input  logic [BANK_BITS-1:0] update_write_bank [2],
   input  logic [ROW_BITS-1:0] update_write_row [2],
   input  logic [ENTRY_BITS-1:0] update_write_data [2],
+  input  logic update_next_write_valid [2],
+  input  logic [BANK_BITS-1:0] update_next_write_bank [2],
+  input  logic [ROW_BITS-1:0] update_next_write_row [2],
+  output logic update_forced [PATTERN_BANKS],
   output logic [ENTRY_BITS-1:0] update_return_data [2],
   output logic [1:0] update_buffer_valid [PATTERN_BANKS],
 
@@ -37,6 +41,9 @@
   output logic bank_write_valid [PATTERN_BANKS],
   output logic [ROW_BITS-1:0] bank_write_row [PATTERN_BANKS],
   output logic [ENTRY_BITS-1:0] bank_write_data [PATTERN_BANKS],
+  output logic bank_next_write_valid [PATTERN_BANKS],
+  output logic [ROW_BITS-1:0] bank_next_write_row [PATTERN_BANKS],
+  input  logic bank_forced [PATTERN_BANKS],
   input  logic [3:0] bank_read_valid [PATTERN_BANKS],
   input  logic [1:0] bank_read_context [PATTERN_BANKS],
   input  logic [ENTRY_BITS-1:0] bank_read_data [PATTERN_BANKS],
@@ -52,6 +59,16 @@
   always_comb begin
     for (int b = 0; b < PATTERN_BANKS; b++) begin
       update_buffer_valid[b] = bank_buffer_valid[b];
+      update_forced[b] = bank_forced[b];
+      bank_next_write_valid[b] = 1'b0;
+      bank_next_write_row[b] = update_next_write_row[0];
+      if (update_next_write_valid[1] && update_next_write_bank[1] == BANK_BITS'(b)) begin
+        bank_next_write_valid[b] = 1'b1;
+        bank_next_write_row[b] = update_next_write_row[1];
+      end else if (update_next_write_valid[0] && update_next_write_bank[0] == BANK_BITS'(b)) begin
+        bank_next_write_valid[b] = 1'b1;
+      end
+
       bank_update_valid[b] = 1'b0;
       bank_update_row[b] = update_read_row[0];
       bank_update_slot[b] = 1'b0;
--- a/rtl/needlefish.sv
+++ b/rtl/needlefish.sv
@@ -145,6 +145,12 @@
   logic [ENTRY_BITS-1:0] update_write_data [2];
   logic [ENTRY_BITS-1:0] update_return_data [2];
   logic [1:0]            update_buffer_valid [PATTERN_BANKS];
+  logic                  update_next_write_valid [2];
+  logic [BANK_BITS-1:0]  update_next_write_bank [2];
+  logic [ROW_BITS-1:0]   update_next_write_row [2];
+  logic                  update_forced [PATTERN_BANKS];
+  logic                  lookup_valid [2];
+  logic [BANK_BITS-1:0]  lookup_bank [2];
 
   update_pipes #(
     .PATTERN_BANKS(PATTERN_BANKS)
@@ -166,12 +172,16 @@
     .update_write_row(update_write_row),
     .update_write_data(update_write_data),
     .update_return_data(update_return_data),
-    .update_buffer_valid(update_buffer_valid)
+    .update_buffer_valid(update_buffer_valid),
+    .update_next_write_valid(update_next_write_valid),
+    .update_next_write_bank(update_next_write_bank),
+    .update_next_write_row(update_next_write_row),
+    .update_forced(update_forced),
+    .walker_valid(lookup_valid),
+    .walker_bank(lookup_bank)
   );
 
   // CROSSBAR
-  logic                        lookup_valid [2];
-  logic [BANK_BITS-1:0]        lookup_bank [2];
   logic [ROW_BITS-1:0]         lookup_row [2];
   logic [1:0]                  lookup_context [2];
   logic                        lookup_grant [2];
@@ -188,6 +198,9 @@
   logic                        bank_write_valid [PATTERN_BANKS];
   logic [ROW_BITS-1:0]         bank_write_row [PATTERN_BANKS];
   logic [ENTRY_BITS-1:0]       bank_write_data [PATTERN_BANKS];
+  logic                        bank_next_write_valid [PATTERN_BANKS];
+  logic [ROW_BITS-1:0]         bank_next_write_row [PATTERN_BANKS];
+  logic                        bank_forced [PATTERN_BANKS];
   logic [3:0]                  bank_read_valid [PATTERN_BANKS];
   logic [1:0]                  bank_read_context [PATTERN_BANKS];
   logic [ENTRY_BITS-1:0]       bank_read_data [PATTERN_BANKS];
@@ -206,6 +219,10 @@
     .update_write_bank(update_write_bank),
     .update_write_row(update_write_row),
     .update_write_data(update_write_data),
+    .update_next_write_valid(update_next_write_valid),
+    .update_next_write_bank(update_next_write_bank),
+    .update_next_write_row(update_next_write_row),
+    .update_forced(update_forced),
     .update_return_data(update_return_data),
     .update_buffer_valid(update_buffer_valid),
     .lookup_valid(lookup_valid),
@@ -226,6 +243,9 @@
     .bank_write_valid(bank_write_valid),
     .bank_write_row(bank_write_row),
     .bank_write_data(bank_write_data),
+    .bank_next_write_valid(bank_next_write_valid),
+    .bank_next_write_row(bank_next_write_row),
+    .bank_forced(bank_forced),
     .bank_read_valid(bank_read_valid),
     .bank_read_context(bank_read_context),
     .bank_read_data(bank_read_data),
@@ -250,10 +270,13 @@
       .write_valid(bank_write_valid[b]),
       .write_row(bank_write_row[b]),
       .write_data(bank_write_data[b]),
+      .next_write_valid(bank_next_write_valid[b]),
+      .next_write_row(bank_next_write_row[b]),
       .read_valid(bank_read_valid[b]),
       .read_context(bank_read_context[b]),
       .read_data(bank_read_data[b]),
-      .buffer_valid(bank_buffer_valid[b])
+      .buffer_valid(bank_buffer_valid[b]),
+      .forced(bank_forced[b])
     );
   end
 
--- a/rtl/pattern_bank.sv
+++ b/rtl/pattern_bank.sv
@@ -20,12 +20,15 @@
   input  logic write_valid,
   input  logic [ROW_BITS-1:0] write_row,
   input  logic [ENTRY_BITS-1:0] write_data,
+  input  logic next_write_valid,
+  input  logic [ROW_BITS-1:0] next_write_row,
 
   output logic [3:0] read_valid,             // one-hot requester: update slots 0 and 1, walkers 0 and 1
   output logic [1:0] read_context,
   output logic [ENTRY_BITS-1:0] read_data,
 
-  output logic [1:0] buffer_valid
+  output logic [1:0] buffer_valid,
+  output logic forced
 );
 
   localparam int BUFFER_ENTRIES = 2;
@@ -51,6 +54,7 @@
   logic [ENTRY_BITS-1:0] buffer_data_q [BUFFER_ENTRIES];
   logic buffer_older_q;
   logic walker_priority_q;
+  logic forced_q;                            // a write-back arrives at a full buffer and needs a new entry
 
   logic [ENTRY_BITS-1:0] macro_data;
 
@@ -69,10 +73,11 @@
   assign drain_index = buffer_valid_q[buffer_older_q] ? buffer_older_q : !buffer_older_q;
 
   // Update reads always win, because the update pipes run at a fixed latency and take no grant.
-  assign walker_free = !init_active && !update_valid && !buffer_full;
+  // Walker reads go ahead of every drain that no write-back forces.
+  assign walker_free = !init_active && !update_valid && !forced_q;
   assign walker_pick = (&walker_valid) ? walker_priority_q : walker_valid[1];
   assign walker_take = walker_free && (|walker_valid);
-  assign drain = !init_active && !update_valid && buffer_any && (buffer_full || !(|walker_valid));
+  assign drain = !init_active && !update_valid && buffer_any && !walker_take;
   assign request_next = init_active || update_valid || walker_take || drain;
 
   always_comb begin
@@ -122,6 +127,36 @@
     end
   end
 
+  // FORCED DRAIN
+  // Found a cycle ahead from the update pipes' next write-back, so that the arbiter and the update
+  // pipes both read it from a register. Both outcomes of this cycle's drain are formed first, and
+  // the drain, which follows the walkers' requests, only selects between them.
+  logic [BUFFER_ENTRIES-1:0] next_row_held;      // entry holds the next write-back's row
+  logic [BUFFER_ENTRIES-1:0] write_row_held;     // entry holds this cycle's write-back's row
+  logic write_row_next;                          // this cycle's write-back has the next one's row
+  logic [1:0] forced_after;                      // without and with a drain in this cycle
+  logic forced_next;
+
+  always_comb begin
+    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
+      next_row_held[k] = buffer_row_q[k] == next_write_row;
+      write_row_held[k] = buffer_row_q[k] == write_row;
+    end
+    write_row_next = write_row == next_write_row;
+
+    for (int d = 0; d < 2; d++) begin
+      logic [BUFFER_ENTRIES-1:0] kept;
+      logic write_new;
+      for (int k = 0; k < BUFFER_ENTRIES; k++) begin
+        kept[k] = buffer_valid_q[k] && !(d == 1 && drain_index == 1'(k));
+      end
+      write_new = write_valid && !(|(kept & write_row_held));
+      forced_after[d] = next_write_valid && (&kept || (|kept && write_new))
+          && !(|(kept & next_row_held)) && !(write_valid && write_row_next);
+    end
+    forced_next = drain ? forced_after[1] : forced_after[0];
+  end
+
   // READ DATA SELECT
   // The read sees the buffer one cycle after the request register, so a drain granted in that
   // cycle sits in the request register and is compared there too.
@@ -212,7 +247,9 @@
       buffer_valid_q <= '0;
       buffer_older_q <= 1'b0;
       walker_priority_q <= 1'b0;
+      forced_q <= 1'b0;
     end else begin
+      forced_q <= forced_next;
       request_valid_q <= request_next;
       request_write_q <= init_active || drain;
       if (init_active) begin
@@ -277,5 +314,6 @@
   assign read_context = read_context_q;
   assign read_data = read_data_q;
   assign buffer_valid = buffer_valid_q;
+  assign forced = forced_q;
 
 endmodule
--- a/rtl/update_pipes.sv
+++ b/rtl/update_pipes.sv
@@ -24,9 +24,16 @@
   output logic [ROW_BITS-1:0] update_write_row [2],
   output logic [ENTRY_BITS-1:0] update_write_data [2],
   input  logic [ENTRY_BITS-1:0] update_return_data [2],
-  input  logic [1:0] update_buffer_valid [PATTERN_BANKS]
+  input  logic [1:0] update_buffer_valid [PATTERN_BANKS],
+  output logic update_next_write_valid [2],
+  output logic [BANK_BITS-1:0] update_next_write_bank [2],
+  output logic [ROW_BITS-1:0] update_next_write_row [2],
+  input  logic update_forced [PATTERN_BANKS],
+  input  logic walker_valid [2],
+  input  logic [BANK_BITS-1:0] walker_bank [2]
 );
 
+
   // SIZES
   // Stage 0 is the issue register, whose reads reach the bank request registers at the next edge.
   // Read data is back at the last stage, which adjusts.
@@ -189,15 +196,24 @@
 
   // WRITE BUFFER ADMISSION
   // The buffer state seen here is two edges old. It is carried to the edge before the candidate's
-  // read as if walkers held every non-full buffer, so it can only overstate the entries: a full
-  // buffer drains in each cycle without an update read, and every write-back adds one.
+  // read as if walkers held every non-full buffer, so it can only overstate the entries. A full
+  // buffer drains when a write-back arrives without an update read, or when no walker asks for
+  // the bank, and every write-back adds one.
   logic [PATTERN_BANKS-1:0] buffer_danger;
+  logic [PATTERN_BANKS-1:0] walker_blocked;
   logic buffer_seen_any;
-
-  function automatic logic [2:0] buffer_step(input logic [2:0] level, input logic read_now, input logic write_now);
-    buffer_step = level - 3'(level >= 3'd2 && !read_now) + 3'(write_now);
+  logic walker_shared;
+  logic [2:0] walker_losses_q [2];       // cycles in a row that the walker lost to an update
+  logic walker_long;
+
+  function automatic logic [2:0] buffer_step(input logic [2:0] level, input logic read_now, input logic write_now,
+      input logic walker_now);
+    buffer_step = level + 3'(write_now) - 3'(level >= 3'd2 && !read_now && (write_now || !walker_now));
   endfunction
 
+  assign walker_shared = walker_valid[0] && walker_valid[1] && walker_bank[0] == walker_bank[1];
+  assign walker_long = walker_losses_q[0] == 3'd7 || walker_losses_q[1] == 3'd7;
+
   always_comb begin
     buffer_seen_any = 1'b0;
     for (int b = 0; b < PATTERN_BANKS; b++) begin
@@ -205,7 +221,10 @@
       logic [1:0] read_at;
       logic [1:0] write_at;
       logic write_soon;
+      logic [1:0] walker_at;
       read_at = '0;
+      walker_at[0] = 1'b1;
+      walker_at[1] = (walker_valid[0] && walker_bank[0] == BANK_BITS'(b)) || (walker_valid[1] && walker_bank[1] == BANK_BITS'(b));
       write_at = '0;
       write_soon = 1'b0;
       for (int q = 0; q < 2; q++) begin
@@ -216,8 +235,10 @@
         write_soon = write_soon || (stage_q[ADJUST].slot[q].writer && stage_q[ADJUST].slot[q].bank == BANK_BITS'(b));
       end
       level = 3'(buffer_seen_q[b][0]) + 3'(buffer_seen_q[b][1]);
-      level = buffer_step(level, read_at[0], write_at[0]);
-      level = buffer_step(level, read_at[1], write_at[1]);
+      level = buffer_step(level, read_at[0], write_at[0], walker_at[0]);
+      level = buffer_step(level, read_at[1], write_at[1], walker_at[1]);
+      // A walker at this bank loses this cycle to an update read or to a drain that a write-back forces.
+      walker_blocked[b] = read_at[1] || update_forced[b];
       // A read that reaches the bank together with a write-back into a buffer that may be full
       // would block the drain that makes room, so the pair waits.
       buffer_danger[b] = level >= 3'd2 && write_soon;
@@ -234,6 +255,7 @@
   logic [1:0] found;
   logic [1:0] read;
   logic [SOURCES-1:0] source [2];
+  logic [1:0] walker_turn;
   logic stall;
   logic advance;
   logic pop;
@@ -278,7 +300,21 @@
       read[1] = 1'b0;
     end
 
-    stall = (read[0] && buffer_danger[head_q.slot[0].bank]) || (read[1] && buffer_danger[head_q.slot[1].bank]);
+    // A slot bound for a bank where a walker loses this cycle holds the pair, so that no update read
+    // or write-back issued from now on can keep that walker waiting.
+    for (int p = 0; p < 2; p++) begin
+      walker_turn[p] = 1'b0;
+      for (int w = 0; w < 2; w++) begin
+        walker_turn[p] = walker_turn[p] || (walker_valid[w] && walker_bank[w] == head_q.slot[p].bank);
+      end
+      // After seven such cycles in a row, the walker that loses the free cycle to the other walker must
+      // not meet an update read in the next one.
+      walker_turn[p] = walker_turn[p] && (walker_blocked[head_q.slot[p].bank] || (walker_shared && walker_long))
+          && issue[p] && access[p];
+    end
+
+    stall = (read[0] && buffer_danger[head_q.slot[0].bank]) || (read[1] && buffer_danger[head_q.slot[1].bank])
+        || (|walker_turn);
     advance = head_valid_q && !stall;
     pop = advance && !split;
 
@@ -458,6 +494,8 @@
       for (int b = 0; b < PATTERN_BANKS; b++) begin
         buffer_seen_q[b] <= '0;
       end
+      walker_losses_q[0] <= '0;
+      walker_losses_q[1] <= '0;
     end else begin
       pair_ready_q <= !skid_valid_next;
       head_valid_q <= head_valid_next;
@@ -465,6 +503,13 @@
       if (advance) begin
         slot0_done_q <= split;
       end
+      for (int w = 0; w < 2; w++) begin
+        if (!walker_valid[w] || !walker_blocked[walker_bank[w]]) begin
+          walker_losses_q[w] <= '0;
+        end else if (walker_losses_q[w] != 3'd7) begin
+          walker_losses_q[w] <= walker_losses_q[w] + 1'b1;
+        end
+      end
       if (push && pair_slot[0].kind == SLOT_CONFIG) begin
         config_write_q <= !config_write_q;
       end
@@ -477,6 +522,8 @@
     end
   end
 
+
+
   always_ff @(posedge head_clk) begin
     head_q <= (pop && skid_valid_q) ? skid_q : incoming;
   end
@@ -568,6 +615,9 @@
       update_write_bank[p] = result_bank_q[p];
       update_write_row[p] = result_row_q[p];
       update_write_data[p] = result_data_q[p];
+      update_next_write_valid[p] = stage_q[ADJUST].slot[p].writer;
+      update_next_write_bank[p] = stage_q[ADJUST].slot[p].bank;
+      update_next_write_row[p] = stage_q[ADJUST].slot[p].row;
       trigger[p] = trigger_q[p];
     end
     config_valid = config_valid_q;
