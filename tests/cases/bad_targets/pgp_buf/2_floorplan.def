# ============================================================================
# 2_floorplan.def : buffer floorplan far under its start
# ============================================================================

VERSION 5.8 ;
DESIGN pgp_buf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
END COMPONENTS
END DESIGN
