VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pgp_buf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198180 240840 ) ;
ROW ROW_0 asap7sc7p5t 2160 86400 N DO 3590 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 200070 N DO 3590 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 200340 FS DO 3590 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - g_bank\[1\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 33905 2160 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 50625 2160 ) FN ;
    - g_bank\[3\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 82370 2160 ) FN ;
    - g_bank\[4\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 99090 2160 ) FN ;
    - g_bank\[5\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 145000 2160 ) N ;
    - g_bank\[6\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 147555 2160 ) FN ;
    - g_bank\[7\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 179300 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 86400 ) N ;
    - u_picker.line_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 200070 ) N ;
    - u_allocator.grant_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 100008 200340 ) FS ;
    - u_allocator.head_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 100980 200340 ) FS ;
    - _000100_ AND2x2_ASAP7_75t_R + PLACED ( 20034 87210 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -90000 ) ( 60 90000 )
        + FIXED ( 100000 120000 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 60012 240770 ) N ;
    - line_valid + NET line_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 150012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 90012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 95004 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -70 -16 ) ( 70 16 )
        + PLACED ( 70 95516 ) N ;
END PINS
NETS 5 ;
    - scan_en ( PIN scan_en ) ( u_allocator.head_q$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - line_valid ( PIN line_valid ) ( u_picker.line_valid$_DFF_P_ QN )
      + ROUTED M7 ( 70 150012 ) ( 100008 * ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_allocator.grant_q\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_link_1 ( u_allocator.grant_q\[0\]$_SDFF_PP0_ QN ) ( u_allocator.head_q$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_allocator.head_q$_SDFF_PP0_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
