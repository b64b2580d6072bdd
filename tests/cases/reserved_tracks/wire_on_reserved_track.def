# Made from the routed tile's DEF: its die and M6 tracks, and net _00008_'s M6 wire moved from y 27.088 um onto the reserved track at y 26.960 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlsd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 128576 64288 ) ;
TRACKS X 60 DO 2678 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1005 STEP 64 LAYER M6 ;
NETS 1 ;
    - _00008_
      + ROUTED M6 ( 22716 26960 ) ( 28812 * ) ;
END NETS
END DESIGN
