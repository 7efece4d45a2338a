VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN open_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
- via1_case + RECT Metal1 ( -145 -145 ) ( 145 145 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -145 -145 ) ( 145 145 ) ;
END VIAS
COMPONENTS 3 ;
- u_a sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
- u_c sg13g2_buf_1 + PLACED ( 14400 3780 ) N ;
- u_b sg13g2_buf_1 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
NETS 1 ;
- n1 ( u_a X ) ( u_c A ) ( u_b A )
  + ROUTED Metal1 ( 6300 5400 ) via1_case
    NEW Metal2 ( 6300 5400 ) ( * 5880 ) ( 14880 * )
    NEW Metal1 ( 14880 5880 ) via1_case
    NEW Metal2 ( 10000 2000 ) ( * 9000 )
    NEW Metal2 ( 5000 8000 ) ( 24480 * )
    NEW Metal2 ( 24480 8000 ) ( * 5880 )
    NEW Metal1 ( 24480 5880 ) via1_case ;
END NETS
END DESIGN
