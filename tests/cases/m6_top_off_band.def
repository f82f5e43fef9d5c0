VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN purlin_l2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 926208 453600 ) ;
COMPONENTS 2 ;
    - u_bank0 l2_bank + FIXED ( 8640 8640 ) N ;
    - u_bank4 l2_bank + FIXED ( 8640 263520 ) FS ;
END COMPONENTS
NETS 5 ;
    - core_req_addr[9] ( PIN core_req_addr[9] ) + USE SIGNAL
      + ROUTED M6 ( 0 21600 ) ( 300000 * ) ;
    - mesh_rx_data[12] ( PIN mesh_rx_data[12] ) + USE SIGNAL
      + ROUTED M6 ( 0 34560 ) ( 300000 * ) ;
    - mesh_tx_data[3] ( PIN mesh_tx_data[3] ) + USE SIGNAL
      + ROUTED M6 ( 0 432000 ) ( 300000 * ) ;
    - core_rsp_data[40] ( PIN core_rsp_data[40] ) + USE SIGNAL
      + ROUTED M6 ( 0 414960 ) ( 300000 * ) ;
    - spine_net ( PIN spine_net ) + USE SIGNAL
      + ROUTED M6 ( 0 220000 ) ( 900000 * ) ;
END NETS
END DESIGN
