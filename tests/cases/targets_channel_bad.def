VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN binner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 337554 172530 ) ;
COMPONENTS 7 ;
    - u_setup setup_partition + FIXED ( 0 9990 ) N ;
    - u_bin0 bin_partition + FIXED ( 41622 9990 ) N ;
    - u_bin1 bin_partition + FIXED ( 41622 95310 ) N ;
    - u_bin2 bin_partition + FIXED ( 195588 9990 ) N ;
    - u_bin3 bin_partition + FIXED ( 195588 95310 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 34020 5400 ) N ;
    - inverter0 INVx1_ASAP7_75t_L + PLACED ( 185760 5400 ) N ;
END COMPONENTS
END DESIGN
