VERSION 5.8 ;
DESIGN jdd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 50000 ) ;
COMPONENTS 17 ;
    - u_tile_0 jdd_tile + FIXED ( 0 0 ) N ;
    - u_tile_1 jdd_tile + FIXED ( 20000 0 ) FS ;
    - u_tile_2 jdd_tile + FIXED ( 40000 0 ) N ;
    - u_tile_3 jdd_tile + FIXED ( 60000 0 ) FS ;
    - u_tile_4 jdd_tile + FIXED ( 80000 0 ) N ;
    - u_tile_5 jdd_tile + FIXED ( 100000 0 ) FS ;
    - u_tile_6 jdd_tile + FIXED ( 120000 0 ) N ;
    - u_tile_7 jdd_tile + FIXED ( 140000 0 ) FS ;
    - u_tile_8 jdd_tile + FIXED ( 160000 0 ) N ;
    - u_tile_9 jdd_tile + FIXED ( 180000 0 ) FS ;
    - u_tile_10 jdd_tile + FIXED ( 200000 0 ) N ;
    - u_tile_11 jdd_tile + FIXED ( 220000 0 ) FS ;
    - u_tile_12 jdd_tile + FIXED ( 240000 0 ) N ;
    - u_tile_13 jdd_tile + FIXED ( 260000 0 ) FS ;
    - u_tile_14 jdd_tile + FIXED ( 280000 0 ) N ;
    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 330000 20000 ) N ;
END COMPONENTS
NETS 4 ;
    - net_a ( u_gate A ) + USE SIGNAL
      + ROUTED M4 ( 330000 20000 ) ( 340000 * )
      NEW M5 ( 335000 20000 ) VIA56
      NEW M4 ( 330000 20000 ) VIA45 ;
    - net_b ( u_gate B ) + USE SIGNAL
      + ROUTED M4 ( 330000 20048 ) RECT ( -20 -12 120 12 )
      NEW M4 ( 320000 20048 ) ( 329980 * ) ;
    - net_d ( u_gate C ) + USE SIGNAL
      + ROUTED M3 ( 360000 25000 ) ( * 26000 )
      NEW M3 ( 360000 25000 ) VIA34 ;
    - net_c ( u_gate Y ) + USE SIGNAL
      + ROUTED M2 ( 350000 30000 ) ( 351000 * ) ;
END NETS
END DESIGN
