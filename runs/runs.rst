.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

===================
Implementation Runs
===================

Every run that decided something is listed in the following table, failed
ones too. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
27 ps setup uncertainty, ideal clocks before the clock tree. Hold is at the
slow corner unless the record says otherwise. Overflow and DRC count are
given once the run reached global or detailed routing. Area is a cell area
over the core area, and what it counts depends on the report that gave it.
SRAM timing rests on the typical-only model with a 10% derate, so every
top-level slack is an estimate.

=====  ======  ==============  =========  ========  =========  ========  =====  ====================  ===============
Run    Level   Stage reached   WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)            Record
=====  ======  ==============  =========  ========  =========  ========  =====  ====================  ===============
R-01   tile    placement       +31.8      0         +21.4      n/a       n/a    1,634 of 2,699        tile_first
R-02   top     placement       +15.1      0         n/a        0         n/a    7,041 of 136,322      top_band
R-03   top     placement       +17.9      0         +17.9      0         n/a    7,041 of 136,322      top_band
R-04   tile    detailed route  +17.6      0         +12.1 FF   0         0      1,626 of 2,699        tile_route
R-05   tile    placement       +46.1      0         +26.2      n/a       n/a    1,634 of 2,701        outline_4to1
R-06   top     placement       -50.9 GR   n/a       n/a        0         n/a    n/a                   outline_4to1
R-07   top     placement       +8.9       0         +18.2      0         n/a    7,672 of 178,774      outline_4to1
R-08   tile    sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        signoff_4to1
R-09   top     sign-off        +28.3      0         +7.6 FF    0         n/a    73,141 of 178,774     signoff_4to1
R-10   top     finished        -13.1      -20.9     +9.6 FF    0         n/a    73,067 of 178,774     rebuild_head
R-11   top     finished        +4.4       0         +10.6 FF   0         n/a    72,979 of 178,774     sram_clock_taps
R-12   tile    sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        sram_clock_taps
R-13   top     sign-off        +14.4      0         +10.1 FF   0         0      72,979 of 178,774     sram_clock_taps
R-14   top     sign-off        +14.4      0         +10.1 FF   0         0      72,979 of 178,774     sram_clock_taps
R-15   top     finished        +23.5      0         +10.1 FF   0         n/a    72,909 of 178,774     setup_margin
R-16   tile    sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        clean_rebuild
R-17   top     sign-off        +28.5      0         -53.6 TT   0         0      72,909 of 178,774     clean_rebuild
R-18   tile    release         +13.4      0         +11.4 FF   0         0      1,613 of 2,701        clean_rebuild
R-19   top     release         +28.5      0         +9.7 FF    0         0      72,909 of 178,774     clean_rebuild
R-20   top     bench, mutants  n/a        n/a       n/a        n/a       n/a    n/a                   mutant27
R-21   tile    sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        eco
R-22   top     ECO route       n/a        n/a       n/a        n/a       2      n/a                   eco
R-23   top     ECO finished    n/a        n/a       n/a        n/a       0      n/a                   eco
R-24   top     ECO finished    +23.4      0         +10.1 FF   n/a       0      72,911 of 178,774     eco
R-25   top     sign-off        n/a        n/a       n/a        n/a       6      72,911 of 178,774     eco
R-26   top     ECO finished    +23.3      0         +9.9 FF    n/a       0      72,911 of 178,774     eco
R-27   top     sign-off        +28.5      0         +9.7 FF    n/a       1      72,911 of 178,774     eco
R-28   top     ECO route       n/a        n/a       n/a        n/a       1      n/a                   eco
R-29   top     ECO finished    n/a        n/a       n/a        n/a       0      n/a                   eco
R-30   top     ECO finished    +23.3      0         +9.9 FF    n/a       0      72,911 of 178,774     eco
R-31   top     sign-off        +28.5      0         +9.7 FF    n/a       0      72,911 of 178,774     eco
R-32   tile    release         +13.4      0         +11.4 FF   0         0      1,613 of 2,701        eco
R-33   top     release         +28.5      0         +9.7 FF    n/a       0      72,911 of 178,774     eco
R-34   tile    sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        clean_rebuild
R-35   top     sign-off        +28.5      0         +9.7 FF    n/a       0      72,911 of 178,774     clean_rebuild
R-36   top     DRC             n/a        n/a       n/a        n/a       0      n/a                   eco
=====  ======  ==============  =========  ========  =========  ========  =====  ====================  ===============

