--- a/rtl/l2p_config_regs.sv
+++ b/rtl/l2p_config_regs.sv
@@ -40,6 +40,7 @@
     input  logic              counter_done,
     input  logic [15:0]       counter_rdata,
     input  logic              counter_saturated,
+    input  logic              counter_underflow,
 
     // Journal
     input  logic [15:0]       journal_write,
@@ -94,6 +95,7 @@
     logic [7:0][27:0] run_start_word;
     logic [7:0][15:0] run_pages_word;
     logic             saturated;
+    logic             underflow;
     logic [2:0]       flush_state;
 
     // Take one ring write at a time
@@ -234,6 +236,17 @@
         end
     end
 
+    // Underflow beside saturated, with its clear and its priority
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            underflow <= 1'b0;
+        end else if (counter_underflow) begin
+            underflow <= 1'b1;
+        end else if (write_new && reg_wr_addr == CONTROL_WORD && reg_wr_data[1]) begin
+            underflow <= 1'b0;
+        end
+    end
+
     // Flush sequence
     logic drained;
 
@@ -291,7 +304,7 @@
     logic [31:0] status_word;
     logic [31:0] run_status_word;
 
-    assign status_word = {26'd0, journal_empty || change_hold, journal_full, saturated, sticky_error,
+    assign status_word = {25'd0, underflow, journal_empty || change_hold, journal_full, saturated, sticky_error,
                           change_hold, clearing || !core_ready};
     assign run_status_word = {16'd0, page_open, run_given};
 
--- a/rtl/l2p_engine.sv
+++ b/rtl/l2p_engine.sv
@@ -230,6 +230,7 @@
     logic         counter_done;
     logic [15:0]  counter_rdata;
     logic         counter_saturated;
+    logic         counter_underflow;
 
     l2p_live_counters u_live_counters (
         .clk            (core_clk),
@@ -251,7 +252,8 @@
         .ring_wdata     (counter_wdata),
         .ring_done      (counter_done),
         .ring_rdata     (counter_rdata),
-        .saturated      (counter_saturated)
+        .saturated      (counter_saturated),
+        .underflow      (counter_underflow)
     );
 
     // Journal
@@ -336,6 +338,7 @@
         .counter_done       (counter_done),
         .counter_rdata      (counter_rdata),
         .counter_saturated  (counter_saturated),
+        .counter_underflow  (counter_underflow),
         .journal_write      (journal_write),
         .journal_full       (journal_full),
         .journal_empty      (journal_empty),
--- a/rtl/l2p_live_counters.sv
+++ b/rtl/l2p_live_counters.sv
@@ -22,7 +22,8 @@
     input  logic [15:0] ring_wdata,
     output logic        ring_done,
     output logic [15:0] ring_rdata,
-    output logic        saturated
+    output logic        saturated,
+    output logic        underflow
 );
 
     localparam int DEPTH = 16;
@@ -101,6 +102,7 @@
     logic [16:0] sum [2];
     logic [15:0] new_count [2];
     logic [1:0]  new_saturated;
+    logic [1:0]  new_underflow;
     logic [63:0] merged_word [2];
     logic [63:0] lane_mask [2];
     logic [1:0]  write_enable;
@@ -241,12 +243,14 @@
         always_comb begin
             sum[f] = '0;
             new_saturated[f] = 1'b0;
+            new_underflow[f] = 1'b0;
             new_count[f] = old_count[f];
             if (modify_kind[f] == KIND_SET) begin
                 new_count[f] = modify_value[f];
             end else if (modify_kind[f] == KIND_ADD && modify_op[f].debit) begin
                 sum[f] = {1'b0, old_count[f]} - {8'd0, modify_op[f].amount};
                 new_saturated[f] = sum[f][16];
+                new_underflow[f] = sum[f][16];
                 new_count[f] = sum[f][16] ? 16'd0 : sum[f][15:0];
             end else if (modify_kind[f] == KIND_ADD) begin
                 sum[f] = {1'b0, old_count[f]} + {8'd0, modify_op[f].amount};
@@ -350,6 +354,15 @@
         end
     end
 
+    // Debits that stopped at 0, on the edge of saturated
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            underflow <= 1'b0;
+        end else begin
+            underflow <= |(modify_valid & new_underflow);
+        end
+    end
+
     // Hold the checks off until the first reset
     // The start value is for simulation. Only the assertions read the flag, so synthesis removes it.
     logic before_reset = 1'b1;
