// Return merge of the pair return buses and the L0 hit delay line, one quad a cycle.
module return_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        pair_valid,
  input  logic [1:0][255:0] pair_data,
  input  logic [1:0][5:0]   pair_rob,
  input  logic [1:0]        pair_half,
  input  logic [1:0]        pair_install,
  input  logic [1:0][3:0]   pair_entry,
  input  logic [1:0][1:0]   pair_way,

  input  logic              delay_valid,
  input  logic [5:0]        delay_rob,
  input  logic [127:0]      delay_data,

  output logic              merge_valid,
  output logic [5:0]        merge_rob,
  output logic [127:0]      merge_data,
  output logic              install_valid,
  output logic [3:0]        install_entry,
  output logic [1:0]        install_way
);

  logic         any_valid;
  logic [127:0] quad;
  logic [5:0]   rob;
  logic         install;
  logic [3:0]   entry;
  logic [1:0]   way;
  logic         merge_install;
  logic         merge_clk;

  // QUAD SELECT
  // Only the owner of the slot drives its bus, so the sources are simply ORed
  always_comb begin
    quad = {128{delay_valid}} & delay_data;
    rob = {6{delay_valid}} & delay_rob;
    install = 1'b0;
    entry = '0;
    way = '0;
    for (int pair = 0; pair < 2; pair++) begin
      quad = quad
           | ({128{pair_valid[pair] & pair_half[pair]}} & pair_data[pair][255:128])
           | ({128{pair_valid[pair] & !pair_half[pair]}} & pair_data[pair][127:0]);
      rob = rob | ({6{pair_valid[pair]}} & pair_rob[pair]);
      install = install | (pair_valid[pair] & pair_install[pair]);
      entry = entry | ({4{pair_valid[pair]}} & pair_entry[pair]);
      way = way | ({2{pair_valid[pair]}} & pair_way[pair]);
    end
  end

  assign any_valid = delay_valid | (|pair_valid);

  // MERGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= any_valid;
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (any_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= quad;
    merge_rob <= rob;
    merge_install <= install;
    install_entry <= entry;
    install_way <= way;
  end

  assign install_valid = merge_valid & merge_install;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({pair_valid, delay_valid}));

endmodule
