# The L in miniature: outline, notch and one pin, without macros
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greipaldin_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 297000 185760 ) ;
COMPONENTS 1 ;
    - keep_cell BUFx4f_ASAP7_75t_R + PLACED ( 170000 100000 ) N ;
END COMPONENTS
PINS 1 ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 177850 104060 ) N ;
END PINS
BLOCKAGES 9 ;
    - LAYER M1 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M2 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M3 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M4 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M5 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M6 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M7 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M8 RECT ( 178200 102060 ) ( 297000 185760 ) ;
    - LAYER M9 RECT ( 178200 102060 ) ( 297000 185760 ) ;
END BLOCKAGES
END DESIGN
