VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 248400 ) ( 193158 248400 ) ( 193158 124335 ) ( 322002 124335 ) ( 322002 0 ) ;
TRACKS X 12 DO 6708 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 6708 STEP 48 LAYER M5 ;
COMPONENTS 3 ;
- u_line_turned fakeram7_64x256 + FIXED ( 0 201600 ) S ;
- u_line_close fakeram7_64x256 + FIXED ( 40000 201600 ) N ;
- u_buffer_in_notch BUFx2_ASAP7_75t_L + PLACED ( 250000 200000 ) N ;
END COMPONENTS
PINS 5 ;
- fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 260000 124335 ) N ;
- fill_data[1] + NET fill_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 250000 124335 ) N ;
- req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 100000 0 ) N ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( 0 -20 ) ( 192 20 ) + FIXED ( 0 20000 ) N ;
- fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 300000 200000 ) N ;
END PINS
NETS 5 ;
- fill_data[0] ( PIN fill_data[0] ) ( u_buffer_in_notch A ) ;
- fill_data[1] ( PIN fill_data[1] ) ;
- req_valid ( PIN req_valid ) ( u_buffer_in_notch Y ) ;
- reg_ack ( PIN reg_ack ) ;
- fill_valid ( PIN fill_valid ) + ROUTED M5 ( 300000 200000 ) ( * 210000 ) ;
END NETS
END DESIGN
