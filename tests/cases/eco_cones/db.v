module tiny (a,
    b,
    clk,
    en,
    scan_en,
    y,
    z);
 input [1:0] a;
 input b;
 input clk;
 input en;
 input scan_en;
 output y;
 output [1:0] z;

 wire _00_;
 wire _06_;
 wire net1;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net12;
 wire clknet_0_clk;
 wire \u_core.sum_n ;
 wire \u_core.gated_clk ;

 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 BUFx2_ASAP7_75t_R input1 (.A(b),
    .Y(net1));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 AND2x2_ASAP7_75t_SL _10_ (.A(a[0]),
    .B(a[1]),
    .Y(net5));
 BUFx2_ASAP7_75t_R rebuffer12 (.A(net5),
    .Y(net12));
 XNOR2x2_ASAP7_75t_R _11_ (.A(net12),
    .B(net1),
    .Y(net6));
 TIEHIx1_ASAP7_75t_R _12_ (.H(net7));
 AND2x2_ASAP7_75t_SL _13_ (.A(net6),
    .B(net7),
    .Y(_00_));
 NOR2x2_ASAP7_75t_SL _14_ (.A(\u_core.sum_n ),
    .B(net1),
    .Y(net8));
 INVx2_ASAP7_75t_SL _16_ (.A(\u_core.sum_n ),
    .Y(y));
 BUFx2_ASAP7_75t_R _17_ (.A(_06_),
    .Y(z[0]));
 INVx1_ASAP7_75t_SL _18_ (.A(_06_),
    .Y(z[1]));
 ICGx1_ASAP7_75t_R \u_core.u_icg  (.CLK(clknet_0_clk),
    .ENA(en),
    .GCLK(\u_core.gated_clk ),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_core.sum[0]$_DFF_P_  (.CLK(\u_core.gated_clk ),
    .D(_00_),
    .QN(\u_core.sum_n ),
    .SE(scan_en),
    .SI(_06_));
 DFFHQNx2_ASAP7_75t_R \u_core.flag$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net8),
    .QN(_06_));
 DFFHQNx1_ASAP7_75t_R \u_core.spare$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net7),
    .QN());
endmodule
