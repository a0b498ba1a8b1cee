VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 44320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_hot_pages.bank_0 fakeram7_256x256 + FIXED ( 42160 2160 ) E + HALO 2000 2000 2000 2000 ;
    - u_store_buffer.lane_0 fakeregfile_64x64 + FIXED ( 42160 14120 ) N ;
    - u_core_reset_sync.stage SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_probe.g1 NAND2x1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - pq_valid + NET pq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 50000 44320 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 60000 44320 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 61000 44320 ) S ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset_sync.stage SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_reset_sync.stage QN ) + USE SIGNAL ;
END NETS
END DESIGN
