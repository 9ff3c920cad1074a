VERSION 5.8 ;
DESIGN unread_patch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - read_net ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M2 TAPER ( 3000 1000 ) RECT ( -23 -9 0 9 ) ;
    - unread_net ( PIN b ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M2 ( 3000 * ) RECT ( -23 -9 0 9 ) ;
END NETS
END DESIGN
