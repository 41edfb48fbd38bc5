VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1000 + SHAPE STRIPE ( 20000 1000 ) ( 20000 79000 )
  NEW M9 1000 + SHAPE STRIPE ( 60000 1000 ) ( 60000 79000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1000 + SHAPE STRIPE ( 22000 1000 ) ( 22000 79000 )
  NEW M9 1000 + SHAPE STRIPE ( 58000 1000 ) ( 58000 79000 ) ;
END SPECIALNETS
END DESIGN
