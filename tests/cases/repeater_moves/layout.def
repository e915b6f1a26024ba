VERSION 5.8 ;
DESIGN repeater_moves_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 3 ;
    - bus_repeater_0 BUFx4f_ASAP7_75t_L + PLACED ( 10260 48600 ) N ;
    - bus_repeater_1 BUFx4f_ASAP7_75t_L + PLACED ( 140400 49680 ) FS ;
    - u_other BUFx2_ASAP7_75t_L + PLACED ( 500 500 ) N ;
END COMPONENTS
END DESIGN
