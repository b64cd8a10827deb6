module espoo_tex (clk,
    a,
    y);
 input clk;
 input a;
 output [3:0] y;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 fakeregfile_64x64 \u_rob.u_ram  (.wclk(clk), .rclk(clk));
 l1_bank u_bank0 (.clk(clk), .a(a), .y(y[0]));
 l1_bank u_bank1 (.clk(clk), .a(a), .y(y[1]));
 l1_bank u_bank2 (.clk(clk), .a(a), .y(y[2]));
 l1_bank u_bank3 (.clk(clk), .a(a), .y(y[3]));
 INVx1_ASAP7_75t_R u0 (.A(a), .Y());
 INVx1_ASAP7_75t_R u1 (.A(a), .Y());
 INVx1_ASAP7_75t_R u2 (.A(a), .Y());
 INVx1_ASAP7_75t_SL u3 (.A(a), .Y());
endmodule
