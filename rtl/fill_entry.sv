// Fill input register and the fill bus heading west to the banks.
module fill_entry (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic [7:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_ready,

  output logic [3:0]   bus_valid,
  output logic [3:0]   bus_set,
  output logic [1:0]   bus_way,
  output logic [1:0]   bus_sector,
  output logic [255:0] bus_data
);

  logic [1:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      beat <= '0;
      bus_valid <= '0;
    end else begin
      fill_ready <= 1'b1;
      beat <= beat + 2'(fill_valid);
      for (int bank = 0; bank < 4; bank++) begin
        bus_valid[bank] <= fill_valid & (fill_id[1:0] == 2'(bank));
      end
    end
  end

  // Every beat stays one cycle and is qualified by bus_valid, so the bus registers need no enable
  always_ff @(posedge clk) begin
    bus_set <= fill_id[5:2];
    bus_way <= fill_id[7:6];
    bus_sector <= beat;
    bus_data <= fill_data;
  end

endmodule
