module espoo_tex (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;
 wire sent;
 wire received;
 wire launched;
 wire [1:0] chain;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(launched));
 INVx1_ASAP7_75t_R u_spine0 (.A(launched), .Y(chain[0]));
 INVx1_ASAP7_75t_R u_spine1 (.A(chain[0]), .Y(chain[1]));
 INVx1_ASAP7_75t_R u_spine2 (.A(chain[1]), .Y(sent));
 l1_bank u_bank0 (.clk(clk), .data_in(sent), .data_out(received));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(received), .QN(data_out));
endmodule
