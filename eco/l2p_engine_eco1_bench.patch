--- a/tb/l2p_ref_model.sv
+++ b/tb/l2p_ref_model.sv
@@ -42,6 +42,7 @@
   localparam int STATUS_SATURATED = 3;
   localparam int STATUS_JOURNAL_FULL = 4;
   localparam int STATUS_COMMITS_HELD = 5;
+  localparam int STATUS_UNDERFLOW = 6;
 
   localparam int PAGE_UNITS = 1024;
   localparam int HEADER_SLOTS = 32;
@@ -216,6 +217,7 @@
     logic [15:0] run_pages[8];
     bit sticky_error;
     bit saturated;
+    bit underflow;
 
     stream_t streams[8];
 
@@ -257,6 +259,7 @@
       copy.run_pages = run_pages;
       copy.sticky_error = sticky_error;
       copy.saturated = saturated;
+      copy.underflow = underflow;
       copy.streams = streams;
       copy.map = map;
       copy.dram = dram;
@@ -284,6 +287,7 @@
       counter_index = '0;
       sticky_error = 0;
       saturated = 0;
+      underflow = 0;
       for (int n = 0; n < 8; n++) begin
         run_start[n] = '0;
         run_pages[n] = '0;
@@ -352,6 +356,7 @@
       if (value < 0) begin
         value = 0;
         saturated = 1;
+        underflow = 1;
       end
       if (value > 65535) begin
         value = 65535;
@@ -598,7 +603,12 @@
     // registers as firmware writes them
     function void write_register(logic [15:0] address, logic [31:0] data);
       case (address)
-        REG_CONTROL: if (data[1]) saturated = 0;
+        REG_CONTROL: begin
+          if (data[1]) begin
+            saturated = 0;
+            underflow = 0;
+          end
+        end
         REG_MAP_BASE_LO: map_base[31:5] = data[31:5];
         REG_MAP_BASE_HI: map_base[39:32] = data[7:0];
         REG_HEADER_BASE_LO: header_base[31:5] = data[31:5];
@@ -633,7 +643,7 @@
       case (address)
         REG_STATUS: begin
           known = 32'hffff_ffc0 | (1 << STATUS_STICKY_ERROR) | (1 << STATUS_SATURATED);
-          return {26'd0, 2'b00, saturated, sticky_error, 2'b00};
+          return {25'd0, underflow, 2'b00, saturated, sticky_error, 2'b00};
         end
         REG_CONTROL: return '0;
         REG_MAP_BASE_LO: return {map_base[31:5], 5'd0};
