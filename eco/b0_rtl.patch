--- a/rtl/page_filter.sv
+++ b/rtl/page_filter.sv
@@ -117,7 +117,8 @@
       .read_data(read_data[m]),
       .write_enable(write_enable),
       .write_address(write_address),
-      .write_data(write_data)
+      .write_data(write_data),
+      .test_enable(scan_en)
     );
   end
 
--- a/rtl/region_tracker.sv
+++ b/rtl/region_tracker.sv
@@ -291,7 +291,8 @@
       .read_data(read_data),
       .write_enable(memory_write),
       .write_address(memory_row),
-      .write_data(memory_data)
+      .write_data(memory_data),
+      .test_enable(scan_en)
     );
   end
 
--- a/rtl/sram_2p_128x64.sv
+++ b/rtl/sram_2p_128x64.sv
@@ -6,12 +6,34 @@
   output logic [63:0] read_data,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
-  input  logic [63:0] write_data
+  input  logic [63:0] write_data,
+  input  logic        test_enable
 );
 
+  // PORT CLOCK GATES
+  // A port is clocked only in a cycle that accesses it, since the macro's Liberty charges every clock edge. A port
+  // left unclocked neither writes nor changes its read data. The tree hooks feed these gates early, off the register
+  // tree, to keep the memory's clock lead.
+  logic read_clk;
+  logic write_clk;
+
+  clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .test_enable(test_enable),
+    .gated_clk(read_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .test_enable(test_enable),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk(clk),
-    .wclk(clk),
+    .rclk(read_clk),
+    .wclk(write_clk),
     .ren_in(read_enable),
     .wen_in(write_enable),
     .raddr_in(read_address),
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -6,7 +6,8 @@
   output logic [31:0] read_data,
   input  logic        write_enable,
   input  logic [7:0]  write_address,
-  input  logic [31:0] write_data
+  input  logic [31:0] write_data,
+  input  logic        test_enable
 );
 
   logic [63:0] row_data;
@@ -17,9 +18,30 @@
   // so that the other word of the row keeps its value.
   assign write_mask = write_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
 
+  // PORT CLOCK GATES
+  // A port is clocked only in a cycle that accesses it, since the macro's Liberty charges every clock edge. A port
+  // left unclocked neither writes nor changes its read data. The tree hooks feed these gates early, off the register
+  // tree, to keep the memory's clock lead.
+  logic read_clk;
+  logic write_clk;
+
+  clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .test_enable(test_enable),
+    .gated_clk(read_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .test_enable(test_enable),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk(clk),
-    .wclk(clk),
+    .rclk(read_clk),
+    .wclk(write_clk),
     .ren_in(read_enable),
     .wen_in(write_enable),
     .raddr_in(read_address[7:1]),
