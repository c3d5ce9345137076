VERSION 5.8 ;
DESIGN jdd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 50000 ) ;
COMPONENTS 19 ;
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
    - u_tile_15 jdd_tile + FIXED ( 300000 0 ) FS ;
    - u_sram_0.u_memory fakeram_256x128 + FIXED ( 640000 5000 ) N ;
    - u_sram_1.u_memory fakeram_256x128 + FIXED ( 720000 5000 ) FN ;
    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 330000 20000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 1000 + SHAPE STRIPE ( 0 10000 ) ( 800000 * ) ;
END SPECIALNETS
NETS 1 ;
    - net_a ( u_gate A ) + USE SIGNAL
      + ROUTED M4 ( 330000 20000 ) ( 630000 * )
      NEW M5 ( 630000 20000 ) ( * 45000 )
      NEW M4 ( 630000 45000 ) ( 705000 * )
      NEW M4 ( 330000 20000 ) VIA45
      NEW M4 ( 705000 45000 ) RECT ( -20 -12 120 12 ) ;
END NETS
END DESIGN
