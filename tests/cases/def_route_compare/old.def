VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 5 ;
    - clk_root ( buf0 Y ) ( buf1 A ) + USE CLOCK + NONDEFAULTRULE NDR_2S
      + ROUTED M2 ( 100 200 ) ( 500 * )
      NEW M3 ( 500 200 ) ( * 900 ) ;
    - clk_leaf ( buf1 Y ) ( ff0 CLK ) + USE CLOCK + NONDEFAULTRULE NDR_2S
      + ROUTED M4 ( 300 300 ) ( 800 * ) ;
    - a ( g0 Y ) ( g1 A ) + USE SIGNAL
      + ROUTED M2 ( 10 20 ) ( 40 * )
      NEW M1 ( 10 20 ) VIA12 ;
    - b ( g1 Y ) ( g2 A ) + USE SIGNAL
      + ROUTED M3 ( 70 20 ) ( * 60 ) ;
    - gone ( g3 Y ) ( g4 A ) + USE SIGNAL
      + ROUTED M2 ( 5 5 ) ( 9 * ) ;
END NETS
END DESIGN
