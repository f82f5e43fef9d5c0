VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN purlin_l2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20480 10240 ) ;
PINS 14 ;
    - core_req_wdata[0] + NET core_req_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 7184 256 ) N ;
    - core_rsp_data[0] + NET core_rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 7440 256 ) N ;
    - core_req_wdata[1] + NET core_req_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 7696 256 ) N ;
    - core_rsp_data[1] + NET core_rsp_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 7952 256 ) N ;
    - core_req_ready + NET core_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 8208 256 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 8464 256 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 8720 256 ) N ;
    - core_rsp_valid + NET core_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 8976 256 ) N ;
    - core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 9232 256 ) N ;
    - core_rsp_ready + NET core_rsp_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 9488 256 ) N ;
    - core_req_wdata[2] + NET core_req_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 9744 256 ) N ;
    - core_rsp_data[2] + NET core_rsp_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 10000 256 ) N ;
    - core_req_wdata[3] + NET core_req_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 10256 256 ) N ;
    - core_rsp_data[3] + NET core_rsp_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -256 ) ( 16 256 )
        + FIXED ( 10512 256 ) N ;
END PINS
END DESIGN
