VERSION 5.8 ;
DESIGN rbp_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62208 93420 ) ;
COMPONENTS 3 ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 3000 5800 ) N ;
- output1 BUFx4f_ASAP7_75t_R + PLACED ( 3000 6800 ) N ;
- flop1 SDFHx1_ASAP7_75t_R + PLACED ( 9000 5800 ) N ;
END COMPONENTS
PINS 2 ;
- rx_flit_valid + NET rx_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5840 ) N ;
- rx_credit + NET rx_credit + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6840 ) N ;
END PINS
NETS 4 ;
- rx_flit_valid ( PIN rx_flit_valid ) ( input1 A ) ;
- valid_in ( input1 Y ) ( flop1 D ) ;
- rx_credit ( PIN rx_credit ) ( output1 Y ) ;
- credit_out ( flop1 QN ) ( output1 A ) ;
END NETS
END DESIGN
