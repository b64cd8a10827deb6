// One 64x64 register file of the reorder buffer, both ports on the core clock.
module rob_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_access,     // registered superset of read_enable
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  // Each clock pin is charged on every edge, so each port gets edges only on cycles that may use it.
  // read_enable goes through ret_ready, too late for the gate, which takes the superset read_access instead.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
