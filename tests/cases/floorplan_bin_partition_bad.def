VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bin_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131976 71550 ) ;
COMPONENTS 7 ;
    - bank0 sram_1r1w_128x64_mask + FIXED ( 34020 48870 ) N ;
    - bank1 sram_1r1w_128x64_mask + FIXED ( 71982 48870 ) N ;
    - bank2 sram_1r1w_128x64_mask + FIXED ( 34020 0 ) FS ;
    - bank3 sram_1r1w_128x64_mask + FIXED ( 71982 0 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 58320 21600 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 10800 35100 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 12960 35100 ) N ;
END COMPONENTS
PINS 6 ;
    - pkt_valid + NET pkt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 20012 0 ) N ;
    - pkt_data[0] + NET pkt_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 60012 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 0 ) ( 16 84 )
        + FIXED ( 110012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 35772 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 35388 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 36012 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( buffer0 A ) + USE SIGNAL ;
    - chain0 ( buffer0 Y ) ( flop1 SI ) + USE SIGNAL ;
    - chain1 ( flop1 QN ) ( flop0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
