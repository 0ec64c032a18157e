VERSION 5.8 ;
DESIGN jog ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
VIAS 1 ;
    - VIA23_TEST + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M1 ( 57807 13617 ) VIA12 ( 57285 * ) VIA23_TEST ( * 13383 ) VIA23_TEST ( 57000 * )
     MASK 2 ( 56997 * 0 )
      NEW M3 ( 57285 13617 ) RECT ( -9 -23 9 0 ) ;
    - b ( u3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
