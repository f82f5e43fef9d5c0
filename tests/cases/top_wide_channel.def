VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN purlin_l2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 967680 444960 ) ;
COMPONENTS 8 ;
    - u_bank0 l2_bank + FIXED ( 8640 8640 ) N ;
    - u_bank1 l2_bank + FIXED ( 248832 8640 ) N ;
    - u_bank2 l2_bank + FIXED ( 492480 8640 ) N ;
    - u_bank3 l2_bank + FIXED ( 729216 8640 ) N ;
    - u_bank4 l2_bank + FIXED ( 8640 254880 ) FS ;
    - u_bank5 l2_bank + FIXED ( 248886 254880 ) FS ;
    - u_bank6 l2_bank + FIXED ( 489024 254880 ) FS ;
    - u_bank7 l2_bank + FIXED ( 729216 254880 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 400016 256 ) N ;
    - mesh_tx_valid + NET mesh_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 500016 256 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -256 -12 ) ( 256 12 )
        + FIXED ( 256 222444 ) E ;
END PINS
END DESIGN
