VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bin_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39528 24300 ) ;
COMPONENTS 18 ;
    - bank0 sram_1r1w_128x64_mask + FIXED ( 13986 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - buffer2 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - buffer3 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - buffer4 BUFx2_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - buffer5 BUFx2_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - inverter1 INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 2484 0 ) N ;
    - inverter3 INVx1_ASAP7_75t_SL + PLACED ( 2484 270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_SL + PLACED ( 108 270 ) FS ;
    - FILLER_1_2 FILLER_ASAP7_75t_SL + PLACED ( 324 270 ) FS ;
    - DECAP_0_1 DECAPx1_ASAP7_75t_SL + PLACED ( 2808 0 ) N ;
END COMPONENTS
END DESIGN
