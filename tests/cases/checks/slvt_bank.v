module l1_bank (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLERxp5_ASAP7_75t_R FILLER_0 ();
 DECAPx2_ASAP7_75t_R DECAP_0 ();
 fakeram_256x64 \g_ram[0].u_ram  (.clk(clk));
 INVx1_ASAP7_75t_R u0 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_R u1 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L u3 (.A(n3), .Y(y));
 INVx1_ASAP7_75t_L u4 (.A(a), .Y());
 INVx1_ASAP7_75t_SL u5 (.A(a), .Y());
 INVx1_ASAP7_75t_SL u6 (.A(a), .Y());
 INVx1_ASAP7_75t_SL \u_tags.sl[7]  (.A(a), .Y());
 SDFHx1_ASAP7_75t_R \u_input.flop[0]$_DFF_P_  (.CLK(clk), .D(n3), .SE(a), .SI(a), .QN());
 SDFHx1_ASAP7_75t_R \u_input.flop[1]$_DFF_P_  (.CLK(clk), .D(n3), .SE(a), .SI(a), .QN());
endmodule
