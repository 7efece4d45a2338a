VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_top_metal1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 3 ;
- data_in + NET data + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 10080 0 ) N ;
- data_out + NET data + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal5 ( -200 -100 ) ( 0 100 ) + PLACED ( 100000 40320 ) N ;
- probe_in + NET probe + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 30240 0 ) N ;
END PINS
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
NETS 2 ;
- data ( PIN data_in ) ( PIN data_out ) + USE SIGNAL
  + ROUTED Metal2 ( 10080 0 ) ( * 20160 ) Via2_XX
    NEW Metal3 ( 10080 20160 ) ( 40320 * ) Via3_XX
    NEW Metal4 ( 40320 20160 ) ( * 40320 ) Via4_XX
    NEW Metal5 ( 40320 40320 ) ( 100000 * ) ;
- probe ( PIN probe_in ) + USE SIGNAL
  + ROUTED Metal2 ( 30240 0 ) ( * 30240 ) Via2_XX
    NEW Metal3 ( 30240 30240 ) ( 70080 * ) Via3_XX
    NEW Metal4 ( 70080 30240 ) ( * 70140 ) Via4_XX
    NEW Metal5 ( 70080 70140 ) ( 80220 * ) TopVia1EWNS
    NEW TopMetal1 ( 80220 70140 ) ( * 90000 ) ;
END NETS
END DESIGN
