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
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  wire _009_;
  wire _010_;
  wire _011_;
  DFFHQNx1_ASAP7_75t_R \u_core.spare$_DFF_P_  (
    .CLK(clk),
    .D(_011_),
    .QN(_010_)
  );
  TIEHIx1_ASAP7_75t_R _120_ (
    .H(_011_)
  );
  BUFx2_ASAP7_75t_SL _101_ (
    .A(_009_),
    .Y(z[0])
  );
  INVx1_ASAP7_75t_R _102_ (
    .A(_009_),
    .Y(z[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_core.flag$_DFF_P_  (
    .CLK(clk),
    .D(_008_),
    .QN(_009_)
  );
  NOR2x1_ASAP7_75t_SL _103_ (
    .A(_007_),
    .B(b),
    .Y(_008_)
  );
  INVx1_ASAP7_75t_R _104_ (
    .A(_007_),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.sum[0]$_DFF_P_  (
    .CLK(_006_),
    .D(_005_),
    .QN(_007_)
  );
  ICGx1_ASAP7_75t_R \u_core.u_icg  (
    .CLK(clk),
    .ENA(en),
    .GCLK(_006_),
    .SE(scan_en)
  );
  XNOR2x2_ASAP7_75t_R _105_ (
    .A(_003_),
    .B(b),
    .Y(_005_)
  );
  NOR2x1_ASAP7_75t_R _106_ (
    .A(_001_),
    .B(_002_),
    .Y(_003_)
  );
  INVx1_ASAP7_75t_R _107_ (
    .A(a[1]),
    .Y(_002_)
  );
  INVx1_ASAP7_75t_R _108_ (
    .A(a[0]),
    .Y(_001_)
  );
endmodule
