# Made from a routed top's DEF: u_tile_1 as placed, an M6 wire of net scan_in[2] over it as routed, and a copy of that wire moved one M6 track north, off the tracks the tile leaves free.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pam4_mlsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 569268 173610 ) ;
COMPONENTS 1 ;
    - u_tile_1 mlsd_tile + FIXED ( 18144 1152 ) N ;
END COMPONENTS
NETS 2 ;
    - scan_in[2]
      + ROUTED M6 ( 124812 49424 ) ( 125396 * ) ;
    - scan_in[2]_moved
      + ROUTED M6 ( 124812 49488 ) ( 125396 * ) ;
END NETS
END DESIGN
