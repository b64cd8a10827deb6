// Stand-in top that answers every request at once and leaves its AHB response register without reset.
`timescale 1ns/1ps
module espoo_tex (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_line,
  input  logic [2:0]   req_quad,
  input  logic [4:0]   req_tag,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [127:0] ret_data,
  output logic [4:0]   ret_tag,
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [39:0]  miss_line,
  output logic [7:0]   miss_id,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [7:0]   fill_id,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic core_ready;
  logic returning;

  always_ff @(posedge clk) begin
    core_ready <= rst_n;
    returning <= rst_n & req_valid & req_ready;
    ret_tag <= req_tag;
  end

  assign req_ready = core_ready & rst_n;
  assign ret_valid = returning & rst_n;
  assign ret_data = '0;
  assign miss_valid = 1'b0;
  assign miss_line = '0;
  assign miss_id = '0;
  assign fill_ready = core_ready & rst_n;

  always_ff @(posedge hclk) begin
    ahb_hreadyout <= 1'b1;
    ahb_hresp <= ahb_hresp;
    ahb_hrdata <= '0;
  end

  assign scan_out = '0;

endmodule
