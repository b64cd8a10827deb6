`timescale 1ns/1ps

module espoo_tex_tb;
  import espoo_tex_tb_pkg::*;

  // CLOCKS
  real  period_ns = 0.909;
  int   period_ps = 909;
  real  clk_high_ns = 0.454;
  real  clk_low_ns = 0.455;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b0;

  initial begin : clock_core
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The fabric clock starts away from the core clock's edges, and the two never keep a fixed phase.
  localparam int HCLK_PERIOD_PS = 2500;

  initial begin : clock_fabric
    #0.31;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_PS / 2000.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_PS / 2000.0);
    end
  end

  // DESIGN
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [39:0]  req_line = '0;
  logic [2:0]   req_quad = '0;
  logic [4:0]   req_tag = '0;
  wire          ret_valid;
  logic         ret_ready = 1'b0;
  wire  [127:0] ret_data;
  wire  [4:0]   ret_tag;
  wire          miss_valid;
  logic         miss_ready = 1'b0;
  wire  [39:0]  miss_line;
  wire  [7:0]   miss_id;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [255:0] fill_data = '0;
  logic [7:0]   fill_id = '0;
  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  wire          ahb_hready;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic [2:0]   ahb_hsize = SIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  // A single slave on the bus, so its own hreadyout is the bus hready.
  assign ahb_hready = ahb_hreadyout;

  espoo_tex dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_line      (req_line),
    .req_quad      (req_quad),
    .req_tag       (req_tag),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .ret_tag       (ret_tag),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_line     (miss_line),
    .miss_id       (miss_id),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_id       (fill_id),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  typedef struct packed {
    logic [39:0] line;
    logic [2:0]  quad;
    logic [4:0]  tag;
    logic [31:0] serial;
    logic [31:0] cycle;
  } request_t;

  typedef struct packed {
    logic [39:0] line;
    logic [7:0]  id;
    logic [31:0] ready_cycle;
  } miss_t;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  string       test_name = "workload";
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 30000;
  int unsigned seed = 1;

  int unsigned source_random = 32'h1234_5678;
  int unsigned sink_random = 32'h2345_6789;
  int unsigned l2_random = 32'h3456_789A;
  int unsigned test_random = 32'h4567_89AB;

  // texture address unit
  request_t    source_queue[$];
  int          source_gap_percent = 0;
  bit          source_drive_in_reset = 1'b0;
  int unsigned push_serial = 0;
  int unsigned flushed_serial = 0;
  logic [33:0] tag_counter = 34'h0;

  // scoreboard
  request_t    outstanding[$];
  int unsigned accepted_total = 0;
  int unsigned last_returned_serial = 0;
  int unsigned last_latency = 0;
  logic [127:0] last_ret_data = '0;
  int unsigned accept_cycle_log [0:255];
  int unsigned return_cycle_log [0:255];
  int unsigned last_accepted_serial = 0;
  int unsigned base_accepted = 0;
  int unsigned base_misses = 0;
  int unsigned outstanding_peak = 0;

  // filter unit
  int          ret_ready_mode = READY_ALWAYS;
  int          ret_ready_percent = 100;

  // L2 model
  miss_t       miss_list[$];
  miss_t       fill_current = '0;
  bit          fill_active = 1'b0;
  int          fill_beat = 0;
  int          fill_gap_left = 0;
  bit          l2_hold_all = 1'b0;
  logic [39:0] l2_held_lines[$];
  bit          l2_in_order = 1'b1;
  int          l2_latency_min = 4;
  int          l2_latency_max = 4;
  int          fill_gap_percent = 0;
  int          fill_gap_max = 1;
  int          fill_gap_fixed = -1;
  int          fill_last_gap = -1;         // idle cycles before beat 3, when set
  logic [39:0] last_filled_line = '0;
  int unsigned last_filled_cycle = 0;
  int unsigned fills_done = 0;
  int          miss_ready_mode = READY_ALWAYS;
  int          miss_ready_percent = 100;
  int unsigned miss_total = 0;
  logic [39:0] last_miss_line = '0;
  logic [7:0]  last_miss_id = '0;
  int unsigned last_miss_cycle = 0;
  logic [39:0] miss_log_line [0:255];
  logic [7:0]  miss_log_id [0:255];
  int unsigned miss_log_cycle [0:255];

  // throughput window
  bit          measure_on = 1'b0;
  int unsigned measure_first = 0;
  int unsigned measure_last = 0;
  int unsigned measure_accepts = 0;
  int unsigned measure_accept_first = 0;
  int unsigned measure_accept_last = 0;
  int unsigned measure_returns = 0;
  int unsigned measure_return_first = 0;
  int unsigned measure_return_last = 0;

  // port protocol
  int unsigned release_cycles = 0;
  bit          ret_stalled = 1'b0;
  logic [127:0] stalled_ret_data = '0;
  logic [4:0]  stalled_ret_tag = '0;
  bit          miss_stalled = 1'b0;
  logic [39:0] stalled_miss_line = '0;
  logic [7:0]  stalled_miss_id = '0;

  // Waits hand their deadline to the monitor, which fails the run when it
  // passes, so that no caller carries the failure text.
  int unsigned wait_deadline = 0;
  string       wait_what = "";
  int unsigned idle_quiet = 0;

  // FAILURE
  function automatic void fail(string message);
    $display("BENCH FAIL test=%s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    $error("%s", message);
    $finish;
  endfunction

  // RANDOM CHOICES
  function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
    if (limit == 0)
      return 0;
    return random_step(state) % limit;
  endfunction

  function automatic bit random_percent(ref int unsigned state, input int percent);
    return random_below(state, 100) < percent;
  endfunction

  function automatic int unsigned random_range(ref int unsigned state, input int unsigned low, input int unsigned high);
    return low + random_below(state, high - low + 1);
  endfunction

  function automatic logic [39:0] fresh_line(int bank, int set);
    // An odd multiplier spreads consecutive tags over all 34 bits and never repeats one.
    tag_counter = tag_counter + 34'd1;
    return make_line(bank, set, tag_counter * 34'h2_9E37_79B1);
  endfunction

  // CORE SIDE AGENTS
  function automatic bit line_outstanding(logic [39:0] line);
    foreach (outstanding[index])
      if (outstanding[index].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void release_line(logic [39:0] line);
    foreach (l2_held_lines[index])
      if (l2_held_lines[index] == line) begin
        l2_held_lines.delete(index);
        return;
      end
  endfunction

  function automatic bit line_held(logic [39:0] line);
    foreach (l2_held_lines[index])
      if (l2_held_lines[index] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drop_core_state();
    outstanding.delete();
    miss_list.delete();
    fill_active = 1'b0;
    base_accepted = accepted_total;
    base_misses = miss_total;
    ret_stalled = 1'b0;
    miss_stalled = 1'b0;
    if (!source_drive_in_reset) begin
      source_queue.delete();
      flushed_serial = push_serial;
    end
  endfunction

  function automatic void take_request();
    request_t item;
    if (source_queue.size() == 0)
      fail("req_ready took a request that the source never offered");
    item = source_queue.pop_front();
    item.cycle = cycle;
    outstanding.push_back(item);
    accepted_total++;
    accept_cycle_log[item.serial % 256] = cycle;
    last_accepted_serial = item.serial;
    if (outstanding.size() > ROB_ENTRIES)
      fail($sformatf("%0d requests outstanding, more than the reorder buffer holds", outstanding.size()));
    if (outstanding.size() > outstanding_peak)
      outstanding_peak = outstanding.size();
    if (measure_on && item.serial >= measure_first && item.serial <= measure_last) begin
      if (measure_accepts == 0)
        measure_accept_first = cycle;
      measure_accept_last = cycle;
      measure_accepts++;
    end
  endfunction

  function automatic void take_return();
    request_t expected;
    logic [127:0] data;
    if (outstanding.size() == 0)
      fail($sformatf("a quad was returned (tag %0d) with no request outstanding", ret_tag));
    expected = outstanding.pop_front();
    data = quad_data(expected.line, expected.quad);
    if (ret_tag !== expected.tag)
      fail($sformatf("ret_tag %0d, expected %0d (request %0d, line %h quad %0d)", ret_tag, expected.tag,
                     expected.serial, expected.line, expected.quad));
    if (ret_data !== data)
      fail($sformatf("ret_data %h, expected %h (request %0d, line %h quad %0d)", ret_data, data,
                     expected.serial, expected.line, expected.quad));
    last_ret_data = ret_data;
    last_latency = cycle - expected.cycle;
    return_cycle_log[expected.serial % 256] = cycle;
    last_returned_serial = expected.serial;
    if (measure_on && expected.serial >= measure_first && expected.serial <= measure_last) begin
      if (measure_returns == 0)
        measure_return_first = cycle;
      measure_return_last = cycle;
      measure_returns++;
    end
  endfunction

  function automatic void take_miss();
    miss_t entry;
    if ($isunknown({miss_line, miss_id}))
      fail("miss_line or miss_id unknown while miss_valid is high");
    if (miss_id[1:0] != miss_line[1:0] || miss_id[5:2] != miss_line[5:2])
      fail($sformatf("miss_id %h does not carry the bank and set of miss_line %h", miss_id, miss_line));
    if (!line_outstanding(miss_line))
      fail($sformatf("miss for line %h, which no outstanding request reads", miss_line));
    foreach (miss_list[index])
      if (miss_list[index].line == miss_line || miss_list[index].id == miss_id)
        fail($sformatf("miss for line %h id %h while line %h id %h is still unfilled", miss_line, miss_id,
                       miss_list[index].line, miss_list[index].id));
    if (fill_active && (fill_current.line == miss_line || fill_current.id == miss_id))
      fail($sformatf("miss for line %h id %h while that line or id is being filled", miss_line, miss_id));
    entry.line = miss_line;
    entry.id = miss_id;
    entry.ready_cycle = cycle + random_range(l2_random, l2_latency_min, l2_latency_max);
    miss_list.push_back(entry);
    miss_log_line[miss_total % 256] = miss_line;
    miss_log_id[miss_total % 256] = miss_id;
    miss_log_cycle[miss_total % 256] = cycle;
    miss_total++;
    last_miss_line = miss_line;
    last_miss_id = miss_id;
    last_miss_cycle = cycle;
  endfunction

  function automatic int next_fill_gap();
    if (fill_beat == 3 && fill_last_gap >= 0)
      return fill_last_gap;
    if (fill_gap_fixed >= 0)
      return fill_gap_fixed;
    if (random_percent(l2_random, fill_gap_percent))
      return random_range(l2_random, 1, fill_gap_max);
    return 0;
  endfunction

  function automatic void start_fill();
    int candidates[$];
    int pick;
    if (l2_hold_all)
      return;
    foreach (miss_list[index])
      if (miss_list[index].ready_cycle <= cycle && !line_held(miss_list[index].line))
        candidates.push_back(index);
    if (candidates.size() == 0)
      return;
    pick = l2_in_order ? candidates[0] : candidates[random_below(l2_random, candidates.size())];
    fill_current = miss_list[pick];
    miss_list.delete(pick);
    fill_active = 1'b1;
    fill_beat = 0;
    fill_gap_left = 0;
  endfunction

  function automatic logic next_ready(int mode, int percent, ref int unsigned state);
    if (mode == READY_ALWAYS)
      return 1'b1;
    if (mode == READY_RANDOM)
      return random_percent(state, percent);
    return 1'b0;
  endfunction

  function automatic void drive_source();
    if (req_valid && req_ready !== 1'b1 && rst_n === 1'b1)
      return;
    if (source_queue.size() > 0 && !random_percent(source_random, source_gap_percent)) begin
      req_valid <= 1'b1;
      req_line <= source_queue[0].line;
      req_quad <= source_queue[0].quad;
      req_tag <= source_queue[0].tag;
    end else begin
      req_valid <= 1'b0;
    end
  endfunction

  function automatic void drive_fill();
    if (fill_valid && fill_ready === 1'b1) begin
      fill_beat++;
      if (fill_beat == 4) begin
        fill_active = 1'b0;
        last_filled_line = fill_current.line;
        last_filled_cycle = cycle;
        fills_done++;
      end else begin
        fill_gap_left = next_fill_gap();
      end
    end
    if (!fill_active)
      start_fill();
    if (!fill_active) begin
      fill_valid <= 1'b0;
    end else if (fill_gap_left > 0) begin
      fill_valid <= 1'b0;
      fill_gap_left--;
    end else begin
      fill_valid <= 1'b1;
      fill_id <= fill_current.id;
      fill_data <= sector_data(fill_current.line, 2'(fill_beat));
    end
  endfunction

  always @(posedge clk) begin : core_side
    cycle = cycle + 1;
    if (cycle >= watchdog_cycles)
      fail($sformatf("watchdog: the run has not finished after %0d cycles", cycle));
    if (wait_deadline != 0 && cycle > wait_deadline)
      fail($sformatf("%s: timed out (%0d queued, %0d outstanding, %0d misses unfilled, fill %0b, req_ready %b, miss_valid %b)",
                     wait_what, source_queue.size(), outstanding.size(), miss_list.size(), fill_active, req_ready,
                     miss_valid));
    idle_quiet = bench_idle() ? idle_quiet + 1 : 0;

    // CORE RESET
    if (rst_n !== 1'b1) begin
      release_cycles = 0;
      if (req_ready !== 1'b0 || ret_valid !== 1'b0 || miss_valid !== 1'b0 || fill_ready !== 1'b0)
        fail($sformatf("handshake output high while rst_n is low (req_ready %b ret_valid %b miss_valid %b fill_ready %b)",
                       req_ready, ret_valid, miss_valid, fill_ready));
      drop_core_state();
      if (source_drive_in_reset && source_queue.size() > 0)
        drive_source();
      else
        req_valid <= 1'b0;
      fill_valid <= 1'b0;
      ret_ready <= next_ready(ret_ready_mode, ret_ready_percent, sink_random);
      miss_ready <= next_ready(miss_ready_mode, miss_ready_percent, l2_random);
    end else begin
      release_cycles++;
      if ($isunknown({req_ready, ret_valid, miss_valid, fill_ready}))
        fail("handshake output unknown out of reset");

      // REQUEST PORT
      if (req_valid && req_ready)
        take_request();

      // RETURN PORT
      if (ret_stalled && (ret_valid !== 1'b1 || ret_data !== stalled_ret_data || ret_tag !== stalled_ret_tag))
        fail("ret_valid, ret_data or ret_tag changed while ret_ready was low");
      if (ret_valid && ret_ready)
        take_return();
      ret_stalled = ret_valid && !ret_ready;
      stalled_ret_data = ret_data;
      stalled_ret_tag = ret_tag;

      // MISS PORT
      if (miss_stalled && (miss_valid !== 1'b1 || miss_line !== stalled_miss_line || miss_id !== stalled_miss_id))
        fail("miss_valid, miss_line or miss_id changed while miss_ready was low");
      if (miss_valid && miss_ready)
        take_miss();
      miss_stalled = miss_valid && !miss_ready;
      stalled_miss_line = miss_line;
      stalled_miss_id = miss_id;

      // FILL PORT
      if (release_cycles > 8 && fill_ready !== 1'b1)
        fail("fill_ready low outside reset");

      drive_source();
      drive_fill();
      ret_ready <= next_ready(ret_ready_mode, ret_ready_percent, sink_random);
      miss_ready <= next_ready(miss_ready_mode, miss_ready_percent, l2_random);
    end
  end

  // The four handshake outputs must fall with rst_n itself, not at the next edge.
  always @(negedge rst_n) begin : reset_gating
    #0.001;
    if (rst_n === 1'b0 && (req_ready !== 1'b0 || ret_valid !== 1'b0 || miss_valid !== 1'b0 || fill_ready !== 1'b0))
      fail("handshake output still high after rst_n fell");
  end

  // SEQUENCE HELPERS

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int unsigned push_request_tagged(logic [39:0] line, logic [2:0] quad, logic [4:0] tag);
    request_t item;
    push_serial++;
    item.line = line;
    item.quad = quad;
    item.tag = tag;
    item.serial = push_serial;
    item.cycle = 0;
    source_queue.push_back(item);
    return push_serial;
  endfunction

  function automatic int unsigned push_request(logic [39:0] line, logic [2:0] quad);
    return push_request_tagged(line, quad, 5'(random_step(test_random)));
  endfunction

  task automatic wait_returned(int unsigned serial, int limit, string what);
    wait_what = what;
    wait_deadline = cycle + limit;
    wait (last_returned_serial >= serial || flushed_serial >= serial);
    wait_deadline = 0;
    @(negedge clk);
  endtask

  task automatic request_wait(logic [39:0] line, logic [2:0] quad, output int latency, output int misses);
    int unsigned serial;
    int unsigned misses_before;
    misses_before = miss_total;
    serial = push_request(line, quad);
    wait_returned(serial, 600, "single request");
    latency = last_latency;
    misses = miss_total - misses_before;
    clk_cycles(1);
  endtask

  function automatic bit bench_idle();
    return source_queue.size() == 0 && !req_valid && outstanding.size() == 0 && miss_list.size() == 0
           && !fill_active && !miss_valid;
  endfunction

  task automatic wait_idle(int limit, string what);
    wait_what = what;
    wait_deadline = cycle + limit;
    idle_quiet = 0;
    wait (idle_quiet >= 8);
    wait_deadline = 0;
    @(negedge clk);
  endtask

  task automatic wait_accepted(int unsigned serial, int limit, string what);
    wait_what = what;
    wait_deadline = cycle + limit;
    wait (last_accepted_serial >= serial);
    wait_deadline = 0;
    @(negedge clk);
  endtask

  // Way that the first miss for a line since a given miss took, or -1.
  function automatic int logged_way(logic [39:0] line, int unsigned first);
    for (int unsigned index = first; index < miss_total; index++)
      if (miss_log_line[index % 256] == line)
        return int'(miss_log_id[index % 256][7:6]);
    return -1;
  endfunction

  function automatic int unsigned logged_miss_cycle(logic [39:0] line, int unsigned first);
    for (int unsigned index = first; index < miss_total; index++)
      if (miss_log_line[index % 256] == line)
        return miss_log_cycle[index % 256];
    return 0;
  endfunction

  task automatic wait_fills(int unsigned target, int limit, string what);
    wait_what = what;
    wait_deadline = cycle + limit;
    wait (fills_done >= target);
    wait_deadline = 0;
    @(negedge clk);
  endtask

  task automatic wait_misses(int unsigned target, int limit, string what);
    wait_what = what;
    wait_deadline = cycle + limit;
    wait (miss_total >= target);
    wait_deadline = 0;
    @(negedge clk);
  endtask

  task automatic traffic_defaults();
    @(negedge clk);
    ret_ready_mode = READY_ALWAYS;
    miss_ready_mode = READY_ALWAYS;
    source_gap_percent = 0;
    l2_hold_all = 1'b0;
    l2_held_lines.delete();
    l2_in_order = 1'b1;
    l2_latency_min = 4;
    l2_latency_max = 4;
    fill_gap_percent = 0;
    fill_gap_fixed = -1;
    fill_last_gap = -1;
  endtask

  task automatic traffic_random();
    @(negedge clk);
    ret_ready_mode = READY_RANDOM;
    ret_ready_percent = 85;
    miss_ready_mode = READY_RANDOM;
    miss_ready_percent = 80;
    source_gap_percent = 10;
    l2_in_order = 1'b0;
    l2_latency_min = 2;
    l2_latency_max = 30;
    fill_gap_percent = 30;
    fill_gap_max = 3;
    fill_gap_fixed = -1;
    fill_last_gap = -1;
  endtask

  // Requests from a pool of lines with texture-like reuse, mixing repeats of
  // recent quads (L0 hits), other quads of recent lines (L1 hits) and new lines.
  logic [39:0] traffic_pool[$];

  function automatic void push_pool_traffic(int count, int repeat_percent, int neighbour_percent);
    logic [39:0] history_line [0:15];
    logic [2:0]  history_quad [0:15];
    int          filled;
    logic [39:0] line;
    logic [2:0]  quad;
    int          pick;
    filled = 0;
    for (int index = 0; index < count; index++) begin
      pick = random_below(test_random, 100);
      if (filled > 0 && pick < repeat_percent) begin
        pick = random_below(test_random, filled);
        line = history_line[pick];
        quad = history_quad[pick];
      end else if (filled > 0 && pick < repeat_percent + neighbour_percent) begin
        line = history_line[random_below(test_random, filled)];
        quad = 3'(random_step(test_random));
      end else begin
        line = traffic_pool[random_below(test_random, traffic_pool.size())];
        quad = 3'(random_step(test_random));
      end
      history_line[index % 16] = line;
      history_quad[index % 16] = quad;
      if (filled < 16)
        filled++;
      void'(push_request(line, quad));
    end
  endfunction

  function automatic void make_pool(int lines, int first_set, int sets);
    traffic_pool.delete();
    for (int index = 0; index < lines; index++)
      traffic_pool.push_back(fresh_line(index % 4, first_set + (index / 4) % sets));
  endfunction

  // AHB MASTER

  bit          xfer_select [0:7];
  logic        xfer_write [0:7];
  logic [11:0] xfer_address [0:7];
  logic [2:0]  xfer_size [0:7];
  logic [1:0]  xfer_trans [0:7];
  logic [31:0] xfer_wdata [0:7];
  int          xfer_expect [0:7];
  bit          xfer_check [0:7];
  logic [31:0] xfer_expected [0:7];
  logic [31:0] xfer_rdata [0:7];
  int          xfer_resp [0:7];
  int          xfer_waits [0:7];
  string       ahb_what = "";

  function automatic void set_transfer(int index, bit write, logic [11:0] address, logic [31:0] wdata,
                                      logic [2:0] size = SIZE_WORD, logic [1:0] trans = TRANS_NONSEQ,
                                      bit select = 1'b1);
    xfer_select[index] = select;
    xfer_write[index] = write;
    xfer_address[index] = address;
    xfer_wdata[index] = wdata;
    xfer_size[index] = size;
    xfer_trans[index] = trans;
    xfer_expect[index] = RESP_ANY;
    xfer_check[index] = 1'b0;
    xfer_expected[index] = '0;
  endfunction

  function automatic void expect_transfer(int index, int resp, bit check = 1'b0, logic [31:0] value = '0);
    xfer_expect[index] = resp;
    xfer_check[index] = check;
    xfer_expected[index] = value;
  endfunction

  function automatic void drive_address(int index);
    ahb_hsel <= xfer_select[index];
    ahb_htrans <= xfer_trans[index];
    ahb_haddr <= xfer_address[index];
    ahb_hwrite <= xfer_write[index];
    ahb_hsize <= xfer_size[index];
  endfunction

  // Idle cycles carry random address and direction, which the slave must ignore.
  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_haddr <= 12'(random_step(test_random));
    ahb_hwrite <= 1'(random_step(test_random));
    ahb_hsize <= SIZE_WORD;
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      CTRL_ADDRESS:      return "CTRL";
      CMD_ADDRESS:       return "CMD";
      STATUS_ADDRESS:    return "STATUS";
      L0_HITS_ADDRESS:   return "L0_HITS";
      L1_HITS_ADDRESS:   return "L1_HITS";
      L1_MISSES_ADDRESS: return "L1_MISSES";
      REQUESTS_ADDRESS:  return "REQUESTS";
      default:           return $sformatf("address %h", address);
    endcase
  endfunction

  function automatic string resp_name(int resp);
    return resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : "no response";
  endfunction

  function automatic void check_transfer(int index);
    string access;
    access = $sformatf("%s: %s %s (size %0d, htrans %0d, hsel %0d)", ahb_what, xfer_write[index] ? "write to" : "read of",
                       register_name(xfer_address[index]), xfer_size[index], xfer_trans[index], xfer_select[index]);
    if (!xfer_select[index] || xfer_trans[index] == TRANS_IDLE || xfer_trans[index] == TRANS_BUSY) begin
      if (xfer_resp[index] != RESP_OKAY || xfer_waits[index] != 0)
        fail($sformatf("%s answered %s after %0d wait states, expected OKAY at once", access,
                       resp_name(xfer_resp[index]), xfer_waits[index]));
      return;
    end
    if (xfer_expect[index] != RESP_ANY && xfer_resp[index] != xfer_expect[index])
      fail($sformatf("%s ended %s, expected %s", access, resp_name(xfer_resp[index]), resp_name(xfer_expect[index])));
    if (xfer_resp[index] == RESP_OKAY && xfer_waits[index] != 0
        && (xfer_address[index] == CTRL_ADDRESS || xfer_address[index] == CMD_ADDRESS
            || xfer_address[index] == STATUS_ADDRESS))
      fail($sformatf("%s took %0d wait states", access, xfer_waits[index]));
    if (xfer_check[index] && xfer_rdata[index] !== xfer_expected[index])
      fail($sformatf("%s returned %h, expected %h", access, xfer_rdata[index], xfer_expected[index]));
  endfunction

  // The master and the fabric reset are plain clocked logic, and the transfer
  // tasks only load the transfer slots and wait. So the slave's outputs are
  // sampled at the edge as a flip-flop would sample them.
  int ahb_count = 0;
  bit ahb_active = 1'b0;          // a run is requested or in progress
  bit ahb_at_release = 1'b0;      // start it at the edge that ends a fabric reset
  bit ahb_running = 1'b0;
  int ahb_next = 0;               // transfer whose address phase is on the bus
  int ahb_data = -1;              // transfer in its data phase
  bit ahb_error_first = 1'b0;
  int ahb_idle_waits = 0;
  int fabric_reset_request = 0;   // hclk cycles of a fabric reset to start
  int fabric_reset_left = 0;

  task automatic ahb_run(int count, bit at_release = 1'b0);
    ahb_count = count;
    ahb_at_release = at_release;
    for (int index = 0; index < count; index++) begin
      xfer_resp[index] = RESP_ABORTED;
      xfer_waits[index] = 0;
      xfer_rdata[index] = '0;
    end
    ahb_active = 1'b1;
    wait (!ahb_active);
    @(negedge clk);
  endtask

  function automatic void ahb_start();
    ahb_running = 1'b1;
    ahb_next = 0;
    ahb_data = -1;
    ahb_error_first = 1'b0;
    ahb_idle_waits = 0;
    drive_address(0);
  endfunction

  function automatic void ahb_abort();
    ahb_running = 1'b0;
    ahb_active = 1'b0;
    drive_idle();
  endfunction

  function automatic void ahb_step();
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_data >= 0) begin
        if (ahb_hresp === 1'b1 && !ahb_error_first)
          fail($sformatf("ERROR response to %s without its first cycle with hreadyout low",
                         register_name(xfer_address[ahb_data])));
        if (ahb_hresp === 1'b0 && ahb_error_first)
          fail($sformatf("first ERROR cycle to %s followed by OKAY", register_name(xfer_address[ahb_data])));
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
          fail("hresp unknown at the end of a transfer");
        xfer_resp[ahb_data] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
        xfer_rdata[ahb_data] = ahb_hrdata;
        check_transfer(ahb_data);
      end
      ahb_error_first = 1'b0;
      ahb_data = ahb_next < ahb_count ? ahb_next : -1;
      if (ahb_data >= 0) begin
        ahb_hwdata <= xfer_write[ahb_data] ? xfer_wdata[ahb_data] : random_step(test_random);
        ahb_next++;
      end
      if (ahb_next < ahb_count)
        drive_address(ahb_next);
      else
        drive_idle();
      if (ahb_data < 0) begin
        ahb_running = 1'b0;
        ahb_active = 1'b0;
      end
    end else begin
      if (ahb_hreadyout !== 1'b0)
        fail("hreadyout unknown out of reset");
      if (ahb_data >= 0) begin
        xfer_waits[ahb_data]++;
        if (ahb_hresp === 1'b1)
          ahb_error_first = 1'b1;
        else if (ahb_error_first)
          fail("hresp fell between the two cycles of an ERROR response");
        if (xfer_waits[ahb_data] > 300)
          fail($sformatf("transfer to %s not finished after 300 wait states", register_name(xfer_address[ahb_data])));
      end else begin
        ahb_idle_waits++;
        if (ahb_idle_waits > 16)
          fail("hreadyout low with no transfer in its data phase");
      end
    end
  endfunction

  always @(posedge hclk) begin : ahb_master
    bit releasing;
    releasing = 1'b0;

    // FABRIC RESET
    // hresetn is low at exactly fabric_reset_left edges and moves just after
    // an edge, as the fabric's reset controller drives it.
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        hresetn <= 1'b1;
        releasing = 1'b1;
      end
    end else if (fabric_reset_request > 0) begin
      hresetn <= 1'b0;
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
    end

    // TRANSFERS
    if (hresetn !== 1'b1) begin
      if (ahb_running)
        ahb_abort();
      if (releasing && ahb_active && ahb_at_release)
        ahb_start();
      else
        drive_idle();
    end else if (ahb_running) begin
      ahb_step();
    end else if (ahb_active && !ahb_at_release) begin
      ahb_start();
    end else begin
      drive_idle();
    end
  end

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output int resp, input bit at_release = 1'b0);
    set_transfer(0, write, address, wdata, size);
    ahb_what = "access";
    ahb_run(1, at_release);
    rdata = xfer_rdata[0];
    resp = xfer_resp[0];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, int expected = RESP_OKAY,
                           logic [2:0] size = SIZE_WORD);
    set_transfer(0, 1'b1, address, value, size);
    expect_transfer(0, expected);
    ahb_what = "single";
    ahb_run(1);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input int expected = RESP_OKAY,
                          input logic [2:0] size = SIZE_WORD);
    set_transfer(0, 1'b0, address, '0, size);
    expect_transfer(0, expected);
    ahb_what = "single";
    ahb_run(1);
    value = xfer_rdata[0];
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    set_transfer(0, 1'b0, address, '0);
    expect_transfer(0, RESP_OKAY, 1'b1, expected);
    ahb_what = what;
    ahb_run(1);
  endtask

  task automatic ctrl_write(logic [31:0] value);
    reg_write(CTRL_ADDRESS, value);
    clk_cycles(8);
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] status;
    status = STATUS_BUSY;
    for (int poll = 0; poll < 400 && status[0]; poll++)
      reg_read(STATUS_ADDRESS, status);
    if (status[0])
      fail($sformatf("%s: STATUS.busy still high after 400 reads", what));
  endtask

  task automatic command(logic [31:0] value);
    reg_write(CMD_ADDRESS, value);
    wait_not_busy("command");
    clk_cycles(4);
    if ((value & CMD_CLEAR) != 0) begin
      base_accepted = accepted_total;
      base_misses = miss_total;
    end
  endtask

  function automatic void set_counter_reads(bit check, logic [31:0] l0_hits, logic [31:0] l1_hits,
                                            logic [31:0] l1_misses, logic [31:0] requests);
    set_transfer(0, 1'b0, L0_HITS_ADDRESS, '0);
    set_transfer(1, 1'b0, L1_HITS_ADDRESS, '0);
    set_transfer(2, 1'b0, L1_MISSES_ADDRESS, '0);
    set_transfer(3, 1'b0, REQUESTS_ADDRESS, '0);
    expect_transfer(0, RESP_OKAY, check, l0_hits);
    expect_transfer(1, RESP_OKAY, check, l1_hits);
    expect_transfer(2, RESP_OKAY, check, l1_misses);
    expect_transfer(3, RESP_OKAY, check, requests);
  endfunction

  task automatic read_counters(output logic [31:0] l0_hits, output logic [31:0] l1_hits,
                               output logic [31:0] l1_misses, output logic [31:0] requests);
    set_counter_reads(1'b0, '0, '0, '0, '0);
    ahb_what = "counters";
    ahb_run(4);
    l0_hits = xfer_rdata[0];
    l1_hits = xfer_rdata[1];
    l1_misses = xfer_rdata[2];
    requests = xfer_rdata[3];
  endtask

  task automatic expect_counters(logic [31:0] l0_hits, logic [31:0] l1_hits, logic [31:0] l1_misses,
                                 logic [31:0] requests, string what);
    set_counter_reads(1'b1, l0_hits, l1_hits, l1_misses, requests);
    ahb_what = what;
    ahb_run(4);
  endtask

  function automatic logic [31:0] saturated_sum(logic [31:0] count, int unsigned increment);
    return 33'(count) + 33'(increment) > 33'(SATURATED_COUNT) ? SATURATED_COUNT : count + increment;
  endfunction

  function automatic bit any_saturated(logic [31:0] l0_hits, logic [31:0] l1_hits, logic [31:0] l1_misses,
                                       logic [31:0] requests);
    return l0_hits == SATURATED_COUNT || l1_hits == SATURATED_COUNT || l1_misses == SATURATED_COUNT
           || requests == SATURATED_COUNT;
  endfunction

  // Needs idle traffic, counting on since the last clear or core reset. REQUESTS is the sum of the other three
  // counters only while none of them has saturated.
  task automatic counters_against_scoreboard(string what);
    set_counter_reads(1'b1, '0, '0, miss_total - base_misses, accepted_total - base_accepted);
    xfer_check[0] = 1'b0;
    xfer_check[1] = 1'b0;
    ahb_what = what;
    ahb_run(4);
    if (!any_saturated(xfer_rdata[0], xfer_rdata[1], xfer_rdata[2], xfer_rdata[3])
        && xfer_rdata[0] + xfer_rdata[1] + xfer_rdata[2] !== xfer_rdata[3])
      fail($sformatf("%s: L0_HITS %0d + L1_HITS %0d + L1_MISSES %0d differ from REQUESTS %0d",
                     what, xfer_rdata[0], xfer_rdata[1], xfer_rdata[2], xfer_rdata[3]));
    $display("counters %s: L0_HITS %0d L1_HITS %0d L1_MISSES %0d REQUESTS %0d", what, xfer_rdata[0], xfer_rdata[1],
             xfer_rdata[2], xfer_rdata[3]);
  endtask

  // TIMED COUNTER READS
  // The slave raises its counter request at the second hclk edge after the address phase, and the core takes the
  // snapshot at its third edge after that. A timed read starts only where that request edge is at least 0.1 ns
  // from a core edge, and snapshot_cycle holds the snapshot's cycle from the read's first falling hclk edge on.
  localparam int EDGE_MARGIN_PS = 100;

  int unsigned snapshot_cycle = 0;

  // cycle at the next core edge
  function automatic int unsigned next_core_cycle(int time_ps);
    int first_edge_ps;
    int offset_ps;
    first_edge_ps = period_ps - period_ps / 2;
    offset_ps = (time_ps - first_edge_ps) % period_ps;
    if (offset_ps < EDGE_MARGIN_PS || offset_ps > period_ps - EDGE_MARGIN_PS)
      return 0;
    return (time_ps - first_edge_ps) / period_ps + 2;
  endfunction

  task automatic timed_counter_read(logic [11:0] address, int unsigned earliest, output logic [31:0] value);
    real         start_ns;
    int          start_ps;
    int          waits;
    int unsigned request_cycle;
    @(negedge hclk);

    // $realtime goes through a real variable, since one simulator rounds it to whole nanoseconds in an expression.
    start_ns = $realtime;
    start_ps = $rtoi(start_ns * 1000.0 + 0.5);

    // first start with the snapshot no earlier than asked
    for (waits = 0; ; waits++) begin
      request_cycle = next_core_cycle(start_ps + (2 * waits + 5) * HCLK_PERIOD_PS / 2);
      if (request_cycle != 0 && request_cycle + 2 >= earliest)
        break;
    end
    snapshot_cycle = request_cycle + 2;
    repeat (waits) @(negedge hclk);
    reg_read(address, value);
    snapshot_cycle = 0;
  endtask

  task automatic wait_before_snapshot(int cycles);
    wait (snapshot_cycle != 0);
    if (cycle >= snapshot_cycle - cycles)
      fail($sformatf("snapshot at cycle %0d comes too soon for %0d cycles before it", snapshot_cycle, cycles));
    wait (cycle == snapshot_cycle - cycles);
    @(negedge clk);
  endtask

  // L1 EVENT BURSTS
  // Dispatch sends one request a cycle, so lookups in four banks complete in one cycle only where held lookups
  // are let go together. Banks 1 and 2 each hold a miss behind a full miss queue with no credit left. The miss
  // port opens with the arbiter's turn at bank 1 just before bank 2, and bank 1's credit crosses one more station,
  // so both get a credit in the same cycle. Bank 0 holds a miss to a set whose four ways are locked, one of them by
  // the least recently used L0 entry. Bank 3 gets a fresh miss whose L0 allocation evicts that entry, and the
  // release reaches bank 0 at the edge at which the miss reaches bank 3. A hit waits behind each held miss and
  // follows the fresh one, so the hits come one cycle after the misses.
  localparam int LOCKED_BANK = 0;
  localparam int WEST_QUEUED_BANK = 1;
  localparam int EAST_QUEUED_BANK = 2;
  localparam int FRESH_BANK = 3;
  localparam int LOCKED_SET = 10;
  localparam int FILLER_SET = 14;
  localparam int HIT_SET = 15;

  // cycles to the counting edge
  localparam int BURST_COUNT_DELAY = 11;
  localparam int REQUEST_COUNT_DELAY = 4;

  logic [39:0] burst_hit_lines [0:3];

  // Holds the lookups of a burst of one to four events: bank 3 alone for one, banks 1 and 2 for two, banks 1 to 3
  // for three, all four for four. Ends with every counter counting, L0 on and nothing moving.
  task automatic hold_lookups(int events, string what);
    int unsigned misses_before;
    int          held;
    int          latency;
    int          misses;
    traffic_defaults();
    command(CMD_INVALIDATE);
    held = 0;

    // lines for the hits
    ctrl_write(events == 4 ? CTRL_ENABLE | CTRL_L0_ENABLE : CTRL_ENABLE);
    if (events == 4)
      request_wait(fresh_line(LOCKED_BANK, LOCKED_SET), 0, latency, misses);
    for (int bank = 0; bank < 4; bank++) begin
      burst_hit_lines[bank] = fresh_line(bank, HIT_SET);
      void'(push_request(burst_hit_lines[bank], 0));
    end

    // L0 full behind the locked set's line
    if (events == 4)
      for (int index = 0; index < L0_ENTRIES - 5; index++)
        void'(push_request(fresh_line(index % 4, FILLER_SET), 3'(index)));
    wait_idle(400, what);
    ctrl_write(CTRL_ENABLE);

    // other three ways of the locked set
    if (events == 4) begin
      @(negedge clk);
      misses_before = miss_total;
      for (int way = 1; way < 4; way++) begin
        l2_held_lines.push_back(fresh_line(LOCKED_BANK, LOCKED_SET));
        void'(push_request(l2_held_lines[way - 1], 0));
      end
      wait_misses(misses_before + 3, 100, what);
      held = 3;
    end

    // full miss queues
    // Bank 2's first miss waits in the miss port's register, so the arbiter's next turn is bank 1's. Then four
    // misses of each bank wait in the arbiter and four in the bank's queue, and the next one is held.
    @(negedge clk);
    miss_ready_mode = READY_LOW;
    if (events >= 2) begin
      void'(push_request(fresh_line(EAST_QUEUED_BANK, 0), 0));
      clk_cycles(20);
      for (int index = 1; index < 10; index++)
        void'(push_request(fresh_line(EAST_QUEUED_BANK, index), 0));
      for (int index = 0; index < 9; index++)
        void'(push_request(fresh_line(WEST_QUEUED_BANK, index), 0));
      void'(push_request(burst_hit_lines[EAST_QUEUED_BANK], 1));
      void'(push_request(burst_hit_lines[WEST_QUEUED_BANK], 1));
      held += 21;
    end

    // miss held on the locked set
    if (events == 4) begin
      void'(push_request(fresh_line(LOCKED_BANK, LOCKED_SET), 0));
      void'(push_request(burst_hit_lines[LOCKED_BANK], 1));
      held += 2;
    end

    // counting from here
    wait_accepted(push_serial, 100, what);
    ctrl_write(CTRL_RESET_VALUE);
    if (source_queue.size() != 0 || outstanding.size() != held)
      fail($sformatf("%s: %0d requests queued and %0d outstanding with the lookups held, expected 0 and %0d", what,
                     source_queue.size(), outstanding.size(), held));
  endtask

  // Called at a falling edge. The misses are counted BURST_COUNT_DELAY cycles after it, and the hits one cycle
  // later.
  task automatic release_lookups(int events);
    if (events != 2) begin
      void'(push_request(fresh_line(FRESH_BANK, 0), 0));
      void'(push_request(burst_hit_lines[FRESH_BANK], 1));
    end
    @(negedge clk);
    miss_ready_mode = READY_ALWAYS;
    l2_held_lines.delete();
  endtask

  task automatic release_at_snapshot(int events, logic [11:0] address, int count_delay, output logic [31:0] value);
    fork
      timed_counter_read(address, cycle + count_delay + 8, value);
      begin
        wait_before_snapshot(count_delay);
        release_lookups(events);
      end
    join
  endtask

  task automatic expect_l1_counters(logic [31:0] l1_hits, logic [31:0] l1_misses, string what);
    set_transfer(0, 1'b0, L1_HITS_ADDRESS, '0);
    set_transfer(1, 1'b0, L1_MISSES_ADDRESS, '0);
    expect_transfer(0, RESP_OKAY, 1'b1, l1_hits);
    expect_transfer(1, RESP_OKAY, 1'b1, l1_misses);
    ahb_what = what;
    ahb_run(2);
  endtask

  // A snapshot at the edge that adds a burst of four must read the count loaded before it.
  task automatic l1_saturation_burst(int events, bit misses_higher);
    logic [31:0] l1_hits_start;
    logic [31:0] l1_misses_start;
    logic [31:0] value;
    string       what;
    l1_hits_start = misses_higher ? 32'hFFFF_FFFD : 32'hFFFF_FFFE;
    l1_misses_start = misses_higher ? 32'hFFFF_FFFE : 32'hFFFF_FFFD;
    what = $sformatf("ahb: %0d L1 hits from %h and %0d L1 misses from %h in one cycle", events, l1_hits_start,
                     events, l1_misses_start);
    hold_lookups(events, what);
    reg_write(L1_HITS_ADDRESS, l1_hits_start);
    reg_write(L1_MISSES_ADDRESS, l1_misses_start);

    // burst
    if (events == 4 && misses_higher) begin
      release_at_snapshot(events, L1_MISSES_ADDRESS, BURST_COUNT_DELAY, value);
      if (value !== l1_misses_start)
        fail($sformatf("%s: L1_MISSES read %h at the edge that saturates it, expected %h", what, value,
                       l1_misses_start));
    end else if (events == 4) begin
      release_at_snapshot(events, L1_HITS_ADDRESS, BURST_COUNT_DELAY + 1, value);
      if (value !== l1_hits_start)
        fail($sformatf("%s: L1_HITS read %h at the edge that saturates it, expected %h", what, value,
                       l1_hits_start));
    end else begin
      @(negedge clk);
      release_lookups(events);
    end
    wait_idle(1000, what);
    expect_l1_counters(saturated_sum(l1_hits_start, events), saturated_sum(l1_misses_start, events), what);
  endtask

  // From 0xFFFF_FFFB, a snapshot at the edge after a burst of four reads 0xFFFF_FFFF only if all four came by that
  // edge. With the snapshots of l1_saturation_burst, which see none of them before it, all four came at one edge.
  task automatic l1_burst_at_one_edge(logic [11:0] address, int count_delay);
    logic [31:0] value;
    string       what;
    what = $sformatf("ahb: four %s from fffffffb", register_name(address));
    hold_lookups(4, what);
    reg_write(address, 32'hFFFF_FFFB);
    release_at_snapshot(4, address, count_delay + 1, value);
    if (value !== SATURATED_COUNT)
      fail($sformatf("%s: read %h at the edge after the burst, expected ffffffff", what, value));
    wait_idle(1000, what);
  endtask

  // RESETS
  task automatic random_offset();
    @(posedge clk);
    #((20 + random_below(test_random, period_ps - 40)) / 1000.0);
  endtask

  // An aligned reset moves rst_n at falling clk edges, any other anywhere between rising ones.
  task automatic core_reset(int cycles = CORE_RESET_CYCLES, bit aligned = 1'b1);
    if (aligned)
      @(negedge clk);
    else
      random_offset();
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    if (aligned)
      @(negedge clk);
    else
      random_offset();
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    @(negedge hclk);
    fabric_reset_request = cycles;
    wait (fabric_reset_request == 0);
    wait (fabric_reset_left == 0);
    @(negedge clk);
  endtask

  // The transfer's address phase is on the bus at the first edge after hresetn rises.
  task automatic access_after_fabric_reset(bit write, logic [11:0] address, logic [31:0] wdata,
                                           output logic [31:0] rdata, output int resp);
    set_transfer(0, write, address, wdata);
    ahb_what = "first cycle after hresetn";
    @(negedge hclk);
    fabric_reset_request = FABRIC_RESET_CYCLES;
    ahb_run(1, 1'b1);
    rdata = xfer_rdata[0];
    resp = xfer_resp[0];
  endtask

  // The core reset falls before the first clock edge, so its asynchronous
  // assertion clears the synchronizer whatever state the design starts in.
  task automatic initial_reset();
    #0.1;
    rst_n = 1'b0;
    clk_cycles(CORE_RESET_CYCLES + 4);
    fabric_reset();
    rst_n = 1'b1;
    clk_cycles(20);
    reg_expect(CTRL_ADDRESS, CTRL_RESET_VALUE, "after reset");
    reg_expect(STATUS_ADDRESS, 32'h0, "after reset");
    expect_counters(0, 0, 0, 0, "after reset");
  endtask

  // All four ways of a set must take a miss at once. A lock left behind by a
  // wrong release or a reset shows as a miss that never leaves. L0 is off so
  // that the check itself leaves no lock.
  task automatic check_set_usable(int bank, int set, string what);
    logic [39:0] lines [0:3];
    int unsigned misses_before;
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    @(negedge clk);
    l2_hold_all = 1'b1;
    misses_before = miss_total;
    for (int way = 0; way < 4; way++) begin
      lines[way] = fresh_line(bank, set);
      void'(push_request(lines[way], 3'(way)));
    end
    wait_misses(misses_before + 4, 80, $sformatf("%s: four misses to bank %0d set %0d", what, bank, set));
    l2_hold_all = 1'b0;
    wait_idle(400, what);
    ctrl_write(CTRL_RESET_VALUE);
  endtask

  // L0 evicts every entry after twelve allocations in sets that no check uses.
  task automatic flush_l0();
    int latency;
    int misses;
    for (int index = 0; index < L0_ENTRIES; index++)
      request_wait(fresh_line(3, 12 + index % 4), 3'(index), latency, misses);
  endtask

  // THROUGHPUT WINDOW
  task automatic check_rate(string what);
    int unsigned accept_span;
    int unsigned return_span;
    accept_span = measure_accept_last - measure_accept_first + 1;
    return_span = measure_return_last - measure_return_first + 1;
    $display("%s: %0d accepted in %0d cycles, %0d returned in %0d cycles", what, measure_accepts, accept_span,
             measure_returns, return_span);
    if (measure_accepts != accept_span || measure_returns != return_span)
      fail($sformatf("%s: %0d accepted in %0d cycles and %0d returned in %0d cycles, expected one a cycle",
                     what, measure_accepts, accept_span, measure_returns, return_span));
  endtask

  // The window leaves out a stream's first requests, because an L0 hit that
  // bypasses into an idle output register returns seven cycles ahead of an L1
  // hit behind it. That happens only while a stream starts.
  localparam int WARM_UP = 16;

  task automatic start_measure(int unsigned first, int unsigned last);
    measure_first = first;
    measure_last = last;
    measure_accepts = 0;
    measure_returns = 0;
    measure_on = 1'b1;
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [39:0] working [0:63];
    logic [39:0] stream_line [0:1499];
    logic [2:0]  stream_quad [0:1499];
    int unsigned first_serial;
    int unsigned misses_before;
    int          pick;
    real         accepts_per_cycle;
    real         returns_per_cycle;

    // texture stream
    make_pool(96, 0, 4);
    traffic_random();
    ret_ready_percent = 92;
    miss_ready_percent = 90;
    source_gap_percent = 4;
    command(CMD_CLEAR);
    push_pool_traffic(2400, 35, 40);
    wait_idle(20000, "texture stream");
    counters_against_scoreboard("texture stream");

    // hit stream
    traffic_defaults();
    command(CMD_INVALIDATE);
    command(CMD_CLEAR);
    for (int index = 0; index < 64; index++) begin
      working[index] = fresh_line(index % 4, (index / 4) % 8);
      void'(push_request(working[index], 3'(index)));
    end
    wait_idle(2000, "working set load");
    misses_before = miss_total;
    @(negedge clk);
    first_serial = push_serial + 1;
    for (int index = 0; index < 1500; index++) begin
      if (index >= 12 && random_percent(test_random, 35)) begin
        pick = index - 9 - random_below(test_random, 3);
        stream_line[index] = stream_line[pick];
        stream_quad[index] = stream_quad[pick];
      end else begin
        stream_line[index] = working[random_below(test_random, 64)];
        stream_quad[index] = 3'(random_step(test_random));
      end
      void'(push_request(stream_line[index], stream_quad[index]));
    end
    start_measure(first_serial + WARM_UP, push_serial);
    wait_idle(4000, "hit stream");
    measure_on = 1'b0;
    if (miss_total != misses_before)
      fail($sformatf("hit stream: %0d misses on a resident working set", miss_total - misses_before));
    accepts_per_cycle = real'(measure_accepts) / real'(measure_accept_last - measure_accept_first + 1);
    returns_per_cycle = real'(measure_returns) / real'(measure_return_last - measure_return_first + 1);
    counters_against_scoreboard("hit stream");
    $display("hit stream: %0d accepted in cycles %0d..%0d, %0d returned in cycles %0d..%0d", measure_accepts,
             measure_accept_first, measure_accept_last, measure_returns, measure_return_first, measure_return_last);
    $display("FIGURE hit_accepts_per_cycle %0.4f", accepts_per_cycle);
    $display("FIGURE hit_returns_per_cycle %0.4f", returns_per_cycle);
  endtask

  // LATENCY
  // Bank 3 sits at the far end of the strip from the request and return pins, in the lower row of the east pair.
  localparam int FARTHEST_BANK = 3;

  task automatic test_latency();
    logic [39:0] lines [0:3];
    int          l1_worst [0:3];
    int          l1_best [0:3];
    int          l0_worst;
    int          miss_worst;
    int          latency;
    int          misses;
    int          figure;
    traffic_defaults();
    l0_worst = 0;
    miss_worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      lines[bank] = fresh_line(bank, 3 + bank);
      l1_worst[bank] = 0;
      l1_best[bank] = 1000;
      request_wait(lines[bank], 0, latency, misses);
      if (misses != 1)
        fail($sformatf("first request to line %h gave %0d misses", lines[bank], misses));
      if (latency > miss_worst)
        miss_worst = latency;
      for (int quad = 1; quad < 8; quad++) begin
        request_wait(lines[bank], 3'(quad), latency, misses);
        if (misses != 0)
          fail($sformatf("L1 hit to line %h quad %0d missed", lines[bank], quad));
        if (latency <= L0_HIT_LIMIT)
          fail($sformatf("first request to quad %0d of line %h returned in %0d cycles, as an L0 hit", quad,
                         lines[bank], latency));
        if (latency > l1_worst[bank])
          l1_worst[bank] = latency;
        if (latency < l1_best[bank])
          l1_best[bank] = latency;
      end
      for (int quad = 0; quad < 4; quad++) begin
        request_wait(lines[bank], 3'(quad + 4), latency, misses);
        if (misses != 0 || latency > L0_HIT_LIMIT)
          fail($sformatf("repeated request to quad %0d of line %h: latency %0d, %0d misses, expected an L0 hit",
                         quad + 4, lines[bank], latency, misses));
        if (latency > l0_worst)
          l0_worst = latency;
      end
    end

    // repeats with L0 off
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    for (int quad = 4; quad < 8; quad++) begin
      request_wait(lines[1], 3'(quad), latency, misses);
      if (latency <= L0_HIT_LIMIT || latency > l1_worst[1])
        fail($sformatf("with l0_enable low, quad %0d returned in %0d cycles, expected an L1 hit", quad, latency));
    end
    ctrl_write(CTRL_RESET_VALUE);

    figure = 0;
    for (int bank = 0; bank < 4; bank++) begin
      $display("latency bank %0d: L1 hit %0d..%0d cycles", bank, l1_best[bank], l1_worst[bank]);
      $display("FIGURE l1_hit_latency_cycles_bank%0d %0d", bank, l1_worst[bank]);
      if (l1_best[bank] != l1_worst[bank] || l1_worst[bank] != l1_worst[0])
        fail($sformatf("uncontended L1 hits differ in latency: bank %0d %0d..%0d, bank 0 %0d", bank,
                       l1_best[bank], l1_worst[bank], l1_worst[0]));
      if (l1_worst[bank] > figure)
        figure = l1_worst[bank];
    end
    $display("latency: L0 hit %0d cycles, L1 miss with a 4-cycle L2 %0d cycles", l0_worst, miss_worst);
    $display("latency: farthest bank %0d (u_bank%0d), L1 hit %0d cycles", FARTHEST_BANK, FARTHEST_BANK,
             l1_worst[FARTHEST_BANK]);
    $display("FIGURE l1_hit_latency_cycles_farthest %0d", l1_worst[FARTHEST_BANK]);
    $display("FIGURE l1_farthest_bank %0d", FARTHEST_BANK);
    $display("FIGURE l1_hit_latency_cycles %0d", figure);
    $display("FIGURE l0_hit_latency_cycles %0d", l0_worst);
    if (figure > L1_HIT_LIMIT)
      fail($sformatf("L1 hit latency %0d cycles, limit %0d", figure, L1_HIT_LIMIT));
    if (l0_worst > L0_HIT_LIMIT)
      fail($sformatf("L0 hit latency %0d cycles, limit %0d", l0_worst, L0_HIT_LIMIT));
  endtask

  // VICTIM ORDER
  // From a cleared set, four allocations leave every pseudo-LRU bit pointing at
  // way 0. Two hits and five more misses then step the victim through
  // ways 0, 0, 3, 1 and 2.
  task automatic victim_order(int set);
    logic [39:0] lines [0:3][0:3];
    logic [39:0] line;
    int          expected [0:4];
    int unsigned misses_before;
    expected = '{0, 0, 3, 1, 2};
    command(CMD_INVALIDATE);
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    @(negedge clk);
    for (int way = 0; way < 4; way++)
      for (int bank = 0; bank < 4; bank++) begin
        lines[bank][way] = fresh_line(bank, set);
        void'(push_request(lines[bank][way], 0));
      end
    wait_idle(600, "victim order: set load");
    for (int step = 0; step < 5; step++) begin
      if (step == 1) begin
        @(negedge clk);
        for (int bank = 0; bank < 4; bank++) begin
          void'(push_request(lines[bank][1], 1));
          void'(push_request(lines[bank][2], 1));
        end
        wait_idle(600, "victim order: hits");
      end
      misses_before = miss_total;
      @(negedge clk);
      for (int bank = 0; bank < 4; bank++) begin
        line = fresh_line(bank, set);
        void'(push_request(line, 0));
      end
      wait_idle(600, "victim order: miss");
      for (int index = misses_before; index < miss_total; index++)
        if (miss_log_id[index % 256][7:6] != 2'(expected[step]))
          fail($sformatf("victim order: miss %0d in bank %0d took way %0d, expected %0d", step,
                         miss_log_id[index % 256][1:0], miss_log_id[index % 256][7:6], expected[step]));
    end
    ctrl_write(CTRL_RESET_VALUE);
  endtask

  // INSTALLED HITS
  // L0 installs from L1 hits keep their locks as installs from misses do. Three
  // such lines and a held fill lock a set, so a fifth line waits. Entries of
  // other sets are least recently used, so the waiting requests go plain.
  task automatic installed_hits_hold(int set, int first_bank, int banks);
    logic [39:0] lines [0:3][0:4];
    int unsigned misses_before;
    command(CMD_INVALIDATE);
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    @(negedge clk);
    for (int bank = first_bank; bank < first_bank + banks; bank++)
      for (int index = 0; index < 3; index++) begin
        lines[bank][index] = fresh_line(bank, set);
        void'(push_request(lines[bank][index], 0));
      end
    wait_idle(600, "installed hits: L1 load");
    ctrl_write(CTRL_RESET_VALUE);
    @(negedge clk);
    for (int index = 0; index < L0_ENTRIES - 3 * banks; index++)
      void'(push_request(fresh_line(index % 4, (set + 8 + index / 4) % 16), 0));
    for (int bank = first_bank; bank < first_bank + banks; bank++)
      for (int index = 0; index < 3; index++)
        void'(push_request(lines[bank][index], 1));
    wait_idle(600, "installed hits: L0 load");
    misses_before = miss_total;
    @(negedge clk);
    for (int bank = first_bank; bank < first_bank + banks; bank++) begin
      lines[bank][3] = fresh_line(bank, set);
      l2_held_lines.push_back(lines[bank][3]);
      void'(push_request(lines[bank][3], 0));
    end
    wait_misses(misses_before + banks, 100, "installed hits: fourth lines");
    for (int bank = first_bank; bank < first_bank + banks; bank++)
      void'(push_request(fresh_line(bank, set), 0));
    clk_cycles(30);
    if (miss_total != misses_before + banks)
      fail($sformatf("installed hits: line %h took a way that an L0 install from an L1 hit holds", last_miss_line));
    for (int index = 0; index < L0_ENTRIES; index++)
      void'(push_request(fresh_line(index % 4, (set + 4 + index / 4) % 16), 0));
    l2_held_lines.delete();
    wait_idle(1000, "installed hits");
  endtask

  // LOCK LADDER
  // Lines with held fills lock every way of a set with a given count each while
  // a fifth line waits. A way unlocked early lets the fifth miss out, and a count
  // left above zero stops a miss in the next turn. The way of a line is known
  // only from its miss, so the requests that add its locks follow the miss.
  task automatic ladder_step(int turn, int set, int first_bank, int banks, input int counts [0:3]);
    logic [39:0] lines [0:3][0:3];
    string       what;
    int unsigned misses_before;
    int unsigned last_serial;
    int          way;
    what = $sformatf("lock ladder: turn %0d, set %0d, banks %0d to %0d", turn, set, first_bank, first_bank + banks - 1);
    @(negedge clk);
    misses_before = miss_total;
    for (int bank = first_bank; bank < first_bank + banks; bank++)
      for (int order = 0; order < 4; order++) begin
        lines[bank][order] = fresh_line(bank, set);
        l2_held_lines.push_back(lines[bank][order]);
      end
    for (int order = 0; order < 4; order++) begin
      for (int bank = first_bank; bank < first_bank + banks; bank++)
        void'(push_request(lines[bank][order], 0));
      wait_misses(misses_before + banks * (order + 1), 300, $sformatf("%s, line %0d", what, order));
      for (int bank = first_bank; bank < first_bank + banks; bank++) begin
        way = logged_way(lines[bank][order], misses_before);
        if (way < 0)
          fail($sformatf("%s: no miss for line %h", what, lines[bank][order]));
        for (int extra = 1; extra < counts[(way + turn + bank) % 4]; extra++)
          void'(push_request(lines[bank][order], 3'(extra)));
      end
    end
    for (int bank = first_bank; bank < first_bank + banks; bank++)
      last_serial = push_request(fresh_line(bank, set), 0);
    wait_accepted(last_serial, 300, $sformatf("%s, fifth lines", what));
    clk_cycles(16);
    if (miss_total != misses_before + 4 * banks)
      fail($sformatf("%s: a fifth line missed while its set was locked (%h)", what, last_miss_line));
    l2_held_lines.delete();
    wait_idle(2000, what);
  endtask

  // L0 entries hold locks, so L0 is cleared first. Sixteen locks on a way go two
  // banks at a time, since the reorder buffer holds 64 requests.
  task automatic lock_ladder();
    int counts [0:3];
    command(CMD_INVALIDATE);
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    counts = '{1, 2, 4, 8};
    for (int turn = 0; turn < 4; turn++)
      for (int set = 0; set < 16; set++)
        ladder_step(turn, set, 0, 4, counts);
    counts = '{16, 1, 2, 4};
    for (int set = 0; set < 16; set++)
      for (int half = 0; half < 2; half++)
        ladder_step(set, set, 2 * half, 2, counts);
    ctrl_write(CTRL_RESET_VALUE);
  endtask

  // L0 holds at most three lines of a set, so the fourth goes plain and its way
  // is the only one that a fifth line can take. Staggered, the fourth line
  // arrives while the second and third are still pending in L0.
  task automatic four_lines_of_a_set(int bank, int set, bit staggered);
    logic [39:0] lines [0:4];
    int unsigned first;
    int unsigned misses_before;
    int          latency;
    int          misses;
    int          plain_way;
    string       what;
    what = staggered ? "four lines, staggered" : "four lines";
    flush_l0();
    for (int index = 0; index < 5; index++)
      lines[index] = fresh_line(bank, set);
    misses_before = miss_total;
    if (staggered) begin
      @(negedge clk);
      l2_held_lines.push_back(lines[1]);
      l2_held_lines.push_back(lines[2]);
      first = push_request(lines[0], 0);
      void'(push_request(lines[1], 0));
      void'(push_request(lines[2], 0));
      wait_returned(first, 200, $sformatf("%s: first line", what));
      void'(push_request(lines[3], 0));
      wait_misses(misses_before + 4, 200, $sformatf("%s: fourth line", what));
      l2_held_lines.delete();
      wait_idle(600, what);
    end else begin
      for (int index = 0; index < 4; index++)
        request_wait(lines[index], 0, latency, misses);
    end
    plain_way = logged_way(lines[3], misses_before);
    request_wait(lines[3], 0, latency, misses);
    if (misses != 0 || latency <= L0_HIT_LIMIT)
      fail($sformatf("%s: the fourth line of a set was installed (latency %0d, %0d misses)", what, latency, misses));
    misses_before = miss_total;
    request_wait(lines[4], 0, latency, misses);
    if (misses != 1 || logged_way(lines[4], misses_before) != plain_way)
      fail($sformatf("%s: the fifth line took way %0d, the fourth line's plain way is %0d", what,
                     logged_way(lines[4], misses_before), plain_way));
    for (int index = 0; index < 3; index++) begin
      request_wait(lines[index], 0, latency, misses);
      if (latency > L0_HIT_LIMIT)
        fail($sformatf("%s: line %0d of three is no L0 hit (latency %0d)", what, index, latency));
    end
  endtask

  // Two misses to a full set in consecutive cycles, in every bank. The second
  // must see the way that the first one locked.
  task automatic back_to_back_misses(int set);
    logic [39:0] pair [0:3][0:1];
    int unsigned misses_before;
    int          ways [0:1];
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    @(negedge clk);
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 4; index++)
        void'(push_request(fresh_line(bank, set), 3'(index)));
    wait_idle(600, "back-to-back misses: set load");
    misses_before = miss_total;
    @(negedge clk);
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 2; index++) begin
        pair[bank][index] = fresh_line(bank, set);
        void'(push_request(pair[bank][index], 3'(index)));
      end
    wait_idle(600, "back-to-back misses");
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 2; index++)
        ways[index] = logged_way(pair[bank][index], misses_before);
      if (ways[0] < 0 || ways[1] < 0 || ways[0] == ways[1])
        fail($sformatf("back-to-back misses in bank %0d: ways %0d and %0d", bank, ways[0], ways[1]));
    end
    ctrl_write(CTRL_RESET_VALUE);
  endtask

  // A stalled miss takes a released way at the edge after the release arrives,
  // and a later one leaves as an uncontended miss. The least recently used L0
  // entry is of another set, so that a miss ahead of the evicting requests goes
  // plain and releases no way itself.
  task automatic release_offsets();
    logic [39:0] held [0:4];
    logic [39:0] filler [0:8];
    int unsigned misses_before;
    int unsigned fourth;
    int unsigned evicting;
    int unsigned stalled;
    int unsigned start;
    int          normal_delay;
    int          seen;
    flush_l0();
    for (int offset = -4; offset <= 2; offset++) begin
      for (int index = 0; index < 5; index++)
        held[index] = fresh_line(2, offset + 4);
      filler[0] = fresh_line(1, 9);
      for (int index = 1; index < 9; index++)
        filler[index] = fresh_line(index % 2, index);
      @(negedge clk);
      void'(push_request(filler[0], 0));
      for (int index = 0; index < 3; index++)
        void'(push_request(held[index], 0));
      for (int index = 1; index < 9; index++)
        void'(push_request(filler[index], 0));
      wait_idle(600, "release offsets: L0 load");
      @(negedge clk);
      l2_held_lines.push_back(held[3]);
      misses_before = miss_total;
      fourth = push_request(held[3], 0);
      wait_misses(misses_before + 1, 60, "release offsets: fourth line");
      normal_delay = last_miss_cycle - accept_cycle_log[fourth % 256];
      if (offset < 0) begin
        stalled = push_request(held[4], 0);
        clk_cycles(-offset);
        void'(push_request(filler[1], 1));
        evicting = push_request(filler[2], 1);
      end else begin
        void'(push_request(filler[1], 1));
        evicting = push_request(filler[2], 1);
        clk_cycles(offset + 2);
        stalled = push_request(held[4], 0);
      end
      wait_misses(misses_before + 2, 100, "release offsets: stalled miss");
      start = accept_cycle_log[stalled % 256];
      if (accept_cycle_log[evicting % 256] > start)
        start = accept_cycle_log[evicting % 256];
      seen = logged_miss_cycle(held[4], misses_before);
      if (seen != start + normal_delay)
        fail($sformatf("release offsets: miss accepted %0d cycles after the evicting request left in cycle %0d, expected %0d",
                       int'(accept_cycle_log[stalled % 256]) - int'(accept_cycle_log[evicting % 256]), seen,
                       start + normal_delay));
      @(negedge clk);
      l2_held_lines.delete();
      wait_idle(600, "release offsets");
    end
  endtask

  // LOCK COUNT AT ITS BOUND
  // A line holds at most one lock for each pending entry and one for each of its
  // eight quads from L0, so 32 in all. Plain requests on a held fill take all 24
  // entries of the pending queue, and eight installing requests wait behind them
  // in the input buffer. After the last beat each of them reads in a granted slot
  // ahead of the ready entries and keeps its lock, which brings the count to 32.
  // The plain requests behind them, on quads whose entries are pending, read at
  // once in their own slots and hold the count there.
  task automatic count_at_the_bound(int bank, int set);
    logic [39:0] line;
    int unsigned last;
    int unsigned misses_before;
    int          latency;
    int          misses;
    flush_l0();
    line = fresh_line(bank, set);

    // pending queue full of plain requests
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    @(negedge clk);
    l2_held_lines.push_back(line);
    misses_before = miss_total;
    for (int index = 0; index < 24; index++)
      last = push_request(line, 3'(index));
    wait_misses(misses_before + 1, 100, "count at the bound: miss");
    wait_accepted(last, 100, "count at the bound: plain requests");
    ctrl_write(CTRL_RESET_VALUE);

    // installing requests behind the full queue, and plain ones after them
    @(negedge clk);
    for (int quad = 0; quad < 8; quad++)
      last = push_request(line, 3'(quad));
    for (int index = 0; index < 24; index++)
      void'(push_request(line, 3'(index)));
    wait_accepted(last, 100, "count at the bound: installing requests");
    clk_cycles(10);
    release_line(line);
    wait_idle(600, "count at the bound");
    if (miss_total != misses_before + 1)
      fail($sformatf("count at the bound: %0d misses for one line", miss_total - misses_before));

    // every quad installed, and no lock left after the evictions
    for (int quad = 0; quad < 8; quad++) begin
      request_wait(line, 3'(quad), latency, misses);
      if (latency > L0_HIT_LIMIT)
        fail($sformatf("count at the bound: quad %0d is no L0 hit (latency %0d)", quad, latency));
    end
    flush_l0();
    check_set_usable(bank, set, "count at the bound");
  endtask

  // LOCKS
  task automatic test_locks();
    logic [39:0] held [0:4];
    int unsigned misses_before;
    int unsigned evicting;
    int unsigned stalled_miss;
    int          normal_delay;
    int          release_delay;
    int          latency;
    int          misses;
    logic [1:0]  way_free;
    traffic_defaults();

    // three ways held by L0, the fourth by a miss whose fill is held back
    for (int index = 0; index < 5; index++)
      held[index] = fresh_line(0, 5);
    for (int index = 0; index < 3; index++) begin
      request_wait(held[index], 0, latency, misses);
      if (misses != 1)
        fail("locks: setup request did not miss");
      if (index == 0)
        way_free = last_miss_id[7:6];
    end
    @(negedge clk);
    l2_held_lines.push_back(held[3]);
    misses_before = miss_total;
    void'(push_request(held[3], 0));
    wait_misses(misses_before + 1, 60, "locks: miss of the fourth line");
    void'(push_request(held[4], 0));
    clk_cycles(40);
    if (miss_total != misses_before + 1)
      fail($sformatf("locks: line %h missed although all four ways of its set were locked", last_miss_line));

    // Of ten L0 allocations elsewhere, nine take invalid entries and the tenth
    // evicts the least recently used valid entry, which is the first line's.
    for (int index = 0; index < 10; index++)
      evicting = push_request(fresh_line(1, index), 0);
    wait_misses(misses_before + 12, 200, "locks: stalled miss after the L0 eviction");
    stalled_miss = 0;
    for (int index = 0; index < 12; index++)
      if (miss_log_line[(misses_before + index) % 256] == held[4])
        stalled_miss = misses_before + index + 1;
    if (stalled_miss == 0)
      fail("locks: the stalled miss never left");
    if (miss_log_id[(stalled_miss - 1) % 256][7:6] != way_free)
      fail($sformatf("locks: the stalled miss took way %0d, the released way is %0d",
                     miss_log_id[(stalled_miss - 1) % 256][7:6], way_free));
    @(negedge clk);
    l2_held_lines.delete();
    wait_idle(600, "locks: after the release");
    $display("locks: stalled miss left as miss %0d after the evicting request", stalled_miss - misses_before - 1);

    // The released way must reach the stalled lookup no later than one cycle
    // after a plain miss accepted with the evicting request would leave.
    for (int index = 0; index < 5; index++)
      held[index] = fresh_line(2, 9);
    for (int index = 0; index < 3; index++)
      request_wait(held[index], 0, latency, misses);
    @(negedge clk);
    l2_held_lines.push_back(held[3]);
    misses_before = miss_total;
    evicting = push_request(held[3], 0);
    wait_misses(misses_before + 1, 60, "locks: fourth line");
    normal_delay = last_miss_cycle - accept_cycle_log[evicting % 256];
    void'(push_request(held[4], 0));
    for (int index = 0; index < 9; index++)
      void'(push_request(fresh_line(1, index), 1));
    wait_misses(misses_before + 10, 200, "locks: nine allocations");
    clk_cycles(30);
    if (miss_total != misses_before + 10)
      fail("locks: the stalled miss left before any release");
    @(negedge clk);
    evicting = push_request(fresh_line(3, 1), 0);
    wait_misses(misses_before + 12, 100, "locks: release and stalled miss");
    release_delay = -1;
    for (int index = 10; index < 12; index++)
      if (miss_log_line[(misses_before + index) % 256] == held[4])
        release_delay = miss_log_cycle[(misses_before + index) % 256] - accept_cycle_log[evicting % 256];
    if (release_delay < 0)
      fail("locks: the stalled miss did not follow the release");
    $display("locks: stalled miss left %0d cycles after the evicting request was accepted (plain miss: %0d)",
             release_delay, normal_delay);
    if (release_delay > normal_delay + 1)
      fail($sformatf("locks: the released way reached the stalled miss %0d cycles after the eviction, a plain miss takes %0d",
                     release_delay, normal_delay));
    @(negedge clk);
    l2_held_lines.delete();
    wait_idle(600, "locks: release timing");

    // all four ways held by misses, the last plain one freeing its way
    for (int index = 0; index < 5; index++)
      held[index] = fresh_line(2, 7);
    @(negedge clk);
    for (int index = 0; index < 4; index++)
      l2_held_lines.push_back(held[index]);
    misses_before = miss_total;
    for (int index = 0; index < 4; index++)
      void'(push_request(held[index], 0));
    wait_misses(misses_before + 4, 80, "locks: four held misses");
    way_free = miss_log_id[(misses_before + 3) % 256][7:6];
    void'(push_request(held[4], 0));
    clk_cycles(40);
    if (miss_total != misses_before + 4)
      fail("locks: miss left while all four ways were filling");
    l2_held_lines.delete(3);
    wait_misses(misses_before + 5, 120, "locks: miss after the plain read");
    if (last_miss_line != held[4] || last_miss_id[7:6] != way_free)
      fail($sformatf("locks: after the plain read the miss took line %h way %0d, expected line %h way %0d",
                     last_miss_line, last_miss_id[7:6], held[4], way_free));
    @(negedge clk);
    l2_held_lines.delete();
    wait_idle(600, "locks: plain read");

    // allocation order and L0 locks from hits
    victim_order(13);
    installed_hits_hold(14, 0, 3);
    installed_hits_hold(14, 3, 1);

    // protocol model sequences
    four_lines_of_a_set(1, 3, 1'b0);
    four_lines_of_a_set(0, 6, 1'b1);
    back_to_back_misses(11);
    release_offsets();
    count_at_the_bound(2, 10);

    // stalled set in a random stream
    traffic_random();
    make_pool(48, 6, 2);
    push_pool_traffic(400, 30, 30);
    wait_idle(8000, "locks: random stream");
    traffic_defaults();

    lock_ladder();
  endtask

  // HIT MIX
  task automatic test_hitmix();
    logic [39:0] working [0:31];
    logic [39:0] line;
    logic [39:0] stream_line [0:599];
    logic [2:0]  stream_quad [0:599];
    int          pick;
    logic [31:0] counts_before [0:3];
    logic [31:0] counts_after [0:3];
    int unsigned first;
    int unsigned misses_before;
    int          hot;
    traffic_defaults();
    for (int index = 0; index < 32; index++) begin
      working[index] = fresh_line(index % 4, (index / 4) % 4);
      void'(push_request(working[index], 3'(index)));
    end
    wait_idle(2000, "hitmix: working set load");
    misses_before = miss_total;

    // random mix of L0 and L1 hits over all banks
    @(negedge clk);
    first = push_serial + 1;
    for (int index = 0; index < 600; index++) begin
      if (index >= 12 && random_percent(test_random, 45)) begin
        pick = index - 10 - random_below(test_random, 2);
        stream_line[index] = stream_line[pick];
        stream_quad[index] = stream_quad[pick];
      end else begin
        stream_line[index] = working[random_below(test_random, 32)];
        stream_quad[index] = 3'(random_step(test_random));
      end
      void'(push_request(stream_line[index], stream_quad[index]));
    end
    start_measure(first + WARM_UP, push_serial);
    wait_idle(2000, "hitmix: random mix");
    measure_on = 1'b0;
    check_rate("hitmix random");

    // one bank alone
    @(negedge clk);
    first = push_serial + 1;
    for (int index = 0; index < 256; index++)
      void'(push_request(working[2 + 4 * (index % 8)], 3'(index / 8)));
    start_measure(first + WARM_UP, push_serial);
    wait_idle(2000, "hitmix: one bank");
    measure_on = 1'b0;
    check_rate("hitmix bank 2");

    // L0 and L1 hits alternating
    read_counters(counts_before[0], counts_before[1], counts_before[2], counts_before[3]);
    @(negedge clk);
    first = push_serial + 1;
    for (int index = 0; index < 400; index++) begin
      hot = index / 2 % 4;
      if (index % 2 == 0)
        void'(push_request(working[hot], 3'(hot)));
      else
        void'(push_request(working[4 + index % 28], 3'(index / 28)));
    end
    start_measure(first + WARM_UP, push_serial);
    wait_idle(2000, "hitmix: alternating");
    measure_on = 1'b0;
    check_rate("hitmix alternating");
    read_counters(counts_after[0], counts_after[1], counts_after[2], counts_after[3]);
    $display("hitmix alternating: %0d L0 hits, %0d L1 hits", counts_after[0] - counts_before[0], counts_after[1] - counts_before[1]);
    if (counts_after[0] - counts_before[0] < 150 || counts_after[1] - counts_before[1] < 150)
      fail($sformatf("hitmix: alternating stream gave %0d L0 hits and %0d L1 hits of 400", counts_after[0] - counts_before[0],
                     counts_after[1] - counts_before[1]));
    if (miss_total != misses_before)
      fail("hitmix: a resident working set missed");

    // Ready pending entries of a bank that the hit stream never addresses must
    // get return slots while the stream runs, before the reorder buffer fills.
    line = fresh_line(0, 9);
    @(negedge clk);
    l2_held_lines.push_back(line);
    void'(push_request(line, 0));
    void'(push_request(line, 1));
    clk_cycles(30);
    for (int index = 0; index < 300; index++)
      void'(push_request(working[1 + index % 3 + 4 * (index / 3 % 8)], 3'(index / 24)));
    outstanding_peak = 0;
    l2_held_lines.delete();
    wait_idle(2000, "hitmix: fairness");
    $display("hitmix fairness: at most %0d requests outstanding behind a woken bank", outstanding_peak);
    if (outstanding_peak >= ROB_ENTRIES)
      fail("hitmix: the woken entries of bank 0 waited until the hit stream filled the reorder buffer");
  endtask

  // INSTALLING READS
  // Installing requests are read from every pending queue entry: in the second
  // round, plain requests on a held line take the lower twelve entries first.
  // Each install must leave a valid L0 entry.
  task automatic installs_from_every_entry(int bank);
    logic [39:0] plain;
    logic [39:0] installs [0:1];
    int unsigned last;
    int          latency;
    int          misses;
    for (int round = 0; round < 2; round++) begin
      plain = fresh_line(bank, 0);
      installs[0] = fresh_line(bank, 4 * round + 1);
      installs[1] = fresh_line(bank, 4 * round + 2);
      @(negedge clk);
      l2_held_lines.push_back(plain);
      l2_held_lines.push_back(installs[0]);
      l2_held_lines.push_back(installs[1]);
      if (round == 1) begin
        ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
        for (int index = 0; index < L0_ENTRIES; index++)
          last = push_request(plain, 3'(index));
        wait_accepted(last, 100, "installing reads: plain requests");
        ctrl_write(CTRL_RESET_VALUE);
      end
      for (int quad = 0; quad < 8; quad++)
        void'(push_request(installs[0], 3'(quad)));
      for (int quad = 0; quad < 4; quad++)
        last = push_request(installs[1], 3'(quad));
      wait_accepted(last, 100, "installing reads: installing requests");
      clk_cycles(10);
      l2_held_lines.delete();
      wait_idle(600, "installing reads");
      for (int index = 0; index < L0_ENTRIES; index++) begin
        request_wait(installs[index / 8], 3'(index % 8), latency, misses);
        if (latency > L0_HIT_LIMIT)
          fail($sformatf("installing reads: bank %0d round %0d, request %0d is no L0 hit (latency %0d)", bank, round,
                         index, latency));
      end
    end
  endtask

  // PENDING AGES
  // The oldest ready entry is read first whatever its index. Entries are
  // refilled one at a time from the top, so that age runs against index, and
  // all become ready behind the bank's own fill beats, which hold the port.
  task automatic reversed_pending_ages(int bank);
    logic [39:0] lines [0:23];
    int unsigned misses_before;
    misses_before = miss_total;
    @(negedge clk);
    for (int index = 0; index < 24; index++) begin
      lines[index] = fresh_line(bank, index % 16);
      l2_held_lines.push_back(lines[index]);
      void'(push_request(lines[index], 0));
    end
    wait_misses(misses_before + 24, 300, "pending ages: first lines");
    for (int index = 22; index >= 0; index--) begin
      release_line(lines[index]);
      lines[index] = fresh_line(bank, index % 16);
      l2_held_lines.push_back(lines[index]);
      void'(push_request(lines[index], 0));
      wait_misses(misses_before + 47 - index, 200, $sformatf("pending ages: entry %0d", index));
    end
    l2_held_lines.delete();
    wait_idle(1000, "pending ages");
  endtask

  // PENDING AGE PAIRS
  // Reads take the oldest ready entry, so the two oldest ready entries must never be read together, whichever of
  // the two has the lower index. All 24 entries hold misses on held lines. Each is then freed and refilled in the
  // order of a path through every entry, which makes that order the age order, and the fills of all 24 are let
  // go back to back, so every entry is ready before the port frees and the reads follow the path. The 24 paths
  // are the 12 zigzag Hamiltonian paths of 24 vertices in both directions, which visit every ordered pair of
  // entries once as neighbours. They cost about 18,000 cycles a bank, so banks 1 to 3 take one path each,
  // walked both ways.
  function automatic void zigzag_path(int path, output int order [0:23]);
    int start;
    int forward [0:23];
    start = path % 12;
    forward[0] = start;
    for (int step = 1; step < 12; step++) begin
      forward[2 * step - 1] = (start + step) % 24;
      forward[2 * step] = (start + 24 - step) % 24;
    end
    forward[23] = (start + 12) % 24;
    for (int index = 0; index < 24; index++)
      order[index] = path < 12 ? forward[index] : forward[23 - index];
  endfunction

  task automatic pending_age_pairs(int bank, int first_path, int path_step);
    logic [39:0] entry_line [0:23];
    int          order [0:23];
    int unsigned misses_before;
    string       what;
    for (int path = first_path; path < 24; path += path_step) begin
      what = $sformatf("pending age pairs: bank %0d, path %0d", bank, path);
      zigzag_path(path, order);

      // every entry a held miss
      @(negedge clk);
      misses_before = miss_total;
      for (int entry = 0; entry < 24; entry++) begin
        entry_line[entry] = fresh_line(bank, entry % 16);
        l2_held_lines.push_back(entry_line[entry]);
        void'(push_request(entry_line[entry], 0));
      end
      wait_misses(misses_before + 24, 300, $sformatf("%s, load", what));

      // The new miss stalls on the full queue until the released entry is read, then takes that entry.
      for (int step = 0; step < 24; step++) begin
        misses_before = miss_total;
        release_line(entry_line[order[step]]);
        entry_line[order[step]] = fresh_line(bank, order[step] % 16);
        l2_held_lines.push_back(entry_line[order[step]]);
        void'(push_request(entry_line[order[step]], 0));
        wait_misses(misses_before + 1, 100, $sformatf("%s, entry %0d", what, order[step]));
      end

      l2_held_lines.delete();
      wait_idle(600, what);
    end
  endtask

  // LIMITS
  task automatic test_limits();
    logic [39:0] lines [0:15];
    logic [39:0] line;
    int unsigned accepted_before;
    int unsigned misses_before;
    int unsigned serial;
    int          latency;
    int          misses;
    int          bank_seen [0:3];
    traffic_defaults();

    // reorder buffer full
    for (int index = 0; index < 8; index++) begin
      lines[index] = fresh_line(index % 4, 1);
      void'(push_request(lines[index], 0));
    end
    wait_idle(600, "limits: load");
    @(negedge clk);
    ret_ready_mode = READY_LOW;
    for (int index = 0; index < 90; index++)
      void'(push_request(lines[index % 8], 3'(index / 8)));
    clk_cycles(150);
    if (outstanding.size() != ROB_ENTRIES)
      fail($sformatf("limits: %0d requests outstanding with ret_ready held low, expected %0d", outstanding.size(),
                     ROB_ENTRIES));
    if (req_ready !== 1'b0)
      fail("limits: req_ready high with the reorder buffer full");
    start_measure(outstanding[0].serial, outstanding[ROB_ENTRIES - 1].serial);
    ret_ready_mode = READY_ALWAYS;
    wait_idle(1000, "limits: reorder buffer full");
    measure_on = 1'b0;
    if (measure_returns != ROB_ENTRIES || measure_return_last - measure_return_first + 1 != ROB_ENTRIES)
      fail($sformatf("limits: a full reorder buffer returned %0d quads in %0d cycles once ret_ready rose",
                     measure_returns, measure_return_last - measure_return_first + 1));
    @(negedge clk);
    ret_ready_mode = READY_RANDOM;
    ret_ready_percent = 15;
    for (int index = 0; index < 120; index++)
      void'(push_request(lines[index % 8], 3'(index / 8)));
    clk_cycles(200);
    ret_ready_mode = READY_ALWAYS;
    wait_idle(1000, "limits: slow filter unit");

    // pending queue full with requests on one filling line
    line = fresh_line(1, 2);
    @(negedge clk);
    l2_held_lines.push_back(line);
    accepted_before = accepted_total;
    for (int index = 0; index < 48; index++)
      void'(push_request(line, 3'(index)));
    clk_cycles(120);
    $display("limits: %0d requests accepted on one filling line before req_ready fell", accepted_total - accepted_before);
    if (accepted_total - accepted_before >= 48 || req_ready !== 1'b0)
      fail($sformatf("limits: %0d requests to one filling line accepted, req_ready %b; expected a stall before 48",
                     accepted_total - accepted_before, req_ready));
    if (accepted_total - accepted_before < 17)
      fail($sformatf("limits: only %0d requests accepted on one filling line, the pending queue holds at least 8",
                     accepted_total - accepted_before));
    l2_held_lines.delete();
    wait_idle(1000, "limits: pending queue full");

    // miss queues full behind a low miss_ready
    @(negedge clk);
    miss_ready_mode = READY_LOW;
    misses_before = miss_total;
    accepted_before = accepted_total;
    for (int index = 0; index < 30; index++)
      void'(push_request(fresh_line(3, index % 16), 3'(index)));
    clk_cycles(150);
    if (miss_valid !== 1'b1)
      fail("limits: miss_valid low with misses waiting and miss_ready low");
    if (accepted_total - accepted_before >= 30 || req_ready !== 1'b0)
      fail($sformatf("limits: %0d misses accepted behind a blocked miss port, req_ready %b",
                     accepted_total - accepted_before, req_ready));
    $display("limits: %0d misses to one bank accepted behind a blocked miss port", accepted_total - accepted_before);
    miss_ready_mode = READY_RANDOM;
    miss_ready_percent = 10;
    clk_cycles(200);
    miss_ready_mode = READY_ALWAYS;
    wait_idle(2000, "limits: miss queue full");

    // round robin with queued misses in every bank
    @(negedge clk);
    miss_ready_mode = READY_LOW;
    misses_before = miss_total;
    for (int index = 0; index < 24; index++)
      void'(push_request(fresh_line(index % 4, 4 + index / 4), 0));
    clk_cycles(120);
    miss_ready_mode = READY_ALWAYS;
    wait_misses(misses_before + 24, 200, "limits: round robin");
    for (int index = 0; index < 10; index++) begin
      for (int bank = 0; bank < 4; bank++)
        bank_seen[bank] = 0;
      for (int offset = 0; offset < 4; offset++)
        bank_seen[miss_log_line[(misses_before + index + offset) % 256][1:0]]++;
      for (int bank = 0; bank < 4; bank++)
        if (bank_seen[bank] != 1)
          fail($sformatf("limits: misses %0d..%0d after the miss port opened are not one per bank (bank %0d: %0d)",
                         index, index + 3, bank, bank_seen[bank]));
    end
    wait_idle(2000, "limits: round robin");

    // long back-pressure on both ports in a random stream
    traffic_random();
    make_pool(32, 8, 3);
    push_pool_traffic(500, 30, 30);
    clk_cycles(100);
    ret_ready_mode = READY_LOW;
    clk_cycles(300);
    ret_ready_mode = READY_RANDOM;
    miss_ready_mode = READY_LOW;
    clk_cycles(300);
    miss_ready_mode = READY_RANDOM;
    wait_idle(8000, "limits: back-pressure");
    traffic_defaults();

    // twelve L0 misses outstanding, then a thirteenth (all fills held)
    command(CMD_INVALIDATE);
    @(negedge clk);
    l2_hold_all = 1'b1;
    misses_before = miss_total;
    for (int index = 0; index < 13; index++) begin
      lines[index] = fresh_line(index % 4, 12 + index / 4);
      void'(push_request(lines[index], 3'(index)));
    end
    wait_misses(misses_before + 13, 200, "limits: thirteen misses");
    l2_hold_all = 1'b0;
    wait_idle(1000, "limits: thirteen misses");
    command(CMD_CLEAR);
    for (int index = 0; index < 12; index++) begin
      request_wait(lines[index], 3'(index), latency, misses);
      if (latency > L0_HIT_LIMIT)
        fail($sformatf("limits: request %0d of twelve installing requests is no L0 hit (latency %0d)", index, latency));
    end
    request_wait(lines[12], 3'(12), latency, misses);
    if (latency <= L0_HIT_LIMIT)
      fail("limits: the thirteenth request, sent plain, hits L0");
    expect_counters(12, 1, 0, 13, "limits: twelve L0 misses then a thirteenth");

    // pending queue entries
    command(CMD_INVALIDATE);
    for (int bank = 0; bank < 4; bank++)
      installs_from_every_entry(bank);
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    command(CMD_INVALIDATE);
    for (int bank = 0; bank < 4; bank++)
      reversed_pending_ages(bank);
    pending_age_pairs(0, 0, 1);
    for (int bank = 1; bank < 4; bank++)
      pending_age_pairs(bank, bank, 12);
    ctrl_write(CTRL_RESET_VALUE);

    // nine lines through one set twice, refilling its ways
    for (int index = 0; index < 9; index++)
      lines[index] = fresh_line(0, 9);
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < 9; index++)
        request_wait(lines[index], 3'(round * 4 + index % 4), latency, misses);

    // requests wait while enable is low
    ctrl_write(CTRL_L0_ENABLE | CTRL_COUNT_ENABLE);
    accepted_before = accepted_total;
    serial = push_request(lines[0], 1);
    clk_cycles(40);
    if (accepted_total != accepted_before || req_ready !== 1'b0)
      fail("limits: a request was accepted with CTRL.enable low");
    reg_write(CTRL_ADDRESS, CTRL_RESET_VALUE);
    wait_returned(serial, 100, "limits: request after enable");

    // with l0_enable low, repeats go to L1 and install nothing
    line = fresh_line(2, 10);
    ctrl_write(CTRL_ENABLE | CTRL_COUNT_ENABLE);
    command(CMD_CLEAR);
    for (int index = 0; index < 3; index++)
      request_wait(line, 5, latency, misses);
    ctrl_write(CTRL_RESET_VALUE);
    request_wait(line, 5, latency, misses);
    request_wait(line, 5, latency, misses);
    if (latency > L0_HIT_LIMIT)
      fail("limits: no L0 hit after l0_enable returned high");
    expect_counters(1, 3, 1, 5, "limits: l0_enable low for three requests");

    // count_enable off
    ctrl_write(CTRL_ENABLE | CTRL_L0_ENABLE);
    for (int index = 0; index < 4; index++)
      request_wait(fresh_line(index, 11), 0, latency, misses);
    ctrl_write(CTRL_RESET_VALUE);
    expect_counters(1, 3, 1, 5, "limits: count_enable low");
    request_wait(line, 5, latency, misses);
    expect_counters(2, 3, 1, 6, "limits: count_enable high again");
  endtask

  // FILL ISOLATION
  // A fill makes only its own way valid. The four ways of a set fill one at a
  // time, upwards and then downwards, and the lines still filling are looked up
  // again after each fill. The first pass leaves every pseudo-LRU bit at 0, so
  // the second takes ways 0, 2, 1 and 3. In between, L0 installs a quad of every
  // line from an L1 hit, way by way, so each install is replaced and gives its
  // lock back before the second pass needs the set.
  task automatic fill_isolation();
    logic [39:0] lines [0:3][0:3];
    logic [39:0] by_way [0:3][0:15][0:3];
    int          second_ways [0:3];
    int unsigned misses_before;
    int unsigned fills_before;
    int          way;
    second_ways = '{0, 2, 1, 3};
    command(CMD_INVALIDATE);
    for (int pass = 0; pass < 2; pass++) begin
      ctrl_write(pass == 0 ? CTRL_ENABLE | CTRL_COUNT_ENABLE : CTRL_RESET_VALUE);
      for (int set = 0; set < 16; set++) begin
        @(negedge clk);
        misses_before = miss_total;
        for (int order = 0; order < 4; order++)
          for (int bank = 0; bank < 4; bank++) begin
            lines[bank][order] = fresh_line(bank, set);
            l2_held_lines.push_back(lines[bank][order]);
            void'(push_request(lines[bank][order], 0));
          end
        wait_misses(misses_before + 16, 300, $sformatf("fill isolation: pass %0d, set %0d", pass, set));
        for (int bank = 0; bank < 4; bank++)
          for (int order = 0; order < 4; order++) begin
            way = logged_way(lines[bank][order], misses_before);
            if (way != (pass == 0 ? order : second_ways[order]))
              fail($sformatf("fill isolation: pass %0d, line %0d of bank %0d set %0d took way %0d", pass, order, bank,
                             set, way));
            by_way[bank][set][way] = lines[bank][order];
          end
        for (int step = 0; step < 4; step++) begin
          fills_before = fills_done;
          way = pass == 0 ? step : 3 - step;
          for (int bank = 0; bank < 4; bank++)
            release_line(by_way[bank][set][way]);
          wait_fills(fills_before + 4, 100, $sformatf("fill isolation: set %0d, way %0d", set, way));
          clk_cycles(4);
          for (int later = step + 1; later < 4; later++)
            for (int bank = 0; bank < 4; bank++)
              void'(push_request(by_way[bank][set][pass == 0 ? later : 3 - later], 3'(step + 1)));
        end
        wait_idle(600, $sformatf("fill isolation: set %0d", set));
      end
      if (pass == 0) begin
        ctrl_write(CTRL_RESET_VALUE);
        @(negedge clk);
        for (int way = 0; way < 4; way++)
          for (int set = 0; set < 16; set++)
            for (int bank = 0; bank < 4; bank++)
              void'(push_request(by_way[bank][set][way], 7));
        wait_idle(2000, "fill isolation: installs from hits");
      end
    end
    command(CMD_INVALIDATE);
  endtask

  // FILLS
  task automatic test_fills();
    logic [39:0] line;
    logic [39:0] hot;
    int unsigned misses_before;
    int unsigned first;
    int unsigned last;
    int          latency;
    int          misses;
    traffic_defaults();

    // A lookup on a filling line at every cycle offset of its fill, in every
    // bank, from before beat 0 reaches the bank to after beat 3 is written.
    // The lookup meets beat 3 at offset 0 in the east pair and 1 in the west
    // pair, 6 and 7 with two idle cycles between beats.
    for (int gap = 0; gap <= 2; gap += 2)
      for (int offset = -4; offset <= 4 + 3 * gap; offset++)
        for (int bank = 0; bank < 4; bank++) begin
          line = fresh_line(bank, 10);
          @(negedge clk);
          l2_hold_all = 1'b1;
          fill_gap_fixed = gap;
          misses_before = miss_total;
          void'(push_request(line, 0));
          wait_misses(misses_before + 1, 60, "fills: allocating miss");
          clk_cycles(4);
          if (offset < 0) begin
            void'(push_request(line, 3'(1 + (offset & 3))));
            clk_cycles(-offset);
            l2_hold_all = 1'b0;
          end else begin
            l2_hold_all = 1'b0;
            clk_cycles(offset);
            void'(push_request(line, 3'(5 + (offset & 1))));
          end
          wait_idle(300, $sformatf("fills: lookup in bank %0d at offset %0d of a fill with %0d-cycle beat gaps", bank,
                                   offset, gap));
        end

    // Requests queued on a filling line, before and between its beats, wait
    // for beat 3 however late it comes, sector 0 included.
    for (int bank = 0; bank < 4; bank++) begin
      line = fresh_line(bank, 9);
      @(negedge clk);
      l2_hold_all = 1'b1;
      fill_last_gap = 30;
      misses_before = miss_total;
      first = push_request(line, 0);
      wait_misses(misses_before + 1, 60, "fills: late last beat, allocating miss");
      for (int quad = 1; quad < 8; quad++)
        void'(push_request(line, 3'(quad)));
      clk_cycles(12);
      l2_hold_all = 1'b0;
      clk_cycles(10);
      for (int quad = 0; quad < 4; quad++)
        last = push_request(line, 3'(quad));
      wait_idle(400, "fills: late last beat");
      if (last_filled_line != line)
        fail($sformatf("fills: line %h was filled last, expected %h", last_filled_line, line));
      for (int unsigned serial = first; serial <= last; serial++)
        if (return_cycle_log[serial % 256] <= last_filled_cycle)
          fail($sformatf("fills: request %0d returned in cycle %0d, before beat 3 of its line entered in cycle %0d",
                         serial, return_cycle_log[serial % 256], last_filled_cycle));
    end
    fill_last_gap = -1;

    fill_isolation();

    // a request every cycle across a fill
    for (int gap = 0; gap <= 1; gap++) begin
      line = fresh_line(gap, 11);
      @(negedge clk);
      l2_hold_all = 1'b1;
      fill_gap_fixed = gap;
      misses_before = miss_total;
      void'(push_request(line, 0));
      wait_misses(misses_before + 1, 60, "fills: allocating miss");
      l2_hold_all = 1'b0;
      for (int index = 0; index < 20; index++)
        void'(push_request(line, 3'(index)));
      wait_idle(400, "fills: stream across a fill");
    end
    fill_gap_fixed = -1;

    // neighbouring quads missing L0 back to back, then L0 hits on each (in sets
    // that no L0 entry holds, since other entries of a set can make a request plain)
    line = fresh_line(1, 13);
    @(negedge clk);
    void'(push_request(line, 0));
    void'(push_request(line, 4));
    void'(push_request(line, 1));
    wait_idle(300, "fills: neighbouring quads of a missing line");
    for (int quad = 0; quad < 8; quad++) begin
      request_wait(line, 3'(quad), latency, misses);
      if ((quad == 0 || quad == 4 || quad == 1) && latency > L0_HIT_LIMIT)
        fail($sformatf("fills: quad %0d installed back to back is no L0 hit (latency %0d)", quad, latency));
    end
    hot = fresh_line(2, 14);
    request_wait(hot, 7, latency, misses);
    @(negedge clk);
    for (int quad = 0; quad < 7; quad++)
      void'(push_request(hot, 3'(quad)));
    wait_idle(300, "fills: neighbouring quads of a valid line");
    for (int quad = 0; quad < 8; quad++) begin
      request_wait(hot, 3'(quad), latency, misses);
      if (latency > L0_HIT_LIMIT)
        fail($sformatf("fills: quad %0d of a valid line installed back to back is no L0 hit (latency %0d)", quad,
                       latency));
    end

    // a woken burst of returns under a sustained L0 hit stream
    line = fresh_line(3, 12);
    @(negedge clk);
    l2_held_lines.push_back(line);
    for (int index = 0; index < 12; index++)
      void'(push_request(line, 3'(index)));
    for (int index = 0; index < 200; index++)
      void'(push_request(hot, 3'(4 + index % 4)));
    clk_cycles(40);
    l2_held_lines.delete();
    wait_idle(1000, "fills: burst under L0 hits");

    // fills out of order, with gaps, under back-pressure
    traffic_random();
    fill_gap_percent = 50;
    l2_latency_max = 40;
    make_pool(40, 0, 6);
    push_pool_traffic(700, 25, 30);
    wait_idle(10000, "fills: random fills");
    traffic_defaults();
  endtask

  // INVALIDATE
  task automatic test_invalidate();
    logic [39:0] lines [0:11];
    logic [31:0] status;
    int unsigned accepted_before;
    int          latency;
    int          misses;
    traffic_defaults();

    // acceptance stops and commands are refused while the reorder buffer drains
    for (int index = 0; index < 8; index++) begin
      lines[index] = fresh_line(index % 4, 2);
      request_wait(lines[index], 0, latency, misses);
    end
    @(negedge clk);
    ret_ready_mode = READY_LOW;
    for (int index = 0; index < 10; index++)
      void'(push_request(lines[index % 8], 3'(index)));
    clk_cycles(30);
    reg_write(CMD_ADDRESS, CMD_INVALIDATE);
    for (int index = 0; index < 10; index++)
      void'(push_request(fresh_line(index % 4, 3), 0));
    clk_cycles(12);
    accepted_before = accepted_total;
    clk_cycles(60);
    if (accepted_total != accepted_before)
      fail("invalidate: requests accepted while the invalidate waits for the reorder buffer");
    reg_read(STATUS_ADDRESS, status);
    if (!status[0])
      fail("invalidate: STATUS.busy low while the invalidate waits");
    reg_write(CMD_ADDRESS, CMD_CLEAR, RESP_ERROR);
    reg_write(CMD_ADDRESS, CMD_INVALIDATE, RESP_ERROR);
    reg_read(STATUS_ADDRESS, status);
    if (!status[0])
      fail("invalidate: STATUS.busy low after a refused command");
    @(negedge clk);
    ret_ready_mode = READY_ALWAYS;
    wait_not_busy("invalidate");
    wait_idle(1000, "invalidate: drain");
    for (int index = 0; index < 8; index++) begin
      request_wait(lines[index], 0, latency, misses);
      if (misses != 1 || latency <= L0_HIT_LIMIT)
        fail($sformatf("invalidate: line %h still cached (%0d misses, latency %0d)", lines[index], misses, latency));
    end

    // invalidate with L0 full of valid entries
    for (int index = 0; index < 12; index++) begin
      lines[index] = fresh_line(1, 4 + index % 4);
      request_wait(lines[index], 3'(index), latency, misses);
    end
    for (int index = 0; index < 12; index++) begin
      request_wait(lines[index], 3'(index), latency, misses);
      if (latency > L0_HIT_LIMIT)
        fail($sformatf("invalidate: L0 entry %0d not valid before the invalidate", index));
    end
    command(CMD_INVALIDATE);
    for (int set = 4; set < 8; set++)
      check_set_usable(1, set, "invalidate with L0 full");
    for (int index = 0; index < 12; index++) begin
      request_wait(lines[index], 3'(index), latency, misses);
      if (misses != 1)
        fail($sformatf("invalidate: line %h hit after the invalidate", lines[index]));
    end

    // invalidate in mid-traffic
    traffic_random();
    make_pool(48, 0, 2);
    push_pool_traffic(600, 30, 30);
    clk_cycles(150);
    command(CMD_INVALIDATE);
    clk_cycles(200);
    command(CMD_INVALIDATE);
    wait_idle(8000, "invalidate: mid-traffic");
    traffic_defaults();
    flush_l0();
    for (int bank = 0; bank < 4; bank++)
      for (int set = 0; set < 2; set++)
        check_set_usable(bank, set, "invalidate in mid-traffic");

    // clear
    command(CMD_CLEAR);
    expect_counters(0, 0, 0, 0, "invalidate: clear");
  endtask

  // AHB REGISTERS
  task automatic test_ahb();
    logic [31:0] value;
    logic [39:0] line;
    int          latency;
    int          misses;
    int unsigned serial;
    int unsigned accepted_before;
    traffic_defaults();

    // plain registers
    reg_expect(CMD_ADDRESS, 32'h0, "CMD");
    reg_write(CTRL_ADDRESS, 32'h5);
    reg_expect(CTRL_ADDRESS, 32'h5, "CTRL write");
    reg_write(CTRL_ADDRESS, 32'h2);
    reg_expect(CTRL_ADDRESS, 32'h2, "CTRL write");
    clk_cycles(8);
    accepted_before = accepted_total;
    serial = push_request(fresh_line(0, 0), 0);
    clk_cycles(30);
    if (accepted_total != accepted_before)
      fail("ahb: request accepted with CTRL.enable low");
    if (req_ready !== 1'b0)
      fail("ahb: req_ready high with CTRL.enable low");
    reg_write(CTRL_ADDRESS, CTRL_RESET_VALUE);
    wait_returned(serial, 200, "ahb: request after enable");

    // refused accesses change nothing
    reg_read(CTRL_ADDRESS, value, RESP_ERROR, SIZE_BYTE);
    reg_read(CTRL_ADDRESS, value, RESP_ERROR, SIZE_HALF);
    reg_read(CTRL_ADDRESS, value, RESP_ERROR, SIZE_DOUBLE);
    reg_write(CTRL_ADDRESS, 32'h0, RESP_ERROR, SIZE_BYTE);
    reg_write(CTRL_ADDRESS, 32'h0, RESP_ERROR, SIZE_HALF);
    reg_read(12'h001, value, RESP_ERROR);
    reg_read(12'h002, value, RESP_ERROR);
    reg_read(12'h003, value, RESP_ERROR);
    reg_write(12'h002, 32'h0, RESP_ERROR);
    reg_read(12'h00C, value, RESP_ERROR);
    reg_read(12'h020, value, RESP_ERROR);
    reg_read(12'h030, value, RESP_ERROR);
    reg_read(12'h110, value, RESP_ERROR);
    reg_read(12'h810, value, RESP_ERROR);
    reg_read(12'hFFC, value, RESP_ERROR);
    reg_write(12'h00C, 32'h0, RESP_ERROR);
    reg_write(12'h400, 32'h0, RESP_ERROR);
    reg_write(STATUS_ADDRESS, 32'hFFFF_FFFF, RESP_ERROR);
    reg_read(REQUESTS_ADDRESS, value, RESP_ERROR, SIZE_HALF);
    reg_write(L0_HITS_ADDRESS, 32'h1234, RESP_ERROR, SIZE_BYTE);
    reg_write(L1_HITS_ADDRESS + 12'h2, 32'h1234, RESP_ERROR);
    reg_write(CMD_ADDRESS + 12'h1, CMD_CLEAR, RESP_ERROR);
    reg_expect(CTRL_ADDRESS, CTRL_RESET_VALUE, "after refused writes");
    reg_expect(STATUS_ADDRESS, 32'h0, "after refused writes");

    // idle, busy and unselected transfers do nothing
    set_transfer(0, 1'b1, CTRL_ADDRESS, 32'h0, SIZE_WORD, TRANS_IDLE);
    set_transfer(1, 1'b1, CTRL_ADDRESS, 32'h0, SIZE_WORD, TRANS_BUSY);
    set_transfer(2, 1'b1, CTRL_ADDRESS, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b0);
    set_transfer(3, 1'b1, CMD_ADDRESS, CMD_CLEAR | CMD_INVALIDATE, SIZE_WORD, TRANS_IDLE);
    set_transfer(4, 1'b1, L1_MISSES_ADDRESS, 32'h55, SIZE_WORD, TRANS_NONSEQ, 1'b0);
    ahb_what = "idle transfers";
    ahb_run(5);
    reg_expect(CTRL_ADDRESS, CTRL_RESET_VALUE, "after idle transfers");

    // pipelined transfers
    set_transfer(0, 1'b1, CTRL_ADDRESS, 32'h3);
    set_transfer(1, 1'b0, CTRL_ADDRESS, 32'h0);
    set_transfer(2, 1'b0, 12'h00C, 32'h0);
    set_transfer(3, 1'b1, CTRL_ADDRESS, 32'h6);
    set_transfer(4, 1'b0, CTRL_ADDRESS, 32'h0);
    set_transfer(5, 1'b0, STATUS_ADDRESS, 32'h0);
    set_transfer(6, 1'b1, CTRL_ADDRESS, CTRL_RESET_VALUE);
    set_transfer(7, 1'b0, CMD_ADDRESS, 32'h0);
    for (int index = 0; index < 8; index++)
      expect_transfer(index, RESP_OKAY);
    expect_transfer(1, RESP_OKAY, 1'b1, 32'h3);
    expect_transfer(2, RESP_ERROR);
    expect_transfer(4, RESP_OKAY, 1'b1, 32'h6);
    expect_transfer(5, RESP_OKAY, 1'b1, 32'h0);
    expect_transfer(7, RESP_OKAY, 1'b1, 32'h0);
    ahb_what = "pipelined";
    ahb_run(8);
    clk_cycles(8);

    // counter load
    reg_write(L0_HITS_ADDRESS, 32'h0102_0304);
    reg_write(L1_HITS_ADDRESS, 32'h1111_2222);
    reg_write(L1_MISSES_ADDRESS, 32'h8000_0001);
    reg_write(REQUESTS_ADDRESS, 32'hA5A5_5A5A);
    expect_counters(32'h0102_0304, 32'h1111_2222, 32'h8000_0001, 32'hA5A5_5A5A, "ahb: counter load");
    set_transfer(0, 1'b1, REQUESTS_ADDRESS, 32'h0000_0077);
    set_transfer(1, 1'b0, REQUESTS_ADDRESS, 32'h0);
    set_transfer(2, 1'b0, L1_MISSES_ADDRESS, 32'h0);
    set_transfer(3, 1'b0, CTRL_ADDRESS, 32'h0);
    expect_transfer(0, RESP_OKAY);
    expect_transfer(1, RESP_OKAY, 1'b1, 32'h77);
    expect_transfer(2, RESP_OKAY, 1'b1, 32'h8000_0001);
    expect_transfer(3, RESP_OKAY, 1'b1, CTRL_RESET_VALUE);
    ahb_what = "pipelined counters";
    ahb_run(4);

    // a counter access waits for the clear ahead of it on the bus
    set_transfer(0, 1'b1, CMD_ADDRESS, CMD_CLEAR);
    set_transfer(1, 1'b0, REQUESTS_ADDRESS, 32'h0);
    set_transfer(2, 1'b1, L1_HITS_ADDRESS, 32'h0000_0099);
    set_transfer(3, 1'b0, L1_HITS_ADDRESS, 32'h0);
    set_transfer(4, 1'b0, L1_MISSES_ADDRESS, 32'h0);
    expect_transfer(0, RESP_OKAY);
    expect_transfer(1, RESP_OKAY, 1'b1, 32'h0);
    expect_transfer(2, RESP_OKAY);
    expect_transfer(3, RESP_OKAY, 1'b1, 32'h99);
    expect_transfer(4, RESP_OKAY, 1'b1, 32'h0);
    ahb_what = "clear then counters";
    ahb_run(5);
    wait_not_busy("clear then counters");

    // saturation one event at a time
    line = fresh_line(1, 1);
    request_wait(line, 0, latency, misses);
    command(CMD_CLEAR);
    reg_write(L0_HITS_ADDRESS, 32'hFFFF_FFFD);
    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFD);
    for (int count = 1; count <= 3; count++) begin
      request_wait(line, 0, latency, misses);
      expect_counters(saturated_sum(32'hFFFF_FFFD, count), 32'h0, 32'h0, saturated_sum(32'hFFFF_FFFD, count),
                      $sformatf("ahb: L0 hit %0d from fffffffd", count));
    end

    // L0 hits one a cycle
    reg_write(L0_HITS_ADDRESS, 32'hFFFF_FFFE);
    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
    @(negedge clk);
    for (int index = 0; index < 6; index++)
      void'(push_request(line, 0));
    wait_idle(200, "ahb: L0 hits from fffffffe");
    expect_counters(SATURATED_COUNT, 32'h0, 32'h0, SATURATED_COUNT, "ahb: L0 hits from fffffffe");

    // snapshots around saturation
    // Two requests take REQUESTS from 0xFFFF_FFFE to 0xFFFF_FFFF and then saturate it, and the snapshots come at
    // the first counting edge, at the second and at the edge after.
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
      fork
        timed_counter_read(REQUESTS_ADDRESS, cycle + REQUEST_COUNT_DELAY + 8, value);
        begin
          wait_before_snapshot(REQUEST_COUNT_DELAY + edge_index);
          void'(push_request(line, 0));
          void'(push_request(line, 0));
        end
      join
      if (value !== (edge_index == 0 ? 32'hFFFF_FFFE : SATURATED_COUNT))
        fail($sformatf("ahb: REQUESTS read %h at edge %0d of two requests from fffffffe", value, edge_index));
      wait_idle(200, "ahb: snapshots of REQUESTS");
    end

    // L1 bursts of one to four
    for (int events = 1; events <= 4; events++) begin
      l1_saturation_burst(events, 1'b1);
      l1_saturation_burst(events, 1'b0);
    end
    l1_burst_at_one_edge(L1_MISSES_ADDRESS, BURST_COUNT_DELAY);
    l1_burst_at_one_edge(L1_HITS_ADDRESS, BURST_COUNT_DELAY + 1);

    // L1 events after saturation
    line = fresh_line(2, 2);
    request_wait(line, 0, latency, misses);
    request_wait(line, 1, latency, misses);
    expect_l1_counters(SATURATED_COUNT, SATURATED_COUNT, "ahb: L1 events after saturation");

    // counters loaded saturated
    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    line = fresh_line(1, 1);
    request_wait(line, 0, latency, misses);
    expect_counters(SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT,
                    "ahb: saturated on a miss");
    request_wait(line, 1, latency, misses);
    expect_counters(SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT,
                    "ahb: saturated on an L1 hit");
    request_wait(line, 0, latency, misses);
    expect_counters(SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT, SATURATED_COUNT,
                    "ahb: saturated on an L0 hit");

    // load and clear while saturated
    reg_write(L1_HITS_ADDRESS, 32'h0000_0010);
    request_wait(line, 2, latency, misses);
    expect_counters(SATURATED_COUNT, 32'h0000_0011, SATURATED_COUNT, SATURATED_COUNT,
                    "ahb: L1 hit after a load while saturated");
    command(CMD_CLEAR);
    expect_counters(32'h0, 32'h0, 32'h0, 32'h0, "ahb: clear while saturated");

    // count_enable
    ctrl_write(CTRL_ENABLE | CTRL_L0_ENABLE);
    request_wait(line, 0, latency, misses);
    request_wait(line, 2, latency, misses);
    request_wait(fresh_line(2, 1), 0, latency, misses);
    ctrl_write(CTRL_RESET_VALUE);
    expect_counters(32'h0, 32'h0, 32'h0, 32'h0, "ahb: count_enable low");

    // clear, then counters against the scoreboard
    command(CMD_CLEAR);
    expect_counters(0, 0, 0, 0, "ahb: clear");
    traffic_random();
    make_pool(24, 0, 3);
    push_pool_traffic(300, 30, 30);
    wait_idle(6000, "ahb: traffic");
    traffic_defaults();
    counters_against_scoreboard("ahb");

    // counter reads in mid-traffic never stop the traffic
    traffic_random();
    push_pool_traffic(300, 30, 30);
    for (int index = 0; index < 6; index++) begin
      reg_read(REQUESTS_ADDRESS, value);
      reg_read(L1_HITS_ADDRESS, value);
    end
    wait_idle(6000, "ahb: counter reads in traffic");
    traffic_defaults();
    counters_against_scoreboard("ahb in traffic");
  endtask

  // CORE RESET
  // A counter read with a core reset starting delay clk cycles into it must end
  // OKAY with the loaded value or zero, or with ERROR.
  task automatic counter_read_under_core_reset(int delay, logic [31:0] loaded, bit with_fabric);
    logic [31:0] value;
    int          resp;
    fork
      ahb_access(1'b0, REQUESTS_ADDRESS, 32'h0, SIZE_WORD, value, resp);
      begin
        clk_cycles(delay);
        fork
          core_reset();
          if (with_fabric)
            fabric_reset();
        join
      end
    join
    if (resp == RESP_OKAY && value !== loaded && value !== 32'h0)
      fail($sformatf("counter read with a reset %0d cycles in ended OKAY with %h, loaded %h", delay, value, loaded));
    if (resp == RESP_ABORTED && !with_fabric)
      fail("counter read ended with no response although hresetn stayed high");
  endtask

  task automatic command_under_core_reset(int delay, logic [31:0] value, bit with_fabric);
    logic [31:0] unused;
    int          resp;
    fork
      ahb_access(1'b1, CMD_ADDRESS, value, SIZE_WORD, unused, resp);
      begin
        clk_cycles(delay);
        fork
          core_reset();
          if (with_fabric)
            fabric_reset();
        join
      end
    join
  endtask

  task automatic counters_recover(string what);
    clk_cycles(12);
    wait_not_busy(what);
    reg_write(REQUESTS_ADDRESS, 32'h0BAD_F00D);
    reg_expect(REQUESTS_ADDRESS, 32'h0BAD_F00D, what);
    command(CMD_CLEAR);
    expect_counters(0, 0, 0, 0, what);
  endtask

  task automatic traffic_with_resets(int resets, bit fabric, bit core);
    int          pause;
    for (int index = 0; index < resets; index++) begin
      push_pool_traffic(150, 30, 30);
      pause = random_range(test_random, 20, 200);
      clk_cycles(pause);
      source_drive_in_reset = index % 2 == 1;
      fork
        if (core)
          core_reset(CORE_RESET_CYCLES, index % 3 == 0);
        if (fabric)
          fabric_reset();
      join
      @(negedge clk);
      if (source_drive_in_reset)
        push_pool_traffic(20, 30, 30);
      else
        push_pool_traffic(60, 30, 30);
      clk_cycles(40);
      source_drive_in_reset = 1'b0;
    end
    wait_idle(8000, "traffic with resets");
  endtask

  task automatic test_reset_core();
    logic [39:0] lines [0:11];
    logic [39:0] line;
    logic [31:0] value;
    logic [31:0] status;
    int          latency;
    int          misses;
    traffic_defaults();

    // long core reset with AHB accesses
    reg_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_COUNT_ENABLE);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(12);
    reg_read(STATUS_ADDRESS, status);
    if (status !== STATUS_CORE_RESET)
      fail($sformatf("reset_core: STATUS reads %h in a core reset", status));
    reg_read(REQUESTS_ADDRESS, value, RESP_ERROR);
    reg_read(L0_HITS_ADDRESS, value, RESP_ERROR);
    reg_write(L1_HITS_ADDRESS, 32'h5, RESP_ERROR);
    reg_write(CMD_ADDRESS, CMD_CLEAR, RESP_ANY);
    reg_expect(CTRL_ADDRESS, CTRL_ENABLE | CTRL_COUNT_ENABLE, "reset_core: CTRL in a core reset");
    reg_write(CTRL_ADDRESS, CTRL_RESET_VALUE);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_COUNT_ENABLE);
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(12);
    reg_expect(CTRL_ADDRESS, CTRL_ENABLE | CTRL_COUNT_ENABLE, "reset_core: CTRL after a core reset");
    wait_not_busy("reset_core: command in a core reset");
    reg_expect(STATUS_ADDRESS, 32'h0, "reset_core: STATUS after a core reset");
    line = fresh_line(0, 1);
    request_wait(line, 0, latency, misses);
    request_wait(line, 0, latency, misses);
    if (latency <= L0_HIT_LIMIT)
      fail("reset_core: L0 hit although CTRL.l0_enable stayed low through the core reset");
    ctrl_write(CTRL_RESET_VALUE);

    // core reset in each cycle of a miss and its fill, then requests at once
    l2_latency_min = 3;
    l2_latency_max = 3;
    fill_gap_fixed = 1;
    for (int delay = 0; delay < 36; delay++) begin
      line = fresh_line(delay % 4, 13);
      @(negedge clk);
      void'(push_request(line, 3'(delay)));
      void'(push_request(fresh_line((delay + 1) % 4, 13), 0));
      void'(push_request(fresh_line((delay + 2) % 4, 14), 0));
      clk_cycles(delay);
      source_drive_in_reset = delay % 2 == 1;
      if (source_drive_in_reset) begin
        void'(push_request(line, 3'(delay)));
        void'(push_request(fresh_line(delay % 4, 13), 1));
      end
      core_reset();
      if (!source_drive_in_reset) begin
        void'(push_request(line, 3'(delay)));
        void'(push_request(fresh_line(delay % 4, 13), 1));
      end
      wait_idle(400, $sformatf("reset_core: core reset %0d cycles into a miss", delay));
      source_drive_in_reset = 1'b0;
    end
    traffic_defaults();

    // core reset with L0 full and every queue busy
    for (int index = 0; index < 12; index++) begin
      lines[index] = fresh_line(2, 4 + index % 4);
      request_wait(lines[index], 3'(index), latency, misses);
    end
    @(negedge clk);
    l2_hold_all = 1'b1;
    miss_ready_mode = READY_LOW;
    ret_ready_mode = READY_LOW;
    for (int index = 0; index < 40; index++)
      void'(push_request(index % 3 == 0 ? lines[index % 12] : fresh_line(index % 4, 4 + index % 4), 3'(index)));
    clk_cycles(80);
    core_reset();
    traffic_defaults();
    expect_counters(0, 0, 0, 0, "reset_core: counters after a core reset");
    for (int set = 4; set < 8; set++)
      check_set_usable(2, set, "reset_core: L0 full");
    for (int index = 0; index < 12; index++) begin
      request_wait(lines[index], 3'(index), latency, misses);
      if (misses != 1 || latency <= L0_HIT_LIMIT)
        fail($sformatf("reset_core: line %h still cached after a core reset (%0d misses, latency %0d)", lines[index],
                       misses, latency));
    end

    // core reset in each cycle of a counter read and of a command
    for (int delay = 0; delay < 16; delay++) begin
      reg_write(REQUESTS_ADDRESS, 32'h5A5A_0000 + delay);
      counter_read_under_core_reset(delay, 32'h5A5A_0000 + delay, 1'b0);
      counters_recover($sformatf("reset_core: counter read, reset after %0d cycles", delay));
    end
    for (int delay = 0; delay < 12; delay++) begin
      command_under_core_reset(delay, delay % 2 == 1 ? CMD_CLEAR : CMD_INVALIDATE, 1'b0);
      counters_recover($sformatf("reset_core: command, reset after %0d cycles", delay));
    end

    // core resets in mid-traffic
    traffic_random();
    make_pool(32, 0, 4);
    traffic_with_resets(6, 1'b0, 1'b1);
    traffic_defaults();
    counters_against_scoreboard("reset_core: after traffic with resets");

    // core reset of saturated counters
    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    core_reset();
    clk_cycles(12);
    reg_expect(STATUS_ADDRESS, 32'h0, "reset_core: STATUS after a reset of saturated counters");
    expect_counters(0, 0, 0, 0, "reset_core: saturated counters after a core reset");
  endtask

  // FABRIC RESET
  task automatic counter_read_under_fabric_reset(int delay, logic [31:0] loaded);
    logic [31:0] value;
    int          resp;
    fork
      ahb_access(1'b0, REQUESTS_ADDRESS, 32'h0, SIZE_WORD, value, resp);
      begin
        repeat (delay) @(negedge hclk);
        fabric_reset();
      end
    join
    if (resp == RESP_ERROR || resp == RESP_OKAY && value !== loaded)
      fail($sformatf("counter read with hresetn %0d cycles in ended %s with %h, loaded %h", delay, resp_name(resp),
                     value, loaded));
  endtask

  task automatic test_reset_fabric();
    logic [31:0] value;
    int unsigned serial;
    int          resp;
    traffic_defaults();

    // CTRL returns to its reset value, so acceptance resumes
    reg_write(CTRL_ADDRESS, CTRL_L0_ENABLE | CTRL_COUNT_ENABLE);
    clk_cycles(8);
    serial = push_request(fresh_line(1, 1), 0);
    clk_cycles(20);
    if (outstanding.size() != 0 || req_ready !== 1'b0)
      fail("reset_fabric: request accepted with CTRL.enable low");
    access_after_fabric_reset(1'b0, CTRL_ADDRESS, 32'h0, value, resp);
    if (resp != RESP_OKAY || value !== CTRL_RESET_VALUE)
      fail($sformatf("reset_fabric: CTRL read in the first cycle after hresetn ended %s with %h", resp_name(resp), value));
    wait_returned(serial, 100, "reset_fabric: request after CTRL reset");

    // a transfer in the first cycle after hresetn is taken
    access_after_fabric_reset(1'b1, CTRL_ADDRESS, 32'h5, value, resp);
    if (resp != RESP_OKAY)
      fail("reset_fabric: CTRL write in the first cycle after hresetn refused");
    reg_expect(CTRL_ADDRESS, 32'h5, "reset_fabric: write in the first cycle after hresetn");
    reg_write(REQUESTS_ADDRESS, 32'h0000_1234);
    access_after_fabric_reset(1'b0, REQUESTS_ADDRESS, 32'h0, value, resp);
    if (resp != RESP_OKAY || value !== 32'h1234)
      fail($sformatf("reset_fabric: counter read in the first cycle after hresetn ended %s with %h", resp_name(resp), value));
    access_after_fabric_reset(1'b1, CMD_ADDRESS, CMD_CLEAR, value, resp);
    if (resp != RESP_OKAY)
      fail("reset_fabric: command in the first cycle after hresetn refused");
    wait_not_busy("reset_fabric: command after hresetn");
    expect_counters(0, 0, 0, 0, "reset_fabric: clear in the first cycle after hresetn");
    reg_expect(CTRL_ADDRESS, CTRL_RESET_VALUE, "reset_fabric: CTRL after hresetn");

    // hresetn in each cycle of a counter read, a counter write and a command
    for (int delay = 0; delay < 10; delay++) begin
      reg_write(REQUESTS_ADDRESS, 32'hC0DE_0000 + delay);
      counter_read_under_fabric_reset(delay, 32'hC0DE_0000 + delay);
      clk_cycles(4);
      reg_expect(REQUESTS_ADDRESS, 32'hC0DE_0000 + delay, $sformatf("reset_fabric: read after hresetn at cycle %0d", delay));
      fork
        ahb_access(1'b1, L1_HITS_ADDRESS, 32'h7777_0000 + delay, SIZE_WORD, value, resp);
        begin
          repeat (delay) @(negedge hclk);
          fabric_reset();
        end
      join
      counters_recover($sformatf("reset_fabric: counter write, hresetn after %0d cycles", delay));
      fork
        ahb_access(1'b1, CMD_ADDRESS, delay % 2 == 1 ? CMD_CLEAR : CMD_INVALIDATE, SIZE_WORD, value, resp);
        begin
          repeat (delay) @(negedge hclk);
          fabric_reset();
        end
      join
      counters_recover($sformatf("reset_fabric: command, hresetn after %0d cycles", delay));
    end

    // hresetn in mid-traffic leaves the core alone
    traffic_random();
    make_pool(32, 0, 4);
    traffic_with_resets(6, 1'b1, 1'b0);
    traffic_defaults();
    counters_against_scoreboard("reset_fabric: counters kept through hresetn");
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    logic [31:0] value;
    int          resp;
    traffic_defaults();

    // both at their minimum lengths, then access at once
    reg_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_COUNT_ENABLE);
    make_pool(32, 0, 4);
    traffic_random();
    push_pool_traffic(200, 30, 30);
    clk_cycles(120);
    fork
      core_reset();
      begin
        access_after_fabric_reset(1'b0, CTRL_ADDRESS, 32'h0, value, resp);
        if (resp != RESP_OKAY || value !== CTRL_RESET_VALUE)
          fail($sformatf("reset_both: CTRL read in the first cycle after hresetn ended %s with %h", resp_name(resp), value));
      end
    join
    push_pool_traffic(100, 30, 30);
    wait_idle(6000, "reset_both: traffic after both resets");
    traffic_defaults();
    counters_against_scoreboard("reset_both: after both resets");
    flush_l0();
    for (int set = 0; set < 4; set++)
      check_set_usable(set, set, "reset_both");

    // both in each cycle of a counter read and of a command
    for (int delay = 0; delay < 14; delay++) begin
      reg_write(REQUESTS_ADDRESS, 32'h3C3C_0000 + delay);
      counter_read_under_core_reset(delay, 32'h3C3C_0000 + delay, 1'b1);
      counters_recover($sformatf("reset_both: counter read, resets after %0d cycles", delay));
      reg_expect(CTRL_ADDRESS, CTRL_RESET_VALUE, "reset_both: CTRL");
      command_under_core_reset(delay, delay % 2 == 1 ? CMD_CLEAR : CMD_INVALIDATE, 1'b1);
      counters_recover($sformatf("reset_both: command, resets after %0d cycles", delay));
    end

    // each reset inside the other
    traffic_random();
    push_pool_traffic(200, 30, 30);
    clk_cycles(80);
    fork
      core_reset();
      begin
        clk_cycles(5);
        fabric_reset();
      end
    join
    push_pool_traffic(100, 30, 30);
    clk_cycles(60);
    fork
      fabric_reset(12);
      begin
        clk_cycles(4);
        core_reset();
      end
    join
    push_pool_traffic(100, 30, 30);
    wait_idle(6000, "reset_both: staggered");
    traffic_with_resets(4, 1'b1, 1'b1);
    traffic_defaults();
    counters_against_scoreboard("reset_both: after traffic with resets");
  endtask

  // SATURATED FLAG
  // STATUS.saturated reaches the fabric side through two hclk flops, so each check waits three hclk cycles before
  // its read.
  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] status;
    repeat (3) @(negedge hclk);
    reg_read(STATUS_ADDRESS, status);
    if ($isunknown(status))
      fail($sformatf("%s: STATUS reads %h with unknown bits", what, status));
    if (status !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h", what, status, expected));
  endtask

  task automatic expect_saturated(bit saturated, string what);
    expect_status(saturated ? STATUS_SATURATED : 32'h0, what);
  endtask

  // Eight STATUS reads follow the clear back to back. The first read with busy low must also show the flag low,
  // and a read before it must still show busy, so that the fall itself is seen.
  task automatic clear_and_watch_status(string what);
    int fall;
    reg_write(CMD_ADDRESS, CMD_CLEAR);
    for (int index = 0; index < 8; index++) begin
      set_transfer(index, 1'b0, STATUS_ADDRESS, '0);
      expect_transfer(index, RESP_OKAY);
    end
    ahb_what = what;
    ahb_run(8);
    fall = -1;
    for (int index = 0; index < 8; index++) begin
      if ($isunknown(xfer_rdata[index]))
        fail($sformatf("%s: STATUS read %0d after the clear reads %h", what, index, xfer_rdata[index]));
      if (fall < 0 && !xfer_rdata[index][0])
        fall = index;
      if (fall < 0 && (xfer_rdata[index] & ~(STATUS_BUSY | STATUS_SATURATED)) != 0)
        fail($sformatf("%s: STATUS read %0d after the clear reads %h", what, index, xfer_rdata[index]));
      if (fall >= 0 && xfer_rdata[index] !== 32'h0)
        fail($sformatf("%s: STATUS read %0d after the clear reads %h, and read %0d saw busy low", what, index,
                       xfer_rdata[index], fall));
    end
    if (fall == 0)
      fail($sformatf("%s: STATUS.busy already low at the first read after the clear", what));
    if (fall < 0)
      fail($sformatf("%s: STATUS.busy still high at the eighth read after the clear", what));
    $display("%s: busy low from STATUS read %0d after the clear", what, fall);
    base_accepted = accepted_total;
    base_misses = miss_total;
    clk_cycles(4);
  endtask

  // TIMED WRITES
  // A CTRL or CMD write moves its register at the hclk edge at which a counter access raises its request, and both
  // cross into the core through two flops. The start rule of timed_counter_read therefore also gives the edge at
  // which a new count_enable counts, a clear clears or a load loads. A CTRL or CMD write ends before that edge, so
  // snapshot_cycle stays set until the edge has passed.
  task automatic timed_write(logic [11:0] address, logic [31:0] value, int unsigned earliest);
    real         start_ns;
    int          start_ps;
    int          waits;
    int unsigned request_cycle;
    @(negedge hclk);
    start_ns = $realtime;
    start_ps = $rtoi(start_ns * 1000.0 + 0.5);
    for (waits = 0; ; waits++) begin
      request_cycle = next_core_cycle(start_ps + (2 * waits + 5) * HCLK_PERIOD_PS / 2);
      if (request_cycle != 0 && request_cycle + 2 >= earliest)
        break;
    end
    snapshot_cycle = request_cycle + 2;
    repeat (waits) @(negedge hclk);
    reg_write(address, value);
    wait (cycle >= snapshot_cycle);
    @(negedge clk);
    snapshot_cycle = 0;
  endtask

  // The first request counts in REQUESTS at the write's edge less edges_before, the others one edge apart after it.
  task automatic write_among_requests(logic [11:0] address, logic [31:0] value, logic [39:0] line, int edges_before,
                                      int requests, string what);
    fork
      timed_write(address, value, cycle + REQUEST_COUNT_DELAY + edges_before + 8);
      begin
        wait_before_snapshot(REQUEST_COUNT_DELAY + edges_before);
        for (int index = 0; index < requests; index++)
          void'(push_request(line, 0));
      end
    join
    wait_idle(200, what);
    if (address == CMD_ADDRESS)
      wait_not_busy(what);
  endtask

  // In an L1 burst the clamping counter starts where the burst's last event is the one dropped, and the other
  // counter where the burst ends at 0xFFFF_FFFF exactly.
  task automatic saturating_burst(int events, logic [11:0] address);
    logic [31:0] clamped_start;
    logic [31:0] exact_start;
    string       what;
    clamped_start = 32'(33'h1_0000_0000 - 33'(events));
    exact_start = SATURATED_COUNT - 32'(events);
    what = $sformatf("saturated: %0d L1 events in one cycle onto %s from %h", events, register_name(address),
                     clamped_start);
    hold_lookups(events, what);
    reg_write(L1_HITS_ADDRESS, address == L1_HITS_ADDRESS ? clamped_start : exact_start);
    reg_write(L1_MISSES_ADDRESS, address == L1_MISSES_ADDRESS ? clamped_start : exact_start);
    expect_saturated(1'b0, what);
    @(negedge clk);
    release_lookups(events);
    wait_idle(1000, what);
    expect_l1_counters(SATURATED_COUNT, SATURATED_COUNT, what);
    expect_saturated(1'b1, what);
    clear_and_watch_status(what);
  endtask

  task automatic test_saturated_flag();
    logic [39:0] line;
    logic [39:0] missed_line;
    int          latency;
    int          misses;
    traffic_defaults();
    line = fresh_line(1, 1);
    request_wait(line, 0, latency, misses);
    request_wait(line, 0, latency, misses);
    clear_and_watch_status("saturated: first clear");

    // top reached without a clamp
    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
    request_wait(line, 0, latency, misses);
    reg_expect(REQUESTS_ADDRESS, SATURATED_COUNT, "saturated: REQUESTS from fffffffe");
    expect_saturated(1'b0, "saturated: REQUESTS from fffffffe to ffffffff");

    // REQUESTS clamps
    request_wait(line, 0, latency, misses);
    expect_saturated(1'b1, "saturated: REQUESTS clamps");

    // held over loads, events and an invalidate
    reg_write(REQUESTS_ADDRESS, 32'h0000_0010);
    reg_write(L0_HITS_ADDRESS, 32'h0000_0000);
    expect_saturated(1'b1, "saturated: after loads");
    request_wait(line, 0, latency, misses);
    request_wait(fresh_line(2, 1), 0, latency, misses);
    expect_saturated(1'b1, "saturated: after events that add");
    command(CMD_INVALIDATE);
    expect_saturated(1'b1, "saturated: after an invalidate");
    clear_and_watch_status("saturated: clear of the flag");

    // L0_HITS clamps
    request_wait(line, 0, latency, misses);
    request_wait(line, 0, latency, misses);
    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
    expect_saturated(1'b0, "saturated: load of L0_HITS with ffffffff");
    request_wait(line, 0, latency, misses);
    if (latency > L0_HIT_LIMIT)
      fail("saturated: no L0 hit for the L0_HITS case");
    expect_counters(SATURATED_COUNT, 32'h0, 32'h1, 32'h3, "saturated: L0_HITS clamps");
    expect_saturated(1'b1, "saturated: L0_HITS clamps");
    clear_and_watch_status("saturated: clear after L0_HITS");

    // L1 counters, one event
    missed_line = fresh_line(3, 1);
    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
    expect_saturated(1'b0, "saturated: load of L1_MISSES with ffffffff");
    request_wait(missed_line, 0, latency, misses);
    if (misses != 1)
      fail("saturated: no L1 miss for the L1_MISSES case");
    expect_saturated(1'b1, "saturated: one L1 miss onto ffffffff");
    clear_and_watch_status("saturated: clear after L1_MISSES");
    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
    expect_saturated(1'b0, "saturated: load of L1_HITS with ffffffff");
    request_wait(missed_line, 1, latency, misses);
    if (misses != 0 || latency <= L0_HIT_LIMIT)
      fail("saturated: no L1 hit for the L1_HITS case");
    expect_saturated(1'b1, "saturated: one L1 hit onto ffffffff");
    clear_and_watch_status("saturated: clear after L1_HITS");

    // L1 counters, two to four events in one cycle
    for (int events = 2; events <= 4; events++) begin
      saturating_burst(events, L1_MISSES_ADDRESS);
      saturating_burst(events, L1_HITS_ADDRESS);
    end

    // count_enable low
    line = fresh_line(1, 2);
    request_wait(line, 0, latency, misses);
    request_wait(line, 0, latency, misses);
    ctrl_write(CTRL_ENABLE | CTRL_L0_ENABLE);
    reg_write(L0_HITS_ADDRESS, SATURATED_COUNT);
    reg_write(L1_HITS_ADDRESS, SATURATED_COUNT);
    reg_write(L1_MISSES_ADDRESS, SATURATED_COUNT);
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    request_wait(line, 0, latency, misses);
    missed_line = fresh_line(3, 2);
    request_wait(missed_line, 0, latency, misses);
    request_wait(missed_line, 1, latency, misses);
    expect_saturated(1'b0, "saturated: events with count_enable low");
    ctrl_write(CTRL_RESET_VALUE);
    clear_and_watch_status("saturated: clear after count_enable low");

    // count_enable falls at the clamping edge
    // From 0xFFFF_FFFE the edge before adds the last event that fits.
    reg_write(REQUESTS_ADDRESS, 32'hFFFF_FFFE);
    write_among_requests(CTRL_ADDRESS, CTRL_ENABLE | CTRL_L0_ENABLE, line, 1, 2,
                         "saturated: count_enable falls at the clamping edge");
    reg_expect(REQUESTS_ADDRESS, SATURATED_COUNT, "saturated: count_enable falls at the clamping edge");
    expect_saturated(1'b0, "saturated: count_enable falls at the clamping edge");

    // count_enable rises at the edge after the event, then at its edge
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    write_among_requests(CTRL_ADDRESS, CTRL_RESET_VALUE, line, 1, 1,
                         "saturated: count_enable rises one edge after the event");
    expect_saturated(1'b0, "saturated: count_enable rises one edge after the event");
    ctrl_write(CTRL_ENABLE | CTRL_L0_ENABLE);
    write_among_requests(CTRL_ADDRESS, CTRL_RESET_VALUE, line, 0, 1,
                         "saturated: count_enable rises at the clamping edge");
    expect_saturated(1'b1, "saturated: count_enable rises at the clamping edge");
    clear_and_watch_status("saturated: clear after count_enable rises");

    // load of the clamping counter at the clamping edge
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    write_among_requests(REQUESTS_ADDRESS, 32'h0000_1234, line, 0, 1,
                         "saturated: load of REQUESTS at its clamping edge");
    reg_expect(REQUESTS_ADDRESS, 32'h0000_1234, "saturated: load of REQUESTS at its clamping edge");
    expect_saturated(1'b0, "saturated: load of REQUESTS at its clamping edge");

    // load of another counter at the clamping edge
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    write_among_requests(L1_MISSES_ADDRESS, 32'h0000_0055, line, 0, 1,
                         "saturated: load of L1_MISSES at the clamping edge of REQUESTS");
    reg_expect(L1_MISSES_ADDRESS, 32'h0000_0055, "saturated: load of L1_MISSES at the clamping edge of REQUESTS");
    reg_expect(REQUESTS_ADDRESS, SATURATED_COUNT, "saturated: load of L1_MISSES at the clamping edge of REQUESTS");
    expect_saturated(1'b1, "saturated: load of L1_MISSES at the clamping edge of REQUESTS");

    // clear at the clamping edge
    write_among_requests(CMD_ADDRESS, CMD_CLEAR, line, 0, 1, "saturated: clear at the clamping edge");
    reg_expect(REQUESTS_ADDRESS, 32'h0, "saturated: clear at the clamping edge");
    expect_saturated(1'b0, "saturated: clear at the clamping edge");
    command(CMD_CLEAR);
  endtask

  task automatic test_saturated_flag_core_reset();
    logic [39:0] line;
    int          latency;
    int          misses;
    traffic_defaults();
    line = fresh_line(0, 2);
    request_wait(line, 0, latency, misses);
    request_wait(line, 0, latency, misses);

    // core reset of a set flag
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    request_wait(line, 0, latency, misses);
    expect_saturated(1'b1, "reset_core: REQUESTS clamps");
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(12);
    expect_status(STATUS_CORE_RESET, "reset_core: STATUS in a core reset after a clamp");
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(12);
    expect_status(32'h0, "reset_core: STATUS after a core reset after a clamp");

    // core reset among clamps
    // REQUESTS clamps at every edge up to the reset, which falls anywhere in a cycle.
    request_wait(line, 0, latency, misses);
    request_wait(line, 0, latency, misses);
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    @(negedge clk);
    for (int index = 0; index < 24; index++)
      void'(push_request(line, 0));
    clk_cycles(12);
    core_reset(CORE_RESET_CYCLES, 1'b0);
    clk_cycles(12);
    expect_status(32'h0, "reset_core: STATUS after a core reset among clamps");
    expect_counters(0, 0, 0, 0, "reset_core: counters after a core reset among clamps");
  endtask

  task automatic test_saturated_flag_fabric_reset();
    logic [39:0] line;
    logic [31:0] value;
    int          resp;
    int          latency;
    int          misses;
    traffic_defaults();
    line = fresh_line(2, 2);
    request_wait(line, 0, latency, misses);
    request_wait(line, 0, latency, misses);

    // set flag kept through hresetn
    reg_write(REQUESTS_ADDRESS, SATURATED_COUNT);
    request_wait(line, 0, latency, misses);
    expect_saturated(1'b1, "reset_fabric: REQUESTS clamps");
    fabric_reset();
    expect_status(STATUS_SATURATED, "reset_fabric: STATUS after hresetn with the flag set");
    access_after_fabric_reset(1'b0, STATUS_ADDRESS, 32'h0, value, resp);
    if (resp != RESP_OKAY || $isunknown(value) || value !== STATUS_SATURATED)
      fail($sformatf("reset_fabric: STATUS read in the first cycle after hresetn ended %s with %h, expected %h",
                     resp_name(resp), value, STATUS_SATURATED));

    // clear flag kept through hresetn
    clear_and_watch_status("reset_fabric: clear of the flag");
    fabric_reset();
    expect_status(32'h0, "reset_fabric: STATUS after hresetn with the flag clear");
    access_after_fabric_reset(1'b0, STATUS_ADDRESS, 32'h0, value, resp);
    if (resp != RESP_OKAY || $isunknown(value) || value !== 32'h0)
      fail($sformatf("reset_fabric: STATUS read in the first cycle after hresetn ended %s with %h, expected 0",
                     resp_name(resp), value));
  endtask

  // DIRECTED CASES
  logic [CASE_WIDTH-1:0] case_memory [0:1023];

  task automatic run_case_file(string path);
    logic [CASE_WIDTH-1:0] record;
    logic [7:0]   operation;
    logic [7:0]   flags;
    logic [39:0]  line;
    logic [2:0]   quad;
    logic [4:0]   tag;
    logic [127:0] data;
    int unsigned  serial;
    int unsigned  misses_before;
    int           latency;
    int           requests = 0;
    for (int index = 0; index < 1024; index++)
      case_memory[index] = '0;
    $readmemh(path, case_memory);
    for (int index = 0; index < 1024; index++) begin
      record = case_memory[index];
      operation = record[199:192];
      flags = record[191:184];
      line = record[183:144];
      quad = record[138:136];
      tag = record[132:128];
      data = record[127:0];
      case (operation)
        CASE_END: begin
          $display("cases %s: %0d requests", path, requests);
          return;
        end
        CASE_REQUEST: begin
          if (data !== quad_data(line, quad))
            fail($sformatf("%s record %0d: expected data %h differs from the L2 model's %h", path, index, data,
                           quad_data(line, quad)));
          @(negedge clk);
          misses_before = miss_total;
          serial = push_request_tagged(line, quad, tag);
          wait_returned(serial, 600, $sformatf("%s record %0d", path, index));
          latency = last_latency;
          clk_cycles(2);
          requests++;
          if (last_ret_data !== data)
            fail($sformatf("%s record %0d: returned %h, expected %h", path, index, last_ret_data, data));
          if (flags[0] && (miss_total != misses_before + 1 || last_miss_line != line))
            fail($sformatf("%s record %0d: line %h quad %0d should miss (%0d misses seen)", path, index, line, quad,
                           miss_total - misses_before));
          if (!flags[0] && miss_total != misses_before)
            fail($sformatf("%s record %0d: line %h quad %0d should hit, a miss for %h left", path, index, line, quad,
                           last_miss_line));
          if (flags[1] && latency > L0_HIT_LIMIT)
            fail($sformatf("%s record %0d: line %h quad %0d should hit L0, latency %0d", path, index, line, quad,
                           latency));
          if (!flags[1] && latency <= L0_HIT_LIMIT)
            fail($sformatf("%s record %0d: line %h quad %0d should miss L0, latency %0d", path, index, line, quad,
                           latency));
        end
        CASE_CTRL:
          ctrl_write(data[31:0]);
        CASE_COMMAND:
          command(data[31:0]);
        CASE_COUNTERS:
          expect_counters(data[31:0], data[63:32], data[95:64], data[127:96],
                          $sformatf("%s record %0d", path, index));
        default:
          fail($sformatf("%s record %0d: unknown operation %h", path, index, operation));
      endcase
    end
    fail($sformatf("%s: no end record", path));
  endtask

  task automatic test_cases();
    traffic_defaults();
    run_case_file("tests/cases/l0_reuse.hex");
    run_case_file("tests/cases/l1_replace.hex");
    run_case_file("tests/cases/mixed.hex");
  endtask

  // SEQUENCER
  // Each test runs in a process of its own, which keeps the simulator's
  // compiled processes small.
  bit tests_start = 1'b0;
  bit test_finished = 1'b0;

  initial begin : run_workload
    wait (tests_start);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_latency
    wait (tests_start);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin : run_locks
    wait (tests_start);
    if (test_name == "locks") begin
      test_locks();
      test_finished = 1'b1;
    end
  end

  initial begin : run_hitmix
    wait (tests_start);
    if (test_name == "hitmix") begin
      test_hitmix();
      test_finished = 1'b1;
    end
  end

  initial begin : run_limits
    wait (tests_start);
    if (test_name == "limits") begin
      test_limits();
      test_finished = 1'b1;
    end
  end

  initial begin : run_fills
    wait (tests_start);
    if (test_name == "fills") begin
      test_fills();
      test_finished = 1'b1;
    end
  end

  initial begin : run_invalidate
    wait (tests_start);
    if (test_name == "invalidate") begin
      test_invalidate();
      test_finished = 1'b1;
    end
  end

  initial begin : run_ahb
    wait (tests_start);
    if (test_name == "ahb") begin
      test_ahb();
      test_saturated_flag();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (tests_start);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_saturated_flag_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_fabric
    wait (tests_start);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      test_saturated_flag_fabric_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_both
    wait (tests_start);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_finished = 1'b1;
    end
  end

  initial begin : run_cases
    wait (tests_start);
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "locks")
      watchdog_cycles = 2 * watchdog_cycles;
    if (test_name == "limits")
      watchdog_cycles = 2 * watchdog_cycles;
    if ($value$plusargs("seed=%d", seed)) begin
      source_random = source_random ^ (seed * 32'h9E37_79B9);
      sink_random = sink_random ^ (seed * 32'h85EB_CA6B);
      l2_random = l2_random ^ (seed * 32'hC2B2_AE35);
      test_random = test_random ^ (seed * 32'h27D4_EB2F);
    end
    tag_counter = 34'h0_0000_1000 + 34'(seed) * 34'h0_0100_0000;
    for (int index = 0; index < 8; index++)
      set_transfer(index, 1'b0, 12'h0, 32'h0);
    case (test_name)
      "workload", "latency", "locks", "hitmix", "limits", "fills", "invalidate", "ahb", "reset_core",
      "reset_fabric", "reset_both", "cases": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    initial_reset();
    tests_start = 1'b1;
    wait (test_finished);
    traffic_defaults();
    wait_idle(4000, "end of run");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
