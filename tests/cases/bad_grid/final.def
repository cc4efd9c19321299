VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pgp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 2 ;
    - via7_8_544_2000_26_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 9  + ROWCOL 26 7  ;
    - via8_9_2000_2000_17_18_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 68 11 20  + ROWCOL 17 18  ;
END VIAS
COMPONENTS 4 ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 2160 ) N ;
    - FILLER_0_13 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1404 2160 ) N ;
    - u_buf pgp_buf + FIXED ( 30000 2304 ) N ;
    - u_dim0 pgp_dim + FIXED ( 2304 14208 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 20000 1000 ) ( 20000 39000 )
      NEW M8 2000 + SHAPE STRIPE ( 1000 10000 ) ( 59000 10000 )
      NEW M7 0 + SHAPE STRIPE ( 40000 10000 ) via7_8_544_2000_26_7_78_78
      NEW M3 34 + SHAPE DRCFILL ( 40207 9530 ) ( 40297 9530 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 25000 1000 ) ( 25000 39000 )
      NEW M8 2000 + SHAPE STRIPE ( 1000 15200 ) ( 59000 15200 )
      NEW M8 0 + SHAPE STRIPE ( 25000 15000 ) via8_9_2000_2000_17_18_114_114
      NEW M7 0 + SHAPE STRIPE ( 40000 15000 ) via7_8_544_2000_26_7_78_78 ;
END SPECIALNETS
END DESIGN
