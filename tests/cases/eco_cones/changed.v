module tiny(clk, en, scan_en, a, b, y, z);
  input clk;
  wire clk;
  input en;
  wire en;
  input scan_en;
  wire scan_en;
  input [1:0] a;
  wire [1:0] a;
  input b;
  wire b;
  output y;
  wire y;
  output [1:0] z;
  wire [1:0] z;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire \u_core.sum_n ;
  wire \u_core.gated_clk ;
  NAND2x1_ASAP7_75t_R _10_ (
    .A(a[0]),
    .B(a[1]),
    .Y(_00_)
  );
  XNOR2x2_ASAP7_75t_R _11_ (
    .A(_00_),
    .B(b),
    .Y(_01_)
  );
  TIEHIx1_ASAP7_75t_R _12_ (
    .H(_02_)
  );
  AND2x2_ASAP7_75t_R _13_ (
    .A(_01_),
    .B(_02_),
    .Y(_03_)
  );
  NOR2x1_ASAP7_75t_R _14_ (
    .A(\u_core.sum_n ),
    .B(b),
    .Y(_04_)
  );
  OR2x2_ASAP7_75t_R _15_ (
    .A(_04_),
    .B(1'b0),
    .Y(_05_)
  );
  INVx1_ASAP7_75t_R _16_ (
    .A(\u_core.sum_n ),
    .Y(y)
  );
  BUFx2_ASAP7_75t_R _17_ (
    .A(_06_),
    .Y(z[0])
  );
  INVx1_ASAP7_75t_SL _18_ (
    .A(_06_),
    .Y(z[1])
  );
  ICGx1_ASAP7_75t_R \u_core.u_icg  (
    .CLK(clk),
    .ENA(en),
    .GCLK(\u_core.gated_clk ),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.sum[0]$_DFF_P_  (
    .CLK(\u_core.gated_clk ),
    .D(_03_),
    .QN(\u_core.sum_n )
  );
  DFFHQNx1_ASAP7_75t_R \u_core.flag$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .QN(_06_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.spare$_DFF_P_  (
    .CLK(clk),
    .D(1'b1),
    .QN(_07_)
  );
endmodule
