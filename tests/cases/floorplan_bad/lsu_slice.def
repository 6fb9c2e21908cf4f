VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 60210 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1112 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_bank0 fakeram_256x128 + FIXED ( 0 0 ) N ;
- u_bank1 fakeram_256x128 + FIXED ( 30000 0 ) FN ;
- u_meta_data fakeram7_128x64 + FIXED ( 0 84000 ) N ;
- u_meta_tags fakeram7_128x64 + FIXED ( 40000 30000 ) N ;
- chain_head SDFHx1_ASAP7_75t_L + PLACED ( 20000 0 ) N ;
- chain_tail SDFHx1_ASAP7_75t_SL + PLACED ( 21080 0 ) N ;
END COMPONENTS
PINS 4 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 25000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 26000 0 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 60210 ) S ;
- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 64 ) + PLACED ( 31000 0 ) N ;
END PINS
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_head SI ) ;
- link ( chain_head QN ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_tail QN ) ;
- req_valid ( PIN req_valid ) ( chain_tail D ) ;
END NETS
END DESIGN
