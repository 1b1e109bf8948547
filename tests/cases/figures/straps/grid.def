VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - topvia1_1x2 + RECT Metal5 ( -1100 -1000 ) ( 1100 1000 )
      + RECT TopVia1 ( -630 -210 ) ( -210 210 )
      + RECT TopVia1 ( 210 -210 ) ( 630 210 )
      + RECT TopMetal1 ( -1100 -1000 ) ( 1100 1000 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) topvia1_1x2
      + USE POWER ;
END SPECIALNETS
END DESIGN
