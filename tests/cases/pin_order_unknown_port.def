VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN binner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 338634 172530 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -152000 ) ( 800 800 )
        + FIXED ( 16200 162000 ) N ;
    - tri_valid + NET tri_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 166524 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104364 42 ) N ;
    - cp_ready + NET cp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + FIXED ( 338634 6924 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 35148 172530 ) N ;
    - dbg_probe + NET dbg_probe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 40000 172530 ) N ;
END PINS
END DESIGN
