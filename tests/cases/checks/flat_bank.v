module l1_bank (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;
 wire first_q;
 wire inverted;
 wire second_q;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(first_q));
 INVx1_ASAP7_75t_R u_inverter (.A(first_q), .Y(inverted));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(inverted), .QN(second_q));
 BUFx2_ASAP7_75t_R u_output (.A(second_q), .Y(data_out));
endmodule