The runs of the compact derivative (release 2.0) are listed in the
following table, with the same columns. Its levels are the compact tile
(``jdd_tile_compact``) and the compact top (``jdd_top_compact``).

=====  ============  ==============  =========  ========  =========  ========  =====  ====================  ===============
Run    Level         Stage reached   WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)            Record
=====  ============  ==============  =========  ========  =========  ========  =====  ====================  ===============
R-37   top (1.x)     wire count      n/a        n/a       n/a        n/a       n/a    n/a                   compact_wires
R-38   tile compact  finished        +35.2      0         +11.8 FF   0         0      1,601 of 2,701        compact_wires
R-39   top compact   placement       -20.9      -107.1    +18.1      n/a       n/a    7,518 of 132,503      compact_wires
R-40   top compact   placement       -996.5     -882,062  +18.2      n/a       n/a    n/a                   compact_wires
R-41   top compact   placement       +42.4      0         +18.0      n/a       n/a    n/a                   compact_wires
R-42   top compact   placement       +45.1      0         +18.1      n/a       n/a    n/a                   compact_wires
R-43   top compact   placement       +25.5      0         +18.2      n/a       n/a    n/a                   compact_wires
R-44   top compact   global route    -65.8 GR   -4,637    +10.2 FF   0         n/a    7,232 of 132,503      compact_wires
R-45   top compact   clock tree      n/a        n/a       n/a        n/a       n/a    n/a                   compact_wires
R-46   top compact   finished        +25.9      0         +9.8 FF    0         0      72,604 of 132,503     compact_wires
R-47   tile compact  sign-off        +37.0      0         +12.1 FF   0         0      1,601 of 2,701        compact_signoff
R-48   top compact   sign-off        +24.2      0         +9.2 FF    0         0      72,604 of 132,503     compact_signoff
R-49   tile compact  release         +37.0      0         +12.1 FF   0         0      1,601 of 2,701        compact_signoff
R-50   top compact   release         +24.2      0         +9.2 FF    0         0      72,604 of 132,503     compact_signoff
R-51   top compact   equivalence     n/a        n/a       n/a        n/a       n/a    n/a                   top_equivalence
R-52   top compact   own checks      +26.2      n/a       +9.8 FF    n/a       n/a    n/a                   clean_rebuild_2
R-53   tile compact  sign-off        +37.0      0         +12.1 FF   0         0      1,601 of 2,701        clean_rebuild_2
R-54   top compact   sign-off        +24.2      0         +9.2 FF    0         0      72,604 of 132,503     clean_rebuild_2
R-55   top (1.1)     own checks      +23.3      n/a       +9.9 FF    n/a       n/a    n/a                   clean_rebuild_2
R-56   top compact   flat power      n/a        n/a       n/a        n/a       n/a    n/a                   compact_power
R-57   top compact   DRC markers     n/a        n/a       n/a        n/a       n/a    n/a                   compact_drc_markers
R-58   tile          sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        clean_rebuild_2
R-59   top (1.1)     sign-off        +28.5      0         +9.7 FF    n/a       0      72,911 of 178,774     clean_rebuild_2
R-60   top (1.0)     rebuilt views   n/a        n/a       n/a        n/a       n/a    n/a                   clean_rebuild_2
R-61   tile compact  release         +37.0      0         +12.1 FF   0         0      1,601 of 2,701        clean_rebuild_2
R-62   top compact   release         +24.2      0         +9.2 FF    0         0      72,604 of 132,503     clean_rebuild_2
R-63   top compact   load shares     n/a        n/a       n/a        n/a       n/a    n/a                   load_share
R-64   top (2.1)     detailed route  +31.9      0         +8.7 FF    0         0      n/a                   low_power_closure
R-65   tile (2.1)    sign-off        +35.6      0         +12.0 FF   0         0      1,600 of 2,701        low_power_closure
R-66   top (2.1)     flat power      n/a        n/a       n/a        n/a       n/a    n/a                   low_power_power
R-67   top (2.1)     sign-off        +47.5      0         +8.6 FF    0         0      n/a                   low_power_closure
R-68   top (2.1)     sign-off        +47.0      0         +8.6 FF    0         0      72,576 of 132,503     low_power_closure
R-69   top compact   own checks      +26.2      n/a       +9.8 FF    n/a       n/a    n/a                   clean_rebuild_3
R-70   tile compact  sign-off        +37.0      0         +12.1 FF   0         0      1,601 of 2,701        clean_rebuild_3
R-71   top compact   sign-off        +24.2      0         +9.2 FF    0         0      72,604 of 132,503     clean_rebuild_3
R-72   top (2.1)     own checks      +30.9      n/a       +8.7 FF    n/a       n/a    n/a                   clean_rebuild_3
R-73   tile (2.1)    sign-off        +35.6      0         +12.0 FF   0         0      1,600 of 2,701        clean_rebuild_3
R-74   top (2.1)     sign-off        n/a        n/a       n/a        n/a       n/a    n/a                   clean_rebuild_3
R-75   tile (2.1)    release         +35.6      0         +12.0 FF   0         0      1,600 of 2,701        clean_rebuild_3
R-76   top (2.1)     sign-off        +47.0      0         +8.6 FF    0         0      72,576 of 132,503     clean_rebuild_3
R-77   top (2.1)     release         +47.0      0         +8.6 FF    0         0      72,576 of 132,503     clean_rebuild_3
R-78   top (1.1)     own checks      +23.3      n/a       +9.9 FF    n/a       n/a    n/a                   clean_rebuild_3
R-79   tile          sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        clean_rebuild_3
R-80   top (1.1)     sign-off        n/a        n/a       n/a        n/a       n/a    n/a                   clean_rebuild_3
R-81   top (1.1)     own checks      +23.3      n/a       +9.9 FF    n/a       n/a    n/a                   clean_rebuild_3
R-82   tile          sign-off        +13.4      0         +11.4 FF   0         0      1,613 of 2,701        clean_rebuild_3
R-83   top (1.1)     sign-off        +28.5      0         +9.7 FF    n/a       0      72,911 of 178,774     clean_rebuild_3
R-84   top (1.0)     rebuilt views   n/a        n/a       n/a        n/a       n/a    n/a                   clean_rebuild_3
R-85   top (2.1)     read rule       n/a        n/a       n/a        n/a       n/a    n/a                   read_rule_shift
R-86   top (2.1)     read rule       n/a        n/a       n/a        n/a       n/a    n/a                   read_rule_shift
R-87   top (2.1)     read rule       n/a        n/a       n/a        n/a       n/a    n/a                   read_rule_shift
=====  ============  ==============  =========  ========  =========  ========  =====  ====================  ===============

The Area column is taken from two reports. At placement (R-01 to R-03,
R-05 and R-07) it is the placement report's cell area, which counts every
standard cell, buffer and tap and leaves out macros and fillers. From the
routed runs on (R-04, R-08 and later) it is the stage summary's
``cell_area_um2``, which counts every instance but fillers, macros
included. At the tile the two agree, since the tile holds no macro. At the
top the later figure holds the 16 tiles (45,301.1 um2 at 2,831.3 um2 each)
and the 14 SRAMs (19,662.7 um2 at 1,404.5 um2 each), so of R-15's
72,908.6 um2 the top's own cells take 7,944.8 um2. An earlier note said that
R-09's figure counted the top's own cells alone, which was wrong.
