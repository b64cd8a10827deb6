--- a/tb/espoo_tex_tb.sv
+++ b/tb/espoo_tex_tb.sv
@@ -26,13 +26,15 @@
   end
 
   // The fabric clock starts away from the core clock's edges, and the two never keep a fixed phase.
+  localparam int HCLK_PERIOD_PS = 2500;
+
   initial begin : clock_fabric
     #0.31;
     forever begin
       hclk = 1'b1;
-      #1.25;
+      #(HCLK_PERIOD_PS / 2000.0);
       hclk = 1'b0;
-      #1.25;
+      #(HCLK_PERIOD_PS / 2000.0);
     end
   end
 
@@ -965,20 +967,253 @@
     ahb_run(4);
   endtask
 
-  // Needs idle traffic, counting on since the last clear or core reset.
+  function automatic logic [31:0] saturated_sum(logic [31:0] count, int unsigned increment);
+    return 33'(count) + 33'(increment) > 33'(SATURATED_COUNT) ? SATURATED_COUNT : count + increment;
+  endfunction
+
+  function automatic bit any_saturated(logic [31:0] l0_hits, logic [31:0] l1_hits, logic [31:0] l1_misses,
+                                       logic [31:0] requests);
+    return l0_hits == SATURATED_COUNT || l1_hits == SATURATED_COUNT || l1_misses == SATURATED_COUNT
+           || requests == SATURATED_COUNT;
+  endfunction
+
+  // Needs idle traffic, counting on since the last clear or core reset. REQUESTS is the sum of the other three
+  // counters only while none of them has saturated.
   task automatic counters_against_scoreboard(string what);
     set_counter_reads(1'b1, '0, '0, miss_total - base_misses, accepted_total - base_accepted);
     xfer_check[0] = 1'b0;
     xfer_check[1] = 1'b0;
     ahb_what = what;
     ahb_run(4);
-    if (xfer_rdata[0] + xfer_rdata[1] + xfer_rdata[2] !== xfer_rdata[3])
+    if (!any_saturated(xfer_rdata[0], xfer_rdata[1], xfer_rdata[2], xfer_rdata[3])
+        && xfer_rdata[0] + xfer_rdata[1] + xfer_rdata[2] !== xfer_rdata[3])
       fail($sformatf("%s: L0_HITS %0d + L1_HITS %0d + L1_MISSES %0d differ from REQUESTS %0d",
                      what, xfer_rdata[0], xfer_rdata[1], xfer_rdata[2], xfer_rdata[3]));
     $display("counters %s: L0_HITS %0d L1_HITS %0d L1_MISSES %0d REQUESTS %0d", what, xfer_rdata[0], xfer_rdata[1],
              xfer_rdata[2], xfer_rdata[3]);
   endtask
 
+  // TIMED COUNTER READS
+  // The slave raises its counter request at the second hclk edge after the address phase, and the core takes the
+  // snapshot at its third edge after that. A timed read starts only where that request edge is at least 0.1 ns
+  // from a core edge, and snapshot_cycle holds the snapshot's cycle from the read's first falling hclk edge on.
+  localparam int EDGE_MARGIN_PS = 100;
+
+  int unsigned snapshot_cycle = 0;
+
+  // cycle at the next core edge
+  function automatic int unsigned next_core_cycle(int time_ps);
+    int first_edge_ps;
+    int offset_ps;
+    first_edge_ps = period_ps - period_ps / 2;
+    offset_ps = (time_ps - first_edge_ps) % period_ps;
+    if (offset_ps < EDGE_MARGIN_PS || offset_ps > period_ps - EDGE_MARGIN_PS)
+      return 0;
+    return (time_ps - first_edge_ps) / period_ps + 2;
+  endfunction
+
+  task automatic timed_counter_read(logic [11:0] address, int unsigned earliest, output logic [31:0] value);
+    real         start_ns;
+    int          start_ps;
+    int          waits;
+    int unsigned request_cycle;
+    @(negedge hclk);
+
+    // $realtime goes through a real variable, since one simulator rounds it to whole nanoseconds in an expression.
+    start_ns = $realtime;
+    start_ps = $rtoi(start_ns * 1000.0 + 0.5);
+
+    // first start with the snapshot no earlier than asked
+    for (waits = 0; ; waits++) begin
+      request_cycle = next_core_cycle(start_ps + (2 * waits + 5) * HCLK_PERIOD_PS / 2);
+      if (request_cycle != 0 && request_cycle + 2 >= earliest)
+        break;
+    end
+    snapshot_cycle = request_cycle + 2;
+    repeat (waits) @(negedge hclk);
+    reg_read(address, value);
+    snapshot_cycle = 0;
+  endtask
+
+  task automatic wait_before_snapshot(int cycles);
+    wait (snapshot_cycle != 0);
+    if (cycle >= snapshot_cycle - cycles)
+      fail($sformatf("snapshot at cycle %0d comes too soon for %0d cycles before it", snapshot_cycle, cycles));
+    wait (cycle == snapshot_cycle - cycles);
+    @(negedge clk);
+  endtask
+
+  // L1 EVENT BURSTS
+  // Dispatch sends one request a cycle, so lookups in four banks complete in one cycle only where held lookups
+  // are let go together. Banks 1 and 2 each hold a miss behind a full miss queue with no credit left. The miss
+  // port opens with the arbiter's turn at bank 1 just before bank 2, and bank 1's credit crosses one more station,
+  // so both get a credit in the same cycle. Bank 0 holds a miss to a set whose four ways are locked, one of them by
+  // the least recently used L0 entry. Bank 3 gets a fresh miss whose L0 allocation evicts that entry, and the
+  // release reaches bank 0 at the edge at which the miss reaches bank 3. A hit waits behind each held miss and
+  // follows the fresh one, so the hits come one cycle after the misses.
+  localparam int LOCKED_BANK = 0;
+  localparam int WEST_QUEUED_BANK = 1;
+  localparam int EAST_QUEUED_BANK = 2;
+  localparam int FRESH_BANK = 3;
+  localparam int LOCKED_SET = 10;
+  localparam int FILLER_SET = 14;
+  localparam int HIT_SET = 15;
+
+  // cycles to the counting edge
+  localparam int BURST_COUNT_DELAY = 11;
+  localparam int REQUEST_COUNT_DELAY = 4;
+
+  logic [39:0] burst_hit_lines [0:3];
+
+  // Holds the lookups of a burst of one to four events: bank 3 alone for one, banks 1 and 2 for two, banks 1 to 3
+  // for three, all four for four. Ends with every counter counting, L0 on and nothing moving.
+  task automatic hold_lookups(int events, string what);
+    int unsigned misses_before;
+    int          held;
+    int          latency;
+    int          misses;
+    traffic_defaults();
+    command(CMD_INVALIDATE);
+    held = 0;
+
+    // lines for the hits
+    ctrl_write(events == 4 ? CTRL_ENABLE | CTRL_L0_ENABLE : CTRL_ENABLE);
+    if (events == 4)
+      request_wait(fresh_line(LOCKED_BANK, LOCKED_SET), 0, latency, misses);
+    for (int bank = 0; bank < 4; bank++) begin
+      burst_hit_lines[bank] = fresh_line(bank, HIT_SET);
+      void'(push_request(burst_hit_lines[bank], 0));
+    end
+
+    // L0 full behind the locked set's line
+    if (events == 4)
+      for (int index = 0; index < L0_ENTRIES - 5; index++)
+        void'(push_request(fresh_line(index % 4, FILLER_SET), 3'(index)));
+    wait_idle(400, what);
+    ctrl_write(CTRL_ENABLE);
+
+    // other three ways of the locked set
+    if (events == 4) begin
+      @(negedge clk);
+      misses_before = miss_total;
+      for (int way = 1; way < 4; way++) begin
+        l2_held_lines.push_back(fresh_line(LOCKED_BANK, LOCKED_SET));
+        void'(push_request(l2_held_lines[way - 1], 0));
+      end
+      wait_misses(misses_before + 3, 100, what);
+      held = 3;
+    end
+
+    // full miss queues
+    // Bank 2's first miss waits in the miss port's register, so the arbiter's next turn is bank 1's. Then four
+    // misses of each bank wait in the arbiter and four in the bank's queue, and the next one is held.
+    @(negedge clk);
+    miss_ready_mode = READY_LOW;
+    if (events >= 2) begin
+      void'(push_request(fresh_line(EAST_QUEUED_BANK, 0), 0));
+      clk_cycles(20);
+      for (int index = 1; index < 10; index++)
+        void'(push_request(fresh_line(EAST_QUEUED_BANK, index), 0));
+      for (int index = 0; index < 9; index++)
+        void'(push_request(fresh_line(WEST_QUEUED_BANK, index), 0));
+      void'(push_request(burst_hit_lines[EAST_QUEUED_BANK], 1));
+      void'(push_request(burst_hit_lines[WEST_QUEUED_BANK], 1));
+      held += 21;
+    end
+
+    // miss held on the locked set
+    if (events == 4) begin
+      void'(push_request(fresh_line(LOCKED_BANK, LOCKED_SET), 0));
+      void'(push_request(burst_hit_lines[LOCKED_BANK], 1));
+      held += 2;
+    end
+
+    // counting from here
+    wait_accepted(push_serial, 100, what);
+    ctrl_write(CTRL_RESET_VALUE);
+    if (source_queue.size() != 0 || outstanding.size() != held)
+      fail($sformatf("%s: %0d requests queued and %0d outstanding with the lookups held, expected 0 and %0d", what,
+                     source_queue.size(), outstanding.size(), held));
+  endtask
+
+  // Called at a falling edge. The misses are counted BURST_COUNT_DELAY cycles after it, and the hits one cycle
+  // later.
+  task automatic release_lookups(int events);
+    if (events != 2) begin
+      void'(push_request(fresh_line(FRESH_BANK, 0), 0));
+      void'(push_request(burst_hit_lines[FRESH_BANK], 1));
+    end
+    @(negedge clk);
+    miss_ready_mode = READY_ALWAYS;
+    l2_held_lines.delete();
+  endtask
+
+  task automatic release_at_snapshot(int events, logic [11:0] address, int count_delay, output logic [31:0] value);
+    fork
+      timed_counter_read(address, cycle + count_delay + 8, value);
+      begin
+        wait_before_snapshot(count_delay);
+        release_lookups(events);
+      end
+    join
+  endtask
+
+  task automatic expect_l1_counters(logic [31:0] l1_hits, logic [31:0] l1_misses, string what);
+    set_transfer(0, 1'b0, L1_HITS_ADDRESS, '0);
+    set_transfer(1, 1'b0, L1_MISSES_ADDRESS, '0);
+    expect_transfer(0, RESP_OKAY, 1'b1, l1_hits);
+    expect_transfer(1, RESP_OKAY, 1'b1, l1_misses);
+    ahb_what = what;
+    ahb_run(2);
+  endtask
+
+  // A snapshot at the edge that adds a burst of four must read the count loaded before it.
+  task automatic l1_saturation_burst(int events, bit misses_higher);
+    logic [31:0] l1_hits_start;
+    logic [31:0] l1_misses_start;
+    logic [31:0] value;
+    string       what;
+    l1_hits_start = misses_higher ? 32'hFFFF_FFFD : 32'hFFFF_FFFE;
+    l1_misses_start = misses_higher ? 32'hFFFF_FFFE : 32'hFFFF_FFFD;
+    what = $sformatf("ahb: %0d L1 hits from %h and %0d L1 misses from %h in one cycle", events, l1_hits_start,
+                     events, l1_misses_start);
+    hold_lookups(events, what);
+    reg_write(L1_HITS_ADDRESS, l1_hits_start);
+    reg_write(L1_MISSES_ADDRESS, l1_misses_start);
+
+    // burst
+    if (events == 4 && misses_higher) begin
+      release_at_snapshot(events, L1_MISSES_ADDRESS, BURST_COUNT_DELAY, value);
+      if (value !== l1_misses_start)
+        fail($sformatf("%s: L1_MISSES read %h at the edge that saturates it, expected %h", what, value,
+                       l1_misses_start));
+    end else if (events == 4) begin
+      release_at_snapshot(events, L1_HITS_ADDRESS, BURST_COUNT_DELAY + 1, value);
+      if (value !== l1_hits_start)
+        fail($sformatf("%s: L1_HITS read %h at the edge that saturates it, expected %h", what, value,
+                       l1_hits_start));
+    end else begin
+      @(negedge clk);
+      release_lookups(events);
+    end
+    wait_idle(1000, what);
+    expect_l1_counters(saturated_sum(l1_hits_start, events), saturated_sum(l1_misses_start, events), what);
+  endtask
+
+  // From 0xFFFF_FFFB, a snapshot at the edge after a burst of four reads 0xFFFF_FFFF only if all four came by that
+  // edge. With the snapshots of l1_saturation_burst, which see none of them before it, all four came at one edge.
+  task automatic l1_burst_at_one_edge(logic [11:0] address, int count_delay);
+    logic [31:0] value;
+    string       what;
+    what = $sformatf("ahb: four %s from fffffffb", register_name(address));
+    hold_lookups(4, what);
+    reg_write(address, 32'hFFFF_FFFB);
+    release_at_snapshot(4, address, count_delay + 1, value);
+    if (value !== SATURATED_COUNT)
+      fail($sformatf("%s: read %h at the edge after the burst, expected ffffffff", what, value));
+    wait_idle(1000, what);
+  endtask
+
   // RESETS
   task automatic random_offset();
     @(posedge clk);
@@ -2493,18 +2728,82 @@
     ahb_run(5);
     wait_not_busy("clear then counters");
 
-    // counter wrap
-    reg_write(L0_HITS_ADDRESS, 32'hFFFF_FFFF);
-    reg_write(L1_HITS_ADDRESS, 32'hFFFF_FFFF);
-    reg_write(L1_MISSES_ADDRESS, 32'hFFFF_FFFF);
-    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFF);
+    // saturation one event at a time
     line = fresh_line(1, 1);
     request_wait(line, 0, latency, misses);
-    expect_counters(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, "ahb: wrap on a miss");
+    command(CMD_CLEAR);
+    reg_write(L0_HITS_ADDRESS, 32'hFFFF_FFFD);
+    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFD);
+    for (int count = 1; count <= 3; count++) begin
+      request_wait(line, 0, latency, misses);
+      expect_counters(saturated_sum(32'hFFFF_FFFD, count), 32'h0, 32'h0, saturated_sum(32'hFFFF_FFFD, count),
+                      $sformatf("ahb: L0 hit %0d from fffffffd", count));
+    end
+
+    // L0 hits one a cycle
+    reg_write(L0_HITS_ADDRESS, 32'hFFFF_FFFE);
+    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
+    @(negedge clk);
+    for (int index = 0; index < 6; index++)
+      void'(push_request(line, 0));
+    wait_idle(200, "ahb: L0 hits from fffffffe");
+    expect_counters(SATURATED_COUNT, 32'h0, 32'h0, SATURATED_COUNT, "ahb: L0 hits from fffffffe");
+
+    // snapshots around saturation
+    // Two requests take REQUESTS from 0xFFFF_FFFE to 0xFFFF_FFFF and then saturate it, and the snapshots come at
+    // the first counting edge, at the second and at the edge after.
+    for (int edge_index = 0; edge_index < 3; edge_index++) begin
+      reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
+      fork
+        timed_counter_read(REQUESTS_ADDRESS, cycle + REQUEST_COUNT_DELAY + 8, value);
+        begin
+          wait_before_snapshot(REQUEST_COUNT_DELAY + edge_index);
+          void'(push_request(line, 0));
+          void'(push_request(line, 0));
+        end
+      join
+      if (value !== (edge_index == 0 ? 32'hFFFF_FFFE : SATURATED_COUNT))
+        fail($sformatf("ahb: REQUESTS read %h at edge %0d of two requests from fffffffe", value, edge_index));
+      wait_idle(200, "ahb: snapshots of REQUESTS");
+    end
+
+    // L1 bursts of one to four
+    for (int events = 1; events <= 4; events++) begin
+      l1_saturation_burst(events, 1'b1);
+      l1_saturation_burst(events, 1'b0);
+    end
+    l1_burst_at_one_edge(L1_MISSES_ADDRESS, BURST_COUNT_DELAY);
+    l1_burst_at_one_edge(L1_HITS_ADDRESS, BURST_COUNT_DELAY + 1);
+
+    // L1 events after saturation
+    line = fresh_line(2, 2);
+    request_wait(line, 0, latency, misses);
+    request_wait(line, 1, latency, misses);
+    expect_l1_counters(SATURATED_COUNT, SATURATED_COUNT, "ahb: L1 events after saturation");
+
+    // counters loaded saturated
+    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
+    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
+    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    line = fresh_line(1, 1);
+    request_wait(line, 0, latency, misses);
+    expect_counters(SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT,
+                    "ahb: saturated on a miss");
     request_wait(line, 1, latency, misses);
-    expect_counters(32'hFFFF_FFFF, 32'h0, 32'h0, 32'h1, "ahb: wrap on an L1 hit");
+    expect_counters(SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT,
+                    "ahb: saturated on an L1 hit");
     request_wait(line, 0, latency, misses);
-    expect_counters(32'h0, 32'h0, 32'h0, 32'h2, "ahb: wrap on an L0 hit");
+    expect_counters(SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT,
+                    "ahb: saturated on an L0 hit");
+
+    // load and clear while saturated
+    reg_write(L1_HITS_ADDRESS, 32'h0000_0010);
+    request_wait(line, 2, latency, misses);
+    expect_counters(SATURATED_COUNT, 32'h0000_0011, SATURATED_COUNT, SATURATED_COUNT,
+                    "ahb: L1 hit after a load while saturated");
+    command(CMD_CLEAR);
+    expect_counters(32'h0, 32'h0, 32'h0, 32'h0, "ahb: clear while saturated");
 
     // count_enable
     ctrl_write(CTRL_ENABLE | CTRL_L0_ENABLE);
@@ -2512,7 +2811,7 @@
     request_wait(line, 2, latency, misses);
     request_wait(fresh_line(2, 1), 0, latency, misses);
     ctrl_write(CTRL_RESET_VALUE);
-    expect_counters(32'h0, 32'h0, 32'h0, 32'h2, "ahb: count_enable low");
+    expect_counters(32'h0, 32'h0, 32'h0, 32'h0, "ahb: count_enable low");
 
     // clear, then counters against the scoreboard
     command(CMD_CLEAR);
@@ -2712,6 +3011,16 @@
     traffic_with_resets(6, 1'b0, 1'b1);
     traffic_defaults();
     counters_against_scoreboard("reset_core: after traffic with resets");
+
+    // core reset of saturated counters
+    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
+    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
+    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    core_reset();
+    clk_cycles(12);
+    reg_expect(STATUS_ADDRESS, 32'h0, "reset_core: STATUS after a reset of saturated counters");
+    expect_counters(0, 0, 0, 0, "reset_core: saturated counters after a core reset");
   endtask
 
   // FABRIC RESET
--- a/tb/espoo_tex_tb_pkg.sv
+++ b/tb/espoo_tex_tb_pkg.sv
@@ -40,6 +40,7 @@
   localparam int L0_ENTRIES          = 12;
   localparam int CORE_RESET_CYCLES   = 16;
   localparam int FABRIC_RESET_CYCLES = 4;
+  localparam logic [31:0] SATURATED_COUNT = 32'hFFFF_FFFF;
 
   // CASE RECORDS
   localparam logic [7:0] CASE_END      = 8'h00;
