VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - second INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 72 )
        + PLACED ( 2500 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 72 )
        + PLACED ( 10000 10000 ) S ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 72 )
        + PLACED ( 17500 10000 ) S ;
END PINS
NETS 2 ;
    - in_valid ( PIN in_valid ) ( first A ) ;
    - out_valid ( PIN out_valid ) ( second Y ) ;
END NETS
END DESIGN
