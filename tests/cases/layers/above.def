VERSION 5.8 ;
DESIGN above ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - low ( PIN low ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * )
      NEW TopMetal1 ( 5000 1000 ) ( * 9000 ) ;
    - high ( PIN high ) + USE SIGNAL
      + ROUTED Metal3 ( 1000 2000 ) ( 5000 * )
      NEW TopMetal2 ( 5000 2000 ) ( * 9000 ) ;
END NETS
END DESIGN
