VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cranefly_ptw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 275184 550368 ) ;
COMPONENTS 5 ;
    - u_slice0 ptw_slice + FIXED ( 145584 425808 ) N ;
    - u_slice1 ptw_slice + FIXED ( 145584 268392 ) FS ;
    - u_slice2 ptw_slice + FIXED ( 145584 135312 ) N ;
    - u_slice3 ptw_slice + FIXED ( 145584 2160 ) N ;
    - u_probe BUFx2_ASAP7_75t_L + PLACED ( 250000 407880 ) N ;
END COMPONENTS
PINS 1 ;
    - probe_out + NET probe_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 275172 408024 ) N ;
END PINS
BLOCKAGES 21 ;
    - LAYER M1 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M2 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M3 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M4 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M5 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M6 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M7 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M8 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M9 RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER Pad RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - LAYER M1 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M2 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M3 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M4 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M5 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M6 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M7 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M8 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - LAYER M9 RECT ( 240136 395713 ) ( 275184 420713 ) ;
    - PLACEMENT RECT ( 215136 395713 ) ( 240136 420713 ) ;
    - PLACEMENT RECT ( 240136 395713 ) ( 275184 420713 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 245000 410000 ) ( 272000 410000 ) ;
END SPECIALNETS
NETS 1 ;
    - probe_out ( PIN probe_out ) ( u_probe Y ) + USE SIGNAL
      + ROUTED M4 ( 251000 408024 ) ( 275172 * )
      NEW M4 ( 251000 408024 ) VIA45 ;
END NETS
END DESIGN
