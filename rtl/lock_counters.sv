// Lock counters and locked flags of the bank's 64 lines.
module lock_counters (
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUP
  input  logic [3:0]  lookup_set,
  output logic [3:0]  way_locked,
  input  logic [63:0] take_lines,      // lookup keeps a new lock

  // PENDING READ OF A PLAIN ENTRY
  input  logic        drop,
  input  logic [3:0]  drop_set,
  input  logic [1:0]  drop_way,

  // RELEASE AND INVALIDATE
  input  logic        release_valid,
  input  logic [3:0]  release_set,
  input  logic [1:0]  release_way,
  input  logic        invalidate
);

  logic [5:0]  count [64];
  logic [63:0] locked;
  logic        clear;

  assign clear = !rst_n || invalidate;

  // COUNTERS
  // The release and the clear are applied to the candidate values early, so the
  // late take and drop only select among them.
  for (genvar line = 0; line < 64; line++) begin : g_line
    logic       take_hit;
    logic       drop_hit;
    logic       release_hit;
    logic       step_up;
    logic       step_down;
    logic       stay;
    logic [5:0] base;
    logic [5:0] stay_count;
    logic [5:0] up_count;
    logic [5:0] down_count;
    logic       stay_locked;
    logic       down_locked;

    assign take_hit = take_lines[line];
    assign drop_hit = drop && {drop_set, drop_way} == 6'(line);
    assign release_hit = release_valid && {release_set, release_way} == 6'(line);
    assign base = count[line] - 6'(release_hit);

    assign stay_count = clear ? 6'd0 : base;
    assign up_count = clear ? 6'd0 : base + 6'd1;
    assign down_count = clear ? 6'd0 : base - 6'd1;
    assign stay_locked = !clear && base != 6'd0;
    assign down_locked = !clear && base != 6'd1;

    assign step_up = take_hit && !drop_hit;
    assign step_down = drop_hit && !take_hit;
    assign stay = take_hit == drop_hit;

    always_ff @(posedge clk) begin
      count[line] <= ({6{step_up}} & up_count) | ({6{step_down}} & down_count) | ({6{stay}} & stay_count);
      locked[line] <= (step_up && !clear) || (step_down && down_locked) || (stay && stay_locked);
    end

    // CHECKS
    counter_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ##2 (invalidate || count[line] >= 6'(release_hit) + 6'(drop_hit)));
    counter_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ##2 ~(count[line] == 6'd63 && take_hit && ~release_hit && ~drop_hit));
  end

  // READ OF THE LOOKED-UP SET
  assign way_locked = locked[lookup_set*4 +: 4];

endmodule
