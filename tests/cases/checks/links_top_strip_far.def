VERSION 5.8 ;
DESIGN rbp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
- u_port0 rbp_port + FIXED ( 5616 2160 ) N ;
- input1 BUFx2_ASAP7_75t_R + FIXED ( 2700 8100 ) N ;
- output1 BUFx4f_ASAP7_75t_R + FIXED ( 30000 9180 ) N ;
END COMPONENTS
PINS 2 ;
- rx0_flit_valid + NET rx0_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8000 ) N ;
- rx0_credit + NET rx0_credit + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
END PINS
NETS 4 ;
- rx0_flit_valid ( PIN rx0_flit_valid ) ( input1 A ) ;
- net1 ( input1 Y ) ( u_port0 rx_flit_valid ) ;
- rx0_credit ( PIN rx0_credit ) ( output1 Y ) ;
- net2 ( output1 A ) ( u_port0 rx_credit ) ;
END NETS
END DESIGN
