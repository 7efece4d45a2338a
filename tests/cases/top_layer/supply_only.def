VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_only ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
    NEW TopMetal1 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
    NEW TopMetal1 0 + SHAPE STRIPE ( 50000 60000 ) TopVia2EWNS
    NEW Metal5 0 + SHAPE STRIPE ( 50000 80000 ) TopVia1EWNS
    NEW Metal5 1000 + SHAPE STRIPE ( 0 80000 ) ( 100000 80000 ) ;
- VSS + USE GROUND
  + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 ) ;
END SPECIALNETS
END DESIGN
