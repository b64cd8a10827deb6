module shift_top (clk,
    hclk,
    rst_n,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input scan_en;
 input d;
 output [1:0] q;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire n0;
 wire n1;
 wire n2;
 wire s1;
 wire s2;
 wire [1:0] bank_out;
 wire b1;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 SDFHx1_ASAP7_75t_R \top[0]$_DFF_P_  (.CLK(hclk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_L \top[1]$_DFF_P_  (.CLK(hclk), .D(n0), .SE(scan_en), .SI(n0), .QN(n1));
 BUFx2_ASAP7_75t_R \top_out  (.A(n1), .Y(scan_out[0]));
 INVx1_ASAP7_75t_R \in1  (.A(scan_in[1]), .Y(s1));
 BUFx2_ASAP7_75t_R \in2  (.A(scan_in[2]), .Y(s2));
 shift_bank u_bank0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .d(n1), .q(q[0]), .scan_in({s2, s1}),
    .scan_out(bank_out));
 SDFHx1_ASAP7_75t_R \top[2]$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(bank_out[1]), .QN(n2));
 BUFx2_ASAP7_75t_R \out1  (.A(bank_out[0]), .Y(b1));
 assign scan_out[1] = b1;
 BUFx2_ASAP7_75t_R \out2  (.A(n2), .Y(scan_out[2]));
 INVx1_ASAP7_75t_R \q1  (.A(n2), .Y(q[1]));
endmodule
