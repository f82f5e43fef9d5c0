VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219456 181440 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 1536 + SHAPE STRIPE ( 0 53376 ) ( 219456 53376 )
      NEW M6 1536 + SHAPE STRIPE ( 0 79296 ) ( 219456 79296 ) ;
END SPECIALNETS
NETS 3 ;
    - between_bands ( PIN between_bands ) + USE SIGNAL
      + ROUTED M6 ( 1000 25920 ) ( 90000 * ) ;
    - req_addr[3] ( PIN req_addr[3] ) + USE SIGNAL
      + ROUTED M6 ( 1000 40000 ) ( 5000 * ) ;
    - rsp_data[7] ( PIN rsp_data[7] ) + USE SIGNAL
      + ROUTED M5 ( 2000 58000 ) ( 2000 62000 ) VIA56 ;
END NETS
END DESIGN
