diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -25,7 +25,8 @@
   output logic [1:0]  counter_index,
   output logic [31:0] counter_write_data,
   input  logic        counter_acknowledge,    // synchronized
-  input  logic [31:0] counter_snapshot        // held by the core while acknowledged
+  input  logic [31:0] counter_snapshot,       // held by the core while acknowledged
+  input  logic        counter_saturated       // synchronized
 );
 
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
@@ -236,7 +237,7 @@
   always_comb begin
     case (read_source)
       SOURCE_CONTROL: ahb_hrdata = {29'd0, control};
-      SOURCE_STATUS: ahb_hrdata = {30'd0, core_reset, channel_busy};
+      SOURCE_STATUS: ahb_hrdata = {29'd0, counter_saturated, core_reset, channel_busy};
       SOURCE_COUNTER: ahb_hrdata = read_data;
       default: ahb_hrdata = 32'd0;
     endcase
diff -ru a/rtl/control_sync.sv b/rtl/control_sync.sv
--- a/rtl/control_sync.sv
+++ b/rtl/control_sync.sv
@@ -41,6 +41,7 @@
   logic [1:0]  counter_index;
   logic [31:0] counter_write_data;
   logic [31:0] counter_snapshot;
+  logic        counter_saturated_fabric;
 
   logic        fabric_running_core;
   logic        fabric_reset_core;
@@ -49,6 +50,7 @@
   logic        invalidate_acknowledge_core;
   logic        counter_request_core;
   logic        counter_acknowledge_core;
+  logic        counter_saturated_core;
 
   // FABRIC SIDE
   ahb_slave u_ahb (
@@ -73,7 +75,8 @@
     .counter_index          (counter_index),
     .counter_write_data     (counter_write_data),
     .counter_acknowledge    (counter_acknowledge_fabric),
-    .counter_snapshot       (counter_snapshot)
+    .counter_snapshot       (counter_snapshot),
+    .counter_saturated      (counter_saturated_fabric)
   );
 
   // INTO HCLK
@@ -102,6 +105,15 @@
     .q     (counter_acknowledge_fabric)
   );
 
+  // STATUS.saturated has no reset on this side: a fabric reset leaves it, and
+  // it follows the core side's flag, which a core reset clears.
+  sync_2ff u_saturated_sync (
+    .clk   (hclk),
+    .rst_n (1'b1),
+    .d     (counter_saturated_core),
+    .q     (counter_saturated_fabric)
+  );
+
   // INTO CLK
   sync_2ff u_fabric_reset_sync (
     .clk   (clk),
@@ -177,7 +189,8 @@
     .counter_index       (counter_index),
     .counter_write_data  (counter_write_data),
     .counter_acknowledge (counter_acknowledge_core),
-    .counter_snapshot    (counter_snapshot)
+    .counter_snapshot    (counter_snapshot),
+    .counter_saturated   (counter_saturated_core)
   );
 
 endmodule
diff -ru a/rtl/hit_counters.sv b/rtl/hit_counters.sv
--- a/rtl/hit_counters.sv
+++ b/rtl/hit_counters.sv
@@ -18,7 +18,10 @@
   input  logic [1:0]  counter_index,
   input  logic [31:0] counter_write_data,
   output logic        counter_acknowledge,
-  output logic [31:0] counter_snapshot
+  output logic [31:0] counter_snapshot,
+
+  // STATUS.saturated, on the free-running clock
+  output logic        counter_saturated
 );
 
   localparam logic [1:0] OPERATION_READ = 2'd0;
@@ -34,6 +37,7 @@
   logic [2:0]  l1_miss_event;
   logic [2:0]  increment [4];
   logic [31:0] value [4];
+  logic [3:0]  clamped;
 
   // EVENT REGISTER
   always_ff @(posedge clk) begin
@@ -105,6 +109,23 @@
     end
 
     assign value[index] = count;
+
+    // An addition that the saturation clamps: counting enabled, no load of this
+    // counter, and a carry out of bit 31. A clear takes the flag below.
+    assign clamped[index] = count_enable && !load && sum[32];
+  end
+
+  // SATURATED
+  // Sticky: set when any counter drops events at its saturation, cleared by a
+  // clear and by a core reset. A load leaves it, since it cannot restore the
+  // events that were dropped. The register takes the free-running clock, not a
+  // counter's gated one, so that it sees every counter's clamps.
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      counter_saturated <= 1'b0;
+    end else if (clamped != 4'd0) begin
+      counter_saturated <= 1'b1;
+    end
   end
 
   // SNAPSHOT
