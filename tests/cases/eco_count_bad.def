VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 51000 0 ) ( 51000 40000 ) ( 0 40000 ) ;
COMPONENTS 43 ;
    - u_stack fakeram_256x64 + FIXED ( 20540 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 270 0 ) N ;
    - _00000_ NAND2x2_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - _00001_ NAND2x1_ASAP7_75t_L + PLACED ( 1134 270 ) FS ;
    - _00002_ NAND2x1_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - _00004_ NAND2x1_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
    - _00005_ NAND2x1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - _00006_ NAND2x1_ASAP7_75t_L + PLACED ( 3780 270 ) FS ;
    - _00007_ NAND2x1_ASAP7_75t_L + PLACED ( 4320 270 ) FS ;
    - _00008_ NAND2x1_ASAP7_75t_L + PLACED ( 4860 270 ) FS ;
    - _00009_ NAND2x1_ASAP7_75t_L + PLACED ( 5400 270 ) FS ;
    - _00010_ NAND2x1_ASAP7_75t_L + PLACED ( 5940 270 ) FS ;
    - _00011_ NAND2x1_ASAP7_75t_L + PLACED ( 6480 270 ) FS ;
    - _00012_ NAND2x1_ASAP7_75t_L + PLACED ( 7020 270 ) FS ;
    - _00013_ NAND2x1_ASAP7_75t_L + PLACED ( 7560 270 ) FS ;
    - _00014_ NAND2x1_ASAP7_75t_L + PLACED ( 8100 270 ) FS ;
    - _00015_ NAND2x1_ASAP7_75t_L + PLACED ( 8640 270 ) FS ;
    - _00016_ NAND2x1_ASAP7_75t_L + PLACED ( 9180 270 ) FS ;
    - _00017_ NAND2x1_ASAP7_75t_L + PLACED ( 9720 270 ) FS ;
    - _00018_ NAND2x1_ASAP7_75t_L + PLACED ( 10260 270 ) FS ;
    - _00019_ NAND2x1_ASAP7_75t_L + PLACED ( 10800 270 ) FS ;
    - _00020_ NAND2x1_ASAP7_75t_L + PLACED ( 11340 270 ) FS ;
    - _00021_ NAND2x1_ASAP7_75t_L + PLACED ( 11880 270 ) FS ;
    - _00022_ NAND2x1_ASAP7_75t_L + PLACED ( 12420 270 ) FS ;
    - _00023_ NAND2x1_ASAP7_75t_L + PLACED ( 12960 270 ) FS ;
    - _00024_ NAND2x1_ASAP7_75t_L + PLACED ( 13500 270 ) FS ;
    - _00025_ NAND2x1_ASAP7_75t_L + PLACED ( 14040 270 ) FS ;
    - _00026_ NAND2x1_ASAP7_75t_L + PLACED ( 14580 270 ) FS ;
    - _00027_ NAND2x1_ASAP7_75t_L + PLACED ( 15120 270 ) FS ;
    - _00028_ NAND2x1_ASAP7_75t_L + PLACED ( 15660 270 ) FS ;
    - _00029_ NAND2x1_ASAP7_75t_L + PLACED ( 16200 270 ) FS ;
    - _00030_ NAND2x1_ASAP7_75t_L + PLACED ( 16740 270 ) FS ;
    - _00031_ NAND2x1_ASAP7_75t_L + PLACED ( 17280 270 ) FS ;
    - _00032_ NAND2x1_ASAP7_75t_L + PLACED ( 17820 270 ) FS ;
    - _00033_ NAND2x1_ASAP7_75t_L + PLACED ( 18360 270 ) FS ;
    - _00034_ NAND2x1_ASAP7_75t_L + PLACED ( 18900 270 ) FS ;
    - _00035_ NAND2x1_ASAP7_75t_L + PLACED ( 19440 270 ) FS ;
    - _00036_ NAND2x1_ASAP7_75t_L + PLACED ( 19980 270 ) FS ;
    - _00037_ NAND2x1_ASAP7_75t_L + PLACED ( 20520 270 ) FS ;
    - _00038_ NAND2x1_ASAP7_75t_L + PLACED ( 21060 270 ) FS ;
    - _00039_ NAND2x1_ASAP7_75t_L + PLACED ( 21600 270 ) FS ;
    - eco_cell_1 INVx1_ASAP7_75t_L + PLACED ( 30000 270 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2216 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
END DESIGN
