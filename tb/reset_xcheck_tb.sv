`timescale 1ns/1ps

module reset_xcheck_tb;
  import espoo_tex_tb_pkg::*;

  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 2000;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  // The fabric clock keeps no fixed phase to the core clock.
  initial begin
    #0.31;
    forever begin
      hclk = 1'b1;
      #1.25 hclk = 1'b0;
      #1.25;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         hresetn;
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
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic [2:0]   ahb_hsize = SIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [11:0]  scan_out;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle away from the rising edges at which they change.
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int unknowns = 0;
  int failures = 0;
  int returns = 0;
  int misses = 0;

  function automatic void unknown(string name);
    if (unknowns < REPORT_LIMIT) begin
      $display("%0.3f ns: %s unknown", $realtime, name);
    end
    unknowns++;
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(req_ready)) unknown("req_ready");
      if ($isunknown(ret_valid)) unknown("ret_valid");
      if ($isunknown(miss_valid)) unknown("miss_valid");
      if ($isunknown(fill_ready)) unknown("fill_ready");
      if (ret_valid === 1'b1 && $isunknown({ret_tag, ret_data})) unknown("ret_tag or ret_data with ret_valid");
      if (miss_valid === 1'b1 && $isunknown({miss_line, miss_id})) unknown("miss_line or miss_id with miss_valid");
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp");
    end
  end

  function automatic void fail(string message);
    $display("%0.3f ns: %s", $realtime, message);
    failures++;
  endfunction

  // L2 SIDE
  // Every miss is taken at once and answered with its four beats, one line at a time.
  logic [7:0] missed [$];

  always @(posedge clk) begin
    if (core_checked && miss_valid === 1'b1 && miss_ready) begin
      missed.push_back(miss_id);
      misses++;
    end
    if (core_checked && ret_valid === 1'b1 && ret_ready) begin
      returns++;
    end
  end

  initial begin : l2
    wait (core_checked);
    forever begin
      @(negedge clk);
      if (missed.size() != 0) begin
        fill_id = missed.pop_front();
        for (int beat = 0; beat < 4; beat++) begin
          fill_valid = 1'b1;
          fill_data = {8{24'(beat), fill_id}};
          do @(posedge clk); while (fill_ready !== 1'b1);
          @(negedge clk);
        end
        fill_valid = 1'b0;
      end
    end
  end

  // REQUESTS AND REGISTER ACCESSES
  task automatic request(logic [39:0] line, logic [2:0] quad, logic [4:0] tag);
    int waits = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_line = line;
    req_quad = quad;
    req_tag = tag;
    do begin
      @(posedge clk);
      waits++;
    end while (req_ready !== 1'b1 && waits < WAIT_LIMIT);
    if (waits >= WAIT_LIMIT) fail("request not accepted");
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_returns(int count);
    int waits = 0;
    while (returns < count && waits < WAIT_LIMIT) begin
      @(posedge clk);
      waits++;
    end
    if (returns < count) fail($sformatf("%0d of %0d returns", returns, count));
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] write_data);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = write_data;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    if (waits >= WAIT_LIMIT) fail($sformatf("transfer to %h not finished", address));
    if (!write && $isunknown(ahb_hrdata)) unknown($sformatf("ahb_hrdata of %h", address));
  endtask

  // SEQUENCE
  // The resets start unknown and fall at time 0, so that the asynchronous assert of the reset synchronizer sees
  // an edge. Assertions are held off until both resets have ended, because their disable condition is itself
  // unknown until the reset reaches each register stage.
  initial begin
    $assertoff(0, dut);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_checked = 1'b1;
      end
    join
    $asserton(0, dut);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Two misses, a hit and register accesses
    ret_ready = 1'b1;
    miss_ready = 1'b1;
    request(40'h12_3456_7801, 3'd0, 5'd1);
    request(40'h12_3456_7902, 3'd5, 5'd2);
    wait_returns(2);
    request(40'h12_3456_7801, 3'd1, 5'd3);
    wait_returns(3);
    ahb_transfer(1'b0, STATUS_ADDRESS, '0);
    ahb_transfer(1'b1, CTRL_ADDRESS, CTRL_RESET_VALUE);
    ahb_transfer(1'b0, L1_MISSES_ADDRESS, '0);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    if (unknowns != 0 || failures != 0) begin
      $error("FAIL xprop: %0d unknown samples, %0d other failures", unknowns, failures);
    end else begin
      $display("PASS xprop: no control output unknown after reset, %0d misses, %0d returns", misses, returns);
    end
    $finish;
  end

endmodule
