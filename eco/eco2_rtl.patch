--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -16,6 +16,7 @@
   output logic enable,
   output logic [COUNT_BITS-1:0] threshold,
   output logic [2:0] depth,
+  output logic update_first,
 
   input  logic event_taken0,
   input  logic event_taken1,
@@ -39,6 +40,7 @@
 
   // REGISTERS
   logic enable_q;
+  logic update_first_q;
   logic [COUNT_BITS-1:0] threshold_q;
   logic [2:0] depth_q;
   logic [COUNTER_BITS-1:0] counter_q [COUNTERS];
@@ -107,6 +109,7 @@
     error = 1'b0;
     if (address == ADDRESS_CONTROL) begin
       read_data[0] = write ? config_out.wdata[0] : enable_q;
+      read_data[1] = write ? config_out.wdata[1] : update_first_q;
     end else if (address == ADDRESS_THRESHOLD) begin
       read_data[COUNT_BITS-1:0] = write ? config_out.wdata[COUNT_BITS-1:0] : threshold_q;
     end else if (address == ADDRESS_DEPTH) begin
@@ -173,11 +176,13 @@
   always_ff @(posedge settings_clk) begin
     if (rst) begin
       enable_q <= 1'b1;
+      update_first_q <= 1'b0;
       threshold_q <= COUNT_BITS'(4);
       depth_q <= 3'd4;
     end else begin
       if (write_control) begin
         enable_q <= config_out.wdata[0];
+        update_first_q <= config_out.wdata[1];
       end
       if (write_threshold) begin
         threshold_q <= config_out.wdata[COUNT_BITS-1:0];
@@ -240,6 +245,7 @@
   assign response_valid = response_valid_q;
   assign response_data = response_data_q;
   assign enable = enable_q;
+  assign update_first = update_first_q;
   assign threshold = threshold_q;
   assign depth = depth_q;
 
--- a/rtl/needlefish.sv
+++ b/rtl/needlefish.sv
@@ -149,6 +149,7 @@
   logic [BANK_BITS-1:0]  update_next_write_bank [2];
   logic [ROW_BITS-1:0]   update_next_write_row [2];
   logic                  update_forced [PATTERN_BANKS];
+  logic                  update_first;
   logic                  lookup_valid [2];
   logic [BANK_BITS-1:0]  lookup_bank [2];
 
@@ -178,7 +179,8 @@
     .update_next_write_row(update_next_write_row),
     .update_forced(update_forced),
     .walker_valid(lookup_valid),
-    .walker_bank(lookup_bank)
+    .walker_bank(lookup_bank),
+    .update_first(update_first)
   );
 
   // CROSSBAR
@@ -395,6 +397,7 @@
     .enable(walk_enable),
     .threshold(threshold),
     .depth(depth),
+    .update_first(update_first),
     .event_taken0(event_taken0),
     .event_taken1(event_taken1),
     .request_sent(request_sent),
--- a/rtl/update_pipes.sv
+++ b/rtl/update_pipes.sv
@@ -30,7 +30,8 @@
   output logic [ROW_BITS-1:0] update_next_write_row [2],
   input  logic update_forced [PATTERN_BANKS],
   input  logic walker_valid [2],
-  input  logic [BANK_BITS-1:0] walker_bank [2]
+  input  logic [BANK_BITS-1:0] walker_bank [2],
+  input  logic update_first
 );
 
 
@@ -310,7 +311,7 @@
       // After seven such cycles in a row, the walker that loses the free cycle to the other walker must
       // not meet an update read in the next one.
       walker_turn[p] = walker_turn[p] && (walker_blocked[head_q.slot[p].bank] || (walker_shared && walker_long))
-          && issue[p] && access[p];
+          && issue[p] && access[p] && !update_first;
     end
 
     stall = (read[0] && buffer_danger[head_q.slot[0].bank]) || (read[1] && buffer_danger[head_q.slot[1].bank])
