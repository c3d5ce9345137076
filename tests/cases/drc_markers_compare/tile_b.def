VERSION 5.8 ;
DESIGN jdd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 6000 ) ;
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 0 1000 ) ( 10000 * )
      NEW M3 ( 5000 2500 ) ( * 5000 ) ;
END NETS
END DESIGN
