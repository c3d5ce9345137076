VERSION 5.8 ;
DESIGN jdd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 0 1000 ) ( 10000 * )
      NEW M2 ( 0 3000 0 ) ( 10000 * 0 )
      NEW M3 ( 5000 0 ) ( * 5000 )
      NEW M2 ( 5000 1000 ) VIA23 ;
END NETS
END DESIGN
