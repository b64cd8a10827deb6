// Delay line that brings an L0 hit to the return merge in the return slot it owns.
module l0_hit_delay #(
  parameter int STAGES = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [5:0] in_rob,
  input  logic [3:0] in_entry,
  output logic       out_valid,
  output logic [5:0] out_rob,
  output logic [3:0] out_entry
);

  logic [STAGES-1:0] stage_valid;
  logic [5:0]        stage_rob [STAGES];
  logic [3:0]        stage_entry [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_rob[0] <= in_rob;
    stage_entry[0] <= in_entry;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_rob[stage] <= stage_rob[stage-1];
      stage_entry[stage] <= stage_entry[stage-1];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_rob = stage_rob[STAGES-1];
  assign out_entry = stage_entry[STAGES-1];

endmodule
