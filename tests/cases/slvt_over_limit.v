// Netlist over the SLVT limit

module slvt_over_limit (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2xp33_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buf (.A(n2),
    .Y(n3));
 NOR2xp33_ASAP7_75t_L u_nor (.A(n3),
    .B(a),
    .Y(n4));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n4),
    .QN(y));
endmodule
