# ============================================================================
# 6_final.def : top with a small notch and wide channels
# ============================================================================

VERSION 5.8 ;
DESIGN pgp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 150000 ) ( 90000 150000 ) ( 90000 135000 ) ( 100000 135000 ) ( 100000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_dim0 pgp_dim + FIXED ( 5000 5000 ) N ;
    - u_dim1 pgp_dim + FIXED ( 5000 40000 ) N ;
    - u_dim2 pgp_dim + FIXED ( 5000 75000 ) N ;
    - u_dim3 pgp_dim + FIXED ( 5000 110000 ) N ;
    - u_buf pgp_buf + FIXED ( 50000 5000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 30000 5000 ) FS ;
END COMPONENTS
END DESIGN
