VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 5000 6000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 15000 6000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 1000 ) ( 5000 11000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 )
      NEW M9 1600 + SHAPE STRIPE ( 15000 1000 ) ( 15000 11000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 42 6000 ) ( 5000 6000 )
      NEW M3 ( 5000 6000 ) ( 5000 3000 ) ;
    - rx_valid ( PIN rx_valid ) ( u_flop D ) + USE SIGNAL
      + ROUTED M4 ( 42 3000 ) ( 5000 3000 ) ;
    - tx_valid ( PIN tx_valid ) ( u_flop QN ) + USE SIGNAL
      + ROUTED M5 ( 10000 42 ) ( 10000 3000 ) ;
END NETS
END DESIGN
