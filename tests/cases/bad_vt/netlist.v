module vt_heavy (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2xp5_ASAP7_75t_SL g1 (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1),
    .Y(n2));
 AND2x2_ASAP7_75t_SL g3 (.A(n2),
    .B(a),
    .Y(n3));
 BUFx2_ASAP7_75t_R g4 (.A(n3),
    .Y(n4));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk),
    .D(n4),
    .QN(y));
 TAPCELL_ASAP7_75t_R tap1 ();
 TAPCELL_ASAP7_75t_R tap2 ();
endmodule
