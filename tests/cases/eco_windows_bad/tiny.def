VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
NETS 1 ;
    - a ( u1 Y ) ( u2 A )
      + ROUTED M2 ( 1000 1000 ) ( 25000 * )
      NEW M3 ( 25000 1000 ) ( * 12000 ) ;
END NETS
END DESIGN
