VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 5 ;
    - clk_root ( buf0 Y ) ( buf1 A ) + USE CLOCK + NONDEFAULTRULE NDR_2S
      + ROUTED M3 ( 500 200 ) ( * 900 )
      NEW M2 ( 100 200 ) ( 500 * ) ;
    - clk_leaf ( buf1 Y ) ( ff0 CLK ) + USE CLOCK + NONDEFAULTRULE NDR_2S
      + ROUTED M4 ( 300 300 ) ( 900 * ) ;
    - a ( g0 Y ) ( g1 A ) + USE SIGNAL
      + ROUTED M2 ( 10 20 ) ( 50 * )
      NEW M1 ( 10 20 ) VIA12 ;
    - b ( g1 Y ) ( eco_g A ) + USE SIGNAL
      + ROUTED M3 ( 70 20 ) ( * 80 ) ;
    - eco_net ( eco_g Y ) ( g2 A ) + USE SIGNAL
      + ROUTED M2 ( 70 80 ) ( 90 * ) ;
END NETS
END DESIGN
