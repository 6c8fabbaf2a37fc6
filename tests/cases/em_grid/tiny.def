VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
VIAS 6 ;
    - via1_2_1x2 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_1x2 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4_1x2 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5_1x2 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via4_5_2x4 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 2 4  ;
    - via5_6_1x2 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 420 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - macro0 tiny_macro + FIXED ( 20000 4000 ) N ;
    - cell0 tiny_cell + PLACED ( 14000 16220 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 10000 2000 ) ( 10000 28000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 2000 10000 ) ( 38000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 20000 ) ( 18000 20000 )
      NEW Metal5 0 + SHAPE STRIPE ( 10000 10000 ) via5_6_1x2
      NEW Metal5 0 + SHAPE STRIPE ( 10000 20000 ) via5_6_1x2
      NEW Metal4 0 + SHAPE STRIPE ( 10000 20000 ) via4_5_1x2
      NEW Metal3 0 + SHAPE STRIPE ( 10000 20000 ) via3_4_1x2
      NEW Metal2 0 + SHAPE STRIPE ( 10000 20000 ) via2_3_1x2
      NEW Metal1 0 + SHAPE STRIPE ( 10000 20000 ) via1_2_1x2
      NEW Metal4 0 + SHAPE STRIPE ( 25405 10000 ) via4_5_2x4
      ;
    - VSS ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 4000 2000 ) ( 4000 28000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 2000 24000 ) ( 38000 24000 )
      NEW Metal5 0 + SHAPE STRIPE ( 4000 24000 ) via5_6_1x2
      NEW Metal4 0 + SHAPE STRIPE ( 31405 24000 ) via4_5_2x4
      ;
END SPECIALNETS
END DESIGN
