VERSION 5.8 ;
DESIGN jdd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
END DESIGN
