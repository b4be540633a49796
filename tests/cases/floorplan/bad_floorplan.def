# Floorplan that check_floorplan must reject: candidate V rotated, raw_tvalid on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN biebrza_dms ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 284256 192240 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 189810 FS DO 5184 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_line_store/u_store/u_macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
- u_cand_h/u_store/u_macro fakeram7_256x256 + FIXED ( 32880 2160 ) N ;
- u_cand_v/u_store/u_macro fakeram7_256x256 + FIXED ( 66130 2160 ) W ;
- u_cand_d45/u_store/u_macro fakeram7_256x256 + FIXED ( 162128 2160 ) N ;
- u_cand_d135/u_store/u_macro fakeram7_256x256 + FIXED ( 195378 2160 ) FN ;
- u_counts/u_store/u_macro fakeram_256x64 + FIXED ( 105408 148080 ) FN ;
- g_clean_0/u_store/u_macro fakeram7_256x256 + FIXED ( 207596 106080 ) N ;
- g_clean_1/u_store/u_macro fakeram7_256x256 + FIXED ( 248846 106080 ) N ;
END COMPONENTS
PINS 4 ;
- pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
  + PLACED ( 42 140000 ) N ;
- raw_tvalid + NET raw_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
  + PLACED ( 284214 60000 ) N ;
- rgb_tvalid + NET rgb_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
  + PLACED ( 284214 50000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
  + PLACED ( 139980 192198 ) N ;
END PINS
NETS 4 ;
- pix_clk ( PIN pix_clk ) ;
- raw_tvalid ( PIN raw_tvalid ) ;
- rgb_tvalid ( PIN rgb_tvalid ) ;
- scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
