# Grid of a small start layout: two rails, one strap of each net and their vias
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arundo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 60000 ) ;
VIAS 2 ;
    - via1_2_4000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via5_6_4000_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 1370 420  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 50000 11120 ) ( 50000 48880 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 18900 ) ( 229920 18900 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 18900 ) via1_2_4000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 18900 ) via5_6_4000_440_1_2_840_840 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 100000 11120 ) ( 100000 48880 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 229920 15120 )
      NEW Metal1 0 + SHAPE STRIPE ( 100000 15120 ) via1_2_4000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 100000 15120 ) via5_6_4000_440_1_2_840_840 ;
END SPECIALNETS
END DESIGN
