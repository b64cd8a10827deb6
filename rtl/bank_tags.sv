// Tags, line states and pseudo-LRU of the bank's 16 sets of 4 ways.
module bank_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP
  input  logic [3:0]  lookup_set,
  input  logic [33:0] lookup_tag,
  output logic [63:0] line_equal,      // stored tag equals the looked-up tag
  output logic [63:0] line_valid,
  output logic [63:0] line_filling,
  output logic [2:0]  set_lru,

  // LOOKUP WRITE
  input  logic [63:0] allocate_lines,
  input  logic [3:0]  touch_ways,      // a lookup hit or allocated, one-hot by way

  // FILL AND INVALIDATE
  input  logic        fill_done,       // last beat written at this edge
  input  logic [3:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic        invalidate
);

  logic [2:0] lru [16];

  // TAGS
  // Every line compares its tag with the lookup, so no set multiplexer sits on the
  // tag path. One clock gate per line leaves a tag flop without a write multiplexer.
  // An invalid state masks a tag, so no reset.
  for (genvar line = 0; line < 64; line++) begin : g_tag
    logic        gated_clock;
    logic [33:0] stored_tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_lines[line] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored_tag <= lookup_tag;
    end

    assign line_equal[line] = stored_tag == lookup_tag;
  end

  // LINE STATES
  for (genvar line = 0; line < 64; line++) begin : g_state
    logic filled;

    assign filled = fill_done && {fill_set, fill_way} == 6'(line);

    always_ff @(posedge clk) begin
      if (!rst_n || invalidate) begin
        line_valid[line] <= 1'b0;
        line_filling[line] <= 1'b0;
      end else if (allocate_lines[line]) begin
        line_valid[line] <= 1'b0;
        line_filling[line] <= 1'b1;
      end else if (filled) begin
        line_valid[line] <= 1'b1;
        line_filling[line] <= 1'b0;
      end
    end
  end

  // PSEUDO-LRU
  // Bit 0 points to the victim pair (1 = ways 2 and 3), bits 1 and 2 to the victim
  // way within ways 0 and 1 and within ways 2 and 3. A touch points them away.
  for (genvar set = 0; set < 16; set++) begin : g_lru
    always_ff @(posedge clk) begin
      if (!rst_n || invalidate) begin
        lru[set] <= 3'b000;
      end else if (|touch_ways && lookup_set == 4'(set)) begin
        lru[set][0] <= !(touch_ways[2] || touch_ways[3]);
        if (touch_ways[2] || touch_ways[3]) begin
          lru[set][2] <= touch_ways[2];
        end else begin
          lru[set][1] <= touch_ways[0];
        end
      end
    end
  end

  assign set_lru = lru[lookup_set];

endmodule
