VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 9080 1080 ) ( 9080 78920 )
      NEW M9 1600 + SHAPE STRIPE ( 25080 1080 ) ( 25080 78920 )
      NEW M9 1600 + SHAPE STRIPE ( 41080 1080 ) ( 41080 78920 )
      NEW M9 1600 + SHAPE STRIPE ( 57080 1080 ) ( 57080 78920 )
      NEW M9 1600 + SHAPE STRIPE ( 73080 1080 ) ( 73080 78920 ) ;
END SPECIALNETS
END DESIGN
