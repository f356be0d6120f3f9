# Bad layout in miniature: the wire to sample_valid runs north into the notch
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
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 200000 101960 ) N ;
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
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 295376 1071 ) ( 295376 101988 ) ;
END SPECIALNETS
NETS 1 ;
    - sample_valid ( PIN sample_valid ) ( keep_cell A ) + USE SIGNAL
      + ROUTED M4 ( 200000 101960 ) ( 200000 110000 ) NEW M3 ( 200000 110000 ) ( 170000 * ) VIA23 ;
END NETS
END DESIGN
