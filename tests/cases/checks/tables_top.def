VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
PINS 6 ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 0 20000 ) N ;
    - rx0_flit_data[0] + NET rx0_flit_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 0 21000 ) N ;
    - rx0_flit_data[1] + NET rx0_flit_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 0 21500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 30000 0 ) N ;
    - mesh_wr_valid + NET mesh_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 60000 45000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -16 ) ( 272 16 )
        + FIXED ( 5884 90000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5884 0 ) ( 5884 90000 )
      NEW M7 544 + SHAPE STRIPE ( 16684 0 ) ( 16684 90000 )
      NEW M7 544 + SHAPE STRIPE ( 27484 0 ) ( 27484 90000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 4860 0 ) ( 4860 90000 )
      NEW M7 544 + SHAPE STRIPE ( 15660 0 ) ( 15660 90000 )
      NEW M7 544 + SHAPE STRIPE ( 26460 0 ) ( 26460 90000 ) ;
END SPECIALNETS
END DESIGN
