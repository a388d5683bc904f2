VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN v1_corner_pairs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 6 ;
    - near_a
      + ROUTED M2 ( 1200 1000 ) ( 1000 * ) VIA12 ;
    - near_b
      + ROUTED M2 ( 800 1036 ) ( 1027 * ) VIA12 ;
    - grid_a
      + ROUTED M2 ( 600 400 ) ( 400 * ) VIA12 ;
    - grid_b
      + ROUTED M2 ( 200 436 ) ( 436 * ) VIA12 ;
    - line_a
      + ROUTED M2 ( 1700 400 ) ( 1500 * ) VIA12 ;
    - line_b
      + ROUTED M2 ( 1300 436 ) ( 1500 * ) VIA12 ;
END NETS
END DESIGN
