VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 250000 20000 ) ( 290000 20000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 0 80000 ) ( 200000 80000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 0 140000 ) ( 200000 140000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 33000 ) ( 200000 33000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 250000 33000 ) ( 290000 33000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 0 87000 ) ( 200000 87000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 0 156000 ) ( 200000 156000 ) ;
END SPECIALNETS
END DESIGN
