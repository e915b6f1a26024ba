# A slice floorplan that breaks the targets: a macro turned on its side and off
# the grid, a pair facing the wrong way, a slave pin on the spine side, a pin on
# M7, mostly SLVT cells and no scan flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 40500 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1840 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1840 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_write_0 fakeregfile_64x64 + FIXED ( 20034 6210 ) N ;
    - u_write_1 fakeregfile_64x64 + FIXED ( 29484 6210 ) E ;
    - u_read_0 fakeregfile_64x64 + FIXED ( 70001 6210 ) FN ;
    - u_read_1 fakeregfile_64x64 + FIXED ( 79488 6210 ) N ;
    - u_and fakeregfile_64x64 + FIXED ( 79488 6210 ) N ;
    - u_gate_0 AND2x2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u_gate_1 AND2x2_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axi_wdata[0] + NET s_axi_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 10032 96 ) N ;
    - w_out_valid + NET w_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + PLACED ( 20016 96 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 50016 96 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
