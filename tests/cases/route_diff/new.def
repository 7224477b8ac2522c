# A net moved on M8 and another lengthened on M3, for the self-test of mfix/route_diff.py
VERSION 5.8 ;
DESIGN route_diff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - held_net ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23
      NEW M8 ( 2400 2000 ) ( * 9000 ) ;
    - low_net ( PIN b ) + USE SIGNAL
      + ROUTED M3 ( 3000 1000 ) ( * 4500 ) ;
END NETS
END DESIGN
