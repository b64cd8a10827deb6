module l1_bank (clk,
    a,
    y);
 input clk;
 input a;
 output y;
 reg held;

 always @(posedge clk) held <= a;
 INVx1_ASAP7_75t_SL u0 (.A(held), .Y(y));
endmodule
