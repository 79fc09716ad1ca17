VERSION 5.8 ;
DESIGN rbp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
- u_port0 rbp_port + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 2 ;
- rx0_flit_valid + NET rx0_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8000 ) N ;
- rx0_credit + NET rx0_credit + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
END PINS
NETS 2 ;
- rx0_flit_valid ( PIN rx0_flit_valid ) ( u_port0 rx_flit_valid ) ;
- rx0_credit ( PIN rx0_credit ) ( u_port0 rx_credit ) ;
END NETS
END DESIGN
