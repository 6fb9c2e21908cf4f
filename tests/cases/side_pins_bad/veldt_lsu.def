VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN veldt_lsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 936576 314010 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 160000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 5200 313975 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 172236 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 471248 35 ) N ;
END PINS
END DESIGN
