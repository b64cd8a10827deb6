// One 256 x 64 SRAM slice of the bank's data array.
module bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,          // registered superset of enable
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // CLOCK GATE
  // The macro charges its clock pin on every edge, so it gets edges only on cycles that may access it. enable
  // comes from this cycle's tag compare, too late for the gate, which takes the superset access instead.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
