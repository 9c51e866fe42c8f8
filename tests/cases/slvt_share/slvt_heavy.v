module slvt_heavy (clk,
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
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire q;

 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2xp5_ASAP7_75t_SL g_1 (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL g_2 (.A(n1),
    .Y(n2));
 XOR2xp5_ASAP7_75t_SL g_3 (.A(n2),
    .B(q),
    .Y(n3));
 BUFx2_ASAP7_75t_SL g_4 (.A(n3),
    .Y(n4));
 NOR2xp33_ASAP7_75t_SL g_5 (.A(n4),
    .B(a),
    .Y(n5));
 INVx2_ASAP7_75t_SL g_6 (.A(n5),
    .Y(n6));
 AND2x2_ASAP7_75t_R g_7 (.A(n6),
    .B(b),
    .Y(n7));
 BUFx2_ASAP7_75t_R g_8 (.A(n7),
    .Y(n8));
 DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk),
    .D(n8),
    .QN(q));
 BUFx4_ASAP7_75t_L g_9 (.A(q),
    .Y(y));
endmodule
