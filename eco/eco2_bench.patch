diff -ru a/tb/espoo_tex_tb.sv b/tb/espoo_tex_tb.sv
--- a/tb/espoo_tex_tb.sv
+++ b/tb/espoo_tex_tb.sv
@@ -3170,6 +3170,314 @@
     counters_against_scoreboard("reset_both: after traffic with resets");
   endtask
 
+  // SATURATED FLAG
+  // STATUS.saturated reaches the fabric side through two hclk flops, so each check waits three hclk cycles before
+  // its read.
+  task automatic expect_status(logic [31:0] expected, string what);
+    logic [31:0] status;
+    repeat (3) @(negedge hclk);
+    reg_read(STATUS_ADDRESS, status);
+    if ($isunknown(status))
+      fail($sformatf("%s: STATUS reads %h with unknown bits", what, status));
+    if (status !== expected)
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, status, expected));
+  endtask
+
+  task automatic expect_saturated(bit saturated, string what);
+    expect_status(saturated ? STATUS_SATURATED : 32'h0, what);
+  endtask
+
+  // Eight STATUS reads follow the clear back to back. The first read with busy low must also show the flag low,
+  // and a read before it must still show busy, so that the fall itself is seen.
+  task automatic clear_and_watch_status(string what);
+    int fall;
+    reg_write(CMD_ADDRESS, CMD_CLEAR);
+    for (int index = 0; index < 8; index++) begin
+      set_transfer(index, 1'b0, STATUS_ADDRESS, '0);
+      expect_transfer(index, RESP_OKAY);
+    end
+    ahb_what = what;
+    ahb_run(8);
+    fall = -1;
+    for (int index = 0; index < 8; index++) begin
+      if ($isunknown(xfer_rdata[index]))
+        fail($sformatf("%s: STATUS read %0d after the clear reads %h", what, index, xfer_rdata[index]));
+      if (fall < 0 && !xfer_rdata[index][0])
+        fall = index;
+      if (fall < 0 && (xfer_rdata[index] & ~(STATUS_BUSY | STATUS_SATURATED)) != 0)
+        fail($sformatf("%s: STATUS read %0d after the clear reads %h", what, index, xfer_rdata[index]));
+      if (fall >= 0 && xfer_rdata[index] !== 32'h0)
+        fail($sformatf("%s: STATUS read %0d after the clear reads %h, and read %0d saw busy low", what, index,
+                       xfer_rdata[index], fall));
+    end
+    if (fall == 0)
+      fail($sformatf("%s: STATUS.busy already low at the first read after the clear", what));
+    if (fall < 0)
+      fail($sformatf("%s: STATUS.busy still high at the eighth read after the clear", what));
+    $display("%s: busy low from STATUS read %0d after the clear", what, fall);
+    base_accepted = accepted_total;
+    base_misses = miss_total;
+    clk_cycles(4);
+  endtask
+
+  // TIMED WRITES
+  // A CTRL or CMD write moves its register at the hclk edge at which a counter access raises its request, and both
+  // cross into the core through two flops. The start rule of timed_counter_read therefore also gives the edge at
+  // which a new count_enable counts, a clear clears or a load loads. A CTRL or CMD write ends before that edge, so
+  // snapshot_cycle stays set until the edge has passed.
+  task automatic timed_write(logic [11:0] address, logic [31:0] value, int unsigned earliest);
+    real         start_ns;
+    int          start_ps;
+    int          waits;
+    int unsigned request_cycle;
+    @(negedge hclk);
+    start_ns = $realtime;
+    start_ps = $rtoi(start_ns * 1000.0 + 0.5);
+    for (waits = 0; ; waits++) begin
+      request_cycle = next_core_cycle(start_ps + (2 * waits + 5) * HCLK_PERIOD_PS / 2);
+      if (request_cycle != 0 && request_cycle + 2 >= earliest)
+        break;
+    end
+    snapshot_cycle = request_cycle + 2;
+    repeat (waits) @(negedge hclk);
+    reg_write(address, value);
+    wait (cycle >= snapshot_cycle);
+    @(negedge clk);
+    snapshot_cycle = 0;
+  endtask
+
+  // The first request counts in REQUESTS at the write's edge less edges_before, the others one edge apart after it.
+  task automatic write_among_requests(logic [11:0] address, logic [31:0] value, logic [39:0] line, int edges_before,
+                                      int requests, string what);
+    fork
+      timed_write(address, value, cycle + REQUEST_COUNT_DELAY + edges_before + 8);
+      begin
+        wait_before_snapshot(REQUEST_COUNT_DELAY + edges_before);
+        for (int index = 0; index < requests; index++)
+          void'(push_request(line, 0));
+      end
+    join
+    wait_idle(200, what);
+    if (address == CMD_ADDRESS)
+      wait_not_busy(what);
+  endtask
+
+  // In an L1 burst the clamping counter starts where the burst's last event is the one dropped, and the other
+  // counter where the burst ends at 0xFFFF_FFFF exactly.
+  task automatic saturating_burst(int events, logic [11:0] address);
+    logic [31:0] clamped_start;
+    logic [31:0] exact_start;
+    string       what;
+    clamped_start = 32'(33'h1_0000_0000 - 33'(events));
+    exact_start = SATURATED_COUNT - 32'(events);
+    what = $sformatf("saturated: %0d L1 events in one cycle onto %s from %h", events, register_name(address),
+                     clamped_start);
+    hold_lookups(events, what);
+    reg_write(L1_HITS_ADDRESS, address == L1_HITS_ADDRESS ? clamped_start : exact_start);
+    reg_write(L1_MISSES_ADDRESS, address == L1_MISSES_ADDRESS ? clamped_start : exact_start);
+    expect_saturated(1'b0, what);
+    @(negedge clk);
+    release_lookups(events);
+    wait_idle(1000, what);
+    expect_l1_counters(SATURATED_COUNT, SATURATED_COUNT, what);
+    expect_saturated(1'b1, what);
+    clear_and_watch_status(what);
+  endtask
+
+  task automatic test_saturated_flag();
+    logic [39:0] line;
+    logic [39:0] missed_line;
+    int          latency;
+    int          misses;
+    traffic_defaults();
+    line = fresh_line(1, 1);
+    request_wait(line, 0, latency, misses);
+    request_wait(line, 0, latency, misses);
+    clear_and_watch_status("saturated: first clear");
+
+    // top reached without a clamp
+    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
+    request_wait(line, 0, latency, misses);
+    reg_expect(REQUESTS_ADDRESS, SATURATED_COUNT, "saturated: REQUESTS from fffffffe");
+    expect_saturated(1'b0, "saturated: REQUESTS from fffffffe to ffffffff");
+
+    // REQUESTS clamps
+    request_wait(line, 0, latency, misses);
+    expect_saturated(1'b1, "saturated: REQUESTS clamps");
+
+    // held over loads, events and an invalidate
+    reg_write(REQUESTS_ADDRESS, 32'h0000_0010);
+    reg_write(L0_HITS_ADDRESS, 32'h0000_0000);
+    expect_saturated(1'b1, "saturated: after loads");
+    request_wait(line, 0, latency, misses);
+    request_wait(fresh_line(2, 1), 0, latency, misses);
+    expect_saturated(1'b1, "saturated: after events that add");
+    command(CMD_INVALIDATE);
+    expect_saturated(1'b1, "saturated: after an invalidate");
+    clear_and_watch_status("saturated: clear of the flag");
+
+    // L0_HITS clamps
+    request_wait(line, 0, latency, misses);
+    request_wait(line, 0, latency, misses);
+    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
+    expect_saturated(1'b0, "saturated: load of L0_HITS with ffffffff");
+    request_wait(line, 0, latency, misses);
+    if (latency > L0_HIT_LIMIT)
+      fail("saturated: no L0 hit for the L0_HITS case");
+    expect_counters(SATURATED_COUNT, 32'h0, 32'h1, 32'h3, "saturated: L0_HITS clamps");
+    expect_saturated(1'b1, "saturated: L0_HITS clamps");
+    clear_and_watch_status("saturated: clear after L0_HITS");
+
+    // L1 counters, one event
+    missed_line = fresh_line(3, 1);
+    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
+    expect_saturated(1'b0, "saturated: load of L1_MISSES with ffffffff");
+    request_wait(missed_line, 0, latency, misses);
+    if (misses != 1)
+      fail("saturated: no L1 miss for the L1_MISSES case");
+    expect_saturated(1'b1, "saturated: one L1 miss onto ffffffff");
+    clear_and_watch_status("saturated: clear after L1_MISSES");
+    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
+    expect_saturated(1'b0, "saturated: load of L1_HITS with ffffffff");
+    request_wait(missed_line, 1, latency, misses);
+    if (misses != 0 || latency <= L0_HIT_LIMIT)
+      fail("saturated: no L1 hit for the L1_HITS case");
+    expect_saturated(1'b1, "saturated: one L1 hit onto ffffffff");
+    clear_and_watch_status("saturated: clear after L1_HITS");
+
+    // L1 counters, two to four events in one cycle
+    for (int events = 2; events <= 4; events++) begin
+      saturating_burst(events, L1_MISSES_ADDRESS);
+      saturating_burst(events, L1_HITS_ADDRESS);
+    end
+
+    // count_enable low
+    line = fresh_line(1, 2);
+    request_wait(line, 0, latency, misses);
+    request_wait(line, 0, latency, misses);
+    ctrl_write(CTRL_ENABLE | CTRL_L0_ENABLE);
+    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
+    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
+    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    request_wait(line, 0, latency, misses);
+    missed_line = fresh_line(3, 2);
+    request_wait(missed_line, 0, latency, misses);
+    request_wait(missed_line, 1, latency, misses);
+    expect_saturated(1'b0, "saturated: events with count_enable low");
+    ctrl_write(CTRL_RESET_VALUE);
+    clear_and_watch_status("saturated: clear after count_enable low");
+
+    // count_enable falls at the clamping edge
+    // From 0xFFFF_FFFE the edge before adds the last event that fits.
+    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
+    write_among_requests(CTRL_ADDRESS, CTRL_ENABLE | CTRL_L0_ENABLE, line, 1, 2,
+                         "saturated: count_enable falls at the clamping edge");
+    reg_expect(REQUESTS_ADDRESS, SATURATED_COUNT, "saturated: count_enable falls at the clamping edge");
+    expect_saturated(1'b0, "saturated: count_enable falls at the clamping edge");
+
+    // count_enable rises at the edge after the event, then at its edge
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    write_among_requests(CTRL_ADDRESS, CTRL_RESET_VALUE, line, 1, 1,
+                         "saturated: count_enable rises one edge after the event");
+    expect_saturated(1'b0, "saturated: count_enable rises one edge after the event");
+    ctrl_write(CTRL_ENABLE | CTRL_L0_ENABLE);
+    write_among_requests(CTRL_ADDRESS, CTRL_RESET_VALUE, line, 0, 1,
+                         "saturated: count_enable rises at the clamping edge");
+    expect_saturated(1'b1, "saturated: count_enable rises at the clamping edge");
+    clear_and_watch_status("saturated: clear after count_enable rises");
+
+    // load of the clamping counter at the clamping edge
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    write_among_requests(REQUESTS_ADDRESS, 32'h0000_1234, line, 0, 1,
+                         "saturated: load of REQUESTS at its clamping edge");
+    reg_expect(REQUESTS_ADDRESS, 32'h0000_1234, "saturated: load of REQUESTS at its clamping edge");
+    expect_saturated(1'b0, "saturated: load of REQUESTS at its clamping edge");
+
+    // load of another counter at the clamping edge
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    write_among_requests(L1_MISSES_ADDRESS, 32'h0000_0055, line, 0, 1,
+                         "saturated: load of L1_MISSES at the clamping edge of REQUESTS");
+    reg_expect(L1_MISSES_ADDRESS, 32'h0000_0055, "saturated: load of L1_MISSES at the clamping edge of REQUESTS");
+    reg_expect(REQUESTS_ADDRESS, SATURATED_COUNT, "saturated: load of L1_MISSES at the clamping edge of REQUESTS");
+    expect_saturated(1'b1, "saturated: load of L1_MISSES at the clamping edge of REQUESTS");
+
+    // clear at the clamping edge
+    write_among_requests(CMD_ADDRESS, CMD_CLEAR, line, 0, 1, "saturated: clear at the clamping edge");
+    reg_expect(REQUESTS_ADDRESS, 32'h0, "saturated: clear at the clamping edge");
+    expect_saturated(1'b0, "saturated: clear at the clamping edge");
+    command(CMD_CLEAR);
+  endtask
+
+  task automatic test_saturated_flag_core_reset();
+    logic [39:0] line;
+    int          latency;
+    int          misses;
+    traffic_defaults();
+    line = fresh_line(0, 2);
+    request_wait(line, 0, latency, misses);
+    request_wait(line, 0, latency, misses);
+
+    // core reset of a set flag
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    request_wait(line, 0, latency, misses);
+    expect_saturated(1'b1, "reset_core: REQUESTS clamps");
+    @(negedge clk);
+    rst_n = 1'b0;
+    clk_cycles(12);
+    expect_status(STATUS_CORE_RESET, "reset_core: STATUS in a core reset after a clamp");
+    @(negedge clk);
+    rst_n = 1'b1;
+    clk_cycles(12);
+    expect_status(32'h0, "reset_core: STATUS after a core reset after a clamp");
+
+    // core reset among clamps
+    // REQUESTS clamps at every edge up to the reset, which falls anywhere in a cycle.
+    request_wait(line, 0, latency, misses);
+    request_wait(line, 0, latency, misses);
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    @(negedge clk);
+    for (int index = 0; index < 24; index++)
+      void'(push_request(line, 0));
+    clk_cycles(12);
+    core_reset(CORE_RESET_CYCLES, 1'b0);
+    clk_cycles(12);
+    expect_status(32'h0, "reset_core: STATUS after a core reset among clamps");
+    expect_counters(0, 0, 0, 0, "reset_core: counters after a core reset among clamps");
+  endtask
+
+  task automatic test_saturated_flag_fabric_reset();
+    logic [39:0] line;
+    logic [31:0] value;
+    int          resp;
+    int          latency;
+    int          misses;
+    traffic_defaults();
+    line = fresh_line(2, 2);
+    request_wait(line, 0, latency, misses);
+    request_wait(line, 0, latency, misses);
+
+    // set flag kept through hresetn
+    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
+    request_wait(line, 0, latency, misses);
+    expect_saturated(1'b1, "reset_fabric: REQUESTS clamps");
+    fabric_reset();
+    expect_status(STATUS_SATURATED, "reset_fabric: STATUS after hresetn with the flag set");
+    access_after_fabric_reset(1'b0, STATUS_ADDRESS, 32'h0, value, resp);
+    if (resp != RESP_OKAY || $isunknown(value) || value !== STATUS_SATURATED)
+      fail($sformatf("reset_fabric: STATUS read in the first cycle after hresetn ended %s with %h, expected %h",
+                     resp_name(resp), value, STATUS_SATURATED));
+
+    // clear flag kept through hresetn
+    clear_and_watch_status("reset_fabric: clear of the flag");
+    fabric_reset();
+    expect_status(32'h0, "reset_fabric: STATUS after hresetn with the flag clear");
+    access_after_fabric_reset(1'b0, STATUS_ADDRESS, 32'h0, value, resp);
+    if (resp != RESP_OKAY || $isunknown(value) || value !== 32'h0)
+      fail($sformatf("reset_fabric: STATUS read in the first cycle after hresetn ended %s with %h, expected 0",
+                     resp_name(resp), value));
+  endtask
+
   // DIRECTED CASES
   logic [CASE_WIDTH-1:0] case_memory [0:1023];
 
@@ -3314,6 +3622,7 @@
     wait (tests_start);
     if (test_name == "ahb") begin
       test_ahb();
+      test_saturated_flag();
       test_finished = 1'b1;
     end
   end
@@ -3322,6 +3631,7 @@
     wait (tests_start);
     if (test_name == "reset_core") begin
       test_reset_core();
+      test_saturated_flag_core_reset();
       test_finished = 1'b1;
     end
   end
@@ -3330,6 +3640,7 @@
     wait (tests_start);
     if (test_name == "reset_fabric") begin
       test_reset_fabric();
+      test_saturated_flag_fabric_reset();
       test_finished = 1'b1;
     end
   end
diff -ru a/tb/espoo_tex_tb_pkg.sv b/tb/espoo_tex_tb_pkg.sv
--- a/tb/espoo_tex_tb_pkg.sv
+++ b/tb/espoo_tex_tb_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [31:0] CMD_CLEAR         = 32'h2;
   localparam logic [31:0] STATUS_BUSY       = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
+  localparam logic [31:0] STATUS_SATURATED  = 32'h4;
 
   // AHB CODES
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
