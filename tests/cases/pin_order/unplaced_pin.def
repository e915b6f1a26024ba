VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164808 42660 ) ;
COMPONENTS 1 ;
    - u_collar0.u_sram.u_macro fakeregfile_64x64 + FIXED ( 32292 7290 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axi_wvalid + NET s_axi_wvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 1020 42612 ) N ;
    - w_out_valid + NET w_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 ) ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + LAYER M6 ( -164792 -144 ) ( 16 144 )
        + FIXED ( 164792 40884 ) N ;
END PINS
END DESIGN
