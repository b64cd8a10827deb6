// Event counters of the core with the core side of the counter handshake.
module hit_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count_enable,

  // EVENTS
  input  logic        ev_request,
  input  logic        ev_l0_hit,
  input  logic [2:0]  ev_l1_hit,
  input  logic [2:0]  ev_l1_miss,

  // HANDSHAKE WITH THE FABRIC SIDE
  input  logic        fabric_reset,        // synchronized
  input  logic        counter_request,     // synchronized
  input  logic [1:0]  counter_operation,   // held by the fabric side while requested
  input  logic [1:0]  counter_index,
  input  logic [31:0] counter_write_data,
  output logic        counter_acknowledge,
  output logic [31:0] counter_snapshot,

  // STATUS.saturated, on the free-running clock
  output logic        counter_saturated
);

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR = 2'd2;

  logic        operation;
  logic        take_snapshot;
  logic        clear;
  logic        request_event;
  logic        l0_hit_event;
  logic [2:0]  l1_hit_event;
  logic [2:0]  l1_miss_event;
  logic [2:0]  increment [4];
  logic [31:0] value [4];
  logic [3:0]  clamped;

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
      l0_hit_event <= 1'b0;
      l1_hit_event <= 3'd0;
      l1_miss_event <= 3'd0;
    end else begin
      request_event <= ev_request;
      l0_hit_event <= ev_l0_hit;
      l1_hit_event <= ev_l1_hit;
      l1_miss_event <= ev_l1_miss;
    end
  end

  // OPERATION
  // A request is served in the first cycle in which it is seen. The
  // acknowledge then follows the request, and a fabric reset clears it.
  assign operation = counter_request && !counter_acknowledge && !fabric_reset;
  assign take_snapshot = operation && counter_operation == OPERATION_READ;
  assign clear = operation && counter_operation == OPERATION_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_acknowledge <= 1'b0;
    end else begin
      counter_acknowledge <= counter_request && !fabric_reset;
    end
  end

  // COUNTERS
  // L0_HITS, L1_HITS, L1_MISSES and REQUESTS in address order. A load or a
  // clear wins over the events of its cycle. A count saturates: an addition
  // that would carry past 0xFFFF_FFFF leaves it at 0xFFFF_FFFF, where it
  // stays until a clear, a load or a core reset.
  assign increment[0] = {2'd0, l0_hit_event};
  assign increment[1] = l1_hit_event;
  assign increment[2] = l1_miss_event;
  assign increment[3] = {2'd0, request_event};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        load;
    logic        gate_enable;
    logic        counter_clock;
    logic [31:0] count;
    logic [32:0] sum;

    assign sum = {1'b0, count} + 33'(increment[index]);

    assign load = operation && counter_operation == OPERATION_WRITE && counter_index == 2'(index);
    assign gate_enable = !rst_n || load || clear || (count_enable && increment[index] != 3'd0);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n || clear) begin
        count <= 32'd0;
      end else if (load) begin
        count <= counter_write_data;
      end else if (count_enable) begin
        count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end

    assign value[index] = count;

    // An addition that the saturation clamps: counting enabled, no load of this
    // counter, and a carry out of bit 31. A clear takes the flag below.
    assign clamped[index] = count_enable && !load && sum[32];
  end

  // SATURATED
  // Sticky: set when any counter drops events at its saturation, cleared by a
  // clear and by a core reset. A load leaves it, since it cannot restore the
  // events that were dropped. The register takes the free-running clock, not a
  // counter's gated one, so that it sees every counter's clamps.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      counter_saturated <= 1'b0;
    end else if (clamped != 4'd0) begin
      counter_saturated <= 1'b1;
    end
  end

  // SNAPSHOT
  // No reset, so a core reset cannot change a value that the fabric side is
  // about to take. Its clock gate opens only for a read operation.
  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gclk        (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    counter_snapshot <= value[counter_index];
  end

endmodule
