--- a/rtl/hit_counters.sv
+++ b/rtl/hit_counters.sv
@@ -67,7 +67,9 @@
 
   // COUNTERS
   // L0_HITS, L1_HITS, L1_MISSES and REQUESTS in address order. A load or a
-  // clear wins over the events of its cycle.
+  // clear wins over the events of its cycle. A count saturates: an addition
+  // that would carry past 0xFFFF_FFFF leaves it at 0xFFFF_FFFF, where it
+  // stays until a clear, a load or a core reset.
   assign increment[0] = {2'd0, l0_hit_event};
   assign increment[1] = l1_hit_event;
   assign increment[2] = l1_miss_event;
@@ -78,6 +80,9 @@
     logic        gate_enable;
     logic        counter_clock;
     logic [31:0] count;
+    logic [32:0] sum;
+
+    assign sum = {1'b0, count} + 33'(increment[index]);
 
     assign load = operation && counter_operation == OPERATION_WRITE && counter_index == 2'(index);
     assign gate_enable = !rst_n || load || clear || (count_enable && increment[index] != 3'd0);
@@ -95,7 +100,7 @@
       end else if (load) begin
         count <= counter_write_data;
       end else if (count_enable) begin
-        count <= count + 32'(increment[index]);
+        count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
       end
     end
 
